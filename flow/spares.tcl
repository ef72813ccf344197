source [file join [file dirname [info script]] lib.tcl]

open_stage 4_gpl
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set tag $vt_tag([lindex $vt_list 0])

# GROUP
set group_cells {
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
    buf BUFx2 ao22 AO22x1 flop SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set group_area 0.0
foreach {role cell} $group_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$tag]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# TILES
# A tile counts as placeable when rows cover a tenth of it.
set core [$db_block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows_of_tiles [expr {int(ceil(double([$core dy]) / $tile))}]

# Fences hold their own units only, so no group may reach into one.
set fences {}
foreach region [$db_block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_spans {x0 y0 x1 y1} {
    global fences
    set spans [list [list $x0 $x1]]
    foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$fy1 <= $y0 || $fy0 >= $y1} continue
        set cut {}
        foreach span $spans {
            lassign $span left right
            if {$fx1 <= $left || $fx0 >= $right} {
                lappend cut $span
                continue
            }
            if {$fx0 > $left} { lappend cut [list $left $fx0] }
            if {$fx1 < $right} { lappend cut [list $fx1 $right] }
        }
        set spans $cut
    }
    return $spans
}

set group_rows [expr {round(3 * $row_height * $dbu)}]
set segments {}
set row_area {}
foreach row [$db_block getRows] {
    set box [$row getBBox]
    foreach span [free_spans [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $group_rows}]] {
        lappend segments [list [lindex $span 0] [$box yMin] [lindex $span 1] [$box yMax]]
    }
    for {set column [expr {([$box xMin] - [$core xMin]) / $tile}]} \
        {$column < $columns && [$core xMin] + $column * $tile < [$box xMax]} {incr column} {
        set left [expr {max([$box xMin], [$core xMin] + $column * $tile)}]
        set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $tile)}]
        set key [list $column [expr {([$box yMin] - [$core yMin]) / $tile}]]
        dict incr row_area $key [expr {($right - $left) * [$box dy]}]
    }
}

# Dense regions, each the middle half of a tracker's or subtract stage's cells
set dense_boxes {}
foreach module $spare_dense_modules {
    foreach path [module_instances $build_dir/1_synth.v $module] {
        set xs {}
        set ys {}
        foreach inst [$db_block getInsts] {
            if {![string match "$path/*" [$inst getName]]} continue
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 20} {
            error "spares: $path ($module) has [llength $xs] cells"
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set low [expr {[llength $xs] / 4}]
        set high [expr {[llength $xs] - 1 - $low}]
        lappend dense_boxes [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
        puts "spares: dense region $path ($module) [lmap value [lindex $dense_boxes end] {expr {$value / double($dbu)}}]"
    }
}

set weights {}
dict for {key area} $row_area {
    if {$area < 0.1 * $tile * $tile} continue
    lassign $key column row
    set left [expr {[$core xMin] + $column * $tile}]
    set bottom [expr {[$core yMin] + $row * $tile}]
    set weight 1
    foreach box $dense_boxes {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $left + $tile > $x0 && $bottom < $y1 && $bottom + $tile > $y0} {
            set weight 2
        }
    }
    dict set weights $key $weight
}

# COUNT
# Groups sized for the share of cell area, every tile at least its weight.
set cell_area [cell_area_um2 cells]
set target [expr {int(ceil($spare_share * $cell_area / $group_area))}]
set weight_sum [tcl::mathop::+ {*}[dict values $weights]]
set scale [expr {max(1.0, double($target) / $weight_sum)}]
set counts {}
set remainders {}
dict for {key weight} $weights {
    dict set counts $key [expr {int($weight * $scale)}]
    lappend remainders [list $key [expr {$weight * $scale - int($weight * $scale)}]]
}
set missing [expr {$target - [tcl::mathop::+ {*}[dict values $counts]]}]
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$missing <= 0} break
    dict incr counts [lindex $item 0]
    incr missing -1
}
puts [format "spares: %d tiles, target %d groups of %.3f um2 for %.1f um2 of cells" \
    [dict size $weights] $target $group_area $cell_area]

# CLOCKS
# Each spare flop takes the clock of the nearest register of the listed clocks.
set registers {}
foreach clock $spare_clocks {
    foreach cell [all_registers -cells -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
        }
    }
}

proc nearest_clock {x y} {
    global registers
    set best ""
    set distance inf
    foreach register $registers {
        lassign $register rx ry clock
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $clock
        }
    }
    return $best
}

# Spot inside the tile nearest to a point, with room for a group three rows tall
# and 1.6 um wide, so that legalisation keeps the group in its tile.
proc row_spot {x y left bottom right top} {
    global segments dbu row_height
    set group_height [expr {round(3 * $row_height * $dbu)}]
    set group_width [expr {round(1.6 * $dbu)}]
    set best {}
    set distance inf
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        if {$x1 <= $left || $x0 >= $right || $y0 < $bottom || $y0 + $group_height > $top} continue
        set sx [expr {max(min($x, min($x1, $right) - $group_width), max($x0, $left))}]
        set d [expr {abs($sx - $x) + abs($y0 - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [list $sx $y0]
        }
    }
    return $best
}

# INSERTION
set scan_enable [port_load_net scan_en]
set tie_nets {}
set groups 0
foreach key [lsort -dictionary [dict keys $weights]] {
    lassign $key column row
    set count [dict get $counts $key]
    set left [expr {[$core xMin] + $column * $tile}]
    set bottom [expr {[$core yMin] + $row * $tile}]
    set right [expr {min($left + $tile, [$core xMax])}]
    set top [expr {min($bottom + $tile, [$core yMax])}]
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 0.5) / $count}]
        set spot [row_spot [expr {$left + ($right - $left) * (0.25 + 0.5 * (($index * 7) % $count) / double($count))}] \
            [expr {$bottom + ($top - $bottom) * $fraction}] $left $bottom $right $top]
        if {$spot eq {}} continue
        lassign $spot x y
        set x [expr {int($x)}]
        set name [format "spare_%02d_%02d_%d" $column $row $index]
        set low [odb::dbNet_create $db_block ${name}_lo]
        set high [odb::dbNet_create $db_block ${name}_hi]
        lappend tie_nets $low $high
        set clock [$db_block findNet [nearest_clock $x $y]]
        set row_x [list $x $x $x]
        foreach {role cell} $group_cells {
            set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$tag] ${name}_$role]
            set level [expr {$role eq "flop" ? 0 : [string match no* $role] || [string match na* $role] ? 1 : 2}]
            $inst setLocation [lindex $row_x $level] [expr {$y + round($level * $row_height * $dbu)}]
            $inst setPlacementStatus PLACED
            lset row_x $level [expr {[lindex $row_x $level] + [[$inst getMaster] getWidth]}]
            switch -glob $role {
                tiehi { [$inst findITerm H] connect $high }
                tielo { [$inst findITerm L] connect $low }
                flop {
                    [$inst findITerm CLK] connect $clock
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm D] connect $low
                    [$inst findITerm SI] connect $low
                }
                nand2* {
                    [$inst findITerm A] connect $high
                    [$inst findITerm B] connect $high
                }
                default {
                    foreach term [[$inst getMaster] getMTerms] {
                        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                            [$inst findITerm [$term getName]] connect $low
                        }
                    }
                }
            }
        }
        incr groups
    }
}
global_connect
puts [format "spares: %d groups, %.1f um2, %.2f%% of cell area" $groups [expr {$groups * $group_area}] \
    [expr {100.0 * $groups * $group_area / $cell_area}]]

# Repair may not resize or remove the spares. The flops stay free, because a
# dont_touch flop stops the clock tree builder.
foreach inst [$db_block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

check_supplies
save_stage 5_spares
