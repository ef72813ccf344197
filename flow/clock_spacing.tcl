# CLOCK BUFFERS UNDER VIA STACKS
# clock_nodes_to_stacks moves each clock buffer that drives other clock
# buffers, whose load is the largest, within a reach of a via stack on both
# of its rails. On R31's partition the worst static IR drop was at such a
# node, clkbuf_3_1_0_clk_regs, 1.25 um from its nearer VSS stack, and moving
# its neighbour off that stack lowered it only from 3.28 to 3.15 mV (R32).
#
# CLOCK BUFFERS SHARING A VIA STACK
# A clock buffer draws the most current of any cell, and its rail takes it
# from the via stacks on either side. Two clock buffers whose centres lie
# closer than one strap pitch along the same rail share a stack. On R31's
# partition clkbuf_3_1_0_clk_regs and clkbuf_leaf_86_clk_regs stood 1.8 um
# apart on one VSS rail, on either side of its stack at x = 56.15 um, and gave
# the level's worst static IR drop, 0.521% against 0.5%, where the next
# clock buffer had 0.40%.
#
# clock_buffers_apart finds each such pair and moves one of the two along its
# row with its centre under the nearest via stack of either of its rails that
# lies at least a pitch from every other clock buffer on both rails, choosing
# the buffer with the shorter move. The buffer is locked there and the cells
# within a window beside it are returned, so that the legalizer moves them
# out of its way. Left to the legalizer, the buffers went back beside each
# other (11 of 26 rail pairs left on R31's routed partition), and free sites
# under a free stack took only 9 of them. Needs rail_net_shapes
# (flow/rail_ends.tcl).

proc clock_rails {master_name} {
    # For every clock buffer the rails it touches, as keys {net y0 x0}, the
    # buffers on each rail and the via x positions on each rail.
    set block [ord::get_db_block]
    set rails_of {}
    set centre {}
    set members {}
    set stacks {}
    foreach name {VDD VSS} {
        lassign [rail_net_shapes [$block findNet $name]] rails vias
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            dict set centre $inst $cx
            foreach y [list [$box yMin] [$box yMax]] {
                foreach rail $rails {
                    lassign $rail x0 y0 x1 y1
                    if {$y < $y0 || $y > $y1 || $cx < $x0 || $cx > $x1} continue
                    set key [list $name $y0 $x0]
                    dict lappend rails_of $inst $key
                    dict lappend members $key $inst
                    if {![dict exists $stacks $key]} {
                        set on_rail {}
                        foreach via $vias {
                            lassign $via vx vy
                            if {$vy >= $y0 && $vy <= $y1 && $vx >= $x0 && $vx <= $x1} {
                                lappend on_rail $vx
                            }
                        }
                        dict set stacks $key [lsort -integer $on_rail]
                    }
                    break
                }
            }
        }
    }
    return [list $rails_of $centre $members $stacks]
}

proc clock_pairs {centre members pitch} {
    # Pairs of clock buffers closer than a pitch on one rail, as {a b net}.
    set pairs {}
    dict for {key list} $members {
        set list [lsort -unique $list]
        foreach a $list {
            foreach b $list {
                if {[string compare [$a getName] [$b getName]] >= 0} continue
                if {abs([dict get $centre $a] - [dict get $centre $b]) < $pitch} {
                    lappend pairs [list $a $b [lindex $key 0]]
                }
            }
        }
    }
    return $pairs
}

proc row_occupancy {} {
    # Dict of row y -> list of {x0 x1 inst fixed} of every cell but fillers
    # and decaps, and dict of row y -> list of {x0 x1 site_width} row
    # segments. Taps, end caps and cells not merely placed are fixed.
    set block [ord::get_db_block]
    set used {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match DECAP* $name] || [string match FILLER* $name] || [$master isBlock]} continue
        set fixed [expr {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"}]
        set box [$inst getBBox]
        dict lappend used [$box yMin] [list [$box xMin] [$box xMax] $inst $fixed]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    return [list $used $rows]
}

proc row_place {used rows inst x_min {blocking_master {}}} {
    # x_min snapped to the site grid of the instance's row segment, or {} if
    # the cell would leave the segment or cover a fixed cell or a cell of the
    # blocking master.
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach segment [dict get $rows $y] {
        lassign $segment r0 r1 site
        set snapped [expr {$r0 + round(double($x_min - $r0) / $site) * $site}]
        if {$snapped < $r0 || $snapped + $width > $r1} continue
        foreach cell [dict get $used $y] {
            lassign $cell c0 c1 other fixed
            if {$other eq $inst || !($c0 < $snapped + $width && $c1 > $snapped)} continue
            if {$fixed || [[$other getMaster] getName] eq $blocking_master} {
                return {}
            }
        }
        return $snapped
    }
    return {}
}

proc clock_buffers_apart {master_name pitch_um max_move_um window_um} {
    # Returns the number of buffers moved and a dict of the cells to release.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($pitch_um * $dbu)}]
    set max_move [expr {round($max_move_um * $dbu)}]
    set window [expr {round($window_um * $dbu)}]
    lassign [clock_rails $master_name] rails_of centre members stacks
    lassign [row_occupancy] used rows
    set moved {}
    set released {}
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        foreach pair [clock_pairs $centre $members $pitch] {
            lassign $pair first second net
            if {abs([dict get $centre $first] - [dict get $centre $second]) >= $pitch} continue
            set best {}
            foreach candidate [list $first $second] {
                if {[$candidate getPlacementStatus] eq "LOCKED"} continue
                set cx [dict get $centre $candidate]
                set keys [dict get $rails_of $candidate]
                set box [$candidate getBBox]
                set half [expr {([$box xMax] - [$box xMin]) / 2}]
                foreach key $keys {
                    foreach stack [dict get $stacks $key] {
                        if {abs($stack - $cx) > $max_move + $half} continue
                        set place [row_place $used $rows $candidate [expr {$stack - $half}] $master_name]
                        if {$place eq {}} continue
                        set step [expr {$place - [$box xMin]}]
                        if {abs($step) > $max_move} continue
                        if {$best ne {} && abs($step) >= abs([lindex $best 1])} continue
                        set new_centre [expr {$cx + $step}]
                        set clear 1
                        foreach other_key $keys {
                            foreach other [dict get $members $other_key] {
                                if {$other eq $candidate} continue
                                if {abs($new_centre - [dict get $centre $other]) < $pitch} {
                                    set clear 0
                                    break
                                }
                            }
                            if {!$clear} break
                        }
                        if {$clear} {
                            set best [list $candidate $step]
                        }
                    }
                }
            }
            if {$best eq {}} {
                puts "clock buffers apart: [$first getName] and [$second getName] share a stack of $net, no free stack within $max_move_um um"
                continue
            }
            lassign $best inst step
            lassign [$inst getLocation] x y
            set box [$inst getBBox]
            set row_y [$box yMin]
            set x0 [expr {[$box xMin] + $step}]
            set x1 [expr {[$box xMax] + $step}]
            foreach cell [dict get $used $row_y] {
                lassign $cell c0 c1 other fixed
                if {$other eq $inst || $fixed || [[$other getMaster] getName] eq $master_name} continue
                if {$c0 < $x1 + $window && $c1 > $x0 - $window} {
                    dict set released [$other getName] 1
                }
            }
            set cells [lsearch -all -inline -not -index 2 [dict get $used $row_y] $inst]
            lappend cells [list $x0 $x1 $inst 1]
            dict set used $row_y $cells
            $inst setLocation [expr {$x + $step}] $y
            $inst setPlacementStatus LOCKED
            dict set centre $inst [expr {[dict get $centre $inst] + $step}]
            dict set moved [$inst getName] 1
            set changed 1
            puts [format "clock buffers apart: %s moved %+.3f um, away from %s on a %s rail" [$inst getName] \
                [expr {$step / double($dbu)}] [expr {$inst eq $first ? [$second getName] : [$first getName]}] $net]
        }
        if {!$changed} break
    }
    return [list [dict size $moved] $released]
}

proc clock_nodes_to_stacks {master_name reach_um pitch_um max_move_um window_um} {
    # Moves every clock buffer that drives another one, and whose centre is
    # farther than the reach from the nearest via stack on either of its
    # rails, to a place within the reach on both, a pitch from every other
    # such node and clear of every clock buffer, and locks it there. Returns
    # the number moved and the cells to release.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set pitch [expr {round($pitch_um * $dbu)}]
    set max_move [expr {round($max_move_um * $dbu)}]
    set window [expr {round($window_um * $dbu)}]
    lassign [clock_rails $master_name] rails_of centre members stacks
    lassign [row_occupancy] used rows
    set nodes {}
    dict for {inst keys} $rails_of {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load getInst] ne $inst && [[[$load getInst] getMaster] getName] eq $master_name} {
                dict set nodes $inst 1
                break
            }
        }
    }
    set moved 0
    set released {}
    dict for {inst keys} $rails_of {
        if {![dict exists $nodes $inst]} continue
        set cx [dict get $centre $inst]
        set far 0
        foreach key $keys {
            set nearest {}
            foreach stack [dict get $stacks $key] {
                if {$nearest eq {} || abs($stack - $cx) < $nearest} {
                    set nearest [expr {abs($stack - $cx)}]
                }
            }
            if {$nearest eq {} || $nearest > $reach} {
                set far 1
            }
        }
        if {!$far} continue
        set box [$inst getBBox]
        set half [expr {([$box xMax] - [$box xMin]) / 2}]
        set best {}
        foreach key $keys {
            foreach stack [dict get $stacks $key] {
                if {abs($stack - $cx) > $max_move + $half} continue
                set place [row_place $used $rows $inst [expr {$stack - $half}] $master_name]
                if {$place eq {}} continue
                set step [expr {$place - [$box xMin]}]
                if {abs($step) > $max_move} continue
                if {$best ne {} && abs($step) >= abs($best)} continue
                set new_centre [expr {$cx + $step}]
                set fits 1
                foreach other_key $keys {
                    set nearest {}
                    foreach other_stack [dict get $stacks $other_key] {
                        if {$nearest eq {} || abs($other_stack - $new_centre) < $nearest} {
                            set nearest [expr {abs($other_stack - $new_centre)}]
                        }
                    }
                    if {$nearest eq {} || $nearest > $reach} {
                        set fits 0
                    }
                    foreach other [dict get $members $other_key] {
                        if {$other ne $inst && [dict exists $nodes $other]
                            && abs($new_centre - [dict get $centre $other]) < $pitch} {
                            set fits 0
                        }
                    }
                }
                if {$fits} {
                    set best $step
                }
            }
        }
        if {$best eq {}} {
            puts "clock nodes to stacks: [$inst getName] has no place within $reach_um um of its stacks"
            continue
        }
        set row_y [$box yMin]
        set x0 [expr {[$box xMin] + $best}]
        set x1 [expr {[$box xMax] + $best}]
        foreach cell [dict get $used $row_y] {
            lassign $cell c0 c1 other fixed
            if {$other eq $inst || $fixed || [[$other getMaster] getName] eq $master_name} continue
            if {$c0 < $x1 + $window && $c1 > $x0 - $window} {
                dict set released [$other getName] 1
            }
        }
        set cells [lsearch -all -inline -not -index 2 [dict get $used $row_y] $inst]
        lappend cells [list $x0 $x1 $inst 1]
        dict set used $row_y $cells
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $best}] $y
        $inst setPlacementStatus LOCKED
        dict set centre $inst [expr {$cx + $best}]
        incr moved
        puts [format "clock nodes to stacks: %s moved %+.3f um" [$inst getName] [expr {$best / double($dbu)}]]
    }
    return [list $moved $released]
}

proc clock_buffers_sharing {master_name pitch_um} {
    # Pairs of clock buffers still closer than a pitch on one rail.
    set block [ord::get_db_block]
    set pitch [expr {round($pitch_um * [$block getDbUnitsPerMicron])}]
    lassign [clock_rails $master_name] rails_of centre members stacks
    return [lmap pair [clock_pairs $centre $members $pitch] {
        list [[lindex $pair 0] getName] [[lindex $pair 1] getName] [lindex $pair 2]
    }]
}
