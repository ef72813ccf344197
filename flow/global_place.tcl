source [file join [file dirname [info script]] lib.tcl]

open_stage 3_pdn
set_dont_use $dont_use_cells

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven
if {[file exists $flow_dir/$block/global_place.tcl]} {
    source $flow_dir/$block/global_place.tcl
}

# PORT BUFFERS AND ELECTRICAL REPAIR
set ::flow_scan_timed 1
read_constraints func
buffer_block_ports
if {[file exists $flow_dir/$block/repeaters.tcl]} {
    source $flow_dir/$block/repeaters.tcl
}
estimate_parasitics -placement
repair_design
global_connect

# CHECKS
check_constraints $build_dir/reports/4_gpl.check_setup.rpt
check_macros $macro_orientations
check_supplies
report_design_area
report_timing_summary 4_gpl
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 4_gpl
