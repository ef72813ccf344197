# B0 ECO: END OF THE STAGE
# Read by eco/b0_eco.tcl and eco/b0_route.tcl once the detailed router has
# ended: router report, wires changed beside the rewired nets, checks, and the
# database, which goes last.
set db_block [ord::get_db_block]
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -
    }
    return [list [$wire length] [$wire count]]
}
puts "b0: [dict size $cleared] nets cleared after DRT-1231"
set violations 0
if {[file exists $build_dir/reports/10_eco.drc.rpt]} {
    set handle [open $build_dir/reports/10_eco.drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "router violations: $violations"

# WIRES AFTER
set rerouted 0
foreach net [$db_block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
        incr rerouted
    }
}
puts "b0: $rerouted nets rerouted beside the [dict size $touched] rewired"

check_antennas -report_file $build_dir/reports/10_eco.antenna.rpt
check_supplies 1
# The database goes last, because make takes it as the stage's end
write_def $build_dir/10_eco.def
write_verilog $build_dir/10_eco.v
save_stage 10_eco
puts "stage time [expr {[clock seconds] - $started}] s"
