source [file join [file dirname [info script]] ../flow/lib.tcl]

# Metal-only change from A0's routed database: the new logic is built from spare
# cells alone and every other instance stays as it is.
set started [clock seconds]
set ::clock_tree_built 1
read_db $::env(A0_ODB)
read_timing_views

# The routing copy of each block abstract, as the level was laid out with it,
# from B0's views, for the B0 sign-off's macro check.
if {[info exists macro_blockage_layers]} {
    foreach {macro views} $hard_macros {
        lef_without_obstructions [dict get $views lef] $macro_blockage_layers
    }
}
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# NETLIST QUERIES
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc named_net {name} {
    global db_block
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        error "b0: net $name not found"
    }
    return $net
}

# Registers by their RTL name, without the suffix that synthesis appends
set registers {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^([^$]+)\$} [$inst getName] -> name]} {
        dict set registers [string map {\\ {}} $name] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "b0: register $name not found"
    }
    return [dict get $registers $name]
}

proc register_out {name} {
    return [[[register $name] findITerm QN] getNet]
}

# Net behind a port's input buffer, or the net that an output port's buffer reads
proc port_net {name} {
    global db_block
    set term [$db_block findBTerm $name]
    if {$term eq "NULL"} {
        error "b0: port $name not found"
    }
    return [$term getNet]
}

# A net and its copies behind buffers
proc buffered_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set out [[output_term [$iterm getInst]] getNet]
                if {$out ne "NULL" && $out ni $copies} {
                    lappend copies $out
                    lappend queue $out
                }
            }
        }
    }
    return $copies
}

# The copy of a net whose driver lies nearest to a point, to keep taps short
proc nearest_copy {net x y} {
    set best $net
    set distance inf
    foreach copy [buffered_copies $net] {
        set driver [driver_of $copy]
        if {$driver eq "NULL"} continue
        lassign [center $driver] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $copy
        }
    }
    return $best
}

# A load is on the scan path when it is an SI pin or a scan_out port, seen
# through buffers
proc scan_only {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    if {![is_buffer $inst]} {
        return 0
    }
    set net [[output_term $inst] getNet]
    foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} {
            return 0
        }
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Fan-in of a pin back to registers and ports, buffers not counted in the depth
proc fanin_nets {iterm {depth 12}} {
    set seen {}
    set queue [list [list [$iterm getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getMaster] isSequential] || $level >= $depth} continue
        set step [expr {[is_buffer $driver] ? 0 : 1}]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend queue [list [$input getNet] [expr {$level + $step}]]
            }
        }
    }
    return [dict keys $seen]
}

# Clock port at the root of a clock pin's net
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# SPARE CELLS
# A spare is free while its inputs sit on its group's tie nets and its output
# has no load (a flop's output feeds only the scan chain).
set spares {}
foreach inst [$db_block getInsts] {
    if {![regexp {^(spare_\d+_\d+_\d+)_(\w+)$} [$inst getName] -> group role]} continue
    if {$role in {tiehi tielo}} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$role eq "flop" && $pin in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni [list ${group}_lo ${group}_hi]} {
            set free 0
        }
    }
    set out [[output_term $inst] getNet]
    if {$out ne "NULL" && [llength [functional_loads $out]]} {
        set free 0
    }
    if {!$free} continue
    set kind [regsub {_\d+$} $role {}]
    set clock [expr {$kind eq "flop" ? [clock_root [[$inst findITerm CLK] getNet]] : ""}]
    lappend spares [list $inst $kind $clock {*}[center $inst]]
}
puts "b0: [llength $spares] free spare cells"

set taken {}
set used {}
set touched {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc take_spare {kind x y {clock ""}} {
    global spares taken
    set best {}
    set distance inf
    foreach spare $spares {
        lassign $spare inst spare_kind spare_clock sx sy
        if {$spare_kind ne $kind || $spare_clock ne $clock || [dict exists $taken [$inst getName]]} continue
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    if {$best eq {}} {
        error "b0: no free spare $kind $clock left"
    }
    dict set taken [$best getName] 1
    # Repair must not touch the spares, but a taken one is rewired
    $best setDoNotTouch 0
    return $best
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set hold [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $hold
        touch $old
    }
    $iterm connect $net
    touch $net
}

# Mean location of the drivers of some nets
proc anchor {nets} {
    set xs 0
    set ys 0
    set count 0
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {![llength $ports]} continue
            set driver [lindex $ports 0]
        }
        lassign [center $driver] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {!$count} {
        error "b0: no anchor for [lmap net $nets {$net getName}]"
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Distance from a cell to the nearest pin of a net, in um
proc distance_um {inst net} {
    global dbu
    lassign [center $inst] x y
    set best inf
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [center [$iterm getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    foreach bterm [$net getBTerms] {
        lassign [center $bterm] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return [expr {$best eq "inf" ? "-" : [format %.1f [expr {$best / double($dbu)}]]}]
}

# A gate on a spare: a kind, the name of its output net and its input nets in
# the order of the cell's pins. The cell is taken next to its inputs' drivers,
# or next to the extra points given.
set input_pins {nand2 {A B} nor2 {A B} inv {A} buf {A} ao22 {A1 A2 B1 B2}}
set output_pins {nand2 Y nor2 Y inv Y buf Y ao22 Y}

proc gate {kind name inputs {points {}}} {
    global db_block input_pins output_pins used
    set place [anchor $inputs]
    if {[llength $points]} {
        lassign $place x y
        set count 1
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
            incr count
        }
        set place [list [expr {$x / $count}] [expr {$y / $count}]]
    }
    set inst [take_spare $kind {*}$place]
    foreach pin [dict get $input_pins $kind] net $inputs {
        rewire [$inst findITerm $pin] $net
    }
    set out [odb::dbNet_create $db_block b0_$name]
    rewire [$inst findITerm [dict get $output_pins $kind]] $out
    set nets [lsort -unique $inputs]
    lappend used [list $name $kind $inst [lmap net $nets {$net getName}] [lmap net $nets {distance_um $inst $net}]]
    return $out
}

# A spare flop of a clock near a point; its D input is wired later
proc flop {name clock point} {
    global used
    set inst [take_spare flop {*}$point $clock]
    lappend used [list $name flop $inst $clock -]
    return $inst
}

proc wire_d {flop net} {
    rewire [$flop findITerm D] $net
}

# Loads are listed before the new gate takes its inputs from the same net
proc move_loads {loads to} {
    if {![llength $loads]} {
        error "b0: no functional load to move to [$to getName]"
    }
    foreach iterm $loads {
        rewire $iterm $to
    }
    return [llength $loads]
}

# WIRES BEFORE
# Size of every routed net's wire data, to count what the router changed
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -
    }
    return [list [$wire length] [$wire count]]
}
set wires_before {}
foreach net [$db_block getNets] {
    if {[$net isSpecial]} continue
    dict set wires_before [$net getName] [wire_signature $net]
}

set_parasitics_model
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
if {[info exists route_adjustments]} {
    dict for {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}
global_route -start_incremental

if {$block eq "rim_partition"} {
    # BYPASS OF YOUNG ESTIMATES
    # The OR of count bits 63:57 of the store's current word is taken at S2
    # (the flops give the bits inverted) and registered in a spare flop beside
    # sub_s4, whose D input it gates. sub_s6 then carries the bypass to the
    # subtract mux and the clip term, so their loads stay as in A0.
    set current {}
    for {set bit 57} {$bit < 64} {incr bit} {
        lappend current [register_out u_store/current\[$bit\]]
    }
    set any_57_58 [gate nand2 count_57_58 [lrange $current 0 1]]
    set any_59_60 [gate nand2 count_59_60 [lrange $current 2 3]]
    set any_61_62 [gate nand2 count_61_62 [lrange $current 4 5]]
    set bit_63 [gate inv count_63 [lrange $current 6 6]]
    set low_57_60 [gate nor2 count_low_57_60 [list $any_57_58 $any_59_60]]
    set low_61_63 [gate nor2 count_low_61_63 [list $any_61_62 $bit_63]]
    set count_ok [gate nand2 count_ok [list $low_57_60 $low_61_63]]
    set sub_s4 [register u_recon/sub_s4]
    set count_flop [flop count_ok_s3 clk [center $sub_s4]]
    wire_d $count_flop $count_ok
    set young_s3 [[$count_flop findITerm QN] getNet]
    set sub_d [$sub_s4 findITerm D]
    set sub_d_n [gate inv sub_s4_d_n [list [$sub_d getNet]] [list [center $sub_s4]]]
    set sub_next [gate nor2 sub_next [list $sub_d_n $young_s3] [list [center $sub_s4]]]
    rewire $sub_d $sub_next
    puts "b0: [$sub_s4 getName] takes its D input through the count term"

    # "held" loads on the band enable at S5, as the RTL's does, because the
    # correlator and the tracker read it for bypassed RBs too. sub_s5 keeps
    # only its path into sub_s6.
    set sub_s5_n [register_out u_recon/sub_s5]
    set band_s5_n [register_out u_frame/band_p\[5\]]
    set sub_s6_d [driver_of [[[register u_recon/sub_s6] findITerm D] getNet]]
    set held_loads {}
    foreach iterm [functional_loads $sub_s5_n] {
        if {[$iterm getInst] ne $sub_s6_d} {
            lappend held_loads $iterm
        }
    }
    if {[llength $held_loads] != 1} {
        error "b0: [llength $held_loads] loads of [$sub_s5_n getName] outside sub_s6's D input, one expected"
    }
    puts "b0: [move_loads $held_loads $band_s5_n] load of [$sub_s5_n getName] moved to [$band_s5_n getName]"

    # SATURATION FLAG
    # clip_s6 follows sub_s6. The flag flop clears on the partition's reset,
    # as the RTL's does.
    set clip [named_net clip_s6]
    set flag_in [port_net spare_in\[0\]]
    if {$flag_in eq "NULL"} {
        set flag_in [odb::dbNet_create $db_block spare_in\[0\]]
        [$db_block findBTerm spare_in\[0\]] connect $flag_in
    }
    set flag_in [gate buf flag_in_buffered [list $flag_in]]
    set flag_flop [flop clip_flag clk [anchor [list $clip $flag_in]]]
    lassign [center $flag_flop] fx fy
    set clear [gate nor2 clip_or_chain_n [list $clip $flag_in]]
    set reset [nearest_copy [named_net rst] $fx $fy]
    wire_d $flag_flop [gate nor2 clip_flag_next [list $reset $clear]]
    set flag_n [[$flag_flop findITerm QN] getNet]
    set flag [gate inv clip_flag [list $flag_n]]
    set out_buffer [driver_of [port_net spare_out\[0\]]]
    if {$out_buffer eq "NULL" || ![is_buffer $out_buffer]} {
        error "b0: spare_out\[0\] has no port buffer"
    }
    rewire [$out_buffer findITerm A] $flag
} else {
    # FLAG CHAIN
    # Each partition's spare_in[0] takes the flag of its neighbour on the spine.
    set chain {u_part1 u_part0 u_part4 u_part5 u_part6 u_part7 u_part3 u_part2}
    set previous {}
    foreach name $chain {
        set part [$db_block findInst $name]
        if {$part eq "NULL"} {
            error "b0: partition $name not found"
        }
        set out [$part findITerm spare_out\[0\]]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $db_block b0_flag_$name]
            rewire $out $net
        }
        if {$previous ne {}} {
            rewire [$part findITerm spare_in\[0\]] $previous
        }
        set previous $net
    }
    set clipped $previous

    # STATUS CROSSING, BIT 16
    # Five flops of the crossing: sticky in clk, the two synchronizer stages,
    # the pending bit and the held mask in hclk. The scan flop gives only the
    # inverted output, so each flop whose value feeds logic of the other sense
    # gets an inverter.
    proc register_points {pattern} {
        global registers
        set points {}
        dict for {name inst} $registers {
            if {[string match $pattern $name]} {
                lappend points [center $inst]
            }
        }
        if {![llength $points]} {
            error "b0: no register matches $pattern"
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set sticky_flop [flop sticky_16 clk [register_points {u_sts_cdc/sticky*}]]
    set meta_flop [flop level_meta_16 hclk [register_points {u_sts_cdc/u_level_sync/meta*}]]
    set seen_flop [flop level_seen_16 hclk [register_points {u_sts_cdc/u_level_sync/q*}]]
    set pending_flop [flop clear_pending_16 hclk [register_points {u_sts_cdc/clear_pending*}]]
    set mask_flop [flop clear_mask_16 hclk [register_points {u_sts_cdc/clear_mask*}]]
    set sticky_n [[$sticky_flop findITerm QN] getNet]
    set meta_n [[$meta_flop findITerm QN] getNet]
    set seen_n [[$seen_flop findITerm QN] getNet]
    set pending_n [[$pending_flop findITerm QN] getNet]
    set mask_n [[$mask_flop findITerm QN] getNet]

    # Synchronizer
    wire_d $meta_flop [gate inv sticky_16 [list $sticky_n]]
    wire_d $seen_flop [gate inv level_meta_16 [list $meta_n]]

    # Sticky bit, cleared by the held mask on the clearing edge
    set mask [gate inv clear_mask_16 [list $mask_n]]
    set apply_mask_n [gate nand2 apply_mask_16_n [list [register_out u_sts_cdc/clear_stage\[1\]] $mask]]
    set apply_mask [gate nor2 apply_mask_16 [list [register_out u_sts_cdc/clear_stage\[0\]] $apply_mask_n]]
    set kept [gate nor2 sticky_16_kept [list $sticky_n $apply_mask]]
    lassign [center $sticky_flop] sx sy
    set core_reset_n [nearest_copy [named_net core_rst_n] $sx $sy]
    wire_d $sticky_flop [gate ao22 sticky_16_next [list $core_reset_n $kept $core_reset_n $clipped]]

    # Clear request of bit 16 by a W1C of STATUS bit 2
    lassign [center $pending_flop] px py
    set pending [gate inv clear_pending_16 [list $pending_n]]
    set status_write [gate nor2 status_write [list [register_out u_regs/write_pending] [register_out u_regs/write_sel\[2\]]]]
    set write_data [nearest_copy [port_load_net ahb_hwdata\[2\]] $px $py]
    set next [gate ao22 clear_next_16 [list $pending $pending $status_write $write_data]]
    set next_n [gate inv clear_next_16_n [list $next]]

    # Clear start. The select of every mask bit is the inverted start, an
    # AO31 whose AND inputs are parts of "no bit to clear"; the first of them
    # also feeds the request's next state. Bit 16 joins that part.
    set common {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set nets [fanin_nets [[register u_sts_cdc/clear_mask\[$bit\]] findITerm D] 3]
        if {$bit == 0} {
            set common $nets
            continue
        }
        set common [lmap net $common {
            if {$net ni $nets} continue
            set net
        }]
    }
    set hold {}
    foreach net $common {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match AO31* [[$driver getMaster] getName]]} {
            set hold $net
        }
    }
    if {$hold eq {}} {
        error "b0: no AO31 select common to the clear_mask bits"
    }
    set idle_part [[[driver_of $hold] findITerm A1] getNet]
    if {$idle_part ni [fanin_nets [[register u_sts_cdc/clear_request] findITerm D]]} {
        error "b0: [$idle_part getName] does not reach clear_request"
    }
    set idle_loads [functional_loads $idle_part]
    set idle_points [lmap iterm $idle_loads {center [$iterm getInst]}]
    set idle_new [gate ao22 clear_idle_part [list $idle_part $next_n $idle_part $next_n] $idle_points]
    puts "b0: [move_loads $idle_loads $idle_new] loads of [$idle_part getName] moved"

    # Pending bit and held mask
    set hold_near [nearest_copy $hold $px $py]
    set start [gate inv clear_start [list $hold_near]]
    wire_d $mask_flop [gate ao22 clear_mask_16_next [list $hold_near $mask $start $next]]
    set fabric_reset_n [nearest_copy [port_load_net hresetn] $px $py]
    set keep_n [gate nand2 clear_pending_16_keep_n [list $fabric_reset_n $hold_near]]
    wire_d $pending_flop [gate nor2 clear_pending_16_next [list $keep_n $next_n]]

    # STATUS bit 2 (SATURATION)
    set masked [gate ao22 level_16_masked [list $pending $pending [named_net u_sts_cdc/clear_request] $mask]]
    set level [gate nor2 event_level_16 [list $seen_n $masked]]
    set read [gate inv read_status [list [register_out u_regs/read_sel\[2\]]]]
    set out_buffer [driver_of [port_net ahb_hrdata\[2\]]]
    if {$out_buffer eq "NULL" || ![is_buffer $out_buffer]} {
        error "b0: ahb_hrdata\[2\] has no port buffer"
    }
    set read_data [[$out_buffer findITerm A] getNet]
    rewire [$out_buffer findITerm A] [gate ao22 read_data_2 [list $read_data $read_data $read $level] [list [center $out_buffer]]]
}

# LONG NETS
# A new gate's output net whose loads sit far from it gets a spare buffer
# halfway to its far loads. In R20 the top's second synchronizer stage took
# the nearest free hclk spare flop, 118 um north of the first stage's, and the
# spare inverter between them (INVx1, 160 um to the D pin) gave 0.3644 ns of
# slew at SS against 0.32 ns at sign-off. In the same run at SS, spare INVx1
# outputs gave 0.208 ns at 91 um and 0.273 ns at 110 um (three loads), and a
# NOR2x1 0.242 ns at 109 um; a straight line through 110 and 160 um reaches
# 0.32 ns at about 135 um. A net of over 120 um therefore gets a buffer, and
# the loads beyond half of that move to it.
set b0_repeat_um 120
proc load_distance_um {driver iterm} {
    global dbu
    lassign [center $driver] dx dy
    lassign [center [$iterm getInst]] lx ly
    return [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
}
set repeated 0
foreach row $used {
    lassign $row name kind inst
    if {$kind eq "flop"} continue
    set net [[$inst findITerm [dict get $output_pins $kind]] getNet]
    set far {}
    set longest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set distance [load_distance_um $inst $iterm]
        set longest [expr {max($longest, $distance)}]
        if {$distance > $b0_repeat_um / 2.0} {
            lappend far $iterm
        }
    }
    if {$longest <= $b0_repeat_um} continue
    lassign [center $inst] x y
    set fx 0
    set fy 0
    foreach iterm $far {
        lassign [center [$iterm getInst]] lx ly
        incr fx $lx
        incr fy $ly
    }
    set mx [expr {($x + $fx / [llength $far]) / 2}]
    set my [expr {($y + $fy / [llength $far]) / 2}]
    set buffer [take_spare buf $mx $my]
    rewire [$buffer findITerm A] $net
    set out [odb::dbNet_create $db_block b0_${name}_repeated]
    rewire [$buffer findITerm Y] $out
    foreach iterm $far {
        rewire $iterm $out
    }
    lappend used [list ${name}_repeater buf $buffer [list [$net getName]] [list [distance_um $buffer $net]]]
    puts [format "b0: %s reaches %.1f um, a spare buffer drives its %d loads beyond %.0f um" \
        [$net getName] $longest [llength $far] [expr {$b0_repeat_um / 2.0}]]
    incr repeated
}
puts "b0: $repeated new nets over $b0_repeat_um um given a spare buffer"

# GATE LIST
set flops [llength [lsearch -all -index 1 $used flop]]
puts [format "b0: %d spare cells used, %d of them flops" [llength $used] $flops]
set handle [open $build_dir/reports/b0_spares.tsv w]
puts $handle [join {signal kind spare x_um y_um inputs distance_um} \t]
foreach row $used {
    lassign $row name kind inst inputs distances
    lassign [center $inst] x y
    puts $handle [join [list $name $kind [$inst getName] [format %.2f [expr {$x / double($dbu)}]] \
        [format %.2f [expr {$y / double($dbu)}]] [join $inputs ,] [join $distances ,]] \t]
}
close $handle

# ROUTING
# Only the nets whose pins changed lose their wires. The detailed router then
# routes them among the kept wires, though it may move a neighbour to clear a
# violation.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "b0: [dict size $touched] nets rewired"
global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco.congestion.rpt

# A pin that the ECO did not touch can stop the router with DRT-1231 (no access
# point), as it did 21 minutes into the top's first pass (R12): a wire kept
# from A0 ends on the pin inside one of the router's tiles while none of the
# pin's access points lies in that tile. The net of that pin then loses its
# wires, and the router starts again in a session of its own that reads the
# saved database (eco/b0_route.tcl): within the stopped session the router
# keeps what its stopped pass built (the top's A0 ECO in R19 stayed at 5,030
# violations through 60 passes; in a new session it ended at 0, R20).
source [file join [file dirname [info script]] b0_routing.tcl]

set cleared {}
file delete $build_dir/10_eco.retry.odb $build_dir/10_eco.retry.tcl
set pin [b0_detailed_route]
if {$pin ne {}} {
    b0_hand_over $pin 1
} else {
    source $b0_dir/b0_finish.tcl
}
