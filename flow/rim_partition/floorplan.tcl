# OUTLINE
# Core sized from the mapped cells for the target utilisation, with the spares,
# the taps and the macros counted in.
set dbu [$db_block getDbUnitsPerMicron]
set cells [cell_area_um2]
set macros [macro_area_um2]
set macro_count [llength [block_macros]]
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cells * (1 + $spare_share) + $macros) / $utilisation}]
# Taps and endcaps: two endcaps a row, two more for each macro beside it, and a
# tap every other row at the tap distance. Two passes settle the outline.
foreach pass {1 2} {
    set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
    set core_width [expr {ceil($core_area / $core_height / 0.054) * 0.054}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / (2 * $tap_distance)) + $macro_count * 2 * 42.0 / $row_height}]
    set core_area [expr {($cells * (1 + $spare_share) + $macros + $taps * $tap_area) / $utilisation}]
}
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / 0.054) * 0.054}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cells $macros $core_width $core_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
# The estimate macros stand in a row along the north edge, flush with the core,
# each with its pin channel on the west side where all its pins are. The row is
# centred, so the correlator and the store logic sit between the framing in the
# west and the subtract stage in the east.
set core [$db_block getCoreArea]
set macro_insts [block_macros]
set macro_width [expr {double([[[lindex $macro_insts 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macro_insts 0] getMaster] getHeight]) / $dbu}]
set pitch [expr {$macro_channel + $macro_width + $macro_halo}]
set row_width [expr {[llength $macro_insts] * $pitch}]
set x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - $row_width / 2.0}]
set y [expr {([$core yMax] - $macro_height * $dbu) / double($dbu)}]
foreach inst $macro_insts {
    set left [expr {round(($x + $macro_channel) / 0.054) * 0.054}]
    # Bottom edge on the M4 track grid (pitch 0.048 um), so the pins sit on tracks
    set bottom [expr {floor($y / 0.048) * 0.048}]
    $inst setOrient R0
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus FIRM

    # Pin channel, kept free in global placement for the pin buffers added later
    set channel [odb::dbBlockage_create $db_block \
        [expr {round(($left - $macro_channel) * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($left * $dbu)}] [$core yMax]]
    $channel setSoft
    set x [expr {$x + $pitch}]
}

# PINS
# Streams enter on the west edge and leave on the east edge, both on M4, bit
# order from south to north. Control sits on the south edge, which faces the
# spine at the top, on M5 with the clock at its centre.
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc place_pin_row {names layer edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {($to - $from) / double([llength $names] + 1)}]
    set position [expr {$from + $step}]
    foreach name $names {
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size {0.2 0.024} }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {0.2 0.024} }
            south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size {0.024 0.2} }
            north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size {0.024 0.2} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set stream_in [port_names {s_t*}]
set stream_out [port_names {m_t*}]
place_pin_row $stream_in M4 west 2.0 [expr {$die_height - 2.0}]
place_pin_row $stream_out M4 east 2.0 [expr {$die_height - 2.0}]

set centre [expr {$die_width / 2.0}]
set control_west [concat [port_names {ctx_*}] [port_names {rst_n}]]
set control_east [port_names {scan_en test_mode scan_in* scan_out* sts_* spare_*}]
place_pin_row $control_west M5 south 2.0 [expr {$centre - 0.5}]
place_pin_row {clk} M5 south [expr {$centre - 1.0}] [expr {$centre + 1.0}]
place_pin_row $control_east M5 south [expr {$centre + 0.5}] [expr {$die_width - 2.0}]

