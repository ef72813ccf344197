R24 to R28: the partition's IR drop, its ECO and B0's scan hold
===============================================================

R24 is ``make signoff`` on ``6cec11a`` in a clean clone beside the
specification's locked limits, 12 threads, started 22:01 UTC. Its build
folder took the partition's stages up to detailed placement (``6_dpl``) from
R22's, whose hashed inputs are the same, and its ``kit`` folder; every later
stage and both levels' other stages ran anew. R25 runs the partition's ECO
again from R24's routed database (``9_route``) in a second clean clone beside
the limits, with the ECO mends below, in three attempts (8, 8 and 12
threads), and then its views, GDS and sign-off. R26 runs the partition's B0
ECO on R24's A0; R27 and R28 are trials of the ECO that are not committed.

The partition's clock tree (R24)
--------------------------------

``6cec11a`` moves each clock buffer that its M1 rail feeds from one side
only, from a via stack more than 0.8 um away, under that stack
(``flow/rail_ends.tcl``, called from ``flow/cts.tcl`` where a level sets
``rail_end_reach``). On R23's clock tree the step's report lists five such
buffers, among them ``clkbuf_leaf_35_clk_regs`` (1.75 um from its first VDD
stack, 1.56 um from its VSS stack), whose BUFx12f had the level's worst IR
drop there, 0.663%. In R24's clock tree it moved the same five (0.97 to
1.56 um) and reported none left after legalisation. The clock tree's log is
the same as R23's, which ran at 3 threads, up to that step.

The partition's sign-off (R24)
------------------------------

SIGNOFF FAIL rim_partition, 27 checks passed, lock compared, failed ``slack``
and ``record`` (lines in ``r24_make_signoff/partition_signoff.txt``):

- Static IR drop 0.44% (VDD) and 0.43% (VSS) against 0.5%: ``ir`` passes.
  The worst node is now ``clkbuf_3_2_0_clk_regs``, a clock buffer between
  two via stacks (``r24_make_signoff/partition_ir.txt``).
- ``clocks`` passes (no spare flop on a leaf across a macro, R23's mend).
- Setup -59.8 ps at SS from ``u_frame/s0_user[0]`` to the address pin
  ``addr_in[6]`` of estimate macro 2. The last cell, the hold buffer
  ``u_store/g_macro[2].u_sram/hold7850`` (BUFx2), stood beside estimate
  macro 0, halfway between its driver 78 um west of macro 2 and the pin,
  and drove 25.4 fF round macro 1 with 214 ps of slew. The global route
  stage's hold repair had put it there. The ECO's second round's estimate
  of the changed nets gave +4.5 ps where its full route gave -59.8 ps.
- ``record``: setup slack and wire length (2.0763e+05 um against 2.0237e+05).

Passed, among the rest: hold +9.4 ps at FF, DRC, LVS, equivalence, the bench
(14 items), coverage, gate-level simulation and mutants (the same two
survivors as R22 and R23). Power 26.89 mW.

The ECO rounds of R24 (``r24_make_signoff/partition_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair, changed nets estimated
     - After its full route
   * - 1
     - -5.8 ps / -2.7 ps
     - +8.8 ps / +10.0 ps, 102 cells added, 3 useful-skew buffers
     - -17.1 ps / -1.1 ps
   * - 2
     - -17.1 ps / -1.1 ps
     - +4.5 ps / +10.0 ps, 59 cells added, 2 useful-skew buffers
     - -59.8 ps / +9.4 ps

The partition's B0 (R24)
------------------------

The B0 ECO took 12 spare cells, one a flop. Its sign-off failed ``slack``:
A0's setup path, and hold -5.1 ps at FF (-2.1 ps at TT) from
``u_recon/sub_s6`` to the scan input of ``u_track/power_p[7]`` (R22's B0:
-4.8 ps). STA of the two sign-off databases at FF on that path gives the
cause: A0's ``sub_s6`` output drives 13.75 fF and switches in 55.4 ps, with
+24.5 ps of hold slack; B0 moves its functional loads to the new enable's
AO22, so the output drives 2.06 fF, switches in 30.9 ps, and the SI pin's
hold time grows from 0.3 to 4.7 ps with the sharper slew. ``7fee51e`` puts
the scan loads of that net behind a spare buffer in the B0 ECO.

R26 runs the B0 ECO on ``7fee51e`` on R24's A0 in a third clone (4
threads, ``make b0-eco-partition`` with ``A0_ROUTED`` set to R24's build
folder), through its views: 13 spare cells, the scan buffer
``spare_05_02_4_buf`` (0.7 um from the net) between ``sub_s6``'s output and the SI pin, and the views'
own STA at FF gives +9.1 ps on that path and +9.1 ps worst hold. Its
sign-off was not run.

The top (R24)
-------------

On the failing partition's views the top reached +0.7 ps after placement,
-60.7 ps and hold +10.0 ps after its clock tree, -0.5 ps and +5.4 ps after
global routing with no congested gcell edge, and -13.7 ps and -15.2 ps on
its routed wires before its ECO. Its first ECO round (701 cells added, 100
resized; estimate +2.9 ps) was routing when R24 was stopped at 01:35 UTC to
give the machine to R25.

The partition's ECO again (R25)
-------------------------------

``a717905`` and ``f8b45fc`` add a step to the partition's ECO rounds
(``hold_buffers_to_macro_pins`` in ``flow/eco_common.tcl``): before each
round's repair, every hold buffer whose loads are all macro pins moves to
the centre of those pins, and after the hold repair so does each new one;
the legalizer then seats it on the nearest free site outside the macro's
halo. Cells so moved are not locked in the legalisation.

R25 ran in a clean clone beside the limits whose build folder took R24's
partition stages up to ``9_route``, in three attempts, each the ECO stage
alone (``make BLOCK=rim_partition eco``). Lines in
``r24_make_signoff/r25a_partition_eco_round2.txt``,
``r25b_partition_eco.txt`` and ``r25_partition_eco.txt``; R27 in
``r27_partition_eco_round4.txt``.

First attempt, on ``f8b45fc`` at 8 threads (full route in each round, as
R24; the first round's figures were read from its log, which the second
attempt wrote over):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair, changed nets estimated
     - After its full route
   * - 1
     - -5.8 ps / -2.7 ps
     - 68 hold buffers of macro 2's pins moved (2.6 to 37.2 um); +8.8 ps
       / +10.0 ps, 102 cells added
     - +8.7 ps / -1.0 ps
   * - 2
     - +8.7 ps / -1.0 ps
     - the same 68 seated again; +10.0 ps / +10.0 ps, 53 cells added
     - -34.1 ps / +6.4 ps

After its round 1 the 68 buffers stood 2.3 to 3.3 um from their pins
(median 2.6 um; ``9_route``: 2.4 to 37.0 um, median 19.2 um). Each later
round seats them at their pins again, and the legalizer returns them to the
same sites, so they count as neither moved nor changed. Round 2's worst path is
the same store address path into macro 2 (``addr_in[1]``), through two hold
buffers of the store's address logic and one inside the macro's wrapper
that drives a repeater; the full route of every net in round 2 moved it by
at least 44 ps against its estimate.

``2f955f6`` routes again only the nets that a round changed, as the top's
ECO and the B0 ECO do. Second attempt, on ``2f955f6`` at 8 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair, changed nets estimated
     - After routing the changed nets
   * - 1
     - -5.8 ps / -2.7 ps
     - +8.8 ps / +10.0 ps, 102 cells added, 68 moved; 339 nets changed
     - +8.7 ps / -6.5 ps, 2 slew misses; 4 nets rerouted beside them
   * - 2
     - +8.7 ps / -6.5 ps
     - +10.5 ps / +10.0 ps, 25 cells added; 48 nets changed
     - +10.5 ps / -0.6 ps; 35 nets rerouted beside them

Setup after routing now matches the estimate. The hold miss is a store
address pin of macro 2 (``addr_in[5]``), whose clock arrives at 264.1 ps at
FF against 125.7 ps at the launching register.

Third attempt, on ``725d673`` (three rounds) at 12 threads, the count that
``make signoff`` uses: rounds 1 and 2 gave the same figures as the second
attempt. Round 3 repaired with 2 cells on 4 nets (estimate +10.5 ps /
+10.0 ps); the router rerouted 67 nets beside them, and the round ended at
+10.2 ps setup at SS and -3.7 ps hold at FF on ``wd_in[24]`` of macro 2, a
path through eight hold buffers. The hold of the
macro's data and address pins moves by several picoseconds with each
reroute of the nets beside them: the worst hold was -6.5, -0.6 and -3.7 ps
at the ends of the three rounds, each time at a pin of macro 2.

The third attempt's database went on through the partition's views and GDS
and ``signoff run signoff/rim_partition.toml`` (12 threads):

SIGNOFF FAIL rim_partition, 28 checks passed, lock compared, failed only
``slack``: hold -3.7 ps at FF (func and shift) from ``u_store/wr_data[24]``
to ``wd_in[24]`` of estimate macro 2, three endpoints missing by 7.5 ps in
all (``r24_make_signoff/r25_partition_signoff.txt``). Setup +10.2 ps at SS.
Static IR drop 0.45% and 0.44%, clock slew, DRC, LVS, equivalence, bench,
coverage, gate-level simulation and mutants (the same two survivors) pass,
and ``record`` passes against release 1.0's figures (wire length 2.0628e+05
um). Power 26.89 mW, cell area 6,308.5 um2.

.. image:: rim_partition.r25.10_eco.png
   :width: 600

R25's partition after its ECO (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` as ``make pictures STAGE=10_eco`` runs them,
on R25's build folder): the store's cells in pink beside the three
estimate macros; the hold buffers of macro 2's pins stand beside them.

A fourth round (R27)
--------------------

R27 ran the ECO stage once more from R24's routed database in a fourth
clone whose only change to ``725d673`` was ``eco_rounds`` 4 in
``flow/rim_partition/eco.tcl``, a trial that is not committed, at 12
threads: rounds 1 to 3 gave R25's figures again, and round 4 repaired with
7 cells on 14 nets (estimate +10.2 ps / +10.0 ps), the router rerouted 62
nets beside them, and the round ended at +10.2 ps setup and -3.6 ps hold at
FF, now on ``wd_in[57]`` of macro 2 (clock 260.1 ps at the macro against
129.2 ps at the launching register). Another round moves the miss to
another pin of the same macro rather than removing it, so the partition
keeps three rounds. What the hold chains of macro 2's data and address
pins need is more room than the repair's 10 ps margin against the few
picoseconds that each reroute moves them; R25 saw up to 13.7 ps between a
round's estimate and its routed result on such a pin.

A hold margin at the macros (R28)
---------------------------------

R28 tried that room: a fifth clone whose only change to ``5737f24`` set the
hold uncertainty of the three macro clock pins to 18 ps (the constraints' 8
ps plus 10) for each round's hold repair, then read the constraints again.
The change was not committed. Round 1 added 131 cells (R25: 102); after
routing the changed nets it reported -2.2 ps setup at SS and -16.6 ps hold
at FF, and round 2 read the same database at -32.2 ps setup and -6.6 ps
hold. Reading the constraints again had not removed the pin uncertainty, so
round 1's reports still carried the 18 ps (-16.6 ps there is -6.6 ps with
the constraints' 8 ps); why the two OpenROAD sessions differ by 30 ps on setup was
not found. R28 was stopped in round 2 at 03:11 UTC
(``r24_make_signoff/r28_partition_eco.txt``).

Not done
--------

- A signed-off partition on the mended RTL, and with it the top, both B0
  stages, the own scripts and the hand-off folders; ``runs/signoff.csv`` is
  not renewed.
- ``signoff run --release`` on the four configurations.
