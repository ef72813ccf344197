# OUTLINE
# Two rows of four partitions with plain channels between them and a margin at
# the die edge. The die follows from the partition's abstract.
set dbu [$db_block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster rim_partition]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set die_width [expr {ceil((4 * $partition_width + 3 * $partition_channel + 2 * $die_margin) / 0.054) * 0.054}]
set die_height [expr {ceil((2 * $partition_height + $partition_channel + 2 * $die_margin) / 0.27) * 0.27}]
set core_margin 0.54
puts [format "partition %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
    $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Row 0 (north) holds u_part0 to u_part3 west to east in R0, row 1 holds u_part4
# to u_part7 mirrored, so every control edge faces the spine between the rows.
# place_macro puts a partition's pins on the routing tracks and so moves it by
# up to a track pitch from the location asked: placed at the nominal grid, R34's
# top had 12.03 um between columns 2 and 3 and 12.024 um between the rows. So
# row 1 goes first, west to east, and each partition is placed against its
# placed west and south neighbours and asked again a little closer while either
# channel is wider than partition_channel.
proc place_partition {inst x y orientation west south} {
    global partition_channel
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set attempt 0} {$attempt < 20} {incr attempt} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set over_x 0.0
        set over_y 0.0
        if {$west ne ""} {
            set over_x [expr {double([$box xMin] - [[$west getBBox] xMax]) / $dbu - $partition_channel}]
        }
        if {$south ne ""} {
            set over_y [expr {double([$box yMin] - [[$south getBBox] yMax]) / $dbu - $partition_channel}]
        }
        if {$over_x <= 0 && $over_y <= 0} {
            $inst setPlacementStatus FIRM
            return
        }
        # place_macro locks the instance and counts a placed one as an
        # overlap with itself, so it is unplaced before it is asked again.
        $inst setPlacementStatus UNPLACED
        if {$over_x > 0} { set x [expr {$x - $over_x - 0.01}] }
        if {$over_y > 0} { set y [expr {$y - $over_y - 0.01}] }
    }
    error [format "%s: channel %.3f um over %.1f um after 20 placements" [$inst getName] \
        [expr {max($over_x, $over_y)}] $partition_channel]
}
set partitions [dict create]
foreach inst [block_macros] {
    if {![regexp {^u_part(\d)$} [$inst getName] -> index]} {
        error "unplanned macro [$inst getName]"
    }
    dict set partitions $index $inst
}
foreach index {4 5 6 7 0 1 2 3} {
    set inst [dict get $partitions $index]
    set column [expr {$index % 4}]
    set west ""
    if {$column > 0} {
        set west [dict get $partitions [expr {$index - 1}]]
    }
    if {$index < 4} {
        set south [dict get $partitions [expr {$index + 4}]]
        set x [expr {double([[$south getBBox] xMin]) / $dbu}]
        set y [expr {double([[$south getBBox] yMax]) / $dbu + $partition_channel}]
        set orientation R0
    } else {
        set south ""
        set x $die_margin
        if {$west ne ""} {
            set x [expr {double([[$west getBBox] xMax]) / $dbu + $partition_channel}]
        }
        set y $die_margin
        set orientation MX
    }
    place_partition $inst $x $y $orientation $west $south
}
set channels {}
foreach index {1 2 3} {
    lappend channels [format "%.3f" [expr {double([[[dict get $partitions $index] getBBox] xMin] -
        [[[dict get $partitions [expr {$index - 1}]] getBBox] xMax]) / $dbu}]]
}
puts [format "partition channels: %s um between the columns, %.3f um between the rows" [join $channels ", "] \
    [expr {double([[[dict get $partitions 0] getBBox] yMin] - [[[dict get $partitions 4] getBBox] yMax]) / $dbu}]]

# PINS
# West: each FFT stream beside its partition row and the beam-weight bus input.
# East: the compressor streams and the bus output. North: AHB-Lite and timing at
# the central channel, clocks at the centre, test ports outside them.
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

proc stream_ports {prefix streams} {
    set names {}
    foreach p $streams {
        for {set bit [expr {32 * $p}]} {$bit < 32 * $p + 32} {incr bit} { lappend names ${prefix}_tdata\[$bit\] }
        lappend names ${prefix}_tvalid\[$p\] ${prefix}_tlast\[$p\]
        for {set bit [expr {5 * $p}]} {$bit < 5 * $p + 5} {incr bit} { lappend names ${prefix}_tuser\[$bit\] }
        if {$prefix eq "fft"} { lappend names fft_tready\[$p\] }
    }
    return $names
}

proc bus_ports {prefix from to} {
    set names {}
    for {set bit $from} {$bit < $to} {incr bit} { lappend names ${prefix}_data\[$bit\] }
    return $names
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
            north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size {0.024 0.2} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set middle [expr {$die_height / 2.0}]
place_pin_row [concat [stream_ports fft {7 6 5 4}] [bus_ports bw_in 0 256]] M4 west 1.0 [expr {$middle - 0.5}]
place_pin_row [concat [bus_ports bw_in 256 512] bw_in_valid [stream_ports fft {3 2 1 0}]] M4 west [expr {$middle + 0.5}] [expr {$die_height - 1.0}]
place_pin_row [concat [stream_ports cmp {7 6 5 4}] [bus_ports bw_out 0 256]] M4 east 1.0 [expr {$middle - 0.5}]
place_pin_row [concat [bus_ports bw_out 256 512] bw_out_valid [stream_ports cmp {3 2 1 0}]] M4 east [expr {$middle + 0.5}] [expr {$die_height - 1.0}]

set centre [expr {$die_width / 2.0}]
set fabric [concat [port_names {ahb_h*}] hresetn hclk]
set core [list clk rst_n frame_strobe]
set test_west [concat scan_en [lrange [port_names {scan_in*}] 0 17] [lrange [port_names {scan_out*}] 0 17]]
set test_east [concat test_mode [lrange [port_names {scan_in*}] 18 end] [lrange [port_names {scan_out*}] 18 end]]
place_pin_row $fabric M5 north [expr {$centre - 40.0}] [expr {$centre - 0.5}]
place_pin_row $core M5 north [expr {$centre - 0.5}] [expr {$centre + 3.0}]
place_pin_row $test_west M5 north 2.0 [expr {$centre - 60.0}]
place_pin_row $test_east M5 north [expr {$centre + 60.0}] [expr {$die_width - 2.0}]

# UNIT FENCES
# Each bus stage is fenced into its channel, 5 um wide and centred. The register
# file, crossings, slot timer and seed generator are left free: fenced at the
# north end they took the repeater rows of the north streams (R6). Cells outside
# a fence's group can't be placed in it, and repair
# buffers join no group, so every fence leaves the rows beside it free for the
# stream repeaters and wire buffers (a BUFx16f is 1.19 um wide) and the spare
# groups (1.6 um), and the spine crossings stay open for the context and event
# repeaters.
set core_box [$db_block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc fence_box {region x0 y0 x1 y1} {
    global core_box site_width row_step dbu
    set left [expr {[$core_box xMin] + int(ceil((round($x0 * $dbu) - [$core_box xMin]) / double($site_width))) * $site_width}]
    set right [expr {[$core_box xMin] + int(floor((round($x1 * $dbu) - [$core_box xMin]) / double($site_width))) * $site_width}]
    set bottom [expr {max([$core_box yMin], [$core_box yMin] + int(ceil((round($y0 * $dbu) - [$core_box yMin]) / double($row_step))) * $row_step)}]
    set top [expr {min([$core_box yMax], [$core_box yMin] + int(floor((round($y1 * $dbu) - [$core_box yMin]) / double($row_step))) * $row_step)}]
    odb::dbBox_create $region $left $bottom $right $top
}

proc fence_units {name boxes units} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        fence_box $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach unit $units {
            if {[string match "$unit/*" [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "fence $name: no cells of $units"
    }
    puts "fence $name: $members cells"
}

proc channel_x {index} {
    global die_margin partition_width partition_channel
    set left [expr {$die_margin + $index * $partition_width + ($index - 1) * $partition_channel}]
    return [list $left [expr {$left + $partition_channel}]]
}

set spine_bottom [expr {$die_margin + $partition_height}]
set spine_top [expr {$spine_bottom + $partition_channel}]
set north_edge [expr {$die_margin + 2 * $partition_height + $partition_channel}]
set bus_side [expr {($partition_channel - $bus_fence_width) / 2}]

# Stage 1 holds both halves of the central channel too, so that every bus bit
# keeps its row from the west pins to the east pins. Fenced south of the spine
# only, the north bits turned into the south row and back, and about 1,024 bus
# nets shared the M6 tracks over u_part5 and u_part6 with their streams (global
# route overflow 10,129, R9).
foreach {stage channel} {u_bus_stage0 1 u_bus_stage1 2 u_bus_stage2 3} {
    lassign [channel_x $channel] left right
    fence_units fence_$stage [list \
        [list [expr {$left + $bus_side}] 0 [expr {$right - $bus_side}] [expr {$spine_bottom - 0.5}]] \
        [list [expr {$left + $bus_side}] [expr {$spine_top + 0.5}] [expr {$right - $bus_side}] $die_height]] \
        $stage
}
