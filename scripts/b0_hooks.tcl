set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/10_eco.odb"}]

read_db $database
set block [ord::get_db_block]
set faults {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# The cell at the start of a net, through buffers, inverters and clock gates
proc source_of {net} {
    set visited 0
    while {$net ne "NULL" && $visited < 64} {
        set inst [driver_of $net]
        if {$inst eq {}} {
            return [lindex [lmap term [$net getBTerms] {$term getName}] 0]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
        } else {
            return $master
        }
        incr visited
    }
    return {}
}

proc find_insts {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# SPARE FLOPS
# Each clock has spare flops on its leaves, and every spare flop is on a chain.
set clocks [expr {$level eq "rim_top" ? {clk hclk} : {clk}}]
set on_leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_.*_flop$} [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [source_of $clock_net]
    set leaf_driver [driver_of $clock_net]
    if {$leaf_driver ne {} && [regexp {^(BUF|ICG)} [[$leaf_driver getMaster] getName]]} {
        dict incr on_leaves $clock
    }
    set si [[$inst findITerm SI] getNet]
    set feeder [driver_of $si]
    if {$feeder eq {} || [string match TIE* [[$feeder getMaster] getName]]} {
        lappend faults "[$inst getName] is on no scan chain"
    }
}
foreach clock $clocks {
    set count [expr {[dict exists $on_leaves $clock] ? [dict get $on_leaves $clock] : 0}]
    puts "spare flops on $clock leaves: $count"
    if {$count == 0} {
        lappend faults "no spare flop on a leaf of $clock"
    }
}

if {$level eq "rim_partition"} {
    # COUNT BITS, SUBTRACT ENABLE AND CLIP CONDITION
    for {set bit 57} {$bit < 64} {incr bit} {
        if {![llength [find_insts "u_store/current\\\[$bit\\\]"]]} {
            lappend faults "count bit current\[$bit\] has no register"
        }
    }
    foreach name {u_recon/sub_s4 u_recon/sat6_i u_recon/sat6_q} {
        if {![llength [find_insts $name]]} {
            lappend faults "$name has no register"
        }
    }
    set clip [$block findNet clip_s6]
    if {$clip eq "NULL" || [driver_of $clip] eq {}} {
        lappend faults "clip_s6 has no driver"
    } else {
        puts "clip condition: clip_s6 driven by [[driver_of $clip] getName]"
    }

    # SPARE PORTS
    for {set bit 0} {$bit < 4} {incr bit} {
        foreach port [list spare_in\[$bit\] spare_out\[$bit\]] {
            if {[$block findBTerm $port] eq "NULL"} {
                lappend faults "port $port missing"
            }
        }
        set out [[$block findBTerm spare_out\[$bit\]] getNet]
        if {![string match TIELO* [source_of $out]]} {
            lappend faults "spare_out\[$bit\] is not driven low"
        }
    }
} else {
    # PARTITION SPARE INPUTS
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        for {set bit 0} {$bit < 4} {incr bit} {
            set net [[$inst findITerm spare_in\[$bit\]] getNet]
            if {$net eq "NULL" || ![string match TIELO* [source_of $net]]} {
                lappend faults "[$inst getName]/spare_in\[$bit\] is not tied low"
            }
        }
    }
}

foreach fault $faults {
    puts "FAIL: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts PASS
