# STREAM READY
# s_tready is gated by the synchronized reset, and that path has only the
# 220 ps that the port budget leaves inside the partition. Placed freely, the
# gate and its ready register sat with the flush control, 100 um from the pin,
# and the synchronizer among its reset tree's loads: the path missed by 8.8 ps
# after placement, and by 87.3 ps with the synchronizer alone at the pin
# (R22's first two attempts). The gate, its input registers with the
# inverters between, and the synchronizer therefore move beside the s_tready
# pin, where legalisation takes them. The reset tree and the flush control
# keep the whole cycle.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set core [$db_block getCoreArea]
set ready_term [$db_block findBTerm s_tready]
set ready_box [$ready_term getBBox]
set ready_y [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]

set gate [[[$ready_term getNet] getFirstOutput] getInst]
while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
}
# Each input but a port is followed back through inverters and buffers to
# its register.
set cells [list $gate]
foreach iterm [$gate getITerms] {
    while {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![llength [[$iterm getNet] getBTerms]]} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} break
        set iterm [$inst findITerm A]
    }
}
foreach inst [$db_block getInsts] {
    if {[string match "u_rst/*" [$inst getName]] && $inst ni $cells} {
        lappend cells $inst
    }
}

set x [expr {[$core xMin] + round(2.0 * $dbu)}]
foreach inst $cells {
    $inst setLocation $x $ready_y
    set x [expr {$x + round(1.5 * $dbu)}]
}
puts "stream ready: [llength $cells] cells moved beside s_tready: [lmap inst $cells {$inst getName}]"
