set repo [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc in_repo {path} {
    return [file normalize [file join $::repo $path]]
}

proc fail {message} {
    puts stderr "flat_timing: $message"
    exit 1
}

proc need_file {path what} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$what $path is missing"
    }
    if {[file size $path] == 0} {
        fail "$what $path is empty"
    }
}

set top_netlist [in_repo [setting TOP_NETLIST build/signoff/rim_top/layout/final.v]]
set part_netlist [in_repo [setting PART_NETLIST build/signoff/rim_partition/layout/final.v]]
set top_spef_dir [in_repo [setting TOP_SPEF_DIR build/signoff/rim_top/parasitics]]
set part_spef_dir [in_repo [setting PART_SPEF_DIR build/signoff/rim_partition/parasitics]]
set modes [setting MODES {func shift}]
set corners [setting CORNERS {SS FF}]
set out_dir [in_repo [setting OUT_DIR build/flat_timing]]
set threads [setting THREADS 4]
set clock_tree_built [setting CLOCK_TREE_BUILT 1]
# Development only: times the netlists without parasitics
set allow_no_spef [setting ALLOW_NO_SPEF 0]

# LIBRARIES
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(KIT_LIB_DIR)]} {
    set ::env(KIT_LIB_DIR) $repo/build/kit/lib
}
source $repo/flow/kit.tcl
set vts {}
set macros {}
foreach block {rim_partition rim_top} {
    source $repo/flow/$block/setup.tcl
    foreach vt [concat $vt_list $extra_vts] {
        if {$vt ni $vts} { lappend vts $vt }
    }
    foreach macro [concat $kit_macros $referenced_macros] {
        if {$macro ni $macros} { lappend macros $macro }
    }
}

set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set setup_corner SS
set hold_corner FF

# Leaf loads on the net of a driver pin or input port, -1 for an unknown name
proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return -1
    }
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ![$other is_hierarchical]} {
            incr count
        }
    }
    $pins finish
    return $count
}

proc figure {value what} {
    if {![string is double -strict $value] || abs($value) > 1e15} {
        fail "$what could not be read ($value)"
    }
    return $value
}

# One session per mode and corner, so that generated latencies and the port
# budgets measured by the SDC never mix corners, and no SDC is read twice.
proc run_session {mode corner} {
    global repo top_netlist part_netlist top_spef_dir part_spef_dir allow_no_spef clock_tree_built
    global partitions out_dir vts macros
    set start [clock milliseconds]
    set session_dir $out_dir/sessions
    set name ${mode}_$corner
    set rows {}

    # INPUTS
    set libraries {}
    foreach vt $vts {
        lappend libraries {*}[kit_liberty $vt $corner]
    }
    foreach macro $macros {
        lappend libraries [kit_macro_liberty $macro]
    }
    foreach library $libraries {
        need_file $library Liberty
    }
    need_file $top_netlist "top netlist"
    need_file $part_netlist "partition netlist"
    set sdc $repo/constraints/rim_top/$mode.sdc
    need_file $sdc SDC
    set top_spef $top_spef_dir/$corner.spef
    set part_spef $part_spef_dir/$corner.spef
    if {!$allow_no_spef} {
        need_file $top_spef "top SPEF"
        need_file $part_spef "partition SPEF"
    }

    # LIBERTY
    # The kit warns on every output-pin timing group, and fakeram has one view for
    # all corners
    suppress_msg 1212 1140
    foreach library $libraries {
        if {[catch {read_liberty $library} message]} {
            fail "$library did not read: $message"
        }
    }

    # NETLISTS
    # The link reports a port that the partition does not have, or a module that is
    # neither a library cell nor in the netlists, only as a warning. Catch both.
    read_verilog $part_netlist
    read_verilog $top_netlist
    sta::redirect_string_begin
    set status [catch {link_design rim_top} message]
    set link_log [sta::redirect_string_end]
    puts -nonewline $link_log
    if {$status || !$message} {
        fail "link of rim_top failed: $message"
    }
    set physical_only {TAPCELL_* FILLER* DECAP*}
    set link_faults {}
    foreach line [split $link_log \n] {
        if {[regexp {module (\S+) not found} $line -> module]} {
            set known 0
            foreach pattern $physical_only {
                if {[string match $pattern $module]} { set known 1 }
            }
            if {!$known} { lappend link_faults $line }
        } elseif {[regexp {^(Warning|Error)} $line]} {
            lappend link_faults $line
        }
    }
    if {[llength $link_faults]} {
        fail "link of rim_top has [llength $link_faults] faults, first: [lindex $link_faults 0]"
    }
    set rams {}
    foreach ram [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64" *] {
        lappend rams [get_full_name $ram]
    }
    foreach instance $partitions {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rim_partition"} {
            fail "$instance is not an instance of rim_partition after the link"
        }
        set count [llength [lsearch -all -glob $rams $instance/*]]
        if {$count != 3} {
            fail "$instance holds $count fakeram_256x64 macros, 3 expected"
        }
    }

    # PARASITICS
    if {$allow_no_spef} {
        set parasitics "none (development run)"
    } else {
        sta::redirect_string_begin
        set status [catch {
            read_spef $top_spef
            foreach instance $partitions {
                read_spef -path $instance $part_spef
            }
        } message]
        set spef_log [sta::redirect_string_end]
        puts -nonewline $spef_log
        if {$status} {
            fail "SPEF did not read: $message"
        }
        set spef_faults [regexp -all -line {^(Warning|Error)} $spef_log]
        if {$spef_faults} {
            fail "SPEF reading gave $spef_faults warnings, see $session_dir/$name.log"
        }
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set handle [open $session_dir/$name.annotation.rpt w]
        puts -nonewline $handle $annotation
        close $handle
        # A driver without parasitics is accepted only when its net has no load,
        # such as a spare cell output or an unused input port, because the
        # extraction writes no net for it.
        set section ""
        set listed {unannotated 0 partial 0}
        set loaded {}
        foreach line [split $annotation \n] {
            if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
                set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
                dict set listed $section $count
            } elseif {[string match " *" $line] && $section ne ""} {
                set driver [string trim $line]
                if {$section eq "partial" || [load_count $driver] != 0} {
                    lappend loaded "$section $driver"
                }
            }
        }
        if {$section eq ""} {
            fail "report_parasitic_annotation gave no driver counts"
        }
        if {[llength $loaded]} {
            fail "[llength $loaded] loaded nets lack parasitics, first [lindex $loaded 0], see $session_dir/$name.annotation.rpt"
        }
        set unloaded [dict get $listed unannotated]
        set parasitics "$top_spef, $part_spef"
        lappend rows [list session unloaded_drivers_without_parasitics $unloaded]
    }

    # CONSTRAINTS
    # A query that matches nothing stops the run, because a constraint dropped in
    # the flat netlist would go unnoticed otherwise.
    set ::clock_tree_built $clock_tree_built
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flat_loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flat_loose_QUERY {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flat_loose_$query ::$query
    }
    if {$status} {
        fail "$sdc: $message"
    }
    foreach clock [all_clocks] {
        if {$clock_tree_built && ![get_property $clock is_propagated]} {
            fail "clock [get_name $clock] is not propagated"
        }
    }

    # The partition's own constraints derate the typical-only fakeram views by 10%.
    # The top's do not, so the flat run applies the same figure.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

    # FIGURES
    set register_data [all_registers -data_pins]
    foreach {check side} {setup max hold min} {
        set slack [figure [worst_slack -$side] "worst $check slack"]
        set tns [figure [total_negative_slack -$side] "$check TNS"]
        set violations [figure [sta::endpoint_violation_count $side] "$check violating endpoints"]
        lappend rows [list design ${check}_wns_ps [format %.1f $slack]]
        lappend rows [list design ${check}_tns_ps [format %.1f $tns]]
        lappend rows [list design ${check}_violating_endpoints $violations]
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            fail "no $check path found"
        }
        lappend rows [list design ${check}_startpoint [get_full_name [[[$path path] start_path] pin]]]
        lappend rows [list design ${check}_endpoint [get_full_name [$path pin]]]
    }

    # Stream inputs of each partition, from the top's fft ports to the first
    # registers inside it
    set fft_ports [get_ports {fft_tdata* fft_tvalid* fft_tlast* fft_tuser*}]
    set worst_stream {}
    foreach instance $partitions {
        set stream_pins [get_pins -filter "direction == input" $instance/s_t*]
        if {[llength $stream_pins] != 39} {
            fail "$instance has [llength $stream_pins] stream input pins, 39 expected"
        }
        foreach {check side} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $side -from $fft_ports -through $stream_pins \
                -to $register_data -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} {
                fail "no $check path from the fft ports through $instance/s_t*"
            }
            set slack [figure [sta::time_sta_ui [$path slack]] "$instance $check slack"]
            lappend rows [list $instance ${check}_slack_ps [format %.1f $slack]]
            if {$check eq "setup" && ($worst_stream eq "" || $slack < [lindex $worst_stream 1])} {
                set worst_stream [list $instance $slack]
            }
            lappend rows [list $instance ${check}_endpoint [get_full_name [$path pin]]]
        }
    }

    # PATHS
    set paths $session_dir/$name.paths.rpt
    set heading "# $mode at $corner, parasitics $parasitics, clock tree built $clock_tree_built"
    set handle [open $paths w]
    puts $handle $heading
    close $handle
    foreach side {max min} {
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end >> $paths
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 >> $paths
    }
    set instance [lindex $worst_stream 0]
    report_checks -path_delay max -from $fft_ports -through [get_pins -filter "direction == input" $instance/s_t*] \
        -to $register_data -fields {slew cap fanout input_pins} -digits 1 >> $paths

    # SESSION
    regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
    lappend rows [list session run_seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]]
    lappend rows [list session peak_memory_mb [expr {$peak_kb / 1024}]]
    lappend rows [list session parasitics $parasitics]
    lappend rows [list session clock_tree_built $clock_tree_built]
    set handle [open $session_dir/$name.tsv w]
    foreach row $rows {
        puts $handle [join [list $mode $corner {*}$row] \t]
    }
    close $handle
}

# SESSION WHEN CALLED BY THE DRIVER
if {[info exists ::env(FLAT_SESSION)]} {
    if {[catch {run_session {*}$::env(FLAT_SESSION)} message]} {
        fail $message
    }
    exit 0
}

# DRIVER
foreach mode $modes {
    if {![file isfile $repo/constraints/rim_top/$mode.sdc]} {
        fail "no constraints for mode $mode"
    }
}
foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
}
file mkdir $out_dir/sessions
file delete {*}[glob -nocomplain $out_dir/flat_timing.rpt $out_dir/flat_timing.tsv $out_dir/sessions/*]
set tool [info nameofexecutable]
if {$tool eq ""} {
    set tool sta
}

set table {}
foreach corner $corners {
    foreach mode $modes {
        set name ${mode}_$corner
        puts "flat_timing: $mode at $corner"
        set ::env(FLAT_SESSION) [list $mode $corner]
        set status [catch {exec $tool -no_init -no_splash -threads $threads -exit $script >& $out_dir/sessions/$name.log} message]
        unset ::env(FLAT_SESSION)
        if {$status || ![file isfile $out_dir/sessions/$name.tsv]} {
            set handle [open $out_dir/sessions/$name.log r]
            set lines [split [string trim [read $handle]] \n]
            close $handle
            puts [join [lrange $lines end-5 end] \n]
            fail "session $name failed, see $out_dir/sessions/$name.log"
        }
        set handle [open $out_dir/sessions/$name.tsv r]
        foreach line [split [string trim [read $handle]] \n] {
            lassign [split $line \t] row_mode row_corner scope item value
            dict set table $mode $corner $scope $item $value
        }
        close $handle
    }
}

# TSV
set handle [open $out_dir/flat_timing.tsv w]
puts $handle [join {mode corner scope figure value} \t]
dict for {mode by_corner} $table {
    dict for {corner by_scope} $by_corner {
        dict for {scope items} $by_scope {
            dict for {item value} $items {
                puts $handle [join [list $mode $corner $scope $item $value] \t]
            }
        }
    }
}
close $handle

# VERDICT
# Setup is signed off at SS and hold at FF. The other two checks are listed but
# do not decide.
set missed {}
set unchecked {}
foreach mode $modes {
    foreach {check corner} [list setup $setup_corner hold $hold_corner] {
        if {![dict exists $table $mode $corner]} {
            lappend unchecked "$mode $check at $corner"
            continue
        }
        set slack [dict get $table $mode $corner design ${check}_wns_ps]
        if {$slack < 0} {
            lappend missed "$mode $check at $corner $slack ps"
        }
    }
}
if {[llength $unchecked]} {
    set verdict "FLAT-TIMING INCOMPLETE, not run: [join $unchecked {, }]"
} elseif {[llength $missed]} {
    set verdict "FLAT-TIMING MISSED: [join $missed {, }]"
} else {
    set verdict "FLAT-TIMING MET"
}
if {$allow_no_spef} {
    append verdict " (no parasitics, development run)"
}

# REPORT
set lines {}
lappend lines "Flat timing of rim_top"
lappend lines ""
lappend lines "top netlist        $top_netlist"
lappend lines "partition netlist  $part_netlist"
lappend lines "top SPEF           [expr {$allow_no_spef ? {not read} : "$top_spef_dir/CORNER.spef"}]"
lappend lines "partition SPEF     [expr {$allow_no_spef ? {not read} : "$part_spef_dir/CORNER.spef, once per u_partN"}]"
lappend lines "clocks             [expr {$clock_tree_built ? {propagated} : {ideal (no clock tree)}}]"
lappend lines ""
lappend lines "Worst slack, TNS and violating endpoints (ps), sign-off checks marked *"
lappend lines [format "%-6s %-6s %10s %12s %8s %10s %12s %8s" mode corner setup_wns setup_tns setup_n hold_wns hold_tns hold_n]
dict for {mode by_corner} $table {
    dict for {corner by_scope} $by_corner {
        set design [dict get $by_scope design]
        set mark_setup [expr {$corner eq $setup_corner ? "*" : " "}]
        set mark_hold [expr {$corner eq $hold_corner ? "*" : " "}]
        lappend lines [format "%-6s %-6s %9s%s %12s %8s %9s%s %12s %8s" $mode $corner \
            [dict get $design setup_wns_ps] $mark_setup [dict get $design setup_tns_ps] [dict get $design setup_violating_endpoints] \
            [dict get $design hold_wns_ps] $mark_hold [dict get $design hold_tns_ps] [dict get $design hold_violating_endpoints]]
    }
}
lappend lines ""
lappend lines "Worst paths"
dict for {mode by_corner} $table {
    dict for {corner by_scope} $by_corner {
        set design [dict get $by_scope design]
        foreach check {setup hold} {
            lappend lines [format "%-6s %-3s %-5s %s -> %s" $mode $corner $check \
                [dict get $design ${check}_startpoint] [dict get $design ${check}_endpoint]]
        }
    }
}
lappend lines ""
lappend lines "Stream inputs, fft_* through u_partN/s_t* to the first registers (slack in ps)"
lappend lines [format "%-6s %-6s %-8s %8s %8s  %s" mode corner instance setup hold "worst setup endpoint"]
dict for {mode by_corner} $table {
    dict for {corner by_scope} $by_corner {
        foreach instance $partitions {
            set figures [dict get $by_scope $instance]
            lappend lines [format "%-6s %-6s %-8s %8s %8s  %s" $mode $corner $instance \
                [dict get $figures setup_slack_ps] [dict get $figures hold_slack_ps] [dict get $figures setup_endpoint]]
        }
    }
}
lappend lines ""
lappend lines "Sessions"
lappend lines [format "%-6s %-6s %10s %10s" mode corner seconds peak_MB]
dict for {mode by_corner} $table {
    dict for {corner by_scope} $by_corner {
        set session [dict get $by_scope session]
        lappend lines [format "%-6s %-6s %10s %10s" $mode $corner [dict get $session run_seconds] [dict get $session peak_memory_mb]]
    }
}
lappend lines ""
lappend lines $verdict
set handle [open $out_dir/flat_timing.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $unchecked] ? 3 : 0}]
