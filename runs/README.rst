Runs
====

One line per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty, ideal clocks and estimated
parasitics until the clock tree and routing exist. Hold, overflow and DRC are
not measured before those stages, and the table says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - partition
     - synthesis
     - 
     - 
     - not run
     - not run
     - not run
     - 7,511 (45,060 cells with 3 macros)
     - ``r1_first_synthesis.rst``
   * - R1
     - top
     - synthesis
     - 
     - 
     - not run
     - not run
     - not run
     - 994 (6,481 cells, partitions as blocks)
     - ``r1_first_synthesis.rst``
   * - R2
     - top
     - detailed placement
     - -92.5
     - 
     - not run
     - not run
     - not run
     - 
     - ``r2_placement.rst``
   * - R3
     - partition
     - detailed placement
     - -21.9
     - -490.5
     - not run
     - not run
     - not run
     - 5,913 placed cells, 52.6% utilisation
     - ``r2_placement.rst``
   * - R3
     - top
     - detailed placement
     - -32.7 (clk), +514 (hclk)
     - -70.2
     - not run
     - not run
     - not run
     - 2,306 placed cells, 10.9% of the channels
     - ``r2_placement.rst``
   * - R5
     - partition
     - detailed placement
     - -2.2
     - -4.2
     - not run
     - not run
     - not run
     - 5,942 placed cells, 53.0% utilisation
     - ``r5_placement.rst``
   * - R5
     - top, no fences (trial)
     - detailed placement
     - -32.8 (clk)
     - -58.9
     - not run
     - not run
     - not run
     - 2,309 placed cells, 10.9% of the channels
     - ``r5_placement.rst``
   * - R6
     - top
     - detailed placement
     - -69.1 (clk)
     - -78.5
     - not run
     - not run
     - not run
     - 2,414 placed cells, 11.4% of the channels
     - ``r5_bus_fences.rst``
   * - R6b
     - top, bus fences only (kept)
     - detailed placement
     - -1.8 (clk), +407 (hclk)
     - -1.8
     - not run
     - not run
     - not run
     - 2,177 cell area, 10.3% of the channels
     - ``r5_bus_fences.rst``
   * - R7
     - partition
     - clock tree
     - -15.9
     - -529.0
     - +5.7 (FF)
     - not run
     - not run
     - 6,072, 53.8% utilisation
     - ``r5_clock_tree.rst``
   * - R7
     - partition
     - global route
     - -24.4
     - -1,900.8
     - +9.9 (FF)
     - 0
     - not run
     - 6,095, 54.0% utilisation
     - ``r5_clock_tree.rst``

   * - R8
     - partition, scan stitched
     - clock tree
     - -15.0
     - -762.4
     - +7.7 (FF)
     - not run
     - not run
     - 6,120
     - ``r8_partition_route.rst``
   * - R8
     - partition
     - global route
     - -35.1
     - -2,813.0
     - +10.0 (FF)
     - 0
     - not run
     - 6,164
     - ``r8_partition_route.rst``
   * - R8
     - partition
     - detailed route, GDS, ``signoff run``
     - -16.6 (sign-off extraction)
     - -464
     - +0.05 (FF)
     - 0
     - 0 router violations; deck: 391 M4.AUX.3, 69 V1.S.3
     - 6,163.5, 54.9% utilisation
     - ``r8_partition_route.rst``
   * - R9
     - top, routed partition views
     - detailed placement
     - -25.2
     - -86.6
     - not run
     - not run
     - not run
     - 2,089
     - ``r9_top_clock_tree.rst``
   * - R9
     - top
     - clock tree (trunk, H-tree, 7 balance buffers)
     - -130.7 (scan ports)
     - -1,860.2
     - +9.2 (FF)
     - not run
     - not run
     - 2,296
     - ``r9_top_clock_tree.rst``
   * - R9
     - top
     - global route, stopped
     - 
     - 
     - 
     - 10,129 (7,501 on M6)
     - not run
     - 
     - ``r9_top_clock_tree.rst``
   * - R10
     - top trial, R8 views
     - detailed route (10 extra global-route iterations, 429 overflow left)
     - 
     - 
     - not run
     - 7,960 first pass, 429 after 10 iterations
     - 1 router violation (M3 spacing at ``u_part0``'s corner)
     - 
     - ``r10_second_pass.rst``
   * - R10
     - partition
     - clock tree (23 port delay buffers)
     - -6.1
     - -26.1
     - +8.3 (FF)
     - not run
     - not run
     - 6,187.5
     - ``r10_second_pass.rst``
   * - R10
     - partition
     - sign-off of the routed partition
     - -6.4 (10 endpoints)
     - -24.8
     - +1.7 (FF)
     - 0
     - 0 router violations; deck: 848 V4.S.1-2-3, 64 V1.S.3
     - 6,259.2, 55.1% utilisation
     - ``r10_second_pass.rst``
   * - R10
     - top, R10 views
     - clock tree; global route stopped twice
     - -89.8 (far stream inputs)
     - -1,764.1
     - +10.0 (FF)
     - not finished
     - not run
     - 2,169.6
     - ``r10_second_pass.rst``
   * - R10
     - top, R10 views
     - detailed route (global route without repair)
     - -451.2 at global route
     - -164,620.0 at global route
     - -51.7 (FF) at global route
     - 386 left after 10 iterations
     - 0 router violations, 0 antenna; GDS written, deck not run
     - 
     - ``r10_second_pass.rst``
   * - R11
     - partition
     - sign-off of the ECO database (``make signoff``)
     - +2.4
     - 0
     - +4.2 (FF)
     - 0
     - 0 router violations; deck: 72 V1.S.3
     - 6,271.6, 55.2% utilisation
     - ``r11_first_full_pass.rst``
   * - R11
     - top, R11 views
     - sign-off of the ECO database (``make signoff``)
     - -316.1 (stream outputs), -292.4 (stream inputs)
     - -9,423 (outputs), -7,390 (inputs)
     - -34.5 (FF)
     - 375 left after the ECO's route
     - 0 router violations; deck: 316 V1.S.3; LVS passes
     - 2,585.1
     - ``r11_first_full_pass.rst``
   * - R11
     - both levels, flat
     - routed netlists and sign-off's SPEF
     - -481.7
     - 
     - -34.5 (FF)
     - 
     - 
     - 
     - ``r11_first_full_pass.rst``
   * - R12
     - top, R11 views (trial)
     - global route with blockages, repeaters, new tree, resistance-aware
       routing
     - +0.6
     - 0
     - +0.9
     - 0
     - not routed
     - 
     - ``r12_streams_and_routing.rst``
   * - R12
     - partition
     - sign-off of the ECO database (clone of ``3915692``)
     - +11.7
     - 0
     - func met; shift -30.9 (SS, s_* inputs)
     - 0
     - 0 router violations; DRC passes
     - 6,263.2, 54.9% utilisation
     - ``r12_streams_and_routing.rst``
   * - R12
     - top, R12 views
     - global route (clone of ``3915692``); detailed route did not converge
       (36 violations after 57 iterations, 33 rectangle-only on M5)
     - +0.2
     - 0
     - +9.6 (FF)
     - 0
     - not signed off
     - 2,274.4
     - ``r12_streams_and_routing.rst``
   * - R13
     - partition
     - sign-off of the ECO database (clone of ``fd5c515``): SIGNOFF PASS
     - +1.0
     - 0
     - +1.7 (FF), shift +4.4 (SS)
     - 0
     - 0 router violations; DRC passes
     - 6,273.9, 55.0% utilisation
     - ``r13_closure.rst``
   * - R13
     - partition, B0
     - B0 ECO on R13's routed database: 12 spare cells, 33 nets rewired,
       2 more rerouted; base-layer XOR clean
     - 
     - 
     - 
     - 
     - 0 router violations
     - 6,273.9
     - ``r13_closure.rst``
   * - R13
     - top, R13 views
     - sign-off of the ECO database (clone of ``fd5c515``): SIGNOFF FAIL,
       open on hold, slew and levels
     - +7.2
     - 0
     - -4.1 (FF, 9 endpoints)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,320.3
     - ``r13_closure.rst``
   * - R13
     - both levels, flat
     - routed netlists and sign-off's SPEF: FLAT-TIMING MET
     - +6.1
     - 0
     - +1.5 (FF)
     - 
     - 
     - 
     - ``r13_closure.rst``
   * - R14
     - top, ECO
     - three ECO rounds on R13's routed top, only the changed nets routed
       again (1,323, 147 and 12 nets)
     - +24.7
     - 0
     - +10.0 (FF)
     - 0
     - 0 router violations
     - 
     - ``r14_top_eco.rst``
   * - R14
     - top
     - sign-off of the ECO database: SIGNOFF FAIL on static IR drop
       alone (27 checks pass)
     - +26.4
     - 0
     - +10.0 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,362.7
     - ``r14_top_eco.rst``
   * - R14
     - top, B0
     - B0 ECO on R14's top: 25 spare cells, 57 nets rewired, 1 more
       rerouted; base-layer XOR clean; sign-off FAIL on IR and on the
       macro check's missing abstract copy (fixed, ``--only macros`` passes)
     - +26.3
     - 0
     - +3.6 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,362.7
     - ``r14_top_eco.rst``
   * - R14
     - both levels, flat
     - routed netlists and sign-off's SPEF: FLAT-TIMING MET
     - +6.1
     - 0
     - +1.7 (FF)
     - 
     - 
     - 
     - ``r14_top_eco.rst``
   * - R15
     - top, grid to route
     - new power grid (M6 every 2.7 um over the partitions, M7 every
       5.4 um, channel M5 every 1.488 um, M8/M9 2.0 um at 6.25 um), top
       rebuilt from its power grid at 12 threads
     - +6.3 (global route)
     - 0
     - -0.1 (global route)
     - 0
     - 0 router violations
     - 
     - ``r15_top_grid.rst``
   * - R15
     - top, ECO
     - three ECO rounds (1,183, 144 and 19 nets changed)
     - +18.2
     - 0
     - +10.0 (FF)
     - 0
     - 0 router violations
     - 
     - ``r15_top_grid.rst``
   * - R15
     - top
     - sign-off of the ECO database: SIGNOFF PASS (28 checks), static IR
       drop 0.79% and 1.00%
     - +14.5
     - 0
     - +9.4 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,377.2
     - ``r15_top_grid.rst``
   * - R15
     - both levels, flat
     - routed netlists and sign-off's SPEF: FLAT-TIMING MISSED by 0.6 ps
       on one stream input into ``u_part3``
     - -0.6
     - -0.6
     - +1.7 (FF)
     - 
     - 
     - 
     - ``r15_top_grid.rst``
   * - R15
     - top, B0
     - B0 ECO on R15's top: 25 spare cells, 57 nets rewired, 3 more
       routed again; base-layer XOR clean; not signed off
     - 
     - 
     - 
     - 
     - 0 router violations
     - 
     - ``r15_top_grid.rst``
   * - R16
     - top, ECO
     - round 3 again on R15's second-round database, with 40 ps of setup
       margin at the partitions' clock pins: 2 cells to SLVT, 23 nets
       changed
     - -13.4 with the margin (+26.6 without)
     - 
     - +10.0 (FF)
     - 0
     - 0 router violations
     - 
     - ``r16_view_margin.rst``
   * - R16
     - top
     - sign-off of the ECO database: SIGNOFF PASS (28 checks), static IR
       drop 0.79% and 1.00%
     - +21.8
     - 0
     - +9.4 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,377.2
     - ``r16_view_margin.rst``
   * - R16
     - both levels, flat
     - routed netlists and sign-off's SPEF: FLAT-TIMING MET
     - +6.2
     - 0
     - +1.7 (FF)
     - 
     - 
     - 
     - ``r16_view_margin.rst``
   * - R16
     - top, B0
     - B0 ECO on R16's top (25 spare cells, 57 nets rewired, 3 more routed
       again), base-layer XOR clean; sign-off SIGNOFF PASS (29 checks)
     - +21.6
     - 0
     - +9.4 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,377.2
     - ``r16_view_margin.rst``
   * - R17
     - partition, A0 and B0
     - ``make signoff`` in a clean clone of ``445c675``, first pass:
       databases and views byte-identical to R13's; SIGNOFF PASS (28
       checks, B0 29)
     - +1.0
     - 0
     - +1.7 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 6,273.9
     - ``r17_clean_run.rst``
   * - R17
     - top
     - same pass, sources to views and GDS: every database byte-identical
       to R15's and, after ECO round 3, to R16's; stopped before the top's
       sign-off run
     - -13.4 with the margin (round 3, as R16)
     - 
     - +10.0 (FF)
     - 0
     - 0 router violations
     - 
     - ``r17_clean_run.rst``
   * - R17
     - top
     - second pass in the same clone (``c5b6c25``): sign-off SIGNOFF PASS
       (29 checks), static IR drop 0.79% and 1.00%; own scripts pass, flat
       timing MET (+6.2 ps setup, +1.7 ps hold), IR sum 1.235% and 1.439%
     - +21.8
     - 0
     - +9.4 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,377.2
     - ``r17_clean_run.rst``
   * - R17
     - top, B0
     - same pass: B0 ECO byte-identical to R16's B0 (25 spare cells);
       SIGNOFF PASS (30 checks); base-layer XOR clean at both levels; B0
       flat timing, IR sum and hand-off folders not seen to end (machine
       shut down)
     - +21.6
     - 0
     - +9.4 (FF)
     - 0
     - 0 router violations; DRC passes; LVS passes
     - 2,377.2
     - ``r17_clean_run.rst``
   * - R17
     - both levels, A0 and B0
     - ``signoff run --release`` on the four configurations of
       ``c5b6c25``, locked limits compared: SIGNOFF PASS (29, 30, 30 and
       31 checks); release 1.0
     - +1.0 (partition), +21.8 (top)
     - 0
     - +1.7, +9.4 (FF)
     - 0
     - DRC passes; LVS passes
     - 
     - ``r17_clean_run.rst``, ``r17_release/``
   * - R18
     - both levels, A0 and B0
     - ``make signoff`` in a clean clone of ``c5b6c25`` on a new machine,
       without a stop (4 h 5 min): files byte-identical to R17's; SIGNOFF
       PASS on all four (28, 29, 29, 30 checks); every own script passes
       (flat timing MET for A0 and B0, IR sum 1.235/1.439% and
       1.249/1.457%); four hand-off folders
     - +1.0 (partition), +21.8 (top)
     - 0
     - +1.7, +9.4 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,273.9 (partition), 2,377.2 (top)
     - ``r18_make_signoff.rst``
   * - R18
     - partition, B0
     - ``signoff run --release`` on ``1799aea`` (``flush_race`` added to
       the B0 bench), locked limits compared: SIGNOFF PASS, 30 checks
     - +0.96
     - 0
     - +1.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,273.9
     - ``r18_make_signoff.rst``
   * - R18
     - both levels, B0
     - ``flush_race`` and ``saturation`` in one run of the top's B0 bench
       (``47c2947``): top B0 mutants 28 of 30, 17 of 20 in control
       (survivor 99 killed); ``signoff run --release`` of both B0
       configurations on ``47c2947``: SIGNOFF PASS (30 and 31 checks)
     - +0.96 (partition), +21.6 (top)
     - 0
     - +1.7, +9.4 (FF)
     - 0
     - DRC passes; LVS passes
     - 
     - ``r18_make_signoff.rst``
   * - R19
     - bench, all four configurations
     - Bench, coverage and mutants with the completed testbench
       (``bedaa50``): every check passes; partition configurations 30 of
       30 and 19 of 20 in control, top configurations 28 of 30 and 17 of
       20; lines 100% at both levels; the top's 12 runs in 5.5 s
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - ``r19_views_and_clocks.rst``
   * - R19
     - partition
     - Floorplan to views and GDS at 12 threads on ``8b95d8f`` (new clock
       tree steps, corrected views); ``signoff run``: SIGNOFF PASS, 28
       checks; views pass the view check at SS, TT and FF
     - +10.8
     - 0
     - +5.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,274.1
     - ``r19_views_and_clocks.rst``
   * - R19
     - partition, B0
     - ``make b0-synth b0-eco-partition`` on R19's partition: 12 spare
       cells (1 flop), 33 nets rewired, none rerouted beside them, as in
       R13; ``signoff run``: SIGNOFF PASS, 29 checks, mutants 30 of 30
     - +10.8
     - 0
     - +5.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,274.1
     - ``r19_views_and_clocks.rst``
   * - R20
     - top
     - R19's top through its ECO on ``9cdb11f`` (two DRT-1231 stops, each
       routed again in a session of its own to 0 violations), views and
       GDS; ``make signoff`` in the same build folder: SIGNOFF PASS, 29
       checks; clock pin 55.22 ps at TT, over the flow's 55 ps target
     - +14.5
     - 0
     - +9.8 (FF)
     - 0
     - DRC passes; LVS passes
     - 2,393.4
     - ``r20_top_routing.rst``
   * - R20
     - partition, partition B0
     - same ``make signoff``: partition SIGNOFF PASS (28 checks) and B0
       SIGNOFF PASS (29 checks), every figure as in R19
     - +10.8
     - 0
     - +5.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,274.1
     - ``r20_top_routing.rst``
   * - R20
     - top, B0
     - same ``make signoff``: 25 spare cells, 58 nets rewired; SIGNOFF FAIL
       on ``electrical`` (0.3644 ns of slew at SS on a synchronizer D pin
       160 um from its spare inverter); flat timing and IR sum of B0 met
     - +14.4
     - 0
     - +9.8 (FF)
     - 0
     - DRC passes; LVS passes
     - 2,393.4
     - ``r20_top_routing.rst``
   * - R21
     - top
     - R20's top from its clock tree with fenced leaves of 32 (``7929238``),
       ECO in two rounds without a stop, views corrected against flat timing
       too and GDS on ``3f4faba``; ``make signoff-top``: SIGNOFF PASS, 29
       checks; clock pin 27.71 ps at TT; view check PASS against own STA and
       flat timing
     - +3.1
     - 0
     - +8.3 (FF)
     - 0
     - DRC passes; LVS passes
     - 2,392.0
     - ``r21_top_leaves.rst``
   * - R22
     - partition
     - ``make signoff`` on the mended RTL in a clean clone beside the locked
       limits, fifth attempt on ``23430e4``: two ECO rounds; SIGNOFF FAIL,
       25 checks passed, failed ``slack``, ``clocks`` (309.61 ps at a spare
       flop's clock pin), ``ir`` (0.897%) and ``record``
     - -5.4
     - -7.2
     - +8.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,319.3
     - ``r22_make_signoff.rst``
   * - R22
     - top
     - same run, on the failing partition's views, stopped in detailed
       routing: global route
     - -22.1
     - 
     - +2.2 (FF)
     - 0 congested gcell edges
     - not run
     - 
     - ``r22_make_signoff.rst``
   * - R23
     - partition
     - R22's placed partition from its clock tree on ``76dc7bc`` (spare-flop
       rule, useful skew in two ECO rounds); SIGNOFF FAIL, 26 checks passed,
       failed ``ir`` (0.663%) and ``record``
     - +0.2
     - 0
     - +8.8 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,302.6
     - ``r22_make_signoff.rst``
   * - R24
     - partition
     - ``make signoff`` on ``6cec11a`` (clock buffers off one-sided rail
       ends) in a clean clone beside the locked limits, R22's placement
       reused; SIGNOFF FAIL, 27 checks passed, failed ``slack`` (a store
       address pin behind a hold buffer placed halfway) and ``record``; IR
       drop 0.44%
     - -59.8
     - -59.8
     - +9.4 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,311.7
     - ``r24_make_signoff.rst``
   * - R24
     - partition B0
     - same run: 12 spare cells; SIGNOFF FAIL, 28 checks passed, failed
       ``slack`` (A0's path, and hold -5.1 ps at FF on the scan input that
       ``sub_s6`` drives) and ``record``
     - -59.6
     - 
     - -5.1 (FF)
     - 0
     - DRC passes
     - 6,311.7
     - ``r24_make_signoff.rst``
   * - R24
     - top
     - same run, on the failing partition's views, stopped in its first ECO
       round: global route
     - -0.5
     - 
     - +5.4 (FF)
     - 0 congested gcell edges
     - not run
     - 
     - ``r24_make_signoff.rst``
   * - R25
     - partition
     - R24's routed partition, the ECO again on ``725d673`` (hold buffers
       beside macro pins, only changed nets routed again, three rounds);
       SIGNOFF FAIL, 28 checks passed, failed ``slack`` on hold alone
       (three data pins of macro 2); IR drop 0.45%, ``record`` passes
     - +10.2
     - 0
     - -3.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,308.5
     - ``r24_make_signoff.rst``
   * - R27
     - partition
     - R25's ECO with a fourth round (trial, not committed): round 4 ends at
       hold -3.6 ps on another data pin of macro 2; ECO stage only
     - +10.2
     - 
     - -3.6 (FF)
     - 
     - not run
     - 
     - ``r24_make_signoff.rst``
   * - R28
     - partition
     - R25's ECO with an 18 ps hold uncertainty at the macro clock pins for
       the hold repair (trial, not committed), stopped in round 2: worse
       (-32.2 ps setup, -6.6 ps hold before round 2)
     - -32.2
     - 
     - -6.6 (FF)
     - 
     - not run
     - 
     - ``r24_make_signoff.rst``
   * - R26
     - partition B0
     - the B0 ECO on ``7fee51e`` (scan load behind a spare buffer) on R24's
       A0, views only: 13 spare cells, hold +9.1 ps at FF on that scan
       input
     - -59.6
     - 
     - +9.1 (FF)
     - 
     - not run
     - 
     - ``r24_make_signoff.rst``
   * - R29
     - partition
     - ``make signoff`` on ``ad2a1c5`` (the ECO's hold trim) in a clean
       clone beside the locked limits, R24's stages to ``9_route`` reused;
       three ECO rounds as R25, then seven cells swapped for slower
       threshold-voltage twins; SIGNOFF PASS, 29 checks; IR drop 0.45%,
       ``record`` passes
     - +10.2
     - 0
     - +6.0 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,308.5
     - ``r29_make_signoff.rst``
   * - R30
     - partition
     - R29's partition signed off again in a second clone on ``fbc787d``
       with case ``cutcount`` in the bench and ``--record``: SIGNOFF PASS,
       28 checks (``record`` writes the figures)
     - +10.2
     - 0
     - +6.0 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,308.5
     - ``r29_make_signoff.rst``
   * - R30
     - top
     - R29's top from its detailed route on ``fbc787d`` (R29 stopped 7
       minutes into it), three ECO rounds, views and GDS; sign-off with
       ``--record``: SIGNOFF PASS, 29 checks; IR drop 0.79% and 1.00%
     - +37.7
     - 
     - +9.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 2,423.7
     - ``r29_make_signoff.rst``
   * - R30
     - partition B0
     - the bypass count mend (``fbc787d``) on R29's A0: 15 spare cells (2
       flops); sign-off with ``--record``: SIGNOFF PASS, 29 checks
     - +10.2
     - 
     - +6.0 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,308.5
     - ``r29_make_signoff.rst``
   * - R31
     - partition
     - flow on ``dec2dbc`` (the tracker's power steps) from synthesis in a
       clean clone beside the locked limits, 137.97 x 115.83 um; ECO with
       ``084aa5d`` and ``396a36c``: -46.0, -22.6, -11.4, +1.4 ps; sign-off
       with ``--record``: SIGNOFF FAIL, 27 checks passed, IR drop 0.521% on
       VSS at a clock tree node 1.25 um from its nearer via stack
     - +1.4
     - 
     - +10.0 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,499.5
     - ``r31_make_signoff.rst``
   * - R32
     - partition
     - R31's ECO again on ``72ccc4e`` (clock buffers closer than a strap
       pitch on a rail moved apart); ``--only ir,electrical``: IR drop
       0.500% on VSS at a clock tree node, slew 0.3294 ns at a hold
       buffer's input, both failing
     - +1.5
     - 
     - +9.4 (FF)
     - 0
     - not run
     - 
     - ``r31_make_signoff.rst``
   * - R34
     - partition
     - R31's ECO again on ``93556d1`` (clock tree nodes under via stacks,
       the slew step's pin lookup); ``signoff run --record``: SIGNOFF PASS
       rim_partition, 28 checks, IR drop 0.28% and 0.27%; its B0 (15 spare
       cells) SIGNOFF PASS, 29 checks. Rebuilt on ``354852f`` to a
       byte-identical database
     - +3.1
     - 
     - +9.7 (FF)
     - 0
     - DRC passes; LVS passes
     - 6,517.3
     - ``r31_make_signoff.rst``
   * - R34
     - top
     - flow on R34's partition views; ECO -13.7, -3.5, +4.4 ps, then -20.7
       ps with the last round's margins and hold -8.5 ps; the trim stopped
       at -2.2 ps; sign-off failed hold by 0.5 ps at TT on
       ``bw_in_valid``; with ``354852f`` the trim ends at +2.8 ps. Channels
       12.03 and 12.024 um, over 12 um: superseded by R35
     - -20.7 (margins)
     - 
     - +2.8 (FF, margins)
     - 0
     - not run
     - 
     - ``r31_make_signoff.rst``
   * - R35
     - top
     - flow on ``05ecba3`` from the floorplan on R34's partition views,
       channels 11.982 and 11.976 um; ECO -5.9, -10.3, -0.4 ps, then +3.6
       ps with the margins; ``signoff run --record``: SIGNOFF PASS
       rim_top, 29 checks, setup +17.0 ps, IR drop 0.90% and 1.02%; flat
       timing met (+5.1 ps, hold +9.7 ps). B0: 26 spare cells, sign-off
       stopped before its verdict
     - +17.0
     - 
     - +10.1 (FF)
     - 0
     - DRC passes; LVS passes
     - 2,449.6
     - ``r35_top.rst``

``make ci`` on a clean clone of commit ``0f3d044`` (2026-12-22,
16:56 to 17:16 UTC, 19.5 minutes) reproduced R5 and R6b exactly: partition
-2.2 ps and -4.2 ps, top -1.8 ps, SLVT 16.4% and 4.4%, spares 3.58% and
8.06% over every tile, and passed every step.

``.ci/run`` on a clean clone of commit ``f34e217`` (2026-12-22, 21:30 to
21:59 UTC, 28.7 minutes, rc 0) passed every step, now with coverage and the
partition's scan shift simulation and its broken-chain run. The machine was
also running both levels' sign-off at the time, which explains the longer
run. A second clean clone, of ``e76befb`` on an otherwise idle machine
(22:43 to 23:01 UTC), passed in 18.0 minutes.

``.ci/run`` on clean clones in R10: ``5b437b1`` (2026-12-23, 01:38 to 02:01
UTC, 23.0 minutes, rc 0) and ``e9b78ab`` (03:43 to 04:10 UTC, 26.7 minutes,
rc 0), both beside the partition's and the top's flow runs, and
``29232c2`` (04:13 to 04:40 UTC, 26.9 minutes, rc 0) beside the top's
detailed route. An earlier clone,
of ``f52045b``, failed in the floorplan check (62 of the seed generator's
registers beyond 60 um of the central crossing), which led to the 75 um reach.

``.ci/run`` on a clean clone of ``153f89e`` (2026-12-24, 00:46 to 01:21
UTC, 35.2 minutes, rc 0) passed beside the top's ECO and the partition's B0
sign-off. A clean clone of ``1e9996b`` (02:41 to 03:10 UTC) passed in
29.4 minutes, rc 0.

Other decisive runs: the reference model's trials of the delay loop
(``r0_delay_loop.rst``) and the first mutant runs (``r4_mutants.rst``).

Pictures of the placed databases (``make pictures``, R5 and R6b):
``rim_partition.6_dpl.png`` and ``rim_top.6_dpl.png``. Macros are grey, spare
groups red, and cells take the colour of their unit (tracker blue, subtract
stage orange, correlator green, derotator purple, framing brown, store logic
pink, bus stages cyan). At the top the register file is dark red, the seed
generator green, the configuration crossing purple and the status crossing
brown.

R8 and R9 add ``rim_partition.9_route.png`` (the routed partition, fillers
left out) and ``rim_top.7_cts.png`` (the top after its clock tree), drawn
the same way. R10 redraws both from its own databases: bus stage 1 now
stands in both halves of the central channel.

R12 replaces ``rim_partition.10_eco.png`` with its own routed partition and adds
``rim_top.8_grt.png`` and the congestion maps ``rim_top.r11.congestion.png`` and
``rim_top.r12.congestion.png``. R11 added ``rim_partition.10_eco.png`` and ``rim_top.10_eco.png``, both levels
after their ECO, drawn the same way.

R20 redraws ``rim_partition.10_eco.png`` and ``rim_top.10_eco.png`` from
its own databases (the partition's is R19's, unchanged) with the legend,
the scale bar, the pin sides and, at the top, the partitions' names
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``, run by hand
as ``make pictures STAGE=10_eco`` does, on R20's build folder).

``.ci/run`` on a clean clone of ``a6c1a2d`` (2026-12-24, 20:32 to 21:08
UTC, 35.2 minutes, rc 0) passed beside the top's flat timing runs and the
B0 own checks. Later commits of R16 change documents, the run table and the
pending list only.

``.ci/run`` on a clean clone of ``445c675`` (2026-12-24, 22:54 to 23:35
UTC, 41.1 minutes, rc 0) passed beside R17's partition flow.

``.ci/run`` on a clean clone of ``f23bef6`` (2026-12-25, 09:04 to 09:26
UTC, 21.8 minutes, rc 0), on the new machine, passed beside R18's
partition flow.
A clean clone of ``f4b3a60`` (13:49 to 14:08 UTC) passed in 18.4 minutes,
rc 0, on an otherwise idle machine.

``.ci/run`` on a clean clone of ``e58782b`` (2026-12-25, 23:35 to 23:58
UTC, 22.1 minutes, rc 0) passed beside R19's top flow and the partition's
B0 sign-off. Clean clones of ``d8b9f92`` (25.3 minutes, beside the top's
ECO) and ``3c93ee4`` (01:01 to 01:20 UTC on 2026-12-26, 18.6 minutes, an
otherwise idle machine) passed as well, rc 0.

``.ci/run`` on a clean clone of ``3f4faba`` (2026-12-26, 05:08 to 05:38
UTC, 29.6 minutes at ``nice`` 15, rc 0) passed beside R21's top flow and
the B0 run on R20's top. A clean clone
of ``90936e2`` (06:35 to 06:57 UTC, an otherwise idle machine) passed in
21.6 minutes, rc 0; the later commit changes documents only.

``.ci/run`` on a clean clone of ``cc44a42`` (2026-12-26, 17:52 to 18:23
UTC, 31.5 minutes at ``nice`` 19, rc 0) passed beside R22's partition flow:
the top's bench and coverage (16 items, 100% of lines, 98.8% of branches),
mutants 29 of 30 and 17 of 20 in control, placement of both levels, the own
checks, early sign-off, four-state and scan shift.

``.ci/run`` on clean clones of ``6cec11a`` (2026-12-26, 22:12 to 22:40
UTC, 27.6 minutes at ``nice`` 19, beside R24) and ``725d673`` (2026-12-27,
02:15 to 02:54 UTC, 39.0 minutes at ``nice`` 19, beside R25's sign-off run
and R27) passed, rc 0. The later commits change documents and run records
only.

``.ci/run`` on a clean clone of ``ad2a1c5`` (2026-12-27, 04:37 to 05:13
UTC, 35.4 minutes at ``nice`` 19, beside R29's partition ECO) passed, rc 0.

``.ci/run`` on a clean clone of ``084b46b`` (2026-12-27, 12:15 to 12:53
UTC, 38.0 minutes at ``nice`` 19, beside R31's partition flow) passed, rc 0:
the bench with case ``cutpower``, coverage, mutants, placement of both
levels, the own checks, early sign-off, four-state and scan shift.

``.ci/run`` on a clean clone of ``69d417d`` (2026-12-27, 19:39 to 20:05
UTC, 26.1 minutes at ``nice`` 19, with an empty ``HOME``, beside R35's
top flow) passed, rc 0, with the top placed by the new floorplan (channels
11.982 and 11.976 um) and the floorplan check's channel item passing.
