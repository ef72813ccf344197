source [file join [file dirname [info script]] lib.tcl]

set started [clock seconds]
open_stage 6_dpl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set area_placed [cell_area_um2 cells]

# TREE
# Clock buffers of one strength, clock wires estimated on M5. No dummy loads,
# because with two corners loaded the builder finds no master for its INVx3
# (CTS-0118). No non-default rule either, since repair after the tree can stop
# on one (ODB-0445). Each level builds its tree in its own file. Leaf clusters
# of at most 16 sinks within 25 um, tried for the store branch's clock slew
# (R8), cost the partition 18 ps of setup and 630 more hold buffers after the
# tree (R10 trial), so the builder keeps clustering by the buffer's load.
set db_block [ord::get_db_block]
set clock_buffer BUFx12f_ASAP7_75t_$vt_tag([lindex $vt_list 0])
set tree_args [list -root_buf $clock_buffer -buf_list [list $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load]

source $flow_dir/$block/cts.tcl

# SPARE FLOPS
# A spare flop has no timing of its own, and the builder left some at the far
# ends of long leaves (clock slew up to 68.1 ps at TT against 60, R12). Each
# moves to the leaf whose buffer is nearest, among the leaves behind the same
# clock gate or port, so that B0 finds it on the clock it was given. A leaf
# is a net that drives clock sinks only, registers or macros. Six spare flops
# on nets that also fed a clock gate or a buffer were clocked 82 to 106 ps at
# SS against 205 ps for the earliest register (R18), so a spare flop on such
# a net always moves. Moved off a macro's leaf as well, spare flops reached
# 120.7 ps of clock slew on a register leaf 23 um away (trial).
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc clock_source {net} {
    while {[set driver [net_driver $net]] ne {}} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq {} || $input eq "NULL"} {
            return [$inst getName]
        }
        set net $input
    }
    return [$net getName]
}

proc sink_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
            return 0
        }
    }
    return 1
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf is out of a spare flop's reach when both L-shaped routes between
# them cross a macro. On R22's partition a spare flop west of estimate macro
# 2 joined the leaf whose buffer stood east of it, 31 um away in a straight
# line, and its clock pin had 309.61 ps of slew at TT with the wire round
# the macro.
set macro_boxes {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set inset [expr {[$db_block getDbUnitsPerMicron]}]
        lappend macro_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
}

proc segment_blocked {x0 y0 x1 y1} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$y0 == $y1} {
            if {$y0 > $bottom && $y0 < $top && max($x0, $x1) > $left && min($x0, $x1) < $right} {
                return 1
            }
        } elseif {$x0 > $left && $x0 < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
            return 1
        }
    }
    return 0
}

proc reach_blocked {x y lx ly} {
    set first [expr {[segment_blocked $x $y $lx $y] || [segment_blocked $lx $y $lx $ly]}]
    set second [expr {[segment_blocked $x $y $x $ly] || [segment_blocked $x $ly $lx $ly]}]
    return [expr {$first && $second}]
}

set leaves {}
set spare_flops {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[string match spare_*_flop [$inst getName]]} {
        lappend spare_flops $clock_pin
        continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![sink_net $net]} continue
    dict set leaves [$net getName] [list [clock_source $net] {*}[pin_xy $driver]]
}
set moved 0
set left_nets {}
foreach clock_pin $spare_flops {
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq {}} continue
    set source [clock_source $net]
    lassign [pin_xy $clock_pin] x y
    lassign [pin_xy $driver] dx dy
    set best {}
    set distance inf
    if {[sink_net $net] && ![reach_blocked $x $y $dx $dy]} {
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    dict for {name leaf} $leaves {
        lassign $leaf leaf_source lx ly
        if {$leaf_source ne $source || [reach_blocked $x $y $lx $ly]} continue
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $name
        }
    }
    if {$best ne {} && $best ne [$net getName]} {
        lappend left_nets $net
        $clock_pin disconnect
        $clock_pin connect [$db_block findNet $best]
        incr moved
    }
}
puts "spare flops: [llength $spare_flops], [dict size $leaves] register leaves, $moved moved to a nearer register leaf"

# Buffers left without a load by the moves go, with any parent they empty
set removed 0
set candidates {}
foreach net [lsort -unique $left_nets] {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        lappend candidates $net
    }
}
while {[llength $candidates]} {
    set next {}
    foreach net $candidates {
        set driver [net_driver $net]
        if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
            lappend next $input
        }
    }
    set candidates $next
}
puts "clock buffers without a load removed: $removed"

# LEAF BUFFERS
# The builder left some leaf buffers 20 um and more from their registers: the
# leaf of 17 write-data registers in the store ran 40 um from its buffer and
# reached 59.9 ps of clock slew at TT against 60 (R18). A leaf buffer further
# than leaf_buffer_offset from the centre of its registers moves there, and
# the legaliser finds it a site.
set leaf_buffer_offset 10.0
set dbu [$db_block getDbUnitsPerMicron]
set relocated 0
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq {}} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] in {FIRM LOCKED}} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            set leaf 0
            break
        }
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [pin_xy $driver] dx dy
    set offset [expr {(abs($dx - $centre_x) + abs($dy - $centre_y)) / double($dbu)}]
    if {$offset <= $leaf_buffer_offset} continue
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [expr {int($centre_x - $width / 2)}] [expr {int($centre_y - $height / 2)}]
    $buffer setPlacementStatus PLACED
    incr relocated
    puts [format "leaf buffer %s: %.1f um from its %d registers, moved to their centre" [$buffer getName] $offset [llength $xs]]
}
puts "leaf buffers moved: $relocated"

# GATED BRANCHES
# A level names in early_gates the gates whose branches run ahead of the
# balance, where their registers launch critical paths.
if {![info exists early_gates]} {
    set early_gates {}
}
balance_gated_branches BUFx4f_ASAP7_75t_$vt_tag([lindex $vt_list 0]) SS $early_gates

# PORT REGISTERS
# The port budgets count from the registers' mean clock arrival, taken late at
# the reference register, while a capturing register's clock is taken early:
# with 5% derates on about 270 ps of tree, the partition's s_tvalid paths lost
# 48 ps to that at global route and missed by 50 ps (R10 trial). A level names
# such ports in delayed_port_inputs; their capturing registers get delay
# buffers ahead of them on their leaf net, up to 24 ps after the mean arrival
# at SS (inside the 30 ps that sign-off allows registers on port paths).
# Registers whose D pin a port reaches through logic, found in the database
proc port_capture_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    set seen {}
    set frontier {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend frontier [$bterm getNet]
                break
            }
        }
    }
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}

proc delay_port_registers {ports delay_cell corner offset} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    # register name -> {clock pin, latency in ps}
    set registers {}
    set all {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne "clk"} continue
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set time [expr {[dict get $corners $corner] * 1e12}]
            dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] [list $pin $time]
            lappend all $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set leaves {}
    set captured [port_capture_registers $ports]
    foreach name $captured {
        if {![dict exists $registers $name]} continue
        lassign [dict get $registers $name] clock_pin time
        set short [expr {$mean + $offset - $time}]
        set count [expr {int(round($short / 18.0))}]
        if {$short < 12.0 || $count < 1} continue
        set net [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
        dict lappend leaves [list $net $count] $clock_pin
    }
    set added 0
    dict for {key loads} $leaves {
        lassign $key net count
        set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        for {set index 0} {$index < $count} {incr index} {
            set name "port_delay_$added"
            insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
                -buffer_name $name -net_name ${name}_net
            incr added
        }
        puts [format "port registers on %s: %d, %d delay buffers" $net [llength $loads] $count]
    }
    puts [format "port registers: %d capture the ports, mean clock arrival %.1f ps at %s, target %+.1f ps, %d delay buffers" \
        [llength $captured] $mean $corner $offset $added]
}
if {[info exists delayed_port_inputs]} {
    delay_port_registers $delayed_port_inputs BUFx4f_ASAP7_75t_$vt_tag([lindex $vt_list 0]) SS $port_register_offset
}
detailed_placement

# PORT BUDGETS
# With the tree built, the SDC takes its port budgets from the mean clock
# arrival at the registers, so it is read again. The parasitics come first,
# because the reference register is chosen by its latency while reading.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner {SS FF} {
    puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass each. The hold margin covers the few picoseconds that flat timing adds.
repair_design_all
repair_timing -setup -verbose {*}$setup_repair_args
repair_hold

# CLOCK BUFFERS AT RAIL ENDS
# On R22's and R23's partitions the buffer of the free-running leaf
# clknet_leaf_35_clk_regs stood at the west end of a row that starts beside
# estimate macro 2, 1.75 um from the first VDD via stack of its rail, with no
# stack to its west. It had the level's worst static IR drop, 0.897% and then
# 0.663% against 0.5%, where the worst cell between two stacks was a clock
# buffer at 0.44%. A level that sets rail_end_reach moves each clock buffer
# fed from one side from farther than that reach under its first via stack
# (flow/rail_ends.tcl). A reach of 0.8 um is no worse than the middle between
# two stacks, 1.49 um from each.
if {[info exists rail_end_reach]} {
    source $flow_dir/rail_ends.tcl
    puts "clock buffers moved off rail ends: [rail_end_move $clock_buffer $rail_end_reach]"
}
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_constraints $build_dir/reports/7_cts.check_setup.rpt
check_macros $macro_orientations
if {[info exists rail_end_reach]} {
    set rail_end_left [rail_end_buffers $clock_buffer $rail_end_reach]
    foreach row $rail_end_left {
        lassign $row inst net side distance
        puts [format "rail end: %s %s fed from the %s only, %.3f um" [$inst getName] $net $side \
            [expr {$distance / double([$db_block getDbUnitsPerMicron])}]]
    }
    puts "clock buffers fed from one side beyond $rail_end_reach um after legalizing: [llength $rail_end_left]"
}
check_supplies 1
report_design_area
report_timing_summary 7_cts
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set area [cell_area_um2 cells]
puts [format "cell area %.1f um2, %+.2f%% over detailed placement" $area [expr {100.0 * ($area / $area_placed - 1)}]]
puts "stage time [expr {[clock seconds] - $started}] s"
save_stage 7_cts
