R31 to R34: the partition of the tracker's power-step mend
==========================================================

The tracker's power sum now starts its four steps again on every load of
"held" (``dec2dbc``), so every level is laid out anew. R31 is the
partition's flow on ``dec2dbc`` from synthesis, ``make THREADS=12
BLOCK=rim_partition final`` in a clean clone beside the specification's
locked limits, started 10:47 UTC on 2026-12-27, with two ECO mends made
while it ran (``084aa5d``, ``396a36c``). The top's flow followed on R31's
partition views at 13:32 UTC. R31's partition sign-off failed on static IR
drop alone, so R32 runs the partition's ECO again in a second clone
(``72ccc4e``) on R31's stages up to the detailed route, whose hashed inputs
are the same, and R33 and R34 follow in a third and a fourth. Lines in
``r31_make_signoff/``, written by ``r31_make_signoff/excerpts.sh`` from
R31's build folder and sign-off log (``r31_*``) and R34's (``r34_*``).
The times are UTC on 2026-12-27.

Synthesis and placement (R31)
-----------------------------

Synthesis gave 45,895 cells by the sign-off command's count, against 45,469
for R24's netlist, and the floorplan, sized by the utilisation target, grew to
137.97 x 115.83 um (R24 to R30: 137.86 x 115.56 um). The tree put four
clock buffers under their first via stack at rail ends. Setup at SS after
the clock tree was -48.2 ps and after the global route -68.5 ps, on the
band counters into the sine table (``u_frame/cnt_beat[2]`` to
``u_track/t_rise[6]``, with the capture clock 54 ps earlier than the
launch), on the store's address into estimate macro 2 and on the tracker's
product ``sn_q`` into ``e_q``. The detailed route ended with 0 violations.

The partition's ECO (R31)
-------------------------

The first ECO round stopped in ``repair_timing`` with GRT-0703 ("No segment
was found in the routing that connects to the pin position"): a buffer
removal made the incremental global route merge two nets' routes, and the
merged route had no segment at one pin. ``084aa5d`` keeps every buffer in
the partition's setup repair, as the top's already did.

The second try's first round ended at -27.1 ps estimated and -31.7 ps
routed. Its useful-skew step had passed over ``u_track/e_q[19]``, the worst
endpoint, for 10.6 ps of hold on its SI pin, with 68.2 ps on D and the
launching ``sn_q`` leaf 44 ps later than the capturing one. ``396a36c``
weighs only the data inputs' hold in that step and leaves a scan input to
the hold repair that follows, and the stage ran again from the routed
database:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS before
     - Useful-skew buffers
     - Setup after, routed
     - Hold at FF after
   * - 1
     - -46.0 ps
     - 4
     - -22.6 ps
     - +9.0 ps
   * - 2
     - -22.6 ps
     - 7
     - -11.4 ps
     - +10.0 ps
   * - 3
     - -11.4 ps
     - 7
     - +1.4 ps
     - +10.0 ps

Hold stayed above the trim's 2 ps, so no cell was trimmed. The buffers of
later rounds stack on the clock nets of the sine table's and ``e_q``'s
registers.

R31's sign-off
--------------

``signoff run signoff/rim_partition.toml --record`` on R31's partition
(started 13:32 UTC, 3 cores, beside the top's flow) ended SIGNOFF FAIL with
27 checks passed and ``ir`` failed: VSS 0.521% against 0.5%, at
``clkbuf_3_1_0_clk_regs`` (57.40, 19.98), with VDD at 0.50%. Setup was
+1.4 ps at SS, hold +10.0 ps at FF, clock-pin slew 50.2 ps, power 27.07 mW.
Bench, coverage (100% of lines, 98.3% of branches), mutants (100%, 90% in
control), equivalence, gate-level simulation, DRC and LVS passed. Its
record figures were written in that clone only and are not kept.

The worst cells of the VSS map were the level-3 clock buffers, each a
BUFx12f. ``clkbuf_3_1_0_clk_regs`` stood 1.25 um east of a VSS via stack at
x = 56.15 um, and ``clkbuf_leaf_86_clk_regs`` 0.6 um west of the same stack
on the same rail, so one stack fed both (3.28 mV). The next clock buffer,
``clkbuf_3_5_0_clk_regs``, 1.31 um from its nearer stack with no other clock
buffer beside it, had 2.49 mV (0.40%). The rail-end rule of the clock-tree
stage does not cover two buffers fed from both sides.

Clock buffers apart (R32)
-------------------------

``d26fba7`` and ``72ccc4e`` add a step to every ECO round of the partition
(``flow/clock_spacing.tcl``): of two clock buffers whose centres lie closer
than the M5 strap pitch (2.976 um) on one rail, one moves along its row
under the nearest via stack of either of its rails that no other clock
buffer is within a pitch of, at most 6 um away. It is locked there, and the
cells within 2 um beside it are released for the legalizer. In the first
form (``d26fba7``) the legalizer, with every other cell locked, put the
buffers back beside each other: round 1 left 11 of the 26 rail pairs, and
that run was stopped. On R31's routed database the second form moves 17
buffers and 71 cells in all, with at most 1.0 um of displacement, and
leaves one pair in the store's tree with no free stack within 6 um.

R32 is that step in every round of the partition's ECO on R31's routed
database (``72ccc4e``, second clone, 12 threads, 14:36 UTC). Round 1 moved
17 clock buffers and released 126 cells beside them, and after
legalisation one pair was left (``clkbuf_4_4__f_u_store/gclk`` and
``clkbuf_4_6__f_u_store/gclk`` on a VDD rail). Later rounds moved none:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS before
     - Setup after, routed
     - Hold at FF after
     - Pins over the slew limit
   * - 1
     - -46.0 ps
     - -25.3 ps
     - +1.1 ps
     - 1
   * - 2
     - -25.3 ps
     - -12.1 ps
     - +9.6 ps
     - 1
   * - 3
     - -12.1 ps
     - +1.5 ps
     - +9.4 ps
     - 1

The pin over the limit was the input of
``u_store/g_macro[2].u_sram/hold9446``, a hold buffer that the ECO puts
beside macro 2's pins, fed over the wire from its driver: 329.4 ps against
320 ps in the ECO's STA. ``signoff run --only ir,electrical`` on R32's
routed database failed ``electrical`` on it (0.3294 ns at SS in both
modes). ``5b57762`` gives the partition's last round the top's step, a
buffer (BUFx4f) halfway to the driver of an input still over the limit
after ``repair_design``, and R33 runs the ECO again in a third clone from
R31's routed database (15:03 UTC).

Clock tree nodes under stacks (R34)
-----------------------------------

``signoff run --only ir,electrical`` on R32's routed database also failed
``ir``: VSS 0.500% (3.15 mV) at ``clkbuf_3_1_0_clk_regs``, against 3.28 mV
in R31. With its neighbour moved off the shared stack, the drop is mostly
the node's own load, 1.25 um along the rail from its nearer stack. R33 was
stopped in its last round, whose slew step had passed over the pin: the
report prints ``u_store/g_macro[2].u_sram/hold9446/A`` without the
database's escapes, so ``findITerm`` found nothing.

``93556d1`` moves, before the pair step of every round, each clock buffer
that drives other clock buffers within 0.3 um of a via stack on both of its
rails, clear of every other clock buffer and a pitch from every other such
node, locked there with the cells beside it released; the pair step then
leaves these nodes where they are. The slew step tries the escaped name as
well. R34 runs the ECO so in a fourth clone from R31's routed database
(15:27 UTC). Round 1 moved 35 nodes and 15 other buffers and released 331
cells, and after legalisation two pairs were left
(``clkbuf_4_4__f_u_store/gclk`` with ``clkbuf_4_6__f_u_store/gclk`` on VDD,
``clkbuf_3_6_0_clk_regs`` with ``clkbuf_4_12__f_u_store/gclk`` on VSS).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS before
     - Setup after, routed
     - Hold at FF after
     - Pins over the slew limit
   * - 1
     - -46.0 ps
     - -23.6 ps
     - -8.7 ps
     - 2
   * - 2
     - -23.6 ps
     - -6.2 ps
     - +5.1 ps
     - 0
   * - 3
     - -6.2 ps
     - +3.1 ps
     - +9.7 ps
     - 0

Hold stayed above the trim's 2 ps, so no cell was trimmed. Views and GDS
followed (15:53 UTC). ``signoff run --only ir,electrical,slack`` on R34's
partition (15:51 to 16:03 UTC, 3 cores) passed all three
(``r34_partition_signoff.txt``, ``r34_partition_checks_ir.txt``): setup
+3.06 ps at SS and hold +9.66 ps at FF, no pin over a slew or capacitance limit, and static IR drop 0.28% on
VDD and 0.27% on VSS (1.78 and 1.68 mV), where R24 to R30 had 0.44% to
0.45%. The worst cells are now leaf buffers (``clkbuf_leaf_30_clk_regs``
on VDD, ``clkbuf_leaf_29_clk_regs`` on VSS). The layout:

.. image:: rim_partition.r34.10_eco.png
   :width: 600

The partition's B0 ECO on R34's A0 (``make b0-eco-partition``, 4 threads,
16:07 UTC) took 15 spare cells, 2 of them flops, of 1,809 free, rewired 39
nets and routed them with 0 violations, and its views and GDS were written
(``r34_partition_b0_eco.txt``). Its sign-off has not run.

The top on R31's partition views (trial)
----------------------------------------

The top's flow ran from 13:32 UTC in R31's clone on R31's partition views,
from 14:30 UTC at ``nice`` 19 beside the partition's ECO runs. Its die is
595.89 x 251.91 um (R30: 595.46 x 251.37 um), and its detailed route ended
with 0 violations. Its ECO, with 10 ps of setup margin on its own ``clk``
paths and 20 ps at the eight partition clock pins, went from -9.0 ps to
-4.2 ps (hold +0.9 ps, 8 pins over the slew limit), -18.8 ps (hold +9.0 ps,
4 pins) and +5.2 ps with the margins (hold +10.0 ps, none over). Because
R34's partition views differ from R31's, the top runs again on them, and
this trial was not signed off.

R34's partition sign-off
------------------------

``signoff run -j 3 signoff/rim_partition.toml --record`` on R34's
partition (16:57 to 17:29 UTC, beside the top's flow): SIGNOFF PASS
rim_partition, 28 checks, ``record`` not compared since the run wrote the
figures (``r34_partition_signoff.txt``). Setup +3.057 ps at SS, hold
+9.656 ps at FF, static IR drop 0.28% (VDD) and 0.27% (VSS), 45,895 cells
at synthesis, cell area 6,517.3 um2, die 15,981 um2, 211,650 um of wire,
27.10 mW on the workload at SS. Coverage 100% of lines (559) and 98.3% of
branches; mutants 30 of 30, and 18 of 20 in control with survivors 97 and
102 as before. DRC clean on 36 of 168 windows, LVS 0 opens and 0 shorts.

Its B0, ``signoff/rim_partition.b0.toml --record`` on the B0 ECO above
(17:31 to 18:21 UTC, 3 cores): SIGNOFF PASS rim_partition.b0, 29 checks
(``r34_partition.b0_signoff.txt``), with the same slack and IR figures,
27.59 mW, coverage 100% of lines (566) and 98.3% of branches, mutants 30
of 30 and 18 of 20.

The top on R34's partition views
--------------------------------

The top's flow resumed at 16:57 UTC from its saved global route (its
stages to the clock tree had run from 16:05 UTC on R34's views, from the
floorplan). Detailed route: 0 violations. ECO (``r34_top_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS before
     - Setup after, routed
     - Hold at FF after
     - Pins over the slew limit
   * - 1
     - -13.7 ps
     - -3.5 ps
     - +2.0 ps
     - 9
   * - 2
     - -3.5 ps
     - +4.4 ps
     - +9.8 ps
     - 5
   * - 3 (10 ps margin on ``clk``, 20 ps at the partition clock pins)
     - +4.4 ps
     - -20.7 ps with the margins
     - -8.5 ps
     - 0

The hold trim then took ``input9077`` and ``hold12245``, the two buffers
from ``bw_in_valid`` to ``u_bus_stage0/out_valid``, from SLVT to LVT and
stopped at -2.2 ps with the ECO's view margins, since each cell was tried
once. ``signoff run -j 4 signoff/rim_top.toml`` on that top (18:27 UTC)
failed ``slack`` on that endpoint alone, by 0.5 ps at TT and 0.1 ps at FF
(func) and 0.5 ps at TT (shift), with every other check that had finished
passing; it was stopped during DRC, when the views were about to be
written again (``r34_top_signoff.txt`` ends there). The partition's ECO
excerpts are those of R34's own run: the logs in the build folder are now
those of the rebuild below, with the same figures.

``354852f`` lets a cell whose swap stands be tried again with its new
master. Round 3 ran again on round 2's database with the sessions of
``flow/eco.sh`` (its figures the same to the tenth of a picosecond) and the
trim took both buffers on to RVT: hold +2.8 ps with the margins
(``r34_top_eco.txt`` holds this second trim). With the mend the partition's
ECO stage was stale, and ``make`` ran it again on R34's routed database:
its database came out byte-identical to the one signed off above (SHA-256
``ee366b74fc44``), so its views, GDS and B0 were not made again.

The top's channels between partitions came out at 12.03 um between columns
2 and 3 and 12.024 um between the rows, over the requirements' 12 um,
because ``place_macro`` moved each partition by up to 0.044 um to put its
pins on the tracks. ``05ecba3`` places each partition against its placed
neighbours, and the top is laid out again from its floorplan as R35
(``r35_top.rst``). This top is superseded.

Not done
--------

- Nothing of R34's top is signed off: it is superseded by R35.
