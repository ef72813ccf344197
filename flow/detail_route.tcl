source [file join [file dirname [info script]] lib.tcl]

set started [clock seconds]
set ::clock_tree_built 1
open_stage 8_grt

# FILL
# Fillers and decaps go in ahead of the router, so that it routes around them.
# Each flavour needs its own, because a gap takes the implant of its row.
set fillers {}
foreach vt [concat $vt_list $extra_vts] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt_tag($vt)
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTING
# The layers are those of set_routing_layers in the stage setup.
detailed_route -output_drc $build_dir/reports/9_route.drc.rpt -save_guide_updates -verbose 1
set violations 0
if {[file exists $build_dir/reports/9_route.drc.rpt]} {
    set handle [open $build_dir/reports/9_route.drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations: $violations"

# CHECKS
check_antennas -report_file $build_dir/reports/9_route.antenna.rpt
check_supplies 1
report_design_area
puts "stage time [expr {[clock seconds] - $started}] s"
save_stage 9_route
write_def $build_dir/9_route.def
write_verilog $build_dir/9_route.v
