source [file join [file dirname [info script]] lib.tcl]

open_stage 5_scan
set_dont_use $dont_use_cells

# LEGALISATION
detailed_placement
optimize_mirroring

# ELECTRICAL AND SETUP REPAIR
# The spares and the chains came after the placer's repair, so slew, load and
# fan-out are repaired again first (the spare flops' scan_en loads above all).
# Clocks stay ideal until the tree is built, so the port budgets count from
# the clock edge.
# A second pass mends the nets that the first one's fan-out buffers and the
# legaliser stretched: after one pass a fan-out buffer of the top's scan_en tree
# drove 32 spare flops across the die with 1.8 ns of slew.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_design_all
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose {*}$setup_repair_args
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_constraints $build_dir/reports/6_dpl.check_setup.rpt
check_macros $macro_orientations
check_supplies 1
report_design_area
report_timing_summary 6_dpl
report_worst_slack -max -digits 1
report_tns -digits 1
write_verilog $build_dir/6_dpl.v
save_stage 6_dpl
