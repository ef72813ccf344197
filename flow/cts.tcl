source [file join [file dirname [info script]] lib.tcl]

set started [clock seconds]
open_stage 6_dpl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set area_placed [cell_area_um2 cells]

# MACRO CLOCK PINS
# The tree builder would put the estimate macros on a tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build, and each
# then joins the leaf of the register nearest to it on the same net.
set db_block [ord::get_db_block]
set macro_clocks {}
foreach inst [block_macros] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set peers {}
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {![$master isBlock] && [$master isSequential]} {
            lappend peers $other
        }
    }
    if {![llength $peers]} {
        error "[$inst getName]/clk: no register shares its clock net [$net getName]"
    }
    lappend macro_clocks [list $iterm $peers]
    $iterm disconnect
}
puts "macro clock pins held out of the tree: [llength $macro_clocks]"

# TREE
# No dummy loads, because with two corners loaded the builder finds no master for
# its INVx3 (CTS-0118). No non-default rule either, since repair after the tree
# can stop on one (ODB-0445).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach item $macro_clocks {
    lassign $item iterm peers
    lassign [pin_centre $iterm] x y
    set nearest {}
    set distance inf
    foreach peer $peers {
        lassign [pin_centre $peer] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $peer
        }
    }
    $iterm connect [$nearest getNet]
    puts [format "%s/clk on %s with %s, %.1f um away" [[$iterm getInst] getName] [[$nearest getNet] getName] \
        [[$nearest getInst] getName] [expr {$distance / double([$db_block getDbUnitsPerMicron])}]]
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
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_constraints $build_dir/reports/7_cts.check_setup.rpt
check_macros $macro_orientations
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
