# RESET SYNCHRONIZER
# s_tready is gated by the synchronized reset, and that path has only the
# 220 ps that the port budget leaves inside the partition. Placed freely, the
# synchronizer sat among its reset tree's loads and the path missed by 8.8 ps
# after placement (R22's first attempt), so its cells move beside the s_tready
# pin, where legalisation takes them. The reset tree starts there, and it has
# the whole cycle. A placement region that small made the placer diverge
# (GPL-0304).
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set core [$db_block getCoreArea]
set ready_box [[$db_block findBTerm s_tready] getBBox]
set ready_y [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]
set x [expr {[$core xMin] + round(2.0 * $dbu)}]
set moved 0
foreach inst [$db_block getInsts] {
    if {![string match "u_rst/*" [$inst getName]]} continue
    $inst setLocation $x $ready_y
    set x [expr {$x + round(1.5 * $dbu)}]
    incr moved
}
if {$moved == 0} {
    error "reset synchronizer: no cells of u_rst"
}
puts [format "reset synchronizer: %d cells moved beside s_tready at y %.2f um" $moved [expr {$ready_y / double($dbu)}]]
