set flow_dir [file normalize [file dirname [info script]]]
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/$block/setup.tcl
file mkdir $build_dir/reports

# Extra arguments of every setup repair, for a level that needs them
if {![info exists setup_repair_args]} {
    set setup_repair_args {}
}

# VIEWS
proc read_physical_views {} {
    global tech_lef vt_list extra_vts kit_macros hard_macros
    read_lef $tech_lef
    foreach vt [concat $vt_list $extra_vts] {
        read_lef [kit_cell_lef $vt]
    }
    foreach macro $kit_macros {
        read_lef [kit_macro_lef $macro]
    }
    foreach {macro views} $hard_macros {
        set lef [dict get $views lef]
        if {[info exists ::macro_blockage_layers]} {
            set lef [lef_without_obstructions $lef $::macro_blockage_layers]
        }
        read_lef $lef
    }
}

# A copy of a block's abstract without its obstructions on the given layers,
# which the level blocks with routing blockages of its own instead
proc lef_without_obstructions {lef layers} {
    global build_dir
    set handle [open $lef r]
    set text [read $handle]
    close $handle
    set kept {}
    set in_obstructions 0
    set dropping 0
    set dropped 0
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstructions 1
        } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
            set in_obstructions 0
            set dropping 0
        } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
            set dropping [expr {[lindex $words 1] in $layers}]
        }
        if {$dropping} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        error "abstract $lef has no obstruction on $layers"
    }
    set copy $build_dir/[file rootname [file tail $lef]].routing.lef
    set handle [open $copy w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "abstract [file tail $lef]: [expr {$dropped}] obstruction lines on $layers left to the level's blockages"
    return $copy
}

# Routing blockages over every block instance on the layers whose obstructions
# were taken out of its abstract. The original obstruction rectangles are read
# from the abstract again and placed with each instance's transform.
proc block_macro_layers {} {
    global hard_macros macro_blockage_layers
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count 0
    foreach {macro views} $hard_macros {
        set handle [open [dict get $views lef] r]
        set text [read $handle]
        close $handle
        set rects {}
        set in_obstructions 0
        set layer ""
        foreach line [split $text \n] {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                OBS { set in_obstructions 1 }
                END { set in_obstructions 0 }
                LAYER { set layer [lindex $words 1] }
                RECT {
                    if {$in_obstructions && $layer in $macro_blockage_layers} {
                        lappend rects $layer [lrange $words 1 4]
                    }
                }
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $macro} continue
            set bbox [$inst getBBox]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set orient [$inst getOrient]
            foreach {layer rect} $rects {
                lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                if {$orient ni {R0 MX MY R180}} {
                    error "block instance [$inst getName] in orientation $orient"
                }
                odb::dbObstruction_create $block [$tech findLayer $layer] \
                    [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
                    [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
                incr count
            }
        }
    }
    puts "routing blockages over block instances: $count on $macro_blockage_layers"
}

# The slow corner is read first, because its library sets the session's units and
# reports without -corner show it.
proc read_timing_views {{corners {SS FF}}} {
    global vt_list extra_vts kit_macros hard_macros
    # The kit's Liberty warns on every output-pin timing group, and fakeram has one
    # view for all corners
    suppress_message STA 1212
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt [concat $vt_list $extra_vts] {
            foreach lib [kit_liberty $vt $corner] {
                read_liberty -corner $corner $lib
            }
        }
        foreach macro $kit_macros {
            read_liberty -corner $corner [kit_macro_liberty $macro]
        }
        # A hardened block's early clock-to-output comes from its view's early
        # twin, read as the corner's -min library, where the block has one.
        foreach {macro views} $hard_macros {
            read_liberty -corner $corner [dict get $views $corner]
            set early [file rootname [dict get $views $corner]]_min.lib
            if {[file exists $early]} {
                read_liberty -corner $corner -min $early
            }
        }
    }
}

proc open_stage {name} {
    global build_dir
    if {$name ni {2_floorplan 3_pdn}} {
        set ::flow_scan_timed 1
    }
    read_db $build_dir/$name.odb
    read_timing_views
    read_constraints func
    set_parasitics_model
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc set_parasitics_model {} {
    global kit_dir signal_layers clock_layers
    source $kit_dir/setRC.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# CONSTRAINTS
# Object queries fail on an empty result while the SDC is read, so a constraint that
# matches nothing stops the flow instead of being dropped with a warning.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {mode} {
    global flow_dir block strict_queries
    foreach query $strict_queries {
        rename ::$query ::flow_loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flow_loose_QUERY {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    # From global placement on, the flow times scan_en too, so that its net is
    # buffered and the chains get hold repair. The placer's own repair sees it
    # held, as at sign-off.
    if {![info exists ::rim_abstract_view] && [info exists ::flow_scan_timed]} {
        set ::flow_scan_free 1
        catch {unset_case_analysis [get_ports scan_en]}
    }
    set status [catch {read_sdc [file dirname $flow_dir]/constraints/$block/$mode.sdc} message]
    foreach query $strict_queries {
        rename ::$query {}
        rename ::flow_loose_$query ::$query
    }
    if {!$status} {
        # Flow only: no net drives more than 32 loads, so that no repair buffer
        # takes a whole row of scan enables or resets (R8).
        set_max_fanout 32 [current_design]
    }
    if {$status} {
        error "constraints/$block/$mode.sdc: $message"
    }
}

# Electrical repair that also reaches nets held by case analysis. The resizer
# leaves a constant net alone, and test_mode, held at 0 in func, reached the
# top's clock gates with 1.5 ns of slew. It is freed for the repair and held
# again by reading the constraints.
proc repair_design_all {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    read_constraints func
}

# Hold repair in up to three rounds: one round can leave endpoints behind
# (the partition's global route stage ended at -25.3 ps after one, R10 trial).
proc repair_hold {} {
    for {set round 1} {$round <= 3} {incr round} {
        repair_timing -hold -hold_margin 10 -verbose
        set worst [worst_slack -min]
        puts [format "hold repair round %d: worst hold slack %.1f ps" $round $worst]
        if {$worst >= 0} {
            break
        }
    }
}

# Unconstrained endpoints, unclocked registers, loops and inputs without a delay.
# Names that match the block's unstitched_ports are left out, because scan outputs
# stay constant until the chains are stitched.
proc check_constraints {report} {
    global unstitched_ports
    set text [capture_output {check_setup -verbose}]
    set handle [open $report w]
    puts $handle $text
    close $handle
    set findings {}
    set heading ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set heading $line
            continue
        }
        set name [string trim $line]
        set allowed 0
        foreach pattern $unstitched_ports {
            if {[string match $pattern $name]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend findings "$heading $name"
        }
    }
    if {[llength $findings] || ($heading ne "" && ![llength $unstitched_ports])} {
        puts $text
        error "check_setup found problems, see $report"
    }
}

proc capture_output {command} {
    set file [file join [pwd] [file tail [info script]].capture]
    uplevel 1 "$command > $file"
    set handle [open $file r]
    set text [read $handle]
    close $handle
    file delete $file
    return $text
}

# PORT BUFFERS
# Every switching input and output gets a buffer at its pin. buffer_ports leaves
# out the clocks, which the tree drives, and the inputs held by case analysis,
# which get theirs here.
proc buffer_block_ports {} {
    global vt_list vt_tag
    set buffer BUFx4f_ASAP7_75t_$vt_tag([lindex $vt_list 0])
    buffer_ports -inputs -outputs -buffer_cell $buffer
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set block [ord::get_db_block]
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getIoType] ne "INPUT" || $name in $clock_ports} continue
        set net [$term getNet]
        set loads [$net getITerms]
        if {![llength $loads]} continue
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getMaster] eq [[ord::get_db] findMaster $buffer]} continue
        set box [$term getBBox]
        # Names without brackets: insert_buffer appends a number, and the
        # timer did not match the escaped brackets of ahb_hwdata[2]_buffered10017
        # in the extracted parasitics (536 top nets, R11).
        set tag [string map {[ _ ] {}} $name]
        insert_buffer -buffer_cell $buffer -net [get_nets $name] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
            -buffer_name ${tag}_port_buffer -net_name ${tag}_buffered
    }
}

# The net that a port's loads hang on, behind its port buffer if it has one
proc port_load_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getMTerm] getMaster] getType] eq "CORE" &&
        [string match BUF* [[[[lindex $loads 0] getMTerm] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# MACROS
proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set named {}
    foreach inst $macros {
        lappend named [list [$inst getName] $inst]
    }
    return [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
}

# Every macro placed and fixed, on the manufacturing grid, inside the core and
# clear of the others.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [block_macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
}

# SUPPLIES
# Every supply pin of every instance on a net, and each supply net a connected
# grid. Until detailed placement the cells are off their rails, so only the grid
# and the fixed instances are traced.
proc check_supplies {{placed 0}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} continue
            set iterm [$inst findITerm [$term getName]]
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[$term getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] unconnected supply pins, first [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# AREA
proc cell_area_um2 {{filter all}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set is_tap [string match TAPCELL* [$master getName]]
        if {$filter eq "cells" && $is_tap} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc macro_area_um2 {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [block_macros] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Instance paths of a module in the synthesised netlist, found from its
# instantiations there because the linked database is flat.
proc module_instances {netlist module} {
    set handle [open $netlist r]
    set text [read $handle]
    close $handle
    set children {}
    set current ""
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
            set current [string map {\\ {}} $name]
        } elseif {[regexp {^\s*(\\?\S+)\s+(\\?\S+)\s*\($} $line -> master inst]} {
            dict lappend children $current [list [string map {\\ {}} $master] [string map {\\ {}} $inst]]
        }
    }
    set paths {}
    set queue [list [list $::design ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item parent prefix
        if {![dict exists $children $parent]} continue
        foreach child [dict get $children $parent] {
            lassign $child master inst
            set path [expr {$prefix eq "" ? $inst : "$prefix/$inst"}]
            if {$master eq $module || [string match "${module}\$*" $master]} {
                lappend paths $path
            }
            lappend queue [list $master $path]
        }
    }
    return $paths
}

# REPORTS
proc report_timing_summary {name} {
    global build_dir
    estimate_parasitics -placement
    set groups [list \
        all       {} \
        inputs    {-from [all_inputs] -to [all_registers -data_pins]} \
        registers {-from [all_registers -clock_pins] -to [all_registers -data_pins]} \
        outputs   {-from [all_registers -clock_pins] -to [all_outputs]}]
    set text ""
    foreach {group filter} $groups {
        append text "==== $group: worst endpoints\n"
        append text [capture_output "report_checks -path_delay max $filter -group_path_count 25 -endpoint_path_count 1 -format summary"]
        append text "==== $group: worst path\n"
        append text [capture_output "report_checks -path_delay max $filter -fields {slew cap fanout} -digits 1"]
    }
    foreach clock [all_clocks] {
        append text "==== clock [get_name $clock]: worst endpoints\n"
        append text [capture_output "report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 -format end"]
    }
    append text [capture_output {report_tns -digits 1}]
    append text [capture_output {report_worst_slack -min -digits 1}]
    set handle [open $build_dir/reports/$name.timing.rpt w]
    puts $handle $text
    close $handle
}

# GATED BRANCHES
# The tree builder starts each clock gate's branch from near the root, so the
# gated registers are clocked well ahead of the free ones. Delay buffers ahead
# of each gate's clock pin bring the mean latency of its registers to that of
# the free registers of the same clock, at the corner given.
proc clock_branch_of {iterm} {
    set gate root
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq {}} {
            set ports [$net getBTerms]
            return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}] $gate]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "root"} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list none $gate]
        }
    }
    return [list none $gate]
}

proc branch_latencies {groups corner} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set name [get_full_name $pin]
            if {![dict exists $groups $name] || ![dict exists $corners $corner]} continue
            set key [dict get $groups $name]
            dict lappend sums $key [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    set means {}
    dict for {key values} $sums {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc balance_gated_branches {delay_cell corner {early_gates {}}} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict set groups "[$inst getName]/CLK" [clock_branch_of $clock_pin]
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        set means [branch_latencies $groups $corner]
        set inserted 0
        dict for {key mean} $means {
            lassign $key port gate
            if {$gate eq "root" || $gate in $early_gates || ![dict exists $means [list $port root]]} continue
            set short [expr {[dict get $means [list $port root]] - $mean}]
            puts [format "gated branch %s on %s: %.1f ps, free registers %.1f ps" $gate $port $mean [expr {$mean + $short}]]
            if {$short < 10.0} continue
            # About 18 ps a buffer at SS, one fewer than that suggests
            set count [expr {max(1, int($short / 18.0) - ($round == 0 ? 1 : 0))}]
            set pin [[$block findInst $gate] findITerm CLK]
            set box [$pin getBBox]
            set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
            for {set index 0} {$index < $count} {incr index} {
                set name "clock_delay_[string map {/ _ . _ [ _ ] _ \\ {}} $gate]_$added"
                insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] -location $location \
                    -buffer_name $name -net_name ${name}_net
                incr added
                incr inserted
            }
        }
        if {!$inserted} break
        estimate_parasitics -placement
    }
    puts "gated branches: $added delay buffers"
}
