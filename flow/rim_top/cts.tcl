# SINKS
# The partitions' clock pins hang on an H-tree in the spine, fed by a trunk down
# the central channel from the clk pin. Each bus stage's gate is fed from the
# H-tree node in its channel and drives a tree of its own inside the fence. The
# spare flops get a tree of the same kind, the top's other clk registers and
# clock gates builder trees from the centre. Every group is then delayed to the
# partitions' register arrival.
set dbu [$db_block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set root_net [$db_block findNet clk]
set partition_pins {}
set fence_gates {}
set free_gates {}
set fence_registers {}
set spare_registers {}
set register_pins {}

# A spare flop's D pin is tied low
proc is_spare {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend partition_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        if {[$inst getGroup] ne "NULL"} {
            lappend fence_gates $iterm
        } else {
            lappend free_gates $iterm
        }
    } elseif {[$inst getGroup] ne "NULL"} {
        dict lappend fence_registers [[$inst getGroup] getName] $iterm
    } elseif {[is_spare $inst]} {
        lappend spare_registers $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}
if {[llength $partition_pins] != 8} {
    error "clock tree: [llength $partition_pins] partition clock pins on clk"
}
puts [format "clock tree: %d partition pins, %d fenced gates, %d other gates, %d fenced registers, %d spare flops, %d other registers" \
    [llength $partition_pins] [llength $fence_gates] [llength $free_gates] \
    [llength [concat {*}[dict values $fence_registers]]] [llength $spare_registers] [llength $register_pins]]

proc centre_um {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One clock buffer at a point, legalised later. A buffer given a group is
# legalised inside that group's fence.
proc clock_buffer_at {name x y input {group NULL}} {
    global db_block buffer_master dbu
    set core [$db_block getCoreArea]
    set inst [odb::dbInst_create $db_block $buffer_master $name]
    lappend ::trunk_buffers $name
    set left [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / 54.0) * 54}]
    set bottom [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / 270.0) * 270}]
    $inst setLocation [expr {min(max($left, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
        [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    set output [odb::dbNet_create $db_block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Repeaters along a straight run, at most trunk_span apart, the last at its end
set trunk_span 80.0
proc clock_run {name x0 y0 x1 y1 input} {
    global trunk_span
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $trunk_span)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [clock_buffer_at ${name}_$step $x $y $net]
        lappend ::trunk_nets $net
    }
    return $net
}

# GEOMETRY
# Column centres from the partitions' clock pins, the spine between the rows.
set columns {}
set pin_ys {}
foreach iterm $partition_pins {
    lassign [centre_um [$iterm getBBox]] x y
    lappend columns [format %.3f $x]
    lappend pin_ys $y
}
set columns [lsort -real -unique $columns]
if {[llength $columns] != 4} {
    error "clock tree: partition clock pins in [llength $columns] columns"
}
set spine [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
lassign [centre_um [[$db_block findBTerm clk] getBBox]] port_x port_y
puts [format "clock tree: columns %s, spine at %.2f um, clk pin at %.2f um" $columns $spine $port_x]

# TRUNK
# Beside bus stage 1's fence, which holds the middle 5 um of the central channel
# in both rows: the trunk runs in the free strip east of it. A root buffer at
# the pin takes the trunk off the port's weak driver.
set trunk_nets {}
set channel_centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]
set trunk_x [expr {$channel_centre + 3.75}]
set trunk_top [expr {$port_y - 2.0}]
set trunk_root [clock_buffer_at clk_root $trunk_x $trunk_top $root_net]
lappend trunk_nets $trunk_root
set trunk [clock_run clk_trunk $trunk_x $trunk_top $trunk_x $spine $trunk_root]

# H-TREE
# Two branches from the centre, each splitting to two column taps. The taps
# drive the clock pins of the partitions above and below them. The nodes in
# the channels feed the bus stages' gates there.
set branch_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] \
                   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]]
set nodes [list [list $trunk $trunk_x $spine]]
foreach side {west east} x $branch_x pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set branch [clock_run clk_${side} $trunk_x [expr {$spine + 1.5}] $x [expr {$spine + 1.5}] $trunk]
    lappend nodes [list $branch $x $spine]
    foreach column $pair {
        set tap [clock_run clk_tap_[lsearch $columns $column] $x [expr {$spine - 1.5}] $column [expr {$spine - 1.5}] $branch]
        foreach iterm $partition_pins {
            if {abs([lindex [centre_um [$iterm getBBox]] 0] - $column) < 1.0} {
                $iterm connect $tap
            }
        }
    }
}

# Trunk and H-tree nets at double spacing. Double width as well left 36
# rectangle-only markers on M4 and M5 that the detailed router could not clear
# (R12), because a wide wire that ends on a narrow pin or via is no rectangle.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

proc nearest_node {x y} {
    global nodes
    set best {}
    set distance inf
    foreach node $nodes {
        lassign $node net nx ny
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $node
        }
    }
    return $best
}

# FENCED TREES
# A bisection tree under each fenced gate: the sinks are split at the median of
# their longer extent until a leaf holds at most leaf_sinks, with a buffer at
# the centre of each part, so every register sits behind the same number of
# buffers. The builder would cluster the 5 um wide fences into leaves of about
# 40 flops with long wires, which left 29 clock pins over the slew limit (R11).
# Leaves of 64 registers, each on a BUFx12f over about 20 um of fence, ended
# at 36.3 to 55.2 ps of slew at TT on R20's routed top, the worst above the
# flow's 55 ps target; leaves of 32 halve the load on every leaf buffer.
set leaf_sinks 32
proc sink_centre {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [centre_um [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Nearest point to x, y inside a region's boxes, in um
proc fence_point {region x y} {
    global dbu
    set best {}
    set distance inf
    foreach box [$region getBoundaries] {
        set bx [expr {min(max($x * $dbu, [$box xMin] + 1000), [$box xMax] - 2000) / $dbu}]
        set by [expr {min(max($y * $dbu, [$box yMin] + 540), [$box yMax] - 810) / $dbu}]
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [list $bx $by]
        }
    }
    return $best
}

# Outside a fence the centre of a part can lie over a partition, so the
# buffer goes to the nearest point 1.5 um beyond its edge. Placed at the sink
# nearest the centre instead, the spare tree ran back and forth across the die
# and spread its sinks over 173 ps (trial).
proc clear_of_macros {x y} {
    global dbu
    foreach inst [block_macros] {
        set box [$inst getBBox]
        set left [expr {[$box xMin] / $dbu - 1.5}]
        set right [expr {[$box xMax] / $dbu + 1.5}]
        set bottom [expr {[$box yMin] / $dbu - 1.5}]
        set top [expr {[$box yMax] / $dbu + 1.5}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc tree_depth {count leaf} {
    return [expr {max(0, int(ceil(log(double($count) / $leaf) / log(2))))}]
}

# The root buffer sits at the gate, the others at the centre of their sinks
proc bisection_tree {name input sinks depth group {at {}}} {
    lassign [sink_centre $sinks] x y width height
    if {[llength $at]} {
        lassign $at x y
    } elseif {$group eq "NULL"} {
        lassign [clear_of_macros $x $y] x y
    }
    set net [clock_buffer_at $name $x $y $input $group]
    if {$depth == 0} {
        foreach iterm $sinks {
            $iterm connect $net
        }
        lappend ::tree_leaves [list $name $sinks]
        return
    }
    set axis [expr {$width > $height ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [centre_um [[$iterm getInst] getBBox]] $axis] $iterm}]
    set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    bisection_tree ${name}_0 $net [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}] $group
    bisection_tree ${name}_1 $net [lrange $sorted $half end] [expr {$depth - 1}] $group
}

# Balance groups: the pin that delay buffers go ahead of, and the registers
# whose mean arrival they set.
set balance_groups {}
set fence_feeds {}
foreach gate $fence_gates {
    set inst [$gate getInst]
    set group [$inst getGroup]
    set tag [string map {/ _} [$group getName]]
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [centre_um [$inst getBBox]] x y
    # The feed sits at the H-tree node, so that the node sees no long stub
    # towards the gate, which delayed the partitions' taps by 16 ps (trial).
    lassign [nearest_node $x $y] node node_x node_y
    set feed [clock_buffer_at ${tag}_feed {*}[fence_point [$group getRegion] $node_x $node_y] $node $group]
    dict set fence_feeds [$group getName] $feed
    set gate_feed [clock_buffer_at ${tag}_gate $x $y $feed $group]
    $gate connect $gate_feed
    set depth [tree_depth [llength $sinks] $leaf_sinks]
    foreach iterm $sinks {
        $iterm disconnect
    }
    # The gate stays beside its enable's driver: moved to the centre of its
    # registers, 70 um from the valid flop, its enable arrived with 222 ps of
    # slew and missed by 71 ps (trial). A buffer at the gate then drives the
    # tree's root when that centre is far from it.
    lassign [sink_centre $sinks] centre_x centre_y
    lassign [fence_point [$group getRegion] $centre_x $centre_y] centre_x centre_y
    set tree_input $gated
    set levels [expr {$depth + 1}]
    if {abs($centre_x - $x) + abs($centre_y - $y) > 20.0} {
        set tree_input [clock_buffer_at ${tag}_root $x $y $gated $group]
        incr levels
    }
    bisection_tree ${tag}_tree $tree_input $sinks $depth $group [list $centre_x $centre_y]
    dict set balance_groups [$inst getName] [list $gate [lmap iterm $sinks {string map {\\ {}} [[$iterm getInst] getName]}]]
    puts [format "clock tree: %s at %.1f %.1f um, %d registers below %d levels" [$inst getName] $x $y [llength $sinks] $levels]
}

# A fence's ungated registers (the valid flop) on a buffer of their own from
# the same node
set shared_feeds {}
dict for {name sinks} $fence_registers {
    set tag [string map {/ _} $name]
    lassign [sink_centre $sinks] x y
    if {[dict exists $fence_feeds $name]} {
        set node [dict get $fence_feeds $name]
    } else {
        lassign [nearest_node $x $y] node
    }
    set free [clock_buffer_at ${tag}_free $x $y $node [[[lindex $sinks 0] getInst] getGroup]]
    foreach iterm $sinks {
        $iterm connect $free
    }
    set buffer [[$db_block findInst ${tag}_free] findITerm A]
    dict set balance_groups ${tag}_free [list $buffer [lmap iterm $sinks {string map {\\ {}} [[$iterm getInst] getName]}]]
    if {[dict exists $fence_feeds $name]} {
        set children [list ${tag}_free]
        foreach gate $fence_gates {
            if {[[[$gate getInst] getGroup] getName] eq $name} {
                lappend children [[$gate getInst] getName]
            }
        }
        dict set shared_feeds $name [list [[$db_block findInst ${tag}_feed] findITerm A] $children]
    }
}

# OTHER GATES
# Each of the other clock gates on a feed of its own from the centre, so that
# its branch is delayed on its own instead of being balanced by the builder
# against the registers.
lassign [lindex $nodes 0] centre_net
set control_net [clock_buffer_at clk_control $trunk_x [expr {$spine + 2.0}] $centre_net]
foreach gate $free_gates {
    set inst [$gate getInst]
    set tag [string map {/ _} [$inst getName]]
    lassign [centre_um [$inst getBBox]] x y
    set feed [clock_buffer_at ${tag}_feed $x $y $control_net]
    $gate connect $feed
    set gated [[$inst findITerm GCLK] getNet]
    set members [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? [string map {\\ {}} [[$iterm getInst] getName]] : [continue]}}]
    dict set balance_groups [$inst getName] [list $gate $members]
}

# SPARE FLOPS
# They lie in every channel and margin of the die, and the builder's clusters
# for them left clock pins at 200 ps of slew (trials): bisection trees with
# one or two per leaf. One tree from the trunk's root spread them over 372 to
# 507 ps at SS, against 407 to 452 ps for the other clk registers (R18). Each
# row's spare flops near one H-tree node now get a tree of their own from
# that node, and every leaf is balanced on its own below its tree's shared
# delay. A side node's root sits in the free strip east of its bus stage
# fence, and the centre's west of the trunk, clear of the register root.
set spare_leaf 2
set spare_regions {}
foreach iterm $spare_registers {
    lassign [centre_um [[$iterm getInst] getBBox]] x y
    set node [nearest_node $x $y]
    set row [expr {$y > $spine ? "north" : "south"}]
    dict lappend spare_regions [list [lsearch -exact $nodes $node] $row] $iterm
}
dict for {region sinks} $spare_regions {
    lassign $region index row
    lassign [lindex $nodes $index] node node_x node_y
    set name clk_spares_${index}_$row
    set ::tree_leaves {}
    set root_x [expr {$index == 0 ? $node_x - 4.0 : $node_x + 3.75}]
    bisection_tree $name $node $sinks [tree_depth [llength $sinks] $spare_leaf] NULL \
        [list $root_x [expr {$row eq "north" ? $spine + 4.0 : $spine - 4.0}]]
    set children {}
    foreach leaf $::tree_leaves {
        lassign $leaf leaf_name leaf_sinks
        dict set balance_groups $leaf_name [list [[$db_block findInst $leaf_name] findITerm A] \
            [lmap iterm $leaf_sinks {string map {\\ {}} [[$iterm getInst] getName]}]]
        lappend children $leaf_name
    }
    dict set shared_feeds $name [list [[$db_block findInst $name] findITerm A] $children]
    puts [format "clock tree: %s from node %d, %d spare flops in %d leaves" $name $index [llength $sinks] [llength $children]]
}

# BUILDER TREES
# The other registers from the centre
set register_root [clock_buffer_at clk_registers $trunk_x [expr {$spine + 4.0}] $control_net]
foreach iterm $register_pins {
    $iterm connect $register_root
}
dict set balance_groups clk_registers [list [[$db_block findInst clk_registers] findITerm A] \
    [lmap iterm $register_pins {string map {\\ {}} [[$iterm getInst] getName]}]]
set tree_nets [list [$register_root getName] hclk]
dict set shared_feeds clk_control [list [[$db_block findInst clk_control] findITerm A] \
    [concat clk_registers [lmap gate $free_gates {[$gate getInst] getName}]]]

# The builder works below the listed nets only: the register root, the outputs
# of the unfenced clock gates, and hclk with its gated nets.
foreach inst [$db_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_nets [lsort -unique $tree_nets]
puts "clock tree: builder nets $tree_nets"
clock_tree_synthesis {*}$tree_args -clk_nets $tree_nets
set missing [lmap name $::trunk_buffers {expr {[$db_block findInst $name] eq "NULL" ? $name : [continue]}}]
if {[llength $missing]} {
    error "clock tree: the builder removed [llength $missing] of [llength $::trunk_buffers] own buffers, first [lrange $missing 0 4]"
}

# BALANCE
# Delay buffers ahead of each group's root until its registers sit at the
# partitions' pin arrival plus their own mean insertion at SS. A group that
# arrives late is reported, since no buffer can bring it earlier.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
set_propagated_clock [all_clocks]
set handle [open $abstract_dir/rim_partition.SS.latency r]
set partition_latency [string trim [read $handle]]
close $handle

proc arrivals_ss {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ne "clk"} continue
        dict for {pin corners} $pins {
            dict set found [string map {\\ {}} [get_full_name [$pin instance]]] [expr {[dict get $corners SS] * 1e12}]
        }
    }
    return $found
}

proc partition_target {} {
    global partition_pins partition_latency
    sta::worst_slack_cmd max
    set arrivals {}
    foreach iterm $partition_pins {
        set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
        lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e12 + $partition_latency}]
}

set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$vt_tag([lindex $vt_list 0])]
set delay_step 18.0
set added 0

# Delay buffers ahead of a root pin, stacked above its cell
proc delay_ahead {root count} {
    global db_block delay_master added
    set box [[$root getInst] getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set feed [$root getNet]
        set delay [odb::dbInst_create $db_block $delay_master clk_balance_$added]
        $delay setLocation [$box xMin] [expr {[$box yMin] + 270 * ($index % 4 + 1)}]
        $delay setPlacementStatus PLACED
        if {[[$root getInst] getGroup] ne "NULL"} {
            [[$root getInst] getGroup] addInst $delay
        }
        set net [odb::dbNet_create $db_block clk_balance_${added}_out]
        $net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $root disconnect
        $root connect $net
        incr added
    }
}

# Shortfall of each group's mean arrival against the target, in ps
proc shortfalls {round} {
    global balance_groups
    set target [partition_target]
    set arrivals [arrivals_ss]
    set result {}
    dict for {name item} $balance_groups {
        lassign $item root members
        set times [lmap member $members {expr {[dict exists $arrivals $member] ? [dict get $arrivals $member] : [continue]}}]
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "clock balance %d: %-32s %4d registers at %.1f ps, target %.1f ps" $round $name [llength $times] $mean $target]
        dict set result $name [expr {$target - $mean}]
    }
    return $result
}

# Shared feeds first, by the shortfall of their earliest group, so that the
# groups behind one feed share most of their delay. With separate chains from
# the centre, scan hold between the control groups took 1,612 hold buffers
# against 852 (trials).
for {set round 0} {$round < 4} {incr round} {
    set short [shortfalls $round]
    set inserted 0
    dict for {name item} $shared_feeds {
        lassign $item root children
        set least [tcl::mathfunc::min {*}[lmap child $children {dict get $short $child}]]
        set count [expr {int(floor($least / $delay_step))}]
        if {$count < 1} continue
        delay_ahead $root $count
        incr inserted $count
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
for {set round 4} {$round < 9} {incr round} {
    set short [shortfalls $round]
    set inserted 0
    dict for {name item} $balance_groups {
        set count [expr {int(floor([dict get $short $name] / $delay_step + 0.3))}]
        if {[dict get $short $name] < 9.0 || $count < 1} continue
        delay_ahead [lindex $item 0] $count
        incr inserted $count
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
puts "clock balance: $added delay buffers"
