set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/6_dpl.odb"}]
set share_min_pct 3.0
set tile_um 20.0

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($tile_um * $dbu)}]

# SHARE
# Taps and endcaps are no logic and stay out of both sums.
set cells 0.0
set spares 0.0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cells [expr {$cells + $area}]
    if {[regexp {^(spare_\d+_\d+_\d+)_} [$inst getName] -> group]} {
        set spares [expr {$spares + $area}]
        set box [$inst getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set share [expr {100.0 * $spares / $cells}]

# COVERAGE
# A tile is placeable when rows cover a tenth of it, and covered when the centre
# of a spare group lies in it.
set row_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_index [expr {([$box yMin] - [$core yMin]) / $tile}]
    for {set column [expr {([$box xMin] - [$core xMin]) / $tile}]} \
        {[$core xMin] + $column * $tile < [$box xMax]} {incr column} {
        set left [expr {max([$box xMin], [$core xMin] + $column * $tile)}]
        set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $tile)}]
        dict incr row_area [list $column $row_index] [expr {($right - $left) * [$box dy]}]
    }
}
set covered {}
dict for {group centres} $groups {
    set x [tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]]
    set y [tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]]
    set x [expr {$x / [llength $centres]}]
    set y [expr {$y / [llength $centres]}]
    dict incr covered [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
}
set placeable 0
set missing {}
dict for {key area} $row_area {
    if {$area < 0.1 * $tile * $tile} continue
    incr placeable
    if {![dict exists $covered $key]} {
        lappend missing $key
    }
}
set coverage [expr {100.0 * ($placeable - [llength $missing]) / max($placeable, 1)}]
puts [format "%s: %d spare groups, %.1f um2 of %.1f um2 cells, share %.2f%% (min %.1f%%), tiles %d, covered %.1f%%" \
    $level [dict size $groups] $spares $cells $share $share_min_pct $placeable $coverage]
set failed 0
if {$share < $share_min_pct} {
    puts "FAIL: spare share below the minimum"
    set failed 1
}
if {[llength $missing]} {
    puts "FAIL: tiles without a spare group (column row): $missing"
    set failed 1
}
if {$failed} {
    exit 1
}
puts PASS
