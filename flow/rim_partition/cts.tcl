# GATED BRANCHES
# The store's registers launch the worst paths, into the rotators (+1.0 ps
# at SS), and capture with 389 ps to spare (R18). Balanced to the free
# registers, its branch ran 38 ps after them, so it is left early.
set early_gates {u_store/u_gate/u_icg}

# SRAM CLOCK PINS
# The tree builder would put the estimate macros on a tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build, and each
# then joins the leaf of the register nearest to it on the same net.
set macro_clocks {}
foreach inst [block_macros] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set peers {}
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {![$master isBlock] && [$master isSequential]} {
            lappend peers $other
        }
    }
    if {![llength $peers]} {
        error "[$inst getName]/clk: no register shares its clock net [$net getName]"
    }
    lappend macro_clocks [list $iterm $peers]
    $iterm disconnect
}
puts "macro clock pins held out of the tree: [llength $macro_clocks]"

# TREE
# One tree from the clk pin at the centre of the spine edge.
clock_tree_synthesis {*}$tree_args

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach item $macro_clocks {
    lassign $item iterm peers
    lassign [pin_centre $iterm] x y
    set nearest {}
    set distance inf
    foreach peer $peers {
        lassign [pin_centre $peer] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $peer
        }
    }
    $iterm connect [$nearest getNet]
    puts [format "%s/clk on %s with %s, %.1f um away" [[$iterm getInst] getName] [[$nearest getNet] getName] \
        [[$nearest getInst] getName] [expr {$distance / double([$db_block getDbUnitsPerMicron])}]]
}

# PORT REGISTERS
# The stream inputs' capturing registers are brought to the mean clock arrival
# that their budget counts from (flow/cts.tcl). They went 24 ps past it while
# the context latch hung on s_tvalid (R10-3). The S0 register now takes the
# pins directly, and the extra 24 ps cost hold at FF (flat -8.0 ps, R11).
set delayed_port_inputs {s_tvalid s_tlast s_tuser* s_tdata*}
set port_register_offset 0.0

# RAIL ENDS
# Clock buffers fed from one side of their rail from farther than this move
# under their first via stack (flow/cts.tcl).
set rail_end_reach 0.8
