source [file join [file dirname [info script]] lib.tcl]

open_stage 5_spares
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt_tag([lindex $vt_list 0])]

# DOMAINS
# Every scan flop, the spares too, belongs to exactly one clock.
set domain_of {}
foreach {clock chains} $scan_chains {
    foreach cell [all_registers -cells -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
            error "scan: $name is clocked by [dict get $domain_of $name] and $clock"
        }
        dict set domain_of $name $clock
    }
}
set flops {}
foreach inst [$db_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
        error "scan: $name has no clock of the chains"
    }
    dict lappend flops [dict get $domain_of $name] $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed on its chain by its second stage, so
# that no chain ends on a first stage and no first stage feeds a third flop.
set follower_of {}
foreach {module first second} {rim_sync /meta /q rim_reset_sync {/stage\[0\]} {/stage\[1\]}} {
    foreach path [module_instances $build_dir/1_synth.v $module] {
        foreach inst [$db_block getInsts] {
            set name [$inst getName]
            if {[string first "$path$first" $name] != 0} continue
            set partner [$db_block findInst [string map [list "$path$first" "$path$second"] $name]]
            if {$partner eq "NULL"} {
                error "scan: no second stage beside $name"
            }
            dict set follower_of $name $partner
        }
    }
}
set followers [lmap item [dict values $follower_of] {$item getName}]
puts "scan: [dict size $follower_of] synchronizer pairs kept together"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# The flops of a clock are cut into one stripe a chain, west to east. Each chain
# leaves its port edge in the western half of its stripe and comes back in the
# eastern half, in bands of 5 um walked alternately east and west.
set band [expr {round(5.0 * $dbu)}]
set die [$db_block getDieArea]
proc band_order {insts upward} {
    global band
    set items {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend items [list $inst $x $row]
    }
    set rows [lsort -integer -unique [lmap item $items {lindex $item 2}]]
    if {!$upward} {
        set rows [lreverse $rows]
    }
    set order {}
    set eastward 1
    foreach row $rows {
        set in_row [lsearch -all -inline -index 2 -integer $items $row]
        set sorted [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $in_row]
        lappend order {*}[lmap item $sorted {lindex $item 0}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

set chain_order {}
foreach {clock chains} $scan_chains {
    set leaders {}
    foreach inst [dict get $flops $clock] {
        if {[$inst getName] ni $followers} {
            lappend leaders [list $inst {*}[centre $inst]]
        }
    }
    set leaders [lsort -integer -index 1 $leaders]
    set count [llength $chains]
    set first_port [lindex $chains 0]
    set from_north [expr {[lindex [port_centre "scan_in\[$first_port\]"] 1] > ([$die yMin] + [$die yMax]) / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set low [expr {$index * [llength $leaders] / $count}]
        set high [expr {($index + 1) * [llength $leaders] / $count - 1}]
        set stripe [lrange $leaders $low $high]
        set half [expr {[llength $stripe] / 2}]
        set west [lmap item [lrange $stripe 0 [expr {$half - 1}]] {lindex $item 0}]
        set east [lmap item [lrange $stripe $half end] {lindex $item 0}]
        set order {}
        foreach inst [concat [band_order $west [expr {!$from_north}]] [band_order $east $from_north]] {
            lappend order $inst
            if {[dict exists $follower_of [$inst getName]]} {
                lappend order [dict get $follower_of [$inst getName]]
            }
        }
        dict set chain_order [lindex $chains $index] [list $clock $order]
    }
}

# PORT BUFFERS
# Each scan port gets a buffer at its pin, like the other switching ports. New
# cells and nets take the port's name without brackets (scan_in_3_scan_buffer):
# a bracket inside a name, as in scan_in[3]_scan, reads as a bus bit in the
# netlist and SPEF readers, and the net loses its parasitics (R8).
proc plain {name} {
    return [string map {[ _ ] {}} $name]
}

proc port_buffer {name} {
    global db_block buffer_master vt_tag vt_list
    set core [$db_block getCoreArea]
    lassign [port_centre $name] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
    set inst [odb::dbInst_create $db_block $buffer_master [plain $name]_scan_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive_output {name net} {
    global db_block
    set bterm [$db_block findBTerm $name]
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set driver_master [[$driver getInst] getMaster]
    if {[string match BUF* [$driver_master getName]] && [llength [$old getITerms]] == 1} {
        set buffer [$driver getInst]
        set held [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        $buffer setDoNotTouch $held
        return
    }
    set buffer [port_buffer $name]
    set port_net [odb::dbNet_create $db_block [plain $name]_scan]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

proc receive_input {name} {
    global db_block
    set bterm [$db_block findBTerm $name]
    set net [$bterm getNet]
    if {[llength [$net getITerms]]} {
        error "scan: $name already has loads"
    }
    set buffer [port_buffer $name]
    set chain_net [odb::dbNet_create $db_block [plain $name]_scan]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $chain_net
    return $chain_net
}

# STITCHING
set scan_enable [port_load_net scan_en]
set report [open $build_dir/reports/scan_chains.tsv w]
puts $report "chain\tscan_in\tscan_out\tclock\tlength"
set order_file [open $build_dir/reports/scan_chains.order w]
foreach chain [lsort -integer [dict keys $chain_order]] {
    lassign [dict get $chain_order $chain] clock order
    set previous [receive_input "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        set si [$inst findITerm SI]
        set tie [$si getNet]
        if {$tie ne "NULL" && [$tie isDoNotTouch]} {
            # A spare flop's SI leaves its group's tie net, which stays held
            $tie setDoNotTouch 0
            $si disconnect
            $tie setDoNotTouch 1
        } else {
            $si disconnect
        }
        $si connect $previous
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} {
            $se connect $scan_enable
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $db_block scan_qn_${chain}_$position]
            [$inst findITerm QN] connect $previous
        }
        puts $order_file "$chain\t$position\t[$inst getName]"
        incr position
    }
    drive_output "scan_out\[$chain\]" $previous
    puts $report "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$clock\t[llength $order]"
    puts [format "scan: chain %d on %s, %d flops" $chain $clock [llength $order]]
}
close $order_file

# PARTITION CHAINS
# In the top, the partitions' chains run straight between their ports and the
# top's, so their lengths come from the partition's own report.
foreach {instance first} $partition_chains {
    set handle [open $partition_chain_report r]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain - - clock length
        set top_chain [expr {$first + $chain}]
        puts $report "$top_chain\tscan_in\[$top_chain\]\tscan_out\[$top_chain\]\t$clock\t$length"
    }
    close $handle
}
close $report

# CHECK
# Each chain is walked back from its output port through SI and the port buffers.
set net_driver {}
foreach {chain item} $chain_order {
    lassign $item clock order
    set net [[$db_block findBTerm "scan_out\[$chain\]"] getNet]
    set walked 0
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            if {[$net getBTerms] ne {} && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
            error "scan: chain $chain breaks at net [$net getName]"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            incr walked
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan: chain $chain meets [$driver getName]"
        }
    }
    if {$walked != [llength $order]} {
        error "scan: chain $chain has $walked flops from its output, [llength $order] stitched"
    }
}

global_connect
check_supplies
save_stage 5_scan
