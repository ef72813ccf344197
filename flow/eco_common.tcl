source [file join [file dirname [info script]] lib.tcl]

# ECO ON THE ROUTED DATABASE: SETTINGS AND PROCEDURES
# Read by flow/eco.tcl (repair, legalisation, global route and the first
# detailed route of a round) and by flow/eco_route.tcl (a detailed route
# again in a session of its own), which both end in flow/eco_finish.tcl.
set ::clock_tree_built 1

# Level settings
set eco_slew_margin 10
set eco_route all
set eco_rounds 1
if {[file exists $flow_dir/$block/eco.tcl]} {
    source $flow_dir/$block/eco.tcl
}

# A later round starts from the database that the round before it saved.
# Each round saves its own database, and 10_eco.odb, the stage's target,
# appears only when the last round has ended: a stop in a later round left
# round 1's database behind as the finished stage (R17). Round 1 removes what
# an earlier run of the stage left (flow/eco.tcl).
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
}
set round_database 10_eco.round$eco_round
if {$eco_round == 1} {
    set eco_input 9_route
    set round_tag 10_eco
} else {
    set eco_input 10_eco.round[expr {$eco_round - 1}]
    set round_tag 10_eco.round$eco_round
}

# PARASITICS
# One set of extraction rules for every corner. The resizer estimates the nets
# that it changes from placement; every other net keeps its extracted values.
# The routed database is extracted in a session of its own, because the
# extraction rewrites the wires that this session routes around later: with
# the rewritten wires kept, the detailed router's first pass ended at 410,621
# violations and stopped on nets whose pins it had not reached (R14 trial).
proc read_extracted {name {database {}}} {
    global kit_dir build_dir flow_dir
    set spef $build_dir/reports/$name.spef
    if {$database ne {}} {
        exec env EXTRACT_ODB=$database EXTRACT_SPEF=$spef openroad -threads [thread_count] -no_init -no_splash -exit \
            -log $build_dir/logs/$name.extract.log $flow_dir/extract.tcl > /dev/null 2>@ stderr
    } else {
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
        write_spef $spef
    }
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
proc report_eco_timing {label} {
    foreach {kind corner} {max SS min FF} {
        set slack [worst_slack -$kind]
        puts [format "eco %s: worst %s slack %.1f ps at %s" $label [expr {$kind eq "max" ? "setup" : "hold"}] $slack $corner]
    }
    report_tns -digits 1
}

# PARTITION VIEW MARGIN
# A hardened partition is timed here through its Liberty view, whose input
# checks are single values. On R15 the flat netlist with the partition's own
# parasitics gave 15.0 to 22.9 ps less setup slack than the view on each
# partition's worst stream input, and -0.6 ps into u_part3. The last round
# therefore adds a setup margin on every check at a partition's clock pin.
# A pin's uncertainty replaces the clock's, so the margin is added to it.
proc add_view_margin {} {
    global eco_round eco_rounds eco_view_margin eco_view_cells eco_view_clock_uncertainty eco_setup_margin
    if {$eco_round != $eco_rounds || ![info exists eco_view_margin]} {
        return
    }
    if {[info exists eco_setup_margin]} {
        set_clock_uncertainty -setup [expr {$eco_view_clock_uncertainty + $eco_setup_margin}] [get_clocks clk]
        puts [format "eco: setup margin %.1f ps on clk" $eco_setup_margin]
    }
    set pins {}
    foreach cell $eco_view_cells {
        foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
            lappend pins {*}[get_pins -quiet [get_full_name $instance]/clk]
        }
    }
    if {![llength $pins]} {
        error "eco: a view margin is set, but no instance of $eco_view_cells has a clk pin"
    }
    set_clock_uncertainty -setup [expr {$eco_view_clock_uncertainty + $eco_view_margin}] $pins
    puts [format "eco: setup margin %.1f ps at %d partition clock pins" $eco_view_margin [llength $pins]]
}

# USEFUL SKEW
# A register that captures a path with less setup slack than slack_limit
# takes its clock one delay buffer later, where the paths that it launches and
# the hold of its data inputs leave room. A long path from a late leaf into an
# early one is not mended by sizing: on R22's partition u_frame/cnt_brb[1]
# (clock 272.3 ps at SS) into u_track/t_rise[2] (208.5 ps) stayed 5.4 ps
# short after two rounds. A scan input's hold is left to the hold repair that
# follows, which buffers the chain. On R31's partition the step passed over
# u_track/e_q[19], the worst endpoint at -27.1 ps after round 1's repair, for
# 10.6 ps of hold on its SI pin, with 68.2 ps on D.
proc useful_skew {delay_cell endpoints slack_limit launch_room hold_room} {
    # The path ends are read first, because a later query reuses their storage.
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 \
                          -sort_by_slack -slack_max $slack_limit] {
        lappend ends [$path_end pin]
    }
    set seen {}
    set leaves {}
    foreach end $ends {
        set db_pin [sta::sta_to_db_pin $end]
        if {$db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set sta_inst [$end instance]
        set launch [lindex [find_timing_paths -path_delay max -from $sta_inst -sort_by_slack] 0]
        set launch_slack [expr {$launch eq "" ? 1e6 : [sta::time_sta_ui [$launch slack]]}]
        set clock_pin {}
        set inputs {}
        foreach pin [get_pins -of_objects $sta_inst] {
            set lib_name [get_property $pin lib_pin_name]
            if {$lib_name eq "CLK"} {
                set clock_pin $pin
            } elseif {$lib_name eq "D"} {
                lappend inputs $pin
            }
        }
        set hold [lindex [find_timing_paths -path_delay min -to $inputs -sort_by_slack] 0]
        set hold_slack [expr {$hold eq "" ? 1e6 : [sta::time_sta_ui [$hold slack]]}]
        if {$launch_slack < $launch_room || $hold_slack < $hold_room || $clock_pin eq {}} {
            puts [format "useful skew: %s left, %.1f ps setup from it, %.1f ps hold into it" $name $launch_slack $hold_slack]
            continue
        }
        dict lappend leaves [[$clock_iterm getNet] getName] $clock_pin
    }
    set added 0
    dict for {net pins} $leaves {
        set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set buffer "useful_skew_$added"
        insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location \
            -buffer_name $buffer -net_name ${buffer}_net
        puts "useful skew: $buffer on $net for [llength $pins] registers: [lmap pin $pins {get_full_name $pin}]"
        incr added
    }
    puts "useful skew: $added delay buffers"
}

# HOLD BUFFERS AT MACRO PINS
# The hold repair puts a new buffer between the driver and the load. On R24's
# partition the global route stage's hold repair put
# u_store/g_macro[2].u_sram/hold7850, a BUFx2, beside estimate macro 0,
# halfway between its driver 78 um west of macro 2 and macro 2's address
# pin. After the ECO's second round it drove 25.4 fF round macro 1 with
# 214 ps of slew, and the routed path ended at -59.8 ps at SS where the
# estimate before routing gave +4.5 ps (R22: hold7702, 153.9 ps into
# 21.0 fF, -61.2 ps). A hold buffer whose every load is a macro pin moves to
# the centre of those pins, so that the repair sees the long wire on its
# input and the buffer drives a stub; the legalizer puts it on the nearest
# free site outside the macro's halo. A level that sets
# eco_hold_at_macro_pins takes this step for every such hold buffer before
# each round's repair, and for the new ones after the hold repair. Cells
# named in before_insts are left where they are. Returns the number moved.
proc hold_buffers_to_macro_pins {before_insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name]} continue
        if {![string match hold* [lindex [split $name /] end]]} continue
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq {} || [$output getNet] eq "NULL"} continue
        set loads {}
        set macro_loads 1
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output || ![$iterm isInputSignal]} continue
            lappend loads $iterm
            if {![[[$iterm getInst] getMaster] isBlock]} {
                set macro_loads 0
            }
        }
        if {![llength $loads] || !$macro_loads || [llength [[$output getNet] getBTerms]]} continue
        set sx 0
        set sy 0
        foreach iterm $loads {
            set box [$iterm getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$sx / [llength $loads]}]
        set y [expr {$sy / [llength $loads]}]
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        puts [format "hold buffer %s moved %.1f um to its macro pins" $name \
            [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
        incr moved
    }
    puts "hold buffers moved to their macro pins: $moved"
    return $moved
}

# Pins and wire size of a net, to find what the repair changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -
    }
    return [list [$wire length] [$wire count]]
}

# Layer shares of the level's global route, also for an incremental route
proc set_route_adjustments {} {
    global signal_layers route_adjustments
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    if {[info exists route_adjustments]} {
        dict for {layer share} $route_adjustments {
            set_global_routing_layer_adjustment $layer $share
        }
    }
}

# DETAILED ROUTE
# Runs the detailed router on the level's database in this session. Returns
# an empty string when the router ends, and the pin of a DRT-1231 stop (no
# access point) when it stops on one; any other stop is an error. The
# router's messages are read from a copy of its output, because the log file
# gets them only when the session ends (R19 trial).
proc eco_detailed_route {} {
    global build_dir
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $build_dir/reports/10_eco.drc.rpt -save_guide_updates -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$status} {
        return {}
    }
    set pin {}
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set pin $name
    }
    if {$pin eq {}} {
        error "eco: detailed routing stopped ($message)"
    }
    return $pin
}

# ROUTING AGAIN IN A SESSION OF ITS OWN
# A pin that the ECO did not touch can stop the router with DRT-1231: a wire
# kept from the routed database ends on the pin inside one of the router's
# tiles while none of the pin's access points lies in that tile. The net of
# that pin then loses its wires, and the router starts again. Within the
# stopped session it kept what the stopped pass had built: the top's R19
# round stayed at 5,030 violations through 60 passes, with that net and all
# 1,340 changed nets unrouted again. So the database is saved, the router runs
# in a new session that reads it (flow/eco_route.tcl), and that session ends
# the round; in R20 that route ended at 0 violations in both rounds it took. The stopped pass writes nothing to the database. The changed
# nets, the wire sizes before the repair and the cleared pins go along in a
# Tcl file beside the saved database.
proc eco_hand_over {pin attempt} {
    global build_dir flow_dir eco_round round_database round_tag touched before_wires cleared area_before started
    set db_block [ord::get_db_block]
    if {[dict exists $cleared $pin] || $attempt >= 4} {
        error "eco: detailed routing stopped at $pin again, attempt $attempt"
    }
    set split [string last / $pin]
    set inst [$db_block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: detailed routing stopped at $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set cleared $pin [$net getName]
    set unrouted 0
    dict for {name changed} $touched {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
            incr unrouted
        }
    }
    set next [expr {$attempt + 1}]
    puts "eco: DRT-1231 at $pin, wires of [$net getName] removed ($unrouted changed nets had wires),\
        routing again in a session of its own"
    set handle [open $build_dir/$round_database.retry.tcl.tmp w]
    puts $handle "# Written by flow/eco.tcl or flow/eco_route.tcl for the next routing attempt"
    puts $handle [list set touched_names [dict keys $touched]]
    puts $handle [list set before_wires $before_wires]
    puts $handle [list set cleared $cleared]
    puts $handle [list set area_before $area_before]
    puts $handle [list set started $started]
    close $handle
    file rename -force $build_dir/$round_database.retry.tcl.tmp $build_dir/$round_database.retry.tcl
    save_stage $round_database.retry
    eco_next "route $eco_round $next"
}

# NEXT SESSION
# flow/eco.sh runs the stage's sessions one after another, and each session
# names the next in 10_eco.next as its last act: "round N", "route N A"
# (round N's detailed route, attempt A) or "done". A session that ends
# without naming one fails the stage. Each session used to start the next
# and wait for it, so that up to five held the top's design at once (three
# of them 27.3 GB resident at one time in R20, on a 47 GB machine).
proc eco_next {step} {
    global build_dir
    set handle [open $build_dir/10_eco.next.tmp w]
    puts $handle $step
    close $handle
    file rename -force $build_dir/10_eco.next.tmp $build_dir/10_eco.next
    puts "eco: next session: $step"
}

# HOLD TRIM
# The hold chains at estimate macro 2's data and address pins of the
# partition move by several picoseconds each time a round routes the nets
# beside them again: R25's rounds ended at -6.5, -0.6 and -3.7 ps at FF, and
# a fourth round (R27) at -3.6 ps on another pin. A cell swapped for its twin
# of a slower threshold voltage has the same outline and pins in the kit's
# LEF, so its wires stay as routed and the extracted parasitics stay valid:
# the trim adds delay where hold is short without a reroute. For each hold
# endpoint under target_ps at FF, worst first, the cells of its data path
# take the next slower twin (SLVT to LVT, LVT to RVT): the combinational
# cells nearest the endpoint first, the launching register last. A swap
# stands only where the design's worst setup slack stays at or above the
# lower of its value before and floor_ps, the cell's own output keeps
# floor_ps of setup slack, the endpoint gains hold slack, the total negative
# hold slack does not fall, the worst hold slack stays within 0.1 ps of the
# lower of its value before and target_ps (a register's clock pin loads its
# clock net a little differently), and no slew or capacitance limit is newly
# broken; otherwise the cell goes back. A cell whose swap stands is tried
# again with its new master, so an SLVT cell can end at RVT: R34's top, whose
# trim took the two cells of its one short path to LVT and then stopped with
# both still before their RVT twins, ended its sign-off 0.5 ps short of hold
# at TT. Clock cells, clock gates and macros are left alone. Returns the
# number of cells swapped.
proc slower_twin {master} {
    if {[regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> stem tag]} {
        set twin [expr {$tag eq "SL" ? "${stem}L" : "${stem}R"}]
        if {[get_lib_cells -quiet */$twin] ne {}} {
            return $twin
        }
    }
    return {}
}
proc limit_violations {} {
    # The fanout count stops OpenROAD here (signal 11 in CheckFanouts), and a
    # swap changes no fanout.
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
# Worst slack and the sum of negative slack from the paths themselves:
# worst_slack and total_negative_slack went stale after a register's swap
# (-1138.6 ps of setup, where no path had less than -100 ps).
proc trim_slack {kind} {
    set worst 1e30
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 10000 -endpoint_path_count 1 \
                          -sort_by_slack -slack_max 0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
    }
    if {$worst == 1e30} {
        foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
    }
    return [list $worst $total]
}
proc hold_trim {target_ps floor_ps {max_swaps 200}} {
    set swapped 0
    set tried {}
    set limits [limit_violations]
    while {$swapped < $max_swaps} {
        # Each short endpoint with the cells of its data path, nearest the
        # endpoint first. The path's pins run from the endpoint back through
        # the launching register into the clock tree, which is not taken.
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 100 \
                              -endpoint_path_count 1 -sort_by_slack -slack_max $target_ps] {
            set cells {}
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin direction] ne "output"} continue
                set inst [$pin instance]
                set master [[sta::sta_to_db_inst $inst] getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} break
                lappend cells $inst
                if {[$master isSequential]} break
            }
            lappend ends [list [$path_end pin] [sta::time_sta_ui [$path_end slack]] $cells]
        }
        if {![llength $ends]} break
        set progress 0
        foreach end $ends {
            lassign $end pin slack cells
            foreach inst $cells {
                set name [get_full_name $inst]
                set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
                if {[dict exists $tried "$name $master"]} continue
                dict set tried "$name $master" 1
                set twin [slower_twin $master]
                if {$twin eq {}} continue
                lassign [trim_slack max] setup_before
                lassign [trim_slack min] hold_before tns_before
                set end_before [get_property $pin slack_min]
                replace_cell $inst [lindex [get_lib_cells */$twin] 0]
                set own [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
                lassign [trim_slack max] setup_after
                lassign [trim_slack min] hold_after tns_after
                set reason {}
                if {$setup_after < min($setup_before, $floor_ps)} {
                    set reason [format "worst setup %.1f ps" $setup_after]
                } elseif {$own < $floor_ps} {
                    set reason [format "own setup %.1f ps" $own]
                } elseif {[get_property $pin slack_min] <= $end_before} {
                    set reason "no hold gained"
                } elseif {$tns_after < $tns_before} {
                    set reason "hold TNS fell"
                } elseif {$hold_after < min($hold_before, $target_ps) - 0.1} {
                    set reason [format "worst hold %.1f ps" $hold_after]
                } elseif {[limit_violations] > $limits} {
                    set reason "limit broken"
                }
                if {$reason ne {}} {
                    replace_cell $inst [lindex [get_lib_cells */$master] 0]
                    # The swap back must give the same timing, or the session
                    # has lost parasitics and its choices are void.
                    lassign [trim_slack max] setup_back
                    lassign [trim_slack min] hold_back
                    if {abs($setup_back - $setup_before) > 0.01 || abs($hold_back - $hold_before) > 0.01} {
                        error [format "hold trim: %s back to %s gives %.2f ps setup and %.2f ps hold, not %.2f and %.2f" \
                            $name $master $setup_back $hold_back $setup_before $hold_before]
                    }
                    puts "hold trim: $name $master kept ($reason with $twin)"
                    continue
                }
                incr swapped
                set progress 1
                puts [format "hold trim: %s %s to %s for %s (%.1f ps before, %.1f ps after); own setup %.1f ps, worst setup %.1f ps" \
                    $name $master $twin [get_full_name $pin] $slack [get_property $pin slack_min] $own $setup_after]
                break
            }
        }
        if {!$progress} break
    }
    puts [format "hold trim: %d cells swapped; worst hold %.1f ps, worst setup %.1f ps" \
        $swapped [lindex [trim_slack min] 0] [lindex [trim_slack max] 0]]
    return $swapped
}
