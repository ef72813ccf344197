set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_eco"}]
set ::env(BLOCK) $level
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/$level
}
source flow/lib.tcl

# DESIGN AND PARASITICS
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_timing_views
set spef $build_dir/final/$design.SS.spef
if {$stage in {9_route 10_eco} && [file exists $spef]} {
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/final/$design.$corner.spef
    }
    set source "extracted"
} else {
    set_parasitics_model
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "estimated from placement"
}
read_constraints func

# BRANCH OF EACH REGISTER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_of {}
set leaf_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    lassign [clock_branch_of $clock_pin] port gate
    if {[string match spare_* $name]} {
        set gate "$gate (spares)"
    }
    dict set branch_of $name $gate
    dict set leaf_of $name [[$clock_pin getNet] getName]
}

# ARRIVALS BY BRANCH
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $latencies]} {
    puts "FAIL: no register latency could be read"
    exit 1
}
set table {}
set registers {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        if {![dict exists $branch_of $name]} continue
        set key [list $clock [dict get $branch_of $name]]
        foreach corner {SS FF} {
            if {[dict exists $corners $corner]} {
                dict lappend table [list {*}$key $corner] [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        lappend registers [list [expr {[dict get $corners SS] * 1e12}] $name [dict get $leaf_of $name]]
    }
}
puts "$level $stage, parasitics $source"
puts [format "%-6s %-52s %-6s %6s %8s %8s %8s %8s" clock branch corner sinks min_ps mean_ps max_ps spread_ps]
foreach key [lsort -index 1 [dict keys $table]] {
    set values [dict get $table $key]
    lassign $key clock gate corner
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-6s %-52s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $gate $corner [llength $values] $low $mean $high [expr {$high - $low}]]
}

# SETUP SLACK BY BRANCH
# The worst setup slack of paths that a branch's registers capture and of
# paths that they launch, which shows whether the branch's offset serves as
# skew for its worst paths or costs them.
set into {}
set out_of {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $branch_of $name] || [string match spare_* $name]} continue
    set gate [dict get $branch_of $name]
    foreach {pin_name side} {D into QN out_of Q out_of} {
        set pin [sta::find_pin "$name/$pin_name"]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {![dict exists [set $side] $gate] || $slack < [dict get [set $side] $gate]} {
            dict set $side $gate $slack
        }
    }
}
puts [format "%-52s %14s %14s" branch into_setup_ps out_setup_ps]
foreach gate [lsort [dict keys $into]] {
    set launch [expr {[dict exists $out_of $gate] ? [format %.1f [dict get $out_of $gate]] : "-"}]
    puts [format "%-52s %14.1f %14s" $gate [dict get $into $gate] $launch]
}

# EXTREMES
set sorted [lsort -real -index 0 $registers]
puts "earliest registers at SS"
foreach item [lrange $sorted 0 9] {
    puts [format "  %7.1f ps  %-50s %s" {*}$item]
}
puts "latest registers at SS"
foreach item [lrange $sorted end-9 end] {
    puts [format "  %7.1f ps  %-50s %s" {*}$item]
}
