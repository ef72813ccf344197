set level $::env(LEVEL)
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/6_dpl.odb"}]
set limit_pct 28.0

read_db $database
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} {
        error "$master is no kit cell"
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
puts [format "%s: %d cells, %s, SLVT %.1f%% (limit %.0f%%)" $level $total $counts $share $limit_pct]
if {$share > $limit_pct} {
    puts "FAIL: SLVT share above the limit"
    exit 1
}
puts PASS
