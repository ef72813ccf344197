# Clock nets of a routed level by the largest slew at a register or macro clock
# pin, at TT on the SPEF of the level's views: the 26 worst, with the driver,
# fanout and span, and how many exceed the flow's 55 ps target. Reads
# build/LEVEL/10_eco.odb and build/LEVEL/final/LEVEL.TT.spef.
#   LEVEL=rim_top PARTITION_VIEW_DIR=$PWD/build/rim_partition/final \
#       openroad -no_init -no_splash -exit scripts/clock_leaves.tcl
set level $::env(LEVEL)
set ::env(BLOCK) $level
set ::env(BUILD_DIR) build/$level
source flow/lib.tcl
set ::clock_tree_built 1
read_db $build_dir/10_eco.odb
read_timing_views {TT}
read_spef $build_dir/final/$design.TT.spef
read_constraints func
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0; set worst 0; set driver {}; set xs {}; set ys {}
    foreach it [$net getITerms] {
        set b [$it getBBox]
        lappend xs [$b xMin]; lappend ys [$b yMin]
        if {[$it isOutputSignal]} { set driver [[[$it getInst] getMaster] getName]; continue }
        incr sinks
        set p [get_pins -quiet "[string map {\\ {}} [[$it getInst] getName]]/[[$it getMTerm] getName]"]
        if {$p eq ""} continue
        set s [get_property $p slew_max]
        if {[[$it getInst] getMaster] ne "" && ![[[$it getInst] getMaster] isSequential]} continue
        if {$s > $worst} {set worst $s}
    }
    if {$sinks == 0 || ![llength $xs]} continue
    set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
    lappend rows [list $worst [$net getName] $driver $sinks $hp]
}
foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 25] {
    puts [format "%8.2f ps %-55s %-22s fanout %3d hpwl %6.1f um" [lindex $r 0] [lindex $r 1] [lindex $r 2] [lindex $r 3] [lindex $r 4]]
}
set n55 0
foreach r $rows { if {[lindex $r 0] > 55} {incr n55} }
puts "clock nets over 55 ps: $n55 of [llength $rows]"
