source [file join [file dirname [info script]] eco_common.tcl]

# ECO ON THE ROUTED DATABASE
# Timing is repaired on the parasitics extracted from the routed wires, the
# new and resized cells are legalised with every other cell locked, and the
# level is routed again. The top cannot be repaired inside its global route
# (each move rerouted its congested channels through the maze router, R10), so
# its repair comes here. Settings and procedures are in flow/eco_common.tcl.
set started [clock seconds]

# Round 1 removes what an earlier run of the stage left.
if {$eco_round == 1} {
    file delete {*}[glob -nocomplain $build_dir/10_eco.odb $build_dir/10_eco.def $build_dir/10_eco.v \
        $build_dir/10_eco.round*.odb $build_dir/10_eco.round*.def $build_dir/10_eco.round*.v \
        $build_dir/10_eco.round*.tcl $build_dir/10_eco.next]
}
puts "eco: round $eco_round of at most $eco_rounds, from $eco_input"

open_stage $eco_input
set_dont_use $dont_use_cells
set area_before [cell_area_um2 cells]

# Fillers make room for the new cells and are placed again before routing.
# Removing them comes ahead of the parasitics: a netlist change after the
# estimate leaves nets waiting for it, and the resizer then stops (EST-0104).
remove_fillers
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
read_extracted $round_tag.before $build_dir/$eco_input.odb
read_constraints func
report_eco_timing before
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1

# STATE BEFORE
# Master, location and placement status of every instance, and the pins and
# wire size of every net, to find what the repair changed.
set db_block [ord::get_db_block]
set before_insts {}
foreach inst [$db_block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before_nets {}
set before_wires {}
if {$eco_route eq "changed"} {
    foreach net [$db_block getNets] {
        if {[$net isSpecial]} continue
        dict set before_nets [$net getName] [net_pins $net]
        dict set before_wires [$net getName] [wire_signature $net]
    }
}

if {$eco_route eq "changed"} {
    set_route_adjustments
    global_route -start_incremental
}

# REPAIR
# Hold buffers of earlier stages and rounds that drive only macro pins go
# beside them first, so that the repair sees the long wire on their inputs.
if {[info exists eco_hold_at_macro_pins]} {
    hold_buffers_to_macro_pins {}
}
if {[info exists eco_useful_skew]} {
    useful_skew BUFx2_ASAP7_75t_$vt_tag([lindex $vt_list 0]) {*}$eco_useful_skew
}
if {[info exists eco_clock_buffer_spacing]} {
    source $flow_dir/rail_ends.tcl
    source $flow_dir/clock_spacing.tcl
    set clock_buffer BUFx12f_ASAP7_75t_$vt_tag([lindex $vt_list 0])
    set clock_released {}
    if {[info exists eco_clock_node_reach]} {
        lassign [clock_nodes_to_stacks $clock_buffer $eco_clock_node_reach {*}$eco_clock_buffer_spacing] \
            nodes clock_released
        puts "clock nodes to stacks: $nodes moved, [dict size $clock_released] cells beside them left to the legalizer"
    }
    lassign [clock_buffers_apart $clock_buffer {*}$eco_clock_buffer_spacing] apart released
    set clock_released [dict merge $clock_released $released]
    puts "clock buffers apart: $apart moved, [dict size $released] cells beside them left to the legalizer"
}

# The slew margin covers the nets that the resizer can only estimate until they
# are routed again: 9 pins in u_recon ended at 0.3285 ns against 0.32 at FF (R12).
repair_design_all -slew_margin $eco_slew_margin

# In the last round, an input pin still over the slew limit gets a buffer
# halfway to its driver. In the top's second round repair_design reported
# every net repaired, while two repeater hops along the south margin kept
# 360.8 and 346.5 ps at SS on their extracted wires (R14).
if {$eco_round == $eco_rounds && [info exists eco_slew_buffer]} {
    set dbu [$db_block getDbUnitsPerMicron]
    set slew_text [capture_output {report_check_types -max_slew -violators -digits 4}]
    set buffered {}
    set skipped {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slew_text] {
        # The report prints a bus-indexed instance name without the database's
        # escapes (u_store/g_macro[2].u_sram/hold9446/A, R33).
        set iterm [$db_block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$db_block findITerm [string map {[ \\[ ] \\]} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"
            || [[$iterm getNet] getFirstOutput] eq "NULL"} {
            lappend skipped $pin
            continue
        }
        lassign [$iterm getAvgXY] found load_x load_y
        lassign [[[$iterm getNet] getFirstOutput] getAvgXY] found driver_x driver_y
        insert_buffer -buffer_cell $eco_slew_buffer -load_pins [list $pin] \
            -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
            -buffer_name eco_slew_buffer -net_name eco_slew_net
        lappend buffered $pin
    }
    puts "eco: [llength $buffered] pins over the slew limit after repair_design buffered halfway: $buffered"
    if {[llength $skipped]} {
        puts "eco: [llength $skipped] pins over the slew limit left, not an input with a driver: $skipped"
    }
}
add_view_margin
repair_timing -setup -verbose {*}$setup_repair_args
repair_hold
if {[info exists eco_hold_at_macro_pins]} {
    hold_buffers_to_macro_pins $before_insts
}
report_eco_timing "after repair, changed nets estimated"

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move, and the cells beside a clock buffer that moved apart; they take
# their former status back afterwards.
set locked 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    if {[info exists clock_released] && [dict exists $clock_released $name]} continue
    lassign [dict get $before_insts $name] master location status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
detailed_placement
if {[info exists eco_clock_buffer_spacing]} {
    set sharing [clock_buffers_sharing $clock_buffer [lindex $eco_clock_buffer_spacing 0]]
    puts "clock buffers apart: [llength $sharing] pairs still share a via stack after legalisation: $sharing"
}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    lassign [dict get $before_insts $name] master location status
    if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}

# CHANGED CELLS
set added 0
set resized 0
set moved 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
        incr added
        continue
    }
    lassign [dict get $before_insts $name] master location status
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[$inst getLocation] ne $location} {
        incr moved
    }
}
set removed 0
dict for {name info} $before_insts {
    if {[$db_block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts [format "eco: %d cells added, %d resized, %d moved, %d removed; %d cells locked in legalisation" \
    $added $resized $moved $removed $locked]

# ROUTING AGAIN
# With eco_route "all", every signal net is routed again, globally and in
# detail. Kept wires failed in the R11 trial: an incremental global route
# stopped at the top on a net whose loaded route missed its pin (GRT-0703), and
# the detailed router routed every net again over the kept wires (1.15 million
# violations in its first pass on the partition). With "changed", the nets
# whose pins changed, or whose cells were added, resized or moved, lose their
# wires before the incremental global route ends, as in the B0 ECO, and the
# detailed router routes them among the kept wires.
set fillers {}
foreach vt [concat $vt_list $extra_vts] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt_tag($vt)
    }
}
if {$eco_route eq "changed"} {
    set touched {}
    foreach inst [$db_block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name]} {
            lassign [dict get $before_insts $name] master location status
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$db_block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    set unrouted 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "eco: [dict size $touched] nets changed, wires of $unrouted of them removed"
    global_route -end_incremental -congestion_report_file $build_dir/reports/10_eco.congestion.rpt
} else {
    set unrouted 0
    foreach net [$db_block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "eco: wires of $unrouted nets removed"
    set_route_adjustments
    set overflow_args {}
    if {[info exists route_args]} {
        lappend overflow_args {*}$route_args
    }
    if {[info exists route_overflow_reason]} {
        lappend overflow_args -allow_congestion -congestion_iterations $route_iterations
    }
    global_route -congestion_report_file $build_dir/reports/10_eco.congestion.rpt -verbose {*}$overflow_args
}
set congested 0
if {[file exists $build_dir/reports/10_eco.congestion.rpt]} {
    set handle [open $build_dir/reports/10_eco.congestion.rpt r]
    set congested [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
puts "global route: $congested congested gcell edges left"

# FILL AND ROUTE
filler_placement $fillers
global_connect
check_placement -verbose
set cleared {}
set pin [eco_detailed_route]
if {$pin ne {}} {
    if {$eco_route ne "changed"} {
        error "eco: detailed routing stopped at $pin"
    }
    eco_hand_over $pin 1
} else {
    source $flow_dir/eco_finish.tcl
}
