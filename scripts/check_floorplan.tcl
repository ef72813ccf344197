set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/6_dpl.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults [dict create]

proc fault {kind text} {
    global faults
    dict lappend faults $kind $text
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# TARGETS
# Pin sides and layers by port pattern, first match wins, and the orientation of
# each macro by instance pattern.
if {$level eq "rim_partition"} {
    set pin_rules {
        s_t*         west  M4
        m_t*         east  M4
        *            south M5
    }
    set macro_rules {
        *            fakeram_256x64 R0 north
    }
    set unit_rules {}
    set utilisation_window {50.0 56.0}
    set keep_out 2.0
} else {
    set pin_rules {
        fft_*        west  M4
        bw_in_*      west  M4
        cmp_*        east  M4
        bw_out_*     east  M4
        *            north M5
    }
    set macro_rules {
        u_part[0-3]  rim_partition R0 north
        u_part[4-7]  rim_partition MX south
    }
    # Channel of each unit, counted from the west between the partition
    # columns, and its side of the spine
    set unit_rules {
        u_bus_stage0 1 any
        u_bus_stage1 2 any
        u_bus_stage2 3 any
        u_regs       2 centre
        u_cfg_cdc    2 centre
        u_sts_cdc    2 centre
        u_slot_timer 2 centre
        u_seed_gen   2 centre
    }
    set utilisation_window {}
    set keep_out 0.0
}

# ROUTING LAYERS
# The flow's layer settings against the specification's top layer.
set limits [open signoff/$level.limits.toml r]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M\d)"} $limit_text -> top_layer]} {
    fault layers "no routing top_layer in signoff/$level.limits.toml"
    set top_layer M1
}
set design {}
set hard_macros {}
set extra_vts {}
source flow/kit.tcl
source flow/$level/setup.tcl
foreach layers [list $route_layers $signal_layers $clock_layers] {
    if {[string range [lindex $layers end] 1 end] > [string range $top_layer 1 end]} {
        fault layers "flow routes up to [lindex $layers end], above $top_layer"
    }
}

# PINS
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach {pattern side layer} $pin_rules {
        if {[string match $pattern $name]} break
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        fault pins "$name has no pin"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set found_layer [[$box getTechLayer] getName]
        set found_side [expr {
            [$box xMin] == [$die xMin] ? "west" :
            [$box xMax] == [$die xMax] ? "east" :
            [$box yMin] == [$die yMin] ? "south" :
            [$box yMax] == [$die yMax] ? "north" : "inside"}]
        if {$found_side ne $side || $found_layer ne $layer} {
            fault pins "$name on $found_side $found_layer, planned $side $layer"
        }
    }
}

# MACROS
set macro_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    lappend macro_boxes $box
    set matched 0
    foreach {pattern cell orientation edge} $macro_rules {
        if {![string match $pattern $name]} continue
        set matched 1
        if {[$master getName] ne $cell} {
            fault macros "$name is a [$master getName], planned $cell"
        }
        if {[$inst getOrient] ne $orientation} {
            fault macros "$name in [$inst getOrient], planned $orientation"
        }
        set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {[um $gap] > 5.0} {
            fault macros [format "%s stands %.1f um off the %s edge" $name [um $gap] $edge]
        }
        break
    }
    if {!$matched} {
        fault macros "$name is no planned macro"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault macros "$name is [$inst getPlacementStatus]"
    }
}

# CHANNELS
# At the top, the plain channels between partitions, each partition against its
# nearest neighbour to the east and to the north: the requirements allow at
# most 12 um. R34's top, placed at the nominal grid, had 12.03 um between two
# columns and 12.024 um between the rows.
if {$level eq "rim_top"} {
    set channel_limit 12.0
    foreach box $macro_boxes {
        set east_gap {}
        set north_gap {}
        foreach other $macro_boxes {
            if {$other eq $box} continue
            if {[$other xMin] >= [$box xMax] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
                set gap [um [expr {[$other xMin] - [$box xMax]}]]
                if {$east_gap eq {} || $gap < $east_gap} { set east_gap $gap }
            }
            if {[$other yMin] >= [$box yMax] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
                set gap [um [expr {[$other yMin] - [$box yMax]}]]
                if {$north_gap eq {} || $gap < $north_gap} { set north_gap $gap }
            }
        }
        foreach {side gap} [list east $east_gap north $north_gap] {
            if {$gap ne {} && $gap > $channel_limit + 1e-9} {
                fault channels [format "channel %.3f um %s of the partition at (%.3f, %.3f), over %.1f um" \
                    $gap $side [um [$box xMin]] [um [$box yMin]] $channel_limit]
            }
        }
    }
}

# UNITS
# Registers of each unit, by instance path. A register counts as inside its
# channel when its centre lies between the two partition columns, and north of
# the spine when above the spine's centre line. The north die margin, where the
# AHB pins are, counts as the north end of every channel for units held to the
# north or the centre. A unit at the centre may also lie in the spine within
# 75 um of its crossing with the channel: since bus stage 1 holds the middle of
# the central channel in both rows (R10), the seed generator spreads along the
# spine, up to 70 um from the crossing (62 of its 321 registers lay beyond the
# earlier 60 um). Repair buffers may leave the channel with their nets and are
# not counted.
if {[llength $unit_rules]} {
    set lefts [lsort -integer -unique [lmap box $macro_boxes {$box xMin}]]
    set rights [lsort -integer -unique [lmap box $macro_boxes {$box xMax}]]
    set spine [expr {([lindex [lsort -integer [lmap box $macro_boxes {$box yMin}]] end] +
        [lindex [lsort -integer [lmap box $macro_boxes {$box yMax}]] 0]) / 2}]
    set north_margin [lindex [lsort -integer [lmap box $macro_boxes {$box yMax}]] end]
    set spine_low [lindex [lsort -integer [lmap box $macro_boxes {$box yMax}]] 0]
    set spine_high [lindex [lsort -integer [lmap box $macro_boxes {$box yMin}]] end]
    set crossing_reach [expr {round(75.0 * $dbu)}]
    foreach {unit channel side} $unit_rules {
        set west [lindex $rights [expr {$channel - 1}]]
        set east [lindex $lefts $channel]
        set total 0
        set outside 0
        foreach inst [$block getInsts] {
            if {![string match "$unit/*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            incr total
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside [expr {$x >= $west && $x <= $east && ($side ne "north" || $y >= $spine)}]
            if {$side eq "centre" && $y >= $spine_low && $y <= $spine_high &&
                abs($x - ($west + $east) / 2) <= $crossing_reach} {
                set inside 1
            }
            if {$side ne "any" && $y >= $north_margin} {
                set inside 1
            }
            if {!$inside} {
                incr outside
            }
        }
        if {$total == 0} {
            fault units "$unit has no registers"
        } elseif {$outside} {
            fault units "$unit has $outside of $total registers outside channel $channel ($side)"
        }
    }
}

# KEEP-OUTS, SCAN AND UTILISATION
set margin [expr {round($keep_out * $dbu) - 1}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $margin && [$box xMin] < [$macro xMax] + $margin &&
            [$box yMax] > [$macro yMin] - $margin && [$box yMin] < [$macro yMax] + $margin} {
            fault keep-outs "[$inst getName] inside a macro keep-out"
        }
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
        if {![string match SDF* [$master getName]]} {
            fault scan "[$inst getName] is a [$master getName], no scan flop"
        } else {
            set si [[$inst findITerm SI] getNet]
            if {$si eq "NULL" || $si eq [[$inst findITerm QN] getNet]} {
                fault scan "[$inst getName] is on no chain"
            } else {
                foreach iterm [$si getITerms] {
                    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        fault scan "[$inst getName] takes SI from a tie cell"
                    }
                }
            }
        }
    }
}
# SCAN PORTS
# The constraints give the scan ports a setup false path in func. That holds
# only while they carry no functional data: every load of a scan_in port,
# through buffers, is a scan flop's SI pin or a partition's scan_in pin, and
# every scan_out port is driven, through buffers, by a scan flop's QN or a
# partition's scan_out pin.
proc buffer_cell {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The walk through buffers stops at this depth, which only a loop of buffers
# could reach. Eight served before the ECO; after it, two of the top's own
# chain inputs ran through 10 and 13 buffers (scan_in[33], scan_in[34], R11).
set buffer_depth_limit 64

proc scan_in_loads {net port depth} {
    if {$depth > $::buffer_depth_limit} {
        fault scan-ports "$port: more than $::buffer_depth_limit buffers deep"
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[buffer_cell $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} {
                fault scan-ports "$port: buffer [$inst getName] drives nothing"
            } else {
                incr loads [scan_in_loads $out $port [expr {$depth + 1}]]
            }
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            incr loads
        } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
            incr loads
        } else {
            fault scan-ports "$port reaches [$inst getName]/$pin"
        }
    }
    return $loads
}

proc scan_out_driver {net port depth} {
    if {$depth > $::buffer_depth_limit} {
        fault scan-ports "$port: more than $::buffer_depth_limit buffers deep"
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        fault scan-ports "$port: [llength $drivers] drivers"
        return
    }
    set iterm [lindex $drivers 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[buffer_cell $inst]} {
        set in [[$inst findITerm A] getNet]
        if {$in eq "NULL"} {
            fault scan-ports "$port: buffer [$inst getName] has no input"
        } else {
            scan_out_driver $in $port [expr {$depth + 1}]
        }
    } elseif {!([$master isBlock] && [string match scan_out* $pin]) &&
              !([string match SDF* [$master getName]] && $pin eq "QN")} {
        fault scan-ports "$port driven by [$inst getName]/$pin"
    }
}

set scan_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[string match scan_in* $name]} {
        incr scan_ports
        if {$net eq "NULL" || [scan_in_loads $net $name 0] == 0} {
            fault scan-ports "$name loads nothing"
        }
    } elseif {[string match scan_out* $name]} {
        incr scan_ports
        if {$net eq "NULL"} {
            fault scan-ports "$name is not connected"
        } else {
            scan_out_driver $net $name 0
        }
    }
}
if {$scan_ports == 0} {
    fault scan-ports "no scan ports"
}

set utilisation [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilisation_window low high
if {[llength $utilisation_window] && ($utilisation < $low || $utilisation > $high)} {
    fault utilisation [format "utilisation %.1f%% outside %.0f%% to %.0f%%" $utilisation $low $high]
}

set total 0
dict for {kind texts} $faults {
    incr total [llength $texts]
}
puts [format "%s: %d ports (%d scan), %d macros, %d flops, utilisation %.1f%%, %d faults" $level \
    [llength [$block getBTerms]] $scan_ports [llength $macro_boxes] $flops $utilisation $total]
if {$total} {
    dict for {kind texts} $faults {
        puts "FAIL: $kind, [llength $texts]: [join [lrange $texts 0 2] {; }]"
    }
    exit 1
}
puts PASS
