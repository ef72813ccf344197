source [file join [file dirname [info script]] eco_common.tcl]

# ECO ON THE ROUTED DATABASE: HOLD TRIM
# After the last round, where hold is still short at FF, cells on the short
# paths take a slower twin of the same outline (hold_trim in
# flow/eco_common.tcl). No wire changes, so the round's extracted parasitics
# time the result, and the database keeps the router's patches because this
# session extracts nothing itself. The round's database, DEF and netlist are
# written again and saved as the stage's 10_eco.
set started [clock seconds]
puts "eco: hold trim of round $eco_round's database"
# The stage is read without the placement wire model (open_stage in
# flow/lib.tcl): with it set, swapping a register for its twin left the
# session timing at -1138.6 ps of setup until the parasitics were read again.
set ::flow_scan_timed 1
read_db $build_dir/$round_database.odb
read_timing_views
read_extracted $round_tag.trim $build_dir/$round_database.odb
read_constraints func
add_view_margin
report_eco_timing "before trim"
set swapped [hold_trim $eco_hold_trim $eco_hold_trim_floor]
# The parasitics are read again onto the swapped cells' pins.
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/reports/$round_tag.trim.spef
}
report_eco_timing "after trim"
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1
set slew_text [capture_output {report_check_types -max_slew -max_capacitance -violators -digits 4}]
puts "eco after trim: [regexp -all -line {VIOLATED} $slew_text] pins over a limit"
if {$swapped} {
    save_stage $round_database
    write_def $build_dir/$round_database.def
    write_verilog $build_dir/$round_database.v
}
puts "stage time [expr {[clock seconds] - $started}] s"
foreach extension {def v odb} {
    file copy -force $build_dir/$round_database.$extension $build_dir/10_eco.$extension.tmp
    file rename -force $build_dir/10_eco.$extension.tmp $build_dir/10_eco.$extension
}
puts "eco: round $eco_round's database after the hold trim saved as 10_eco"
eco_next done
