R18: make signoff from a clean clone on a new machine
=====================================================

The machine that held R17's clone was replaced during the last steps of
R17's second pass, and its ``build/`` folder went with it. R18 is one
``make signoff``, from start to end without a stop, in a clean clone of
``c5b6c25`` (release 1.0) on the new machine. It rebuilt A0 and B0 of both
levels to GDS, ran ``signoff run`` on all four configurations and every own
script, and wrote the four hand-off folders: every step passed, and ``make``
ended with status 0.

The clone and its ``build/`` folder lie under ``/var/cache``; the run had an
empty ``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` in its
environment, and the Makefile's default of 12 threads. It ran on
2026-12-25 from 08:52:59 to 12:57:50 UTC (4 h 5 min). The lines of the
command and the own scripts are in ``r18_make_signoff/``
(``make_signoff.excerpt.txt``, with the command that filtered it), with
both levels' flat timing and IR sum reports.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - Partition, synthesis to views and GDS (12 threads)
     - 08:53 to 09:33
     - netlist, routed and ECO databases and Liberty byte-identical to
       R13's and R17's (table below)
   * - ``signoff run signoff/rim_partition.toml``
     - 09:33 to 09:49
     - SIGNOFF PASS rim_partition, 28 checks
   * - Partition B0: patched synthesis, ECO (4 threads), views, GDS
     - 09:33 to 09:48
     - netlist and Liberty byte-identical to R13's and R17's B0
   * - ``signoff run signoff/rim_partition.b0.toml``
     - 09:48 to 10:03
     - SIGNOFF PASS rim_partition.b0, 29 checks
   * - Top, synthesis to detailed route (12 threads)
     - 09:33 to 10:23
     - netlist, global-route and routed databases byte-identical to R15's
       and R17's (table below)
   * - Top ECO, rounds 1 to 3, views and GDS
     - 10:23 to 11:23 (rounds end 10:43, 11:02, 11:21)
     - every round's database byte-identical to R17's; routed database,
       netlist, abstract and Liberty byte-identical to R16's
   * - ``signoff run signoff/rim_top.toml``
     - 11:23 to 11:58 (DRC 2,085 s into the run)
     - SIGNOFF PASS rim_top, 29 checks
   * - Top B0: ECO on the R18 top (12 threads), views, GDS
     - 11:23 to 11:52
     - routed database and netlist byte-identical to R16's and R17's B0
   * - ``signoff run signoff/rim_top.b0.toml`` with the five flop names
     - 11:52 to 12:20
     - SIGNOFF PASS rim_top.b0, 30 checks
   * - Own scripts, base-layer XOR, B0 own scripts, hand-off folders
     - 12:20 to 12:58
     - all pass; hand-off folders of A0 and B0 at both levels written

The steps took less time than in R17 (5 h 5 min for its first pass
alone), on a machine with the same 15 cores. Beside the run went one CI run
(09:04 to 09:26) and, during the own scripts, the B0 bench trials and the
sign-off run described under "B0's bench after the release".

The ``lock`` check is not applicable in the clone, because the
specification's locked limits are not beside it. The release runs of R17
compared them on the same four configurations of ``c5b6c25``, and the
partition's B0 again below.

Files against the earlier runs
------------------------------

First 12 hex digits of each file's SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - R18
     - Earlier run
   * - ``rim_partition/1_synth.v``
     - ``7417f548d001``
     - ``7417f548d001`` (R13, R17)
   * - ``rim_partition/9_route.odb``
     - ``5ef4d4a92730``
     - ``5ef4d4a92730`` (R13, R17)
   * - ``rim_partition/10_eco.odb``
     - ``fa68de274103``
     - ``fa68de274103`` (R13, R17)
   * - ``rim_partition/final/rim_partition_SS.lib``
     - ``acba1c5c31d6``
     - ``acba1c5c31d6`` (R13, R17)
   * - ``b0/rim_partition/10_eco.v``
     - ``5e9bf7e8a709``
     - ``5e9bf7e8a709`` (R13 B0, R17)
   * - ``b0/rim_partition/10_eco.odb``
     - ``3ebaa5c92ba3``
     - ``3ebaa5c92ba3`` (R17)
   * - ``b0/rim_partition/final/rim_partition_SS.lib``
     - ``64bb0591db1c``
     - ``64bb0591db1c`` (R13 B0, R17)
   * - ``rim_top/1_synth.v``
     - ``ea3aeda21157``
     - ``ea3aeda21157`` (R15, R17)
   * - ``rim_top/8_grt.odb``
     - ``cfe40fabb057``
     - ``cfe40fabb057`` (R15, R17)
   * - ``rim_top/9_route.odb``
     - ``dde54fb97d86``
     - ``dde54fb97d86`` (R15, R17)
   * - ``rim_top/10_eco.round1.odb``
     - ``cea042c30571``
     - ``cea042c30571`` (R15, R17)
   * - ``rim_top/10_eco.round2.odb``
     - ``3b06bfdeb6c4``
     - ``3b06bfdeb6c4`` (R15, R17)
   * - ``rim_top/10_eco.odb``
     - ``f1f2aae2d678``
     - ``f1f2aae2d678`` (R16, R17)
   * - ``rim_top/final/rim_top.v``
     - ``6cf762885047``
     - ``6cf762885047`` (R16, R17)
   * - ``rim_top/final/rim_top_SS.lib``
     - ``36a295325466``
     - ``36a295325466`` (R16, R17)
   * - ``rim_top/final/rim_top_FF.lib``
     - ``b206e94456a7``
     - ``b206e94456a7`` (R16, R17)
   * - ``rim_top/final/rim_top.lef``
     - ``5cbba539a792``
     - ``5cbba539a792`` (R16, R17)
   * - ``b0/rim_top/10_eco.odb``
     - ``6276692df8f8``
     - ``6276692df8f8`` (R16 B0, R17)
   * - ``b0/rim_top/10_eco.v``
     - ``c766670f74de``
     - ``c766670f74de`` (R16 B0, R17)
   * - ``b0/rim_top/final/rim_top_SS.lib``
     - ``be8d7f66706b``
     - ``be8d7f66706b`` (R16 B0, R17)

Figures
-------

Every figure of the four sign-off runs equals R17's, from ``report.json``
and the command's lines: setup at SS +1.0 ps (partition; B0 +0.96 ps),
+21.8 ps (top) and +21.6 ps (top B0); hold +1.7 ps (partition)
and +9.4 ps (top) at FF; power 26.93, 27.42, 227.61 and 231.71 mW; DRC
clean (564,483 stock markers at the top, 564,582 at the top's B0). Own
scripts:

.. list-table::
   :header-rows: 1

   * - Script
     - A0
     - B0
   * - Flat timing across both levels
     - FLAT-TIMING MET: func setup +6.2 ps at SS (``u_part3`` stream
       inputs +8.8 ps), hold +1.7 ps at FF; shift +203.1 / +1.7 ps
     - FLAT-TIMING MET: func setup +6.2 ps at SS (``u_part3`` stream
       inputs +9.9 ps), hold +1.7 ps at FF; shift +202.4 / +1.7 ps
   * - IR sum, VDD / VSS (at most 2%)
     - 0.793% + 0.442% = 1.235%; 0.997% + 0.442% = 1.439%
     - 0.807% + 0.442% = 1.249%; 1.015% + 0.442% = 1.457%
   * - SLVT share, utilisation, spares
     - 17.0% and 4.5%; 55.0% and 87.5%; 3.40% and 6.44%, every tile
     - 12 spare cells used in 8 groups (partition), 25 in 9 (top)
   * - Floorplan and scan check, B0 hooks, clock report
     - pass at both levels
     - 
   * - Scan shift simulation
     - pass at both levels
     - pass on both B0 netlists
   * - Four-state run
     - pass
     - pass on B0's RTL
   * - Base-layer XOR of A0 and B0
     - clean: 31 layers, 16,617,448 shapes (partition), 300,945,844 (top)
     -
   * - Hand-off folders
     - manifests of 17 rows (partition) and 22 (top), built from
       ``c5b6c25``
     - 17 and 22 rows

B0's bench after the release
----------------------------

Reading the mutant lines of these runs showed that the B0 configurations'
benches leave out ``+test=flush_race``: the B0 design files were written
before that run was added to A0's bench (R12), and did not take it up.
Commit ``1799aea`` adds it to the partition's B0 bench (12 runs, the most
that the command allows). ``signoff run --release
signoff/rim_partition.b0.toml`` on ``1799aea`` against the R18 build, with
the locked limits compared, ended SIGNOFF PASS, 30 checks (12:42 to 13:01
UTC, 6 threads; lines in ``r18_make_signoff/``), with the same figures and
the same two mutant survivors as before.

The top's B0 bench already held 12 runs (A0's 12 less ``flush_race``, plus
``saturation``), so the run could not simply be added there: a design file
with 13 runs fails the command's ``design`` check (``bench/runs: 13 runs (at
most 12)``, seen in a trial on the R18 build). In the top's B0 mutant run
this left survivor 99 (control): bit 1 of the flow state after a withdrawn
flush stuck at 1 in ``u_part4``, which turns the withdrawal into a full
flush while ``s_tready`` is high.

Commit ``47c2947`` gives B0's bench patch the run
``+test=flush_race_saturation``: ``flush_race`` from power-up (it counts
every flush from there), then ``saturation`` (it counts its flushes from its
own load), and the top's B0 design file takes it in place of
``saturation``, so the bench keeps 12 runs. On the R18 build:

- ``--only design,bench``: pass; the combined run took 85,361 cycles, the
  sum of the two runs apart (33,981 and 51,691), with 0 mismatches, and the
  bench's runs 49 s in all (over the 40 s that the command notes).
- The same run on A0's RTL fails, in the race part (B0's expected outputs)
  and at every saturation flag read (``saturation flag 0 after symbol 4
  (ENABLE 0x24), expected 1`` and on), as a bad input should.
- ``--only mutants,coverage`` (12 threads, 478 s): coverage passes;
  mutants 28 of 30 and 17 of 20 in control, survivor 99 killed. The five
  left (9, 26, 98, 101, 103) are the ones that the verification plan
  describes as changing nothing at the ports.

``signoff run --release`` on ``47c2947`` against the R18 build, with the
locked limits compared, for both B0 configurations (the bench patch is an
input of both): both ended SIGNOFF PASS: ``rim_partition.b0``
30 checks (13:20 to 13:41 UTC, 6 threads) and ``rim_top.b0`` 31 checks
(13:20 to 13:49 UTC, 9 threads, the five flop names from the ECO's table),
each with ``lock`` and ``record`` (17 of 17) passing and the same figures as
before; the top's B0 mutants 28 of 30 and 17 of 20, its bench's runs 42 s
in all. Lines in ``r18_make_signoff/``.

What is open
------------

- The partition configuration's two mutant survivors, 22 (``power_a[2]`` of
  the tracking loop's power estimate stuck at 0) and 98 (``win_cnt[0]`` of
  the gate window stuck at 1 in its count-down), in A0 and B0 alike, have
  no test that catches them; the verification plan's section "Mutants"
  now describes them.
- A stop of ``make`` during the top's ECO round 2 or 3 still leaves round
  1's ``10_eco.odb`` (R17); R18 did not stop.
