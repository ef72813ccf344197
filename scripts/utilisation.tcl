set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/6_dpl.odb"}]
# A partition is held to its floorplan target. The top's core is mostly
# partitions, so there the channels' own utilisation is held instead.
set window {50.0 56.0}
set channel_limit_pct 70.0

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set utilisation [expr {100.0 * ($cells + $macros) / $core_area}]
set channels [expr {100.0 * $cells / ($core_area - $macros)}]
puts [format "%s: core %.0f um2, cells %.1f um2, macros %.1f um2, utilisation %.1f%%, outside macros %.1f%%" \
    $level $core_area $cells $macros $utilisation $channels]
lassign $window low high
set failed 0
if {$level eq "rim_partition" && ($utilisation < $low || $utilisation > $high)} {
    puts [format "FAIL: utilisation outside %.0f%% to %.0f%%" $low $high]
    set failed 1
}
if {$level eq "rim_top" && $channels > $channel_limit_pct} {
    puts [format "FAIL: channels above %.0f%%" $channel_limit_pct]
    set failed 1
}
if {$failed} {
    exit 1
}
puts PASS
