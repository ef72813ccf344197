source [file join [file dirname [info script]] lib.tcl]

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$block/pdn.tcl
pdngen

check_supplies
save_stage 3_pdn
