# SINKS
# The partitions' clock pins hang on an H-tree in the spine, fed by a trunk down
# the central channel from the clk pin. The top's own clk registers get a tree
# of their own from the centre, delayed to the partitions' insertion.
set dbu [$db_block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set root_net [$db_block findNet clk]
set partition_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}
if {[llength $partition_pins] != 8} {
    error "clock tree: [llength $partition_pins] partition clock pins on clk"
}

proc centre_um {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One clock buffer at a point, legalised later
proc clock_buffer_at {name x y input} {
    global db_block buffer_master dbu
    set core [$db_block getCoreArea]
    set inst [odb::dbInst_create $db_block $buffer_master $name]
    lappend ::trunk_buffers $name
    set left [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / 54.0) * 54}]
    set bottom [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / 270.0) * 270}]
    $inst setLocation [expr {min(max($left, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] $bottom
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $db_block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Repeaters every 40 um at most along a straight run, the last at its end
proc clock_run {name x0 y0 x1 y1 input} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / 40.0)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [clock_buffer_at ${name}_$step $x $y $net]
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
# in both rows: the trunk runs in the free strip east of it.
set channel_centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]
set trunk_x [expr {$channel_centre + 3.75}]
set trunk [clock_run clk_trunk $trunk_x [expr {$port_y - 2.0}] $trunk_x $spine $root_net]

# H-TREE
# Two branches from the centre, each splitting to two column taps. The taps
# drive the clock pins of the partitions above and below them.
set branch_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}] \
                   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]]
set tap_nets {}
foreach side {west east} x $branch_x pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set branch [clock_run clk_${side} $trunk_x [expr {$spine + 1.5}] $x [expr {$spine + 1.5}] $trunk]
    foreach column $pair {
        set tap [clock_run clk_tap_[lsearch $columns $column] $x [expr {$spine - 1.5}] $column [expr {$spine - 1.5}] $branch]
        lappend tap_nets $tap
        foreach iterm $partition_pins {
            if {abs([lindex [centre_um [$iterm getBBox]] 0] - $column) < 1.0} {
                $iterm connect $tap
            }
        }
    }
}

# REGISTER TREE
set register_root [clock_buffer_at clk_registers $trunk_x [expr {$spine + 4.0}] $trunk]
foreach iterm $register_pins {
    $iterm connect $register_root
}

# The builder works below the listed nets only: the register root, the outputs
# of the clock gates, and hclk with its gated nets.
set tree_nets [list [$register_root getName] hclk]
foreach inst [$db_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_nets [lsort -unique $tree_nets]
puts "clock tree: builder nets $tree_nets"
clock_tree_synthesis {*}$tree_args -clk_nets $tree_nets
set missing [lmap name $::trunk_buffers {expr {[$db_block findInst $name] eq "NULL" ? $name : [continue]}}]
if {[llength $missing]} {
    error "clock tree: the builder removed [llength $missing] of [llength $::trunk_buffers] trunk buffers, first [lrange $missing 0 4]"
}

# BALANCE
# Delay buffers at the register root until the top's registers sit at the
# partitions' pin arrival plus their own mean insertion, at SS.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
set handle [open $abstract_dir/rim_partition.SS.latency r]
set partition_latency [string trim [read $handle]]
close $handle

proc pin_arrival_ss {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]
}

proc balance_error {} {
    global partition_pins partition_latency
    set pins [lmap iterm $partition_pins {expr {"[[$iterm getInst] getName]/clk"}}]
    set arrivals [lmap pin $pins {pin_arrival_ss $pin}]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e12 + $partition_latency}]
    set registers [mean_clock_arrival clk SS]
    return [list $target $registers]
}

# Each delay buffer goes in ahead of the register root's buffer, so the tree
# below it stays as built.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$vt_tag([lindex $vt_list 0])]
set root_buffer [$db_block findInst clk_registers]
for {set added 0} {$added < 30} {incr added} {
    lassign [balance_error] target registers
    puts [format "clock balance: partitions' registers at %.1f ps, top's at %.1f ps" $target $registers]
    if {$target - $registers < 8.0} break
    set input [$root_buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $db_block $delay_master clk_balance_$added]
    set box [$root_buffer getBBox]
    $delay setLocation [$box xMin] [expr {[$box yMin] + 270 * ($added % 4 + 1)}]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $db_block clk_balance_${added}_out]
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
}
puts "clock balance: $added delay buffers"
