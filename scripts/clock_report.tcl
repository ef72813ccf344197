set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_eco"}]
set ::env(BLOCK) $level
set ::env(BUILD_DIR) build/$level
source flow/lib.tcl

# DESIGN AND PARASITICS
# A routed level reads the SPEF of its views. Both corners share one session,
# because there is no generated clock whose latency could mix them.
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_timing_views
set spef $build_dir/final/$design.SS.spef
if {$stage in {9_route 10_eco} && [file exists $spef]} {
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/final/$design.$corner.spef
    }
    set source "extracted ($spef and its FF twin)"
} else {
    set_parasitics_model
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "estimated from placement"
}
read_constraints func

# LATENCY AND SKEW
# Registers only: clock gates and macros are left out, as in the port budgets.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $latencies]} {
    puts "FAIL: no register latency could be read"
    exit 1
}
puts "$level $stage, parasitics $source"
puts [format "%-6s %-6s %8s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
dict for {clock pins} $latencies {
    foreach corner {SS FF} {
        set values {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend values [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        if {![llength $values]} {
            puts "FAIL: $clock has no latency at $corner"
            exit 1
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-6s %-6s %8d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}
puts PASS
