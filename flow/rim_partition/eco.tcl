# A second round repairs on the wires that the first round's full route made.
# On R22's partition the first round's estimate of its changed nets gave
# -4.6 ps of setup at SS, and the routed wires -61.2 ps, on the store's
# address path through the hold buffers of the macro pins
# (u_store/g_macro[2].u_sram/hold7702, 153.9 ps into 21.0 fF).
# With only changed nets routed again (below), R25's second round ended at
# +10.5 ps setup and -0.6 ps hold at FF on a store address pin, so a third
# round is allowed.
set eco_rounds 3

# In the last round an input still over the slew limit takes a buffer halfway
# to its driver, as at the top. R32's last round left the input of
# u_store/g_macro[2].u_sram/hold9446, a hold buffer beside the macro's pins,
# at 329.4 ps against 320 ps after repair_design.
set eco_slew_buffer BUFx4f_ASAP7_75t_$vt_tag([lindex $vt_list 0])

# The setup repair keeps every buffer. In R31's first round a buffer removal
# made the incremental global route merge two nets' routes, which stopped the
# session with GRT-0703 (no segment at a pin's position).
set setup_repair_args {-skip_buffer_removal}

# Registers that capture a path with less than 10 ps of setup slack may take
# one delay buffer on their clock (flow/eco_common.tcl): the 20 worst
# endpoints, where the register's own paths keep 30 ps of setup and its data
# inputs 12 ps of hold, about 5 ps more than a buffer delays them at FF.
set eco_useful_skew {20 10 30 12}

# Clock buffers that drive other clock buffers move within 0.3 um of a via
# stack on both rails, and then, of two clock buffers closer than one M5
# strap pitch on a rail, one moves to the nearest via stack that no other
# clock buffer is within a pitch of. Moves are at most 6 um, and the cells
# within 2 um beside a moved buffer make room (flow/clock_spacing.tcl). On
# R31's partition clkbuf_3_1_0_clk_regs, a tree node 1.25 um from its nearer
# VSS stack, had 0.521% of static IR drop against 0.5%, and still 0.500%
# with its neighbour on that stack moved away (R32).
set eco_clock_node_reach 0.3
set eco_clock_buffer_spacing {2.976 6.0 2.0}

# Hold buffers whose loads are all macro pins go beside those pins
# (flow/eco_common.tcl).
set eco_hold_at_macro_pins 1

# Only the nets that a round changed are routed again (flow/eco.tcl). With
# every net routed again in each round, the store's address path into
# estimate macro 2 went from +8.7 ps after round 1 to -34.1 ps after round 2
# at SS on R25, where round 2's estimate gave +10.0 ps.
set eco_route changed

# Hold still under 2 ps at FF after the last round is trimmed by slower
# threshold-voltage twins of cells on the short paths, which changes no wire
# (flow/eco_trim.tcl); a swap keeps 10 ps of setup slack at the cell and the
# design's worst setup slack. R25's last round ended at -3.7 ps on a data pin
# of estimate macro 2.
set eco_hold_trim 2
set eco_hold_trim_floor 10
