R20: the top routed and signed off with release 1.1's flow
==========================================================

R20 takes the top of R19 (synthesis to detailed route on ``8b95d8f``, in
the same build folder as R19's partition) through its ECO on ``9cdb11f``,
which routes again in a session of its own after a DRT-1231 stop, and then
runs ``make signoff`` in that build folder on ``9cdb11f`` at 12 threads:
both levels' sign-off, B0 at both levels, the own scripts and the hand-off
folders. The build folder is not a clean clone, and it does not sit beside
the specification's locked limits, so the lock check had nothing to compare
(N/A). ``make signoff`` in a clean clone and ``signoff run --release`` are
not part of R20.

DRT-1231 in the top's ECO
-------------------------

The detailed router's source raises DRT-1231 ("Pin ... does not have
access point") while it sets up one tile of a pass, for a pin of a net in
that tile when none of the pin's access points lies inside the tile. In an
ECO the kept wires of a net can end on such a pin. In R19 and R20 the top's
ECO rounds 1 and 2 stopped on ``u_regs/stage_nid[5]/SE`` (net
``net10483``), a pin that the repair did not touch, 60 to 70% into the
first pass.

R19's retry removed that net's wires and ran the router again in the same
session. It then stayed at 5,030 violations through 60 passes, and R20's
log shows why: the stopped pass itself had reached 5,030 violations when it
stopped ("Completing 70% with 5030 violations"). Within one session the
router kept what its stopped pass had built. The stopped pass writes nothing
to the database: when R20's round 1 removed the changed nets' wires again
after the stop, none of the 1,340 had any.

Since ``9cdb11f`` the round saves its database with the stopping pin's net
unrouted, and the changed nets, their wire sizes before the repair and the
cleared pins go to a Tcl file beside it (``eco_hand_over`` in
``flow/eco_common.tcl``). The router then runs in a new session
(``flow/eco_route.tcl``), which checks that every unrouted net has route
guides in the database and ends the round as ``flow/eco.tcl`` would. B0's
ECO does the same (``eco/b0_routing.tcl``, ``eco/b0_route.tcl``).

.. list-table:: The top's ECO rounds (R20, 12 threads)
   :header-rows: 1

   * - Round
     - Before (setup SS / hold FF)
     - Repair
     - Router passes (violations)
     - After (setup SS / hold FF)
     - Time
   * - 1
     - -60.6 / -11.1 ps
     - 632 cells added, 105 resized; 1,340 nets changed
     - stop on DRT-1231; new session: 8,482, 247, 202, 2, 0; 43 other nets rerouted
     - -33.1 / +2.4 ps
     - 1,231 s
   * - 2
     - -33.1 / +2.4 ps
     - 67 added, 6 resized; 130 nets
     - stop on DRT-1231 at the same pin; new session: 3,503, 49, 40, 1, 1, 0; 12 rerouted
     - +3.5 / +9.4 ps
     - 1,236 s
   * - 3 (20 ps margin at the partitions' inputs)
     - +3.5 / +9.4 ps
     - 1 pin over the slew limit buffered; 9 added, 3 resized; 22 nets
     - 333, 3, 0; none rerouted
     - +13.1 / +10.0 ps, margin included; 0 pins over the slew limit
     - 857 s

Round 2 ran because round 1 left setup misses, and round 3 because the
partitions' inputs had less setup slack than the 20 ps margin. The cell
area ended at 16,717.1 um2. The stage took 55 min (01:59:51 to 02:54:57
UTC).

Excerpts: ``runs/r20_top_routing/eco_rounds.txt``. The B0 hand-over was
tried once on the partition, with the first route replaced by a simulated
stop on an untouched pin (a copy of the scripts, not committed): the saved
database was routed in a new session to 0 violations, the retry files were
removed and ``10_eco.odb`` written (``runs/r20_top_routing/b0_handover.txt``).

Sessions one after another
--------------------------

Each ECO session used to start the next (the next round, or the route after
a stop) and wait for it. R20's chain reached five sessions, and at 02:35 UTC
three of them held 27.3 GB resident between them on a 47 GB machine, while
``make signoff`` runs the top's flow beside the partition's sign-off and
B0. Since ``f52a7ac`` ``flow/eco.sh`` runs the sessions one after another:
each session names the next in ``10_eco.next`` (``round N``, ``route N A``
or ``done``), and the driver fails the stage on a session that fails, names
no next step, names an unknown one, or runs more than 16. Each of those was
seen to fail with a stand-in for ``openroad``. The partition's ECO through
the driver at 12 threads wrote the same database as R19 and R20 (SHA-256
``0f4379f806d5e943``).

Sign-off
--------

``make signoff`` in the same build folder on ``9cdb11f`` (12 threads, from
02:55 UTC) found the partition's stages up to date, ran the top's views and
GDS from R20's ECO database, and then the sign-off runs:

- ``rim_partition``: SIGNOFF PASS, 28 checks, every figure as in R19 (setup
  +10.789 ps at SS, hold +5.748 ps at FF, 26.914 mW).
- ``rim_partition.b0``: SIGNOFF PASS, 29 checks (B0 again on the same A0,
  12 spare cells, one a flop, 33 nets rewired).
- ``rim_top``: SIGNOFF PASS, 29 checks (lock N/A, as above).
- ``rim_top.b0``: fails ``electrical``, see "The top's B0" below.

.. list-table:: The top's sign-off figures
   :header-rows: 1

   * - Figure
     - R18 (release 1.0)
     - R20
   * - Setup at SS / hold at FF
     - +21.8 / +9.4 ps
     - +14.5 / +9.8 ps
   * - Clock-pin slew at TT (limit 60 ps, flow target 55 ps)
     - 50.57 ps
     - 55.22 ps, ``u_bus_stage1/out_data[191]``
   * - Port-register skew, func SS clk / shift SS clk (limits 50 / 500 ps, target 45 ps)
     - 14.96 / 49.25 ps
     - 23.0 / 28.8 ps
   * - Register insertion spread (sign-off's clock skew)
     - 272.6 ps
     - 78.4 ps
   * - Power, of which clock
     - 227.61 mW, 2.34 mW
     - 227.89 mW, 2.74 mW
   * - Static IR drop VDD / VSS
     - 0.79 / 1.00%
     - 0.79 / 1.00%
   * - Cell area, wire length
     - 2,377.2 um2, 641,889 um
     - 2,393.4 um2, 637,455 um

The worst setup path of the last ECO round had 13.1 ps with the 20 ps
margin at the partitions' clock pins; sign-off, which times the partitions
through their corrected views without that margin, found +14.5 ps.

The top's views were corrected by the views stage as on the partition. As
written they were optimistic by up to 28.0 ps of setup (``hresetn``), 42.2 ps
of hold (``scan_in``) and 244.1 ps of early clock-to-output
(``ahb_hrdata``) at SS against the top's own STA, less than R18's 63.5 ps
of setup now that the clock ports are undriven while views are written.
After ``scripts/view_margin.tcl`` the check passed at SS, TT and FF, no port
more than 0.5 ps optimistic (``runs/r20_top_routing/top_view_check.txt``).

Clock trees at the top
----------------------

``scripts/clock_branches.tcl`` on R20's top with its sign-off SPEF
(``runs/r20_top_routing/top_clock_branches.txt``; R18's in
``runs/r19_views_and_clocks/top_clock_branches_r18.txt``):

.. list-table:: Insertion of the top's ``clk`` registers by branch (ps)
   :header-rows: 1

   * - Branch
     - R18 SS min-max (spread)
     - R20 SS min-max (spread)
     - R18 FF spread
     - R20 FF spread
   * - spare flops (128 in R18, 130 in R20)
     - 234.2-506.8 (272.6)
     - 371.2-449.4 (78.2)
     - 197.1
     - 34.8
   * - root's own registers (194)
     - 418.3-439.4 (21.1)
     - 394.3-449.6 (55.3)
     - 9.9
     - 27.3
   * - bus stages 0, 1, 2 (512 each)
     - 8.2 to 9.4
     - 9.2 to 11.5
     - 8.3 to 10.7
     - 10.5 to 13.0

The spare flops' trees (one per H-tree node and row, every leaf balanced)
brought their spread from 272.6 to 78.2 ps at SS, and with it the
sign-off's register spread from 272.6 to 78.4 ps. Their 250 delay buffers
raise the clock power by 0.40 mW. The root's own registers now spread over
55.3 ps at SS (21.1 ps in R18), still inside the spare flops' range.

The worst clock pin, 55.22 ps at TT, is on one of the 24 fenced leaves of
the bus stages, each a BUFx12f driving 64 registers over about 20 um of the
5 um wide fence; the 24 leaves range from 36.3 to 55.2 ps with the same
fanout and span, so the routing of each leaf decides. It is above the flow's
own 55 ps target and below the 60 ps limit. ``7929238`` builds those
leaves of 32 registers; R21 (``runs/r21_top_leaves.rst``) measures them.

The top's B0
------------

``eco/b0_eco.tcl`` on R20's top took 25 spare cells (5 flops), rewired 58
nets and routed to 0 violations without a DRT-1231 stop (stage 1,330 s).
Its views passed the view check at SS, TT and FF. Its sign-off failed
``electrical``: two pins over the slew limit at SS, the D pin of the second
synchronizer stage ``spare_15_12_0_flop`` (0.3644 ns against 0.32) and the
output of the spare inverter that drives it, ``spare_13_06_0_inv_0``
(0.3496 ns). The second stage takes the nearest free ``hclk`` spare flop to
the synchronizer's registers; with the first stage's flop taken, that was
118 um north, 160 um from the inverter. Release 1.0's B0 had its five flops
within 25 um of each other. The other new nets measured at SS on the same
database: spare INVx1 outputs 0.208 ns at 91 um and 0.273 ns at 110 um (three
loads), a NOR2x1 0.242 ns at 109 um.

``b814b85`` gives a new gate's output net that reaches over 120 um a spare
buffer halfway to its loads beyond 60 um (a line through the 110 and 160 um
figures reaches 0.32 ns at about 135 um). On R20's top a copy of the ECO
script stopped before routing (not committed) found one such net,
``b0_level_meta_16`` at 159.8 um, put the buffer on ``spare_14_09_0_buf``
91 um from the inverter, and used 26 spare cells
(``runs/r20_top_routing/b0_long_net.txt``). The same copy on the
partition found no such net and took the same 12 spare cells. The top's B0
with the buffer has not been routed or signed off in R20.

Own checks and views against flat timing
----------------------------------------

``make signoff``'s own checks on R20, in the same build folder:

- Flat timing of both levels (``scripts/flat_timing.tcl`` on the sign-off
  netlists and SPEF): FLAT-TIMING MET. Func setup +15.6 ps at SS (inside
  ``u_part0``'s tracker), hold +6.7 ps at FF; shift +191.3 / +6.7 ps. The
  partitions' stream inputs have +25.4 ps (``u_part3``) to +250.5 ps of
  setup at SS; R18 had +8.8 ps into ``u_part3``
  (``runs/r20_top_routing/flat_timing.txt``). The last ECO round's 20 ps
  margin is met: that round ended at +13.1 ps with the margin counted,
  where R16's last round had ended 13.4 ps short of its 40 ps.
- IR sum: 1.232% (VDD) and 1.440% (VSS) against 2%, MET.
- SLVT 16.8% and 4.5%, utilisation 55.0% and 87.5%, spares 3.40% and 6.40%
  over every tile, floorplan, B0 hooks, scan shift at both levels and
  four-state: PASS. Base-layer XOR of A0 and B0 GDS: clean at both levels
  (16,619,690 and 301,012,806 shapes on 31 layers).
- Clock report: the partition meets both flow targets (51.05 ps, 13.94 ps).
  At the top the script stopped with "hclk has no latency": its per-pin loop
  took the name of the corner list and replaced it after the first clock.
  ``47af262`` fixes that; run again on R20's top it reports every clock and
  corner and fails only on the 55 ps slew target (55.22 ps); port-register
  skew is 23.02 ps at most (``runs/r20_top_routing/top_clock_report.txt``).
- View check of both levels with every reference: the partition passes.
  The top's corrected views were still optimistic against flat timing of
  both levels, 78 port checks over 0.5 ps, the worst 11.6 ps on
  ``fft_tdata`` setup at SS (5.2 ps at TT, 2.3 ps at FF), because the views
  stage had corrected them against the top's own STA alone. ``7deb2cf``
  makes the views stage check and correct the top's views against both.
  Run by hand on R20's views (not in a build step), the SS view then
  passed, with a setup margin of 39.0 ps on ``fft_tdata`` instead of 27.0 ps.
