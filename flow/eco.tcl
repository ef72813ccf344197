source [file join [file dirname [info script]] lib.tcl]

# ECO ON THE ROUTED DATABASE
# Timing is repaired on the parasitics extracted from the routed wires, the
# new and resized cells are legalised with every other cell locked, and the
# level is routed again. The top cannot be repaired inside its global route
# (each move rerouted its congested channels through the maze router, R10), so
# its repair comes here.
set started [clock seconds]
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
# an earlier run of the stage left.
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
    set eco_round $::env(ECO_ROUND)
}
set round_database 10_eco.round$eco_round
if {$eco_round == 1} {
    set eco_input 9_route
    set round_tag 10_eco
    file delete {*}[glob -nocomplain $build_dir/10_eco.odb $build_dir/10_eco.def $build_dir/10_eco.v \
        $build_dir/10_eco.round*.odb $build_dir/10_eco.round*.def $build_dir/10_eco.round*.v]
} else {
    set eco_input 10_eco.round[expr {$eco_round - 1}]
    set round_tag 10_eco.round$eco_round
}
puts "eco: round $eco_round of at most $eco_rounds, from $eco_input"

open_stage $eco_input
set_dont_use $dont_use_cells
set area_before [cell_area_um2 cells]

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

# PARTITION VIEW MARGIN
# A hardened partition is timed here through its Liberty view, whose input
# checks are single values. On R15 the flat netlist with the partition's own
# parasitics gave 15.0 to 22.9 ps less setup slack than the view on each
# partition's worst stream input, and -0.6 ps into u_part3. The last round
# therefore adds a setup margin on every check at a partition's clock pin.
# A pin's uncertainty replaces the clock's, so the margin is added to it.
proc add_view_margin {} {
    global eco_round eco_rounds eco_view_margin eco_view_cells eco_view_clock_uncertainty
    if {$eco_round != $eco_rounds || ![info exists eco_view_margin]} {
        return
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

# STATE BEFORE
# Master, location and placement status of every instance, and the pins and
# wire size of every net, to find what the repair changed.
set db_block [ord::get_db_block]
set before_insts {}
foreach inst [$db_block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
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
set before_nets {}
set before_wires {}
if {$eco_route eq "changed"} {
    foreach net [$db_block getNets] {
        if {[$net isSpecial]} continue
        dict set before_nets [$net getName] [net_pins $net]
        dict set before_wires [$net getName] [wire_signature $net]
    }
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
if {$eco_route eq "changed"} {
    set_route_adjustments
    global_route -start_incremental
}

# REPAIR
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
        set iterm [$db_block findITerm $pin]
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
report_eco_timing "after repair, changed nets estimated"

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move; they take their former status back afterwards.
set locked 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    lassign [dict get $before_insts $name] master location status
    if {[[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
detailed_placement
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
# A pin that the ECO did not touch can stop the router with DRT-1231 (no access
# point). The net of each such pin then loses its wires too, and the router
# starts again.
filler_placement $fillers
global_connect
check_placement -verbose
set cleared {}
for {set attempt 1} {1} {incr attempt} {
    # The router's messages are read from a copy of its output, because the
    # log file gets them only when the session ends (R19 trial).
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $build_dir/reports/10_eco.drc.rpt -save_guide_updates -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$status} {
        break
    }
    set pin {}
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set pin $name
    }
    if {$eco_route ne "changed" || $pin eq {} || $attempt >= 4 || [dict exists $cleared $pin]} {
        error "eco: detailed routing stopped ($message)"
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
    # The stopped pass leaves the changed nets half routed, so they lose their
    # wires again as well. The top's R19 round still kept 5,030 violations
    # after this, through 60 passes.
    dict for {name changed} $touched {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    dict set cleared $pin [$net getName]
    puts "eco: DRT-1231 at $pin, wires of [$net getName] removed, routing again"
}
set violations 0
if {[file exists $build_dir/reports/10_eco.drc.rpt]} {
    set handle [open $build_dir/reports/10_eco.drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations: $violations"
if {$eco_route eq "changed"} {
    set rerouted 0
    foreach net [$db_block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $touched $name]} continue
        if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne [wire_signature $net]} {
            incr rerouted
        }
    }
    puts "eco: $rerouted nets rerouted beside the [dict size $touched] changed, [dict size $cleared] cleared after DRT-1231"
}

# CHECKS
# The database is saved ahead of the extraction, which rewrites every wire in
# order and drops the router's patches: saved after it, the R11 partition lost
# its min-area and via-enclosure patches (12,401 routing and 14,154 V1.M2.EN.2
# markers at sign-off).
check_antennas -report_file $build_dir/reports/10_eco.antenna.rpt
check_supplies 1
save_stage $round_database
write_def $build_dir/$round_database.def
write_verilog $build_dir/$round_database.v

# Timing again on parasitics extracted from the new wires.
read_extracted $round_tag.after
read_constraints func
add_view_margin
report_eco_timing after
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1
set slew_text [capture_output {report_check_types -max_slew -violators -digits 4}]
set slew_misses [regexp -all -line {VIOLATED} $slew_text]
puts $slew_text
puts "eco after: $slew_misses pins over the slew limit"
report_design_area
set area [cell_area_um2 cells]
puts [format "cell area %.1f um2, %+.2f%% over the routed database" $area [expr {100.0 * ($area / $area_before - 1)}]]
puts "stage time [expr {[clock seconds] - $started}] s"

# NEXT ROUND
# A kept wire changes its delay when a neighbour that ran beside it is routed
# again. In the top's first round, net8985 into u_bus_stage0/out_data[237]
# lost 15.6 fF of coupling to such a neighbour (28.7 to 12.8 fF), and its hold
# slack at FF fell from +26.0 ps as repaired to -12.1 ps (R14). Another round
# repairs what the new wires left, in a session of its own that reads the
# saved database.
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $slew_misses > 0}]
# A round before the last also goes on while a partition input has less
# setup slack than the last round's margin, so that the margin is repaired.
if {!$misses && $eco_round < $eco_rounds && [info exists eco_view_margin]} {
    foreach cell $eco_view_cells {
        foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
            set inputs [get_pins -quiet -filter "direction == input" [get_full_name $instance]/*]
            set path [lindex [find_timing_paths -path_delay max -to $inputs -sort_by_slack -group_path_count 1] 0]
            if {$path ne "" && [sta::time_sta_ui [$path slack]] < $eco_view_margin} {
                puts [format "eco: %s has %.1f ps of setup slack at its inputs, under the margin" \
                    [get_full_name $instance] [sta::time_sta_ui [$path slack]]]
                set misses 1
            }
        }
    }
}
if {$misses && $eco_round < $eco_rounds} {
    set next [expr {$eco_round + 1}]
    puts "eco: round $eco_round leaves misses, round $next follows (log 10_eco.round$next.log)"
    exec env ECO_ROUND=$next openroad -threads [thread_count] -no_init -no_splash -exit \
        -log $build_dir/logs/10_eco.round$next.log $flow_dir/eco.tcl > /dev/null 2>@ stderr
} else {
    if {$misses} {
        puts "eco: round $eco_round leaves misses, and no round is left"
    }

    # FINISHED STAGE
    # The database goes last, because make takes it as the stage's end.
    foreach extension {def v odb} {
        file copy -force $build_dir/$round_database.$extension $build_dir/10_eco.$extension.tmp
        file rename -force $build_dir/10_eco.$extension.tmp $build_dir/10_eco.$extension
    }
    puts "eco: round $eco_round is the last, $round_database saved as 10_eco"
}
