# ECO ON THE ROUTED DATABASE: END OF A ROUND
# Read by flow/eco.tcl and flow/eco_route.tcl once the detailed router has
# ended: router report, checks, the round's database, timing on the new
# wires, and the next round or the finished stage.
set db_block [ord::get_db_block]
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
# saved database (flow/eco.sh starts it).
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
if {!$misses && $eco_round < $eco_rounds && [info exists eco_setup_margin]
    && [worst_slack -max] < $eco_setup_margin} {
    puts [format "eco: %.1f ps of setup slack, under the margin on clk" [worst_slack -max]]
    set misses 1
}
if {$misses && $eco_round < $eco_rounds} {
    set next [expr {$eco_round + 1}]
    puts "eco: round $eco_round leaves misses, round $next follows"
    eco_next "round $next"
} else {
    if {$misses} {
        puts "eco: round $eco_round leaves misses, and no round is left"
    }
    # A level that sets eco_hold_trim ends with a hold trim where hold is
    # under that many ps (flow/eco_trim.tcl), in a session that does not
    # extract, since this one has rewritten the wires.
    if {[info exists eco_hold_trim] && [worst_slack -min] < $eco_hold_trim} {
        puts [format "eco: %.1f ps of hold slack, under the trim's target of %.1f ps" [worst_slack -min] $eco_hold_trim]
        eco_next "trim $eco_round"
    } else {
        # FINISHED STAGE
        # The database goes last, because make takes it as the stage's end.
        foreach extension {def v odb} {
            file copy -force $build_dir/$round_database.$extension $build_dir/10_eco.$extension.tmp
            file rename -force $build_dir/10_eco.$extension.tmp $build_dir/10_eco.$extension
        }
        puts "eco: round $eco_round is the last, $round_database saved as 10_eco"
        eco_next done
    }
}
