# Only the nets that the repair changed are routed again. Routed again in
# full, the top lost what its repair had gained on the extracted wires: hold
# went from +10.0 ps to -4.1 ps at FF on bw_in_data inputs, and 76 pins ended
# over the slew limit, worst 0.4224 ns at an east output buffer (R13).
set eco_route changed

# New nets at the top run through the channels and are longer than the
# partition's, so their estimate gets a wider slew margin.
set eco_slew_margin 20

# A second round repairs what the first round's new wires left, and a third
# buffers what repair_design leaves over the slew limit.
set eco_rounds 3
set eco_slew_buffer $stream_repeater

# The last round times the partitions' inputs 20 ps harder. The largest gap to
# flat timing on R15 was 22.9 ps, of which the partition view's missing derates
# (11.7 ps on s_tdata at SS, R18 views) are now in the view itself (R19), and
# the repair's estimate of a changed net came out 6.1 ps better than the
# extracted one at sign-off: 22.9 - 11.7 + 6.1 = 17.3 ps. The clock's own
# setup uncertainty is 30 ps.
set eco_view_margin 20
set eco_view_cells {rim_partition}
set eco_view_clock_uncertainty 30

# The last round also times the top's own clk paths 10 ps harder, and a round
# before it goes on while they have less. On R21's top, bw_in_valid into bus
# stage 0's clock-gate enable had +6.1 ps in the ECO's own timing, +3.1 ps at
# sign-off and -1.0 ps in flat timing of both levels, a gap of 7.1 ps.
set eco_setup_margin 10

# Hold still under 2 ps after the last round is trimmed by slower
# threshold-voltage twins of cells on the short paths, which changes no wire
# (flow/eco_trim.tcl), as at the partition; a swap keeps 10 ps of setup slack
# at the cell, with the margins above, and the design's worst setup slack.
set eco_hold_trim 2
set eco_hold_trim_floor 10
