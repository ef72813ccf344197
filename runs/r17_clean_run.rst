R17: make signoff from a clean clone, first pass
================================================

R17 is the first pass of ``make signoff`` in a clean clone of ``445c675``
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

What ran
--------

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
----------------------

The top's ECO rounds run inside one make stage, and round 1 writes
``10_eco.odb`` before round 2 starts. A run stopped during round 2 or 3
leaves round 1's database newer than the stage's signature, and the next
``make`` takes it as the finished stage. The stop in this pass came after
round 3 had ended, so it does not apply here; a run stopped in those rounds
must have ``build/rim_top/10_eco.odb`` removed before it goes on. The flow
has not been changed for it, because the change would rebuild the ECO stage
of both levels.

Not yet run
-----------

The top's sign-off run, the top's B0 ECO and sign-off, the own scripts on
the routed databases (SLVT, utilisation, spares, floorplan and scan, B0
hooks, clock report, scan shift, four-state, flat timing, IR sum), the
base-layer XOR, B0's own scripts, the hand-off folders and
``signoff run --release``.
