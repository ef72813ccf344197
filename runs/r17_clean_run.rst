R17: make signoff from a clean clone, and release 1.0
=====================================================

R17 is one ``make signoff`` in a clean clone, run in two passes, and the
``signoff run --release`` runs on the four configurations that it built.
Both levels and both steppings end SIGNOFF PASS in the make run and in the
release runs, and every own script that was seen to end passes. The make
run's last steps (B0's flat timing and IR sum, the hand-off folders) were
cut off when the machine was shut down; see the end of "Second pass".
Release 1.0 stands for commit ``c5b6c25``.

First pass
----------

R17 began with the first pass of ``make signoff`` in a clean clone of ``445c675``
(the Makefile's default of 12 threads, the only change over R16's
``5a47395`` that reaches a build). The clone and its ``build/`` folder lie
under ``/var/cache``; the run had an empty ``HOME`` and only ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` in its environment. It started on
2026-12-24 at 22:28:51 UTC.

The pass was stopped on purpose once the top's views and GDS were written
(03:33:51 UTC, as the top's sign-off run started), because the top's sign-off run (75 minutes in R16) and the top's B0
ECO and sign-off (133 minutes in R16) could not end before the time at which
this work had to be committed. The same clone takes the second pass: every
stage that has ended is kept by its content signature, and the phony
sign-off targets run again.

What ran in the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - Partition, synthesis to views and GDS (12 threads)
     - 22:28 to 23:48
     - every stage's output byte-identical to R13's
   * - ``signoff run signoff/rim_partition.toml``
     - 23:48 to 00:12
     - SIGNOFF PASS rim_partition, 28 checks
   * - Partition B0: patched synthesis, ECO (4 threads), views, GDS
     - 23:48 to 00:15
     - netlist and Liberty byte-identical to R13's B0
   * - ``signoff run signoff/rim_partition.b0.toml``
     - 00:15 to 00:46
     - SIGNOFF PASS rim_partition.b0, 29 checks
   * - Top, synthesis to detailed route (12 threads)
     - 23:48 to 01:26
     - every stage's output byte-identical to R15's
   * - Top ECO, rounds 1 and 2
     - 01:26 to 02:53 (databases saved at 02:06 and 02:53)
     - both rounds' databases byte-identical to R15's
   * - Top ECO, round 3, views and GDS
     - 02:53 to 03:34 (round 3 2,267 s; views and GDS from 03:31)
     - routed database, netlist, abstract and Liberty byte-identical to R16's

Databases compared with the runs they repeat (first 12 hex digits of each
file's SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - R17
     - Earlier run
   * - ``rim_partition/1_synth.v``
     - ``7417f548d001``
     - ``7417f548d001`` (R13)
   * - ``rim_partition/9_route.odb``
     - ``5ef4d4a92730``
     - ``5ef4d4a92730`` (R13)
   * - ``rim_partition/10_eco.odb``
     - ``fa68de274103``
     - ``fa68de274103`` (R13)
   * - ``rim_partition/final/rim_partition_SS.lib``
     - ``acba1c5c31d6``
     - ``acba1c5c31d6`` (R13)
   * - ``b0/rim_partition/10_eco.v``
     - ``5e9bf7e8a709``
     - ``5e9bf7e8a709`` (R13 B0)
   * - ``b0/rim_partition/final/rim_partition_SS.lib``
     - ``64bb0591db1c``
     - ``64bb0591db1c`` (R13 B0)
   * - ``rim_top/1_synth.v``
     - ``ea3aeda21157``
     - ``ea3aeda21157`` (R15)
   * - ``rim_top/8_grt.odb``
     - ``cfe40fabb057``
     - ``cfe40fabb057`` (R15)
   * - ``rim_top/9_route.odb``
     - ``dde54fb97d86``
     - ``dde54fb97d86`` (R15)
   * - ``rim_top/10_eco.round1.odb``
     - ``cea042c30571``
     - ``cea042c30571`` (R15)
   * - ``rim_top/10_eco.round2.odb``
     - ``3b06bfdeb6c4``
     - ``3b06bfdeb6c4`` (R15)
   * - ``rim_top/10_eco.odb``
     - ``f1f2aae2d678``
     - ``f1f2aae2d678`` (R16)
   * - ``rim_top/final/rim_top.v``
     - ``6cf762885047``
     - ``6cf762885047`` (R16)
   * - ``rim_top/final/rim_top_SS.lib``
     - ``36a295325466``
     - ``36a295325466`` (R16)
   * - ``rim_top/final/rim_top_FF.lib``
     - ``b206e94456a7``
     - ``b206e94456a7`` (R16)
   * - ``rim_top/final/rim_top.lef``
     - ``5cbba539a792``
     - ``5cbba539a792`` (R16)

The top's SPEF differs from R16's only in its ``*DATE`` line (compared with
``diff``). The GDS files of both levels differ from the earlier runs' in
their bytes; their layout has not been compared with R16's here.

The partition's B0 database file differs from R13's B0 in its bytes
(``3ebaa5c92ba3`` against ``05012ad43665``) while its netlist, its Liberty
and every figure of its sign-off run are equal; its GDS is compared with
A0's by the base-layer XOR in the second pass.

Both partition sign-off runs gave the same figures as R13's runs, figure by
figure in ``report.json``, except the RTL simulation's wall time: setup
+1.0 ps at SS, hold +1.7 ps at FF, static IR drop 0.44%, power 26.93 mW
(B0: 27.42 mW), coverage 98.0% of lines and 96.0% of branches, mutants
96.7% and 95.0%. The partition counts 28 checks against R13's 27 because
the locked limits now hold the outline as a goal.

Top ECO, round by round (R17, same figures as R15 and R16):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized
     - Setup after (ps, SS)
     - Hold after (ps, FF)
   * - 1
     - 534, 123
     - -22.1
     - -0.3
   * - 2
     - 68, 11
     - +18.2
     - +9.7
   * - 3 (40 ps margin at the partitions' clock pins)
     - 10, 2
     - -13.4 with the margin
     - +10.0

A weakness of the flow
~~~~~~~~~~~~~~~~~~~~~~

The top's ECO rounds run inside one make stage, and round 1 writes
``10_eco.odb`` before round 2 starts. A run stopped during round 2 or 3
leaves round 1's database newer than the stage's signature, and the next
``make`` takes it as the finished stage. The stop in this pass came after
round 3 had ended, so it does not apply here; a run stopped in those rounds
must have ``build/rim_top/10_eco.odb`` removed before it goes on. The flow
has not been changed for it, because the change would rebuild the ECO stage
of both levels.


Second pass
-----------

The clone was brought to ``c5b6c25``, whose changes over ``445c675`` are
documents only (README, run table, this record, integration notes), and
``make signoff`` ran again with the same environment from 04:24:42 UTC on
2026-12-25. Every stage of both levels and the partition's B0 was kept by
its content signature; the phony sign-off targets, the top's B0 and the own
scripts ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - ``signoff run signoff/rim_partition.toml``
     - 04:24 to 05:02
     - SIGNOFF PASS rim_partition, 28 checks
   * - ``signoff run signoff/rim_partition.b0.toml``
     - 04:25 to 05:07
     - SIGNOFF PASS rim_partition.b0, 29 checks
   * - ``signoff run signoff/rim_top.toml``
     - 05:07 to 06:35 (DRC 5,270 s)
     - SIGNOFF PASS rim_top, 29 checks
   * - Top B0: ECO on the R17 top (12 threads), views, GDS
     - 05:07 to 06:34 (ECO 05:07 to 06:31)
     - routed database and netlist byte-identical to R16's B0
   * - ``signoff run signoff/rim_top.b0.toml`` with the five flop names
     - 06:34 to 07:48
     - SIGNOFF PASS rim_top.b0, 30 checks
   * - Own scripts, base-layer XOR, B0 own scripts, hand-off folders
     - 07:48 until the machine was shut down (still running at 08:40)
     - A0 own scripts, base-layer XOR, B0 spares, B0 scan shift and the
       four-state run on B0 pass; B0 flat timing, B0 IR sum and the hand-off
       folders not seen to end

The ``lock`` check is not applicable in the clone, because the
specification's locked limits are not beside it; the release runs below
compare them. The top's B0 counts one check more than R16's (``record``,
now that the run table of figures holds B0's rows).

The top's B0 files against R16's B0 (first 12 hex digits of SHA-256):
``b0/rim_top/10_eco.odb`` ``6276692df8f8`` and ``b0/rim_top/10_eco.v``
``c766670f74de``, equal to R16's; ``rim_top_SS.lib`` ``be8d7f66706b``, equal.
The ECO's table of spare cells (``b0_spares.tsv``) lists the same cells at
the same places; in three rows the tapped nets are listed in another order.

Figures of the second pass, from ``report.json`` of each run and the own
scripts' logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Partition B0
     - Top
     - Top B0
   * - Setup at SS (ps)
     - +1.0
     - +1.0
     - +21.8
     - +21.6
   * - Hold at FF (ps)
     - +1.7
     - +1.7
     - +9.4
     - +9.4
   * - Static IR drop, worst rail
     - 0.44%
     - 0.44%
     - 1.00% (VSS; VDD 0.79%)
     - 1.01%
   * - Power (mW)
     - 26.93
     - 27.42
     - 227.61
     - 231.71
   * - Clock-pin slew at TT, worst (ps)
     - 59.87
     - 59.87
     - 50.57
     - 50.57
   * - Port-register skew (ps)
     - 22.2
     - 22.2
     - 49.25
     - 49.41
   * - DRC
     - clean (16,366 stock markers)
     - clean (16,368)
     - clean (564,483)
     - clean (564,582)
   * - Lines / branches covered
     - 98.0% / 96.0%
     - 97.3% / 95.6%
     - 98.4% / 97.0%
     - 97.9% / 96.8%
   * - Mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0%
     - 93.3% / 85.0%
     - 93.3% / 80.0%

Own scripts on the routed databases (``make own-checks``): SLVT share 17.0%
(partition) and 4.5% (top), utilisation 55.0% and 87.5% (the top's
partitions counted as macros), spares 3.40% and 6.44% with every tile
covered, floorplan and scan checks, B0 hooks, the clock report and the scan
shift simulation pass at both levels, and the four-state run passes. Flat
timing across both levels: FLAT-TIMING MET, func setup +6.2 ps at SS
(``u_part3`` stream inputs +8.8 ps), hold +1.7 ps at FF, shift setup
+203.1 ps, hold +1.7 ps, the same as R16. IR sum: VDD 0.793% + 0.442% =
1.235%, VSS 0.997% + 0.442% = 1.439% (at most 2%), met. Base-layer XOR of
A0 and B0: clean at both levels, 31 layers, 16,617,448 shapes in the
partition and 300,945,844 at the top. B0's own scripts: 12 spare cells used
in 8 groups of the partition, 25 in 9 groups of the top; scan shift on
both B0 netlists and the four-state run on B0's RTL pass.

The second pass did not end. The machine that held the clone was shut
down while B0's flat timing ran, after 08:40 UTC, and the clone and its
``build/`` folder went with it, the run's log included. B0's flat timing,
B0's IR sum and the hand-off folders of this pass were therefore not seen
to end, and no figure of theirs is given for R17. On the same B0 top
database (``b0/rim_top/10_eco.odb`` ``6276692df8f8``) and equal partition
B0 netlist and Liberty, R16's B0 own checks gave flat timing +6.2 ps setup
at SS and +1.7 ps hold at FF (``u_part3`` stream inputs +9.9 ps) and an IR
sum of 1.249% and 1.457%, and wrote the B0 hand-off folder of the top
(record "R16: partition view margin at the top", section "B0 on R16's
top"). R18 repeated the whole
``make signoff`` in a clean clone on the new machine without a stop, and
every step passed, B0's flat timing, IR sum and hand-off folders included,
with the same files (record "R18: make signoff from a clean clone on a new
machine").

Release runs
------------

``signoff run --release`` ran on the four configurations from a checkout
of ``c5b6c25`` beside the specification's locked limits, reading the
clone's ``build/`` folder (the checkout's ``build`` is a link to it), each
run into its own folder. The top's B0 run takes the five flop names from
the ECO's table, as ``make b0-signoff-top`` does.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time (UTC), threads
     - Verdict
   * - ``rim_partition``
     - 05:06 to 06:04, 8
     - SIGNOFF PASS, 29 checks
   * - ``rim_partition.b0``
     - 06:08 to 06:55, 8
     - SIGNOFF PASS, 30 checks
   * - ``rim_top``
     - 07:01 to 08:21, 8
     - SIGNOFF PASS, 30 checks
   * - ``rim_top.b0``
     - 06:41 to 08:25, 6
     - SIGNOFF PASS, 31 checks

Each release run passed ``lock`` (the configurations' limits equal the
locked ones) and ``record`` (17 of 17 main figures within 2% of
``runs/signoff.csv``), listed nothing in ``not_run``, and gave the same
figures as the make run. Checks not applicable: ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view), ``faults`` (no
project-specific fault listed), ``frozen`` for A0 (nothing frozen) and
``levels`` for the partition (no hardened block inside). The command's
lines, notes included, are in ``r17_release/``.

What the runs leave out, as the command notes it: DRC ran on 36 of the
partition's 168 windows and 312 of the top's 1,560 windows; LVS traces the
GDS's metal and vias to the cells' pins and extracts no device (the kit has
no LVS deck), and does not look inside the partitions at the top; the
SRAMs' power is what their Liberty states; static IR drop assumes ideal
supplies at the bump points.
