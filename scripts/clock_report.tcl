set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_eco"}]
set ::env(BLOCK) $level
set ::env(BUILD_DIR) build/$level
source flow/lib.tcl

# DESIGN AND PARASITICS
# A routed level reads the SPEF of its views. The corners share one session,
# because there is no generated clock whose latency could mix them.
set corners {SS TT FF}
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_timing_views $corners
set spef $build_dir/final/$design.SS.spef
if {$stage in {9_route 10_eco} && [file exists $spef]} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/final/$design.$corner.spef
    }
    set source "extracted ($spef and its twins)"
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
    foreach corner $corners {
        set values {}
        # The loop's dictionary must not take the name of the corner list:
        # named "corners", it replaced the list after the first clock, and the
        # top's second clock was looked up at a latency value (R20).
        dict for {pin pin_corners} $pins {
            if {[dict exists $pin_corners $corner]} {
                lappend values [expr {[dict get $pin_corners $corner] * 1e12}]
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

# FLOW TARGETS
# Inside the specification's limits (60 ps of clock-pin slew at TT, port
# registers within 50 ps of the mean), so that a later metal ECO can add a
# load on any leaf: 55 ps and 45 ps.
set slew_target 55.0
set port_skew_target 45.0
set failed 0

set worst_slew 0.0
set worst_pin {}
set pins 0
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::find_scenes TT] max 0 3])}]
    }
    incr pins
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
if {!$pins} {
    puts "FAIL: no register clock pin"
    exit 1
}
set verdict [expr {$worst_slew <= $slew_target ? "met" : "over"}]
if {$verdict eq "over"} {
    set failed 1
}
puts [format "clock-pin slew at TT: %.2f ps at %s over %d pins, target %.0f ps, %s" \
    $worst_slew $worst_pin $pins $slew_target $verdict]

# Registers that capture from an input port or launch to an output port, in
# each mode, measured against the mean arrival of their clock's registers in
# func. In shift, OpenSTA stops the clock at a gate whose test enable is held
# at 1, so the arrivals come from func, and the shift constraints are read
# over func's: the paths are found by their hold checks, which func's scan
# false paths leave in place.
proc port_registers {} {
    set found {}
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk hclk} ? [continue] : $port}}]
    foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path pin]
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [lindex [[$path path] pins] end]
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return [dict keys $found]
}

foreach mode {func shift} {
    if {$mode ne "func"} {
        read_constraints $mode
    }
    set port_registers [port_registers]
    if {![llength $port_registers]} {
        puts "FAIL: no port register found in $mode"
        exit 1
    }
    dict for {clock pins} $latencies {
        foreach corner $corners {
            set values {}
            set ported {}
            dict for {pin times} $pins {
                if {![dict exists $times $corner]} continue
                set time [expr {[dict get $times $corner] * 1e12}]
                lappend values $time
                if {[get_full_name [$pin instance]] in $port_registers} {
                    lappend ported [list $time [get_full_name [$pin instance]]]
                }
            }
            if {![llength $ported]} continue
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set worst 0.0
            set worst_name {}
            foreach item $ported {
                lassign $item time name
                if {abs($time - $mean) > $worst} {
                    set worst [expr {abs($time - $mean)}]
                    set worst_name $name
                }
            }
            set verdict [expr {$worst <= $port_skew_target ? "met" : "over"}]
            if {$verdict eq "over"} {
                set failed 1
            }
            puts [format "port-register skew %s %s %s: %.2f ps at %s (mean %.1f ps, %d port registers), target %.0f ps, %s" \
                $mode $clock $corner $worst $worst_name $mean [llength $ported] $port_skew_target $verdict]
        }
    }
}
puts [expr {$failed ? "FAIL: a flow clock target is missed" : "PASS"}]
exit $failed
