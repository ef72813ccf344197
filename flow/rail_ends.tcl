# CLOCK BUFFERS AT RAIL ENDS
# The M1 rails take their supply from the via stacks under the M5 straps, a VDD
# and a VSS strap every 2.976 um. A cell between two stacks is fed from both
# sides, at most 1.49 um from either. A rail that ends at a macro's halo or at
# the core edge is fed from one side only between its end and its first stack,
# which can be 2.4 um away. A clock buffer draws the most current of any cell.
#
# rail_feeds returns, for one rail of a placed instance, the distance from the
# instance's centre to the nearest via stack on each side along the M1 rail
# shape under it ({} for a side with none). rail_end_buffers lists the
# instances of a master whose rail is fed from one side only and whose stack
# on that side is farther than a reach; rail_end_move puts each of them with
# its centre under the stacks of that side, for the legalizer to settle.

proc rail_net_shapes {net} {
    # M1 rail boxes and the M1-to-M2 vias of the via stacks, in DBU.
    set rails {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$sbox getTechVia]
                }
                if {$via eq "NULL" || $via eq ""} continue
                if {[[$via getBottomLayer] getName] ne "M1"} continue
                lappend vias [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                    [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            } elseif {[[$sbox getTechLayer] getName] eq "M1"} {
                lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return [list $rails $vias]
}

proc rail_feeds {shapes cx y} {
    # Distances in DBU from cx to the nearest via west and east on the rail
    # shape that contains (cx, y).
    lassign $shapes rails vias
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        if {$y < $y0 || $y > $y1 || $cx < $x0 || $cx > $x1} continue
        set west {}
        set east {}
        foreach via $vias {
            lassign $via vx vy
            if {$vy < $y0 || $vy > $y1 || $vx < $x0 || $vx > $x1} continue
            set d [expr {$vx - $cx}]
            if {$d <= 0 && ($west eq {} || -$d < $west)} {
                set west [expr {-$d}]
            }
            if {$d >= 0 && ($east eq {} || $d < $east)} {
                set east $d
            }
        }
        return [list $west $east]
    }
    return {none}
}

proc rail_end_buffers {master_name reach_um} {
    # One row per instance fed from one side beyond the reach:
    # {inst net side distance_dbu}
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set shapes {}
    foreach name {VDD VSS} {
        dict set shapes $name [rail_net_shapes [$block findNet $name]]
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach name {VDD VSS} {
            set pin [$inst findITerm $name]
            if {$pin eq "NULL"} continue
            set worst {}
            foreach y [list [$box yMin] [$box yMax]] {
                set feeds [rail_feeds [dict get $shapes $name] $cx $y]
                if {$feeds eq {none}} continue
                lassign $feeds west east
                if {$west ne {} && $east ne {}} {
                    set worst {}
                    break
                }
                if {$west eq {} && $east ne {} && $east > $reach} {
                    set worst [list east $east]
                } elseif {$east eq {} && $west ne {} && $west > $reach} {
                    set worst [list west $west]
                }
            }
            if {$worst ne {}} {
                lappend found [list $inst $name {*}$worst]
            }
        }
    }
    return $found
}

proc rail_end_move {master_name reach_um} {
    # Moves each buffer that rail_end_buffers lists so that its centre lies
    # under the nearer of its two stacks on the fed side. Returns the count.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach row [rail_end_buffers $master_name $reach_um] {
        lassign $row inst net side distance
        if {[dict exists $moved [$inst getName]]} {
            set earlier [lindex [dict get $moved [$inst getName]] 2]
            if {$earlier <= $distance} continue
        }
        dict set moved [$inst getName] [list $inst $side $distance]
    }
    foreach {name item} $moved {
        lassign $item inst side distance
        lassign [$inst getLocation] x y
        set step [expr {$side eq "east" ? $distance : -$distance}]
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus PLACED
        puts [format "rail end: %s moved %+.3f um %s, under its first via stack" \
            $name [expr {$step / double($dbu)}] $side]
    }
    return [dict size $moved]
}
