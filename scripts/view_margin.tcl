set level $::env(LEVEL)
set corner $::env(CORNER)
set report $::env(REPORT)
set raw $::env(RAW)
set out_dir $::env(OUT_DIR)
set tolerance_ps 0.5

proc fail {message} {
    puts stderr "view_margin: $message"
    exit 2
}

foreach path [list $report $raw] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

# MARGINS
# The worst optimism of each check and port group against every reference in
# view_check.tcl's table of the written view (the level's own STA, and at the
# top flat timing of both levels too), rounded up to 0.5 ps.
set handle [open $report r]
set header [split [gets $handle] \t]
set expected {level reference corner check group clock worst_optimism_ps port view_ps reference_ps ports optimistic_ports}
if {$header ne $expected} {
    fail "$report: unexpected header $header"
}
set margins {}
set rows 0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] row_level reference row_corner check group clock optimism
    if {$row_level ne $level || $row_corner ne $corner} continue
    if {$check ni {setup hold late early} || ![string is double -strict $optimism]} {
        fail "$report: unparsed row: $line"
    }
    incr rows
    if {$optimism <= $tolerance_ps} continue
    set margin [expr {ceil($optimism * 2.0) / 2.0}]
    if {![dict exists $margins $check $group] || [dict get $margins $check $group] < $margin} {
        dict set margins $check $group $margin
    }
}
close $handle
if {!$rows} {
    fail "$report has no row for $level at $corner"
}

proc margin {check group} {
    global margins
    if {[dict exists $margins $check $group]} {
        return [dict get $margins $check $group]
    }
    return 0.0
}

# The level above derates the clock-to-output arcs by 5%, so a late margin is
# divided by 1.05 and an early one by 0.95 before it goes into the tables.
proc shifted {values shift} {
    set numbers [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    return [join $numbers ,]
}

# LIBERTY
# Two views: the main one with the late clock-to-output, and one with the early
# clock-to-output that the level above reads as its -min library. Both carry the
# corrected setup and hold checks, since each serves one side of the analysis.
set handle [open $raw r]
set lines [split [read $handle] \n]
close $handle

set summary {}
dict for {check groups} $margins {
    dict for {group margin} $groups {
        lappend summary "$check $group $margin"
    }
}
set comment "margins in ps added by scripts/view_margin.tcl to the written view, per check and port group,\
    from its comparison with the level's own STA (routed netlist, SPEF, OCV): [join $summary {, }]"

foreach side {main min} {
    set pin {}
    set type {}
    set table {}
    set edited {}
    set named 0
    set commented 0
    set output {}
    foreach line $lines {
        if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
            set line [expr {$side eq "min" ? "library (${name}_min) \{" : $line}]
            set named 1
        } elseif {[regexp {^(\s*)comment\s*:\s*"";$} $line -> indent]} {
            set line "${indent}comment : \"$comment\";"
            set commented 1
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type {}
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{$} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
            set group [regsub {\[\d+\]$} $pin {}]
            set shift 0.0
            if {$type eq "setup_rising" && $table in {rise_constraint fall_constraint}} {
                set shift [margin setup $group]
                set check setup
            } elseif {$type eq "hold_rising" && $table in {rise_constraint fall_constraint}} {
                set shift [margin hold $group]
                set check hold
            } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                if {$side eq "main"} {
                    set shift [expr {[margin late $group] / 1.05}]
                    set check late
                } else {
                    set shift [expr {-[margin early $group] / 0.95}]
                    set check early
                }
            }
            if {$shift != 0.0} {
                set line "$head[shifted $values $shift]$tail"
                dict set edited $check $group 1
            }
        }
        lappend output $line
    }
    if {!$named || !$commented} {
        fail "$raw: no library name or empty comment attribute to write"
    }

    # Every margin must have found its tables
    dict for {check groups} $margins {
        if {($side eq "main" && $check eq "early") || ($side eq "min" && $check eq "late")} continue
        dict for {group margin} $groups {
            if {![dict exists $edited $check $group]} {
                fail "$raw: no $check table for port group $group"
            }
        }
    }

    set path [expr {$side eq "main" ? "$out_dir/${level}_$corner.lib" : "$out_dir/${level}_${corner}_min.lib"}]
    set handle [open $path.tmp w]
    puts -nonewline $handle [join $output \n]
    close $handle
    set views($side) $path
}

# The main view is renamed last, because the SS one is the views' target
file rename -force $views(min).tmp $views(min)
file rename -force $views(main).tmp $views(main)
puts "view margins $level $corner: [expr {[llength $summary] ? [join $summary {, }] : {none}}]"
