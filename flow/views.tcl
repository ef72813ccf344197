source [file join [file dirname [info script]] lib.tcl]

# One corner a session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the next level up. The views carry
# no driving cell at the clock ports (at the partition, at no input), since the
# level above times its own drivers into them. The Liberty written here is raw:
# view_margin.tcl corrects it after view_check.tcl has compared it with this
# level's own STA.
set corner $::env(CORNER)
set out $build_dir/final
file mkdir $out
set ::clock_tree_built 1
set ::rim_abstract_view 1

read_db $build_dir/10_eco.odb
read_timing_views [list $corner]

# PARASITICS
# ASAP7 has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/$design.$corner.spef.tmp
file rename -force $out/$design.$corner.spef.tmp $out/$design.$corner.spef
read_spef $out/$design.$corner.spef
read_constraints func

# TIMING
# The mean clock arrival at the registers is kept beside the views, because the
# level above balances its own registers to it.
set latency [mean_clock_arrival clk $corner]
set handle [open $out/$design.$corner.latency w]
puts $handle $latency
close $handle
puts [format "mean clock arrival at %s: %.1f ps" $corner $latency]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# LAYOUT VIEWS
# The netlist in every session, because the view check of each corner reads it
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp
    file rename -force $out/$design.lef.tmp $out/$design.lef
}
write_verilog $out/$design.v.tmp
file rename -force $out/$design.v.tmp $out/$design.v

# LIBERTY
# write_timing_model leaves out the derates and keeps the latest path's
# clock-to-output only (R19), so this view is corrected before hand-off.
file mkdir $out/raw
write_timing_model -library_name ${design}_$corner $out/raw/${design}_$corner.lib.tmp
file rename -force $out/raw/${design}_$corner.lib.tmp $out/raw/${design}_$corner.lib
