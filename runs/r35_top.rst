R35: the top laid out again with channels of at most 12 um
==========================================================

R34's top had channels of 12.03 um between partition columns 2 and 3 and
12.024 um between the rows, over the requirements' 12 um (record
``r31_make_signoff.rst``). R35 is the top's flow on ``05ecba3``, which
places each partition against its placed neighbours, in a clean clone
beside the specification's locked limits, 12 threads, started 19:16 UTC on
2026-12-27. Its build folder took R34's ``kit`` folder, R34's partition
(every stage, views and GDS, the same bytes as signed off there) and R34's
top synthesis, whose hashed inputs are the same; the top's stages from the
floorplan on ran anew. Lines in ``r35_top/``, written by
``r35_top/excerpts.sh`` from the build folder and the sign-off logs. The
times are UTC on 2026-12-27.

Floorplan
---------

The die stays 595.89 x 251.91 um (2.37:1). ``place_macro`` moved u_part5,
u_part6 and u_part7 east by 0.030 to 0.048 um from the locations asked,
and the north row north by 0.048 um; each was asked again closer and
stayed there (``top_floorplan.txt``). The channels are 11.982 um between
every two columns and 11.976 um between the rows, and the floorplan check,
which now measures them, passes on the placed top (it fails on R34's, with
the three channels over 12 um).

Routing and ECO
---------------

Setup at SS after the global route was -34.9 ps, on ``u_part4/m_tvalid``
to ``cmp_tvalid[4]`` through three stream repeaters across the die
(R34: -9.2 ps). The detailed route ended with 0 violations, at -5.9 ps
setup and -3.4 ps hold. ECO (``top_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS before
     - Setup after, routed
     - Hold at FF after
     - Pins over the slew limit
   * - 1
     - -5.9 ps
     - -10.3 ps
     - +4.3 ps
     - 14
   * - 2
     - -10.3 ps
     - -0.4 ps
     - +10.0 ps
     - 6
   * - 3 (10 ps margin on ``clk``, 20 ps at the partition clock pins)
     - -0.4 ps
     - +3.6 ps with the margins
     - +10.1 ps
     - 0

Round 3 buffered six stream repeater inputs halfway to their drivers.
Hold stayed above the trim's 2 ps, so no cell was trimmed. The layout:

.. image:: rim_top.r35.10_eco.png
   :width: 600

Views and checks
----------------

The views' own STA on the routed top: setup +17.0 ps at SS, hold
+10.1 ps at FF, mean clock arrival 408.5 ps at SS; the view check passes
at each corner. The own scripts on the routed top and on R34's partition
(``own_scripts.txt``, run one by one with the commands of ``make
own-checks`` and ``make b0-own-checks``, 19:25 to 22:12 UTC):

- Top: SLVT 4.6%, spares 6.70% of cell area over all 150 tiles, the
  floorplan check (channels included) passes, clock-pin slew 26.56 ps at
  TT and port-register skew at most 18.07 ps, scan shift passes, the view
  check passes.
- Flat timing of both levels on the sign-off command's netlists and
  SPEF: FLAT-TIMING MET, func setup +5.1 ps at SS and hold +9.7 ps at FF,
  shift setup +94.6 ps and hold +10.0 ps.
- Partition: SLVT 18.6%, spares 3.37% over all 40 tiles, scan shift,
  view check and the B0 hooks pass. Two scripts fail: ``utilisation`` and
  the floorplan check's utilisation item, 56.4% routed against their
  window of 50% to 56% (54.3% placed), and ``clock_report``, whose
  clock-pin slew of 58.63 ps at estimate macro 2's clock pin misses the
  flow's own 55 ps target (the specification's limit of 60 ps is met).
  Each macro's clock pin joins the leaf of its nearest register after the
  tree is built and lies 19 to 30 um from that leaf's buffer (29.7 um for
  macro 2; macros 0 and 1 have 42.27 and 39.84 ps).
- Four-state runs on A0 and B0 RTL pass; the base-layer XOR of B0 against
  A0 is clean at both levels (16,839,298 and 304,623,604 shapes).

The top's B0
------------

``make THREADS=12 b0-eco-top`` on R35's top with R34's partition B0 views
(20:49 to 21:31 UTC): 26 spare cells, 5 of them flops, of 1,350 free;
61 nets rewired, one new net of 159.6 um given a spare buffer, 0 nets
cleared after DRT-1231; views and GDS written. Its spare map and its scan
shift through B0's netlists pass.

The B0 partition's database in this build folder is R34's (SHA-256
``ff19b418a016``): its A0 input is byte-identical to R34's, so it was not
made again.

Sign-off
--------

``signoff run -j 4 signoff/rim_top.toml --record`` on R35's top (21:12 to
22:24 UTC, beside the top's B0 ECO and its sign-off run): SIGNOFF PASS
rim_top, 29 checks, ``record`` not compared since the run wrote the
figures (``rim_top_signoff.txt``). Setup +16.989 ps (output setup at SS,
``u_part0/m_tdata[12]`` to ``cmp_tdata[12]``; +24.5 ps on the register
paths), hold +10.126 ps at FF, static IR drop 0.90% (VDD) and 1.02%
(VSS) with the bump sources, 229.81 mW on the workload at SS, 642,260 um
of wire, DRC clean, LVS 0 opens and 0 shorts. Coverage 100% of lines (817)
and 98.8% of branches; mutants 29 of 30, and 17 of 20 in control, with
survivors 9, 100, 103 and 105 as before. The IR sum with R34's partition
(``scripts/ir_sum.tcl``): 1.186% (VDD) and 1.284% (VSS) against 2%.

``signoff run -j 4 signoff/rim_top.b0.toml`` with the five flop names
and ``--record`` (from 21:32 UTC) passed every check up to ``gatesim``
(``rim_top.b0_signoff.txt``) and was stopped at 22:20 UTC, before its
mutants, DRC and verdict, to let the A0 run's DRC finish within the
session. The top's B0 is not signed off.

Not done
--------

- The top's B0 sign-off run, the hand-off folders, ``make signoff`` from
  start to end and ``signoff run --release`` on the four configurations.
- The partition's two failing own scripts (above) are open: neither is a
  limit of the specification, and both are the project's own.
