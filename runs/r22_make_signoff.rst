R22: make signoff for the stream and tracker mends
==================================================

R22 lays out A0 again with the RTL mends of ``0aa49d7`` (each band RB keeps
its own antenna-symbol's mode, window and settings) and ``d0c2bc9`` (the
stream port's ready gated by the synchronized reset), in a clean clone beside
the specification's locked limits, so that the ``lock`` check compares them.
The machine was new, with an empty ``/var/cache``. ``make signoff`` ran at
its default of 12 threads with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` set. It did not reach a signed-off
partition: the run was stopped four times on a partition fault, each mended
in the flow, and the fifth attempt ended the partition's sign-off with
SIGNOFF FAIL on four checks. The top then ran on that partition's views up to
detailed routing, and was stopped there at 19:48 UTC to give the machine to
R23, the partition again with the mends for two of those faults.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt (UTC)
     - Commit
     - Ended
   * - 1, 16:07 to about 16:25
     - ``7f0b23a``
     - Stopped in the partition's clock tree: after placement ``s_tready``
       missed its budget by 8.8 ps. The gate took ``rst`` from its tree
       (``u_rst/stage[1]`` QN 68.2 ps, the test-mode NAND, an inverter, the
       NOR in ``rim_frame``, a BUFx10 and the output buffer: 198.8 ps
       against 190 ps)
   * - 2, 16:28 to 16:32
     - ``d0c2bc9``
     - The gate reads the synchronizer's flop, and ``u_rst`` was fenced into
       a 3.24 x 1.08 um region beside the pin. Global placement diverged
       (GPL-0304)
   * - 3, 16:36 to 16:53
     - ``9eb5a15``
     - The synchronizer moved beside the pin after global placement. Its
       gate and the ready register stayed with the flush control, 100 um
       away, and the path missed by 87.3 ps after placement
   * - 4, 16:54 to 18:26
     - ``755f3bc``, from 17:50 ``cc44a42`` (bench and cases only)
     - The gate, its input registers and the inverters between move beside
       the pin: ``s_tready`` +2.5 ps after placement, -2.9 ps after the
       clock tree on estimated wires. The partition's one ECO round ended
       at -61.2 ps setup (SS) and -7.1 ps hold (FF) on the store's address
       pins, where the round's estimate had given -4.6 ps. Stopped in the
       partition's views
   * - 5, 18:26 to 19:48
     - ``23430e4``
     - Two ECO rounds, the partition's sign-off (below), the partition's B0
       and the top to detailed routing

Attempts 2 to 5 kept the stages whose hashed inputs had not changed: the
fifth took the partition's synthesis to detailed routing from the fourth,
with the same RTL, scripts and constraints. The partition's lines above
were read with ``report_checks`` on the placed databases of each attempt,
which later attempts replaced, so only the figures are kept.

The partition
-------------

The two ECO rounds (``r22_make_signoff/partition_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair, changed nets estimated
     - After its full route
   * - 1
     - -6.2 ps / -29.5 ps
     - -4.6 ps / +10.0 ps, 171 cells added
     - -61.2 ps / -7.1 ps, 1 slew miss
   * - 2
     - -61.2 ps / -7.1 ps
     - -3.4 ps / +10.1 ps, 54 cells added
     - -5.4 ps / +8.7 ps, no slew miss

``signoff run signoff/rim_partition.toml`` (19:03 to 19:25 UTC, lines in
``r22_make_signoff/partition_signoff.txt``): SIGNOFF FAIL rim_partition, 25
checks passed, lock compared (2 of 2 files), failed ``slack``, ``clocks``,
``ir`` and ``record``:

- Setup -5.4 ps at SS from ``u_frame/cnt_brb[1]`` to ``u_track/t_rise[2]``
  (``r22_make_signoff/partition_setup.txt``), two endpoints. The path runs
  31 levels from the band counters through the pending-slope compare and
  the phase adder into the sine table's register. It starts on a late leaf
  of the free registers (272.3 ps) and ends on an early leaf of the
  tracker's gated branch (208.5 ps). Both branches are balanced on average
  (routed means 243.6 ps and 238.9 ps at SS), so sizing alone did not mend
  the 64 ps between the two leaves.
- Clock-pin slew 309.61 ps at TT at ``spare_04_05_2_flop/CLK`` (limit 60),
  two pins. The spare flop stands west of estimate macro 2 and joined
  ``clknet_leaf_35_clk_regs``, whose buffer stands east of it: the flow
  moves a spare flop to the leaf whose buffer is nearest in a straight line,
  and the wire has to go round the macro. The leaf also carries that
  macro's clock pin, six spare flops and one register.
- Static IR drop 0.897% (VDD) and 0.892% (VSS) against 0.5%, at that leaf's
  BUFx12f and the spare gates beside it, at the row ends just east of the
  macro (``r22_make_signoff/partition_slew_ir.txt``). R19's partition had
  0.44% on each rail.
- ``record``: wire length 2.0786e+05 um against the 2.0237e+05 that
  ``runs/signoff.csv`` holds from release 1.0. The layout changed, so that
  file is renewed with ``--record`` once the partition is signed off.

Passed, among the rest: hold +8.7 ps at FF, ``s_tready`` within its budget,
DRC, LVS, equivalence, crossings, the bench (14 items, the new runs
included) and coverage (100% of lines, 98.25% of branches), gate-level
simulation, and mutants (30 of 30, 18 of 20 in control). Power 26.90 mW.
Survivor 97 is the gate window's count bit 0 (survivor 98 of earlier draws,
"Mutants" in the verification plan). Survivor 102 takes the reset away from
the RB's captured mode, ``rb_acq``. That register loads at every band RB's
last beat before any reader sees it, and a core reset clears every token
that could read it, so the mutant changes no port.

The top on these views
----------------------

The top's flow on the failing partition's views, at 12 threads: worst setup
+0.1 ps after placement (ideal clocks), -18.8 ps and hold +9.8 ps after its
clock tree, -22.1 ps and +2.2 ps after global routing with no congested
gcell edge left (R21: +3.2 ps and +1.3 ps). Each partition clock pin sits
behind six BUFx12f (root, two trunk repeaters, two on its arm, one tap), 61.7
to 76.8 um apart. The detailed route was stopped, so the top's ECO, its 10 ps
margin on its own paths (``7f0b23a``) and the top's B0 were not reached.

The partition's B0 took 12 spare cells, one of them a flop. Its sign-off,
stopped with the rest, had already failed ``slack`` and ``clocks``: A0's
setup path (-5.4 ps), the spare flop's clock slew (309.68 ps), and hold
-4.8 ps at FF (-1.9 ps at TT) from ``u_recon/sub_s6`` to the scan input of
``u_track/power_p[7]``, a scan path whose driver B0's change rewires.

Useful skew on the partition
----------------------------

``2b3e00a`` adds a step to the ECO rounds (``useful_skew`` in
``flow/eco_common.tcl``, set for the partition in
``flow/rim_partition/eco.tcl``): a register that captures one of the 20
worst paths under 10 ps of setup slack gets one BUFx2 on its clock, where
the paths it launches keep 30 ps of setup and its inputs 12 ps of hold.
On R22's ECO database with its sign-off SPEF, and before any repair, three
buffers on three of the tracker's leaves took the worst setup from -5.4 ps
to +0.5 ps, hold 8.6 ps (a first trial at a hold room of 20 ps).

R23: the partition with both mends
----------------------------------

R23 took R22's placed partition (``6_dpl``, the same inputs) in a copy of its
build folder on ``76dc7bc``, not beside the locked limits, through the clock
tree (3 threads), global and detailed routing, the ECO, views and GDS (12
threads) and ``signoff run signoff/rim_partition.toml`` (12 threads), 19:36
to 21:24 UTC, with nothing else running after 19:48. Lines in
``r22_make_signoff/r23_*.txt``.

- The clock tree moved 42 spare flops (R22: 40), and no spare flop shares a
  leaf across a macro: ``clocks`` passes, 10 of 10.
- The ECO's first round put one BUFx2 on each of three of the tracker's
  leaves (12 registers) and the second on four more leaves (4 registers):
  -37.0 ps before, +0.8 ps after round 1 and +0.2 ps after round 2 at SS,
  hold +8.8 ps at FF, no slew miss.
- ``signoff run``: SIGNOFF FAIL rim_partition, 26 checks passed (``lock``
  not applicable there), failed ``ir`` and ``record``. Setup +0.16 ps at
  SS, hold +8.8 ps at FF, 26.89 mW, DRC, LVS, equivalence, bench, coverage,
  gate-level simulation and mutants (the same two survivors) pass.
- Static IR drop 0.663% (VDD) and 0.643% (VSS) against 0.5%, at the same
  leaf buffer beside macro 2 (R22: 0.897% and 0.892%). The worst nodes are
  the M1 rail ends of the rows that start 2.07 um east of the macro, where
  that BUFx12f sits.
- ``record``: wire length 2.0694e+05 um against the recorded 2.0237e+05.

.. image:: rim_partition.r23.10_eco.png
   :width: 600

R23's partition after its ECO (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` as ``make pictures STAGE=10_eco`` runs them,
on R23's build folder): the tracker in blue, the correlator in green east of
estimate macro 2. The IR drop peaks in the rows just east of that macro,
10 um below the north edge.

Not done in R22
---------------

- A partition that passes sign-off, and with it the top, both B0 stages and
  the hand-off folders on the mended RTL. R23 leaves the IR drop beside
  macro 2 and the recorded figures.
- ``signoff run --release`` on the four configurations.
