R16: partition view margin at the top
=====================================

R15 signed off the top on its own (setup +14.5 ps at SS), but flat timing of
both levels missed func setup at SS by 0.6 ps on ``fft_tdata[106]`` into
``u_part3/u_frame/s0_data[10]``. R16 finds why the top's view of that path is
generous, adds a setup margin at the partitions' clock pins to the top's last
ECO round (``a6c1a2d``), and repeats that round on R15's second-round
database. The partition (R13) and the top's earlier stages (R15) are
unchanged.

Where the 15 ps went
--------------------

On the worst stream input of each partition, the top's sign-off slack and
the flat slack differ by 15.0 to 22.9 ps (R15):

.. list-table::
   :header-rows: 1

   * - Partition
     - Top sign-off (ps)
     - Flat (ps)
     - Gap (ps)
   * - ``u_part0``
     - +284.0
     - +267.4
     - 16.6
   * - ``u_part1``
     - +153.5
     - +137.1
     - 16.4
   * - ``u_part2``
     - +123.0
     - +107.9
     - 15.1
   * - ``u_part3``
     - +14.5
     - -0.6
     - 15.1
   * - ``u_part4``
     - +292.9
     - +270.0
     - 22.9
   * - ``u_part5``
     - +189.2
     - +173.0
     - 16.2
   * - ``u_part6``
     - +41.1
     - +25.8
     - 15.3
   * - ``u_part7``
     - +45.7
     - +30.7
     - 15.0

We took the ``u_part3`` path apart. The data reach the partition pin at
nearly the same time in both runs, so the gap lies behind the pin and in the
reference:

- The partition's SS Liberty view gives ``s_tdata[10]`` one setup value,
  -119.8 ps against ``clk``. In the flat netlist the capture clock reaches
  ``s0_data[10]`` 176.6 ps after ``u_part3/clk``, the data take 51.4 ps from
  the pin (hold buffer and port buffer), and the register needs 17.3 ps, so
  the pin must be stable 107.9 ps after the clock pin: 11.9 ps less than the
  view allows.
- The partition alone, timed with its own constraints and OCV (``sta``, R13
  netlist and SPEF), gives 112.0 ps for the same pin (180.9 ps of clock,
  46.0 ps of data, 22.9 ps setup), and 123.7 ps with the derates removed. The
  view's value lies between the two.
- The budget's reference is the mean clock arrival over the registers. The
  top's sign-off takes its own registers' mean (``u_bus_stage1/out_data[291]``
  at 455.4 ps), the flat run all of the block's (458.4 ps), 3.0 ps later.

The view is written by the tool from the partition's routed database and
cannot carry the spread between the pins' real slews and OCV on the
partition's clock path. We did not change how it is written. Instead, the
top's flow times the checks at the partition pins harder by a margin that
covers the measured gap.

Fix
---

``flow/eco.tcl`` gained a level setting for a setup margin at hardened
blocks' clock pins, taken in the last ECO round only. For the top
(``flow/rim_top/eco.tcl``) it is 40 ps: the largest gap, 22.9 ps, plus the
6.1 ps by which our own timing of the top (``sta`` with the project's SDC
on sign-off's netlist and SPEF) came out more generous than sign-off's on
the same path. OpenSTA replaces a
clock's uncertainty with a pin's, so the pins get 30 + 40 = 70 ps. On R15's
database that margin leaves only two endpoints short, both in ``u_part3``
(``s_tdata[10]`` and ``s_tdata[1]``), and none on the bus or the other
partitions. An earlier round goes on to the next while a partition's inputs
have less setup slack than the margin, so that the last round is reached.

Since the margin acts in round 3 only, rounds 1 and 2 are the same as in R15.
We ran round 3 by hand on R15's ``10_eco.round2.odb`` at 12 threads, with the
command that round 2 starts, after ``make`` had stamped the new scripts. The
partition's ECO stage, which reads the same ``flow/eco.tcl``, ran again under
``make`` and gave the same netlist and Liberty as R13, byte for byte.

Round 3
-------

.. list-table::
   :header-rows: 1

   * - 
     - R15
     - R16
   * - Before (setup SS / hold FF)
     - +18.2 / +9.7 ps
     - +18.2 / +9.7 ps
   * - Setup repair
     - none
     - 2 cells to SLVT (``wire13323``, ``stream_repeater_u_part3_s_tdata_1_2``)
   * - Cells added
     - 10 (slew and hold buffers)
     - 10, the same
   * - Nets changed (wires removed)
     - 19 (9)
     - 23 (13)
   * - Router violations by pass
     - 98, 12, 10, 10, 0
     - 115, 12, 10, 10, 0
   * - After (setup / hold / slew pins)
     - +18.2 / +10.0 ps / 0
     - -13.4 ps with the margin (+26.6 ps without) / +10.0 ps / 0
   * - Time
     - 2,378 s
     - 2,152 s

The repair estimated +1.7 ps with the margin on ``s_tdata[1]``, and the
routed wires gave -13.4 ps, so the round ends short of its own margin by
13.4 ps. That is what flat timing has to absorb.

Results
-------

Views and GDS followed under ``make`` (2 min). The first sign-off run of the
top failed one check, ``levels``: the partition's GDS had been written again
when ``make`` ran the partition's ECO stage, and only its date stamps
differed, but ``levels`` matches the file by its hash, and no partition run
had judged the new file::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rim_partition: no run of its own has judged this GDS

That run also counted no partition power (12.17 mW in all). We put back the
partition GDS that the partition's run had judged (``9266732...``), merged
the top's GDS again and repeated the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - Top sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS (worst)
     - +14.5 ps, ``fft_tdata[106]`` into ``u_part3``
     - +21.8 ps, ``bw_in_valid`` into bus stage 0's clock gate
   * - Worst stream input of ``u_part3``, top
     - +14.5 ps
     - +22.9 ps (``s_tdata[1]``)
   * - Hold at FF
     - +9.4 ps
     - +9.4 ps
   * - Static IR drop, VDD / VSS
     - 0.79% / 1.00%
     - 0.79% / 1.00%
   * - IR sum with the partition (``scripts/ir_sum.tcl``)
     - 1.235% / 1.439%
     - 1.235% / 1.439%
   * - Flat func setup at SS
     - -0.6 ps (``u_part3``)
     - +6.2 ps (inside ``u_part1``, as in the partition's own run)
   * - Flat, worst stream input of ``u_part3``
     - -0.6 ps
     - +8.8 ps
   * - Flat hold at FF, shift setup / hold
     - +1.7 ps, +203.1 / +1.7 ps
     - +1.7 ps, +203.1 / +1.7 ps
   * - Flat verdict
     - FLAT-TIMING MISSED
     - FLAT-TIMING MET

The other seven partitions' stream inputs keep their flat figures (+25.8 ps
at ``u_part6`` and +30.7 ps at ``u_part7`` the lowest). Flat timing ran
twice, on the outputs of each sign-off run, with the same figures. The own
checks on the routed top (SLVT 4.5%, spares 6.44% in every tile,
utilisation, floorplan, B0 hooks, clock report, scan shift, four-state) pass
as in R15, and the A0 hand-off folder of the top was written again.

B0 on R16's top
---------------

``make b0-eco-top`` (6 threads, 65 min) took the same 25 spare cells
(5 flops), rewired 57 nets and routed 3 more again, with 0 router
violations. The base-layer XOR against R16's A0 is clean at both levels
(partition 16,617,448 shapes, top 300,945,844). The B0 sign-off
(``make b0-signoff-top``'s command with the five flop names) ends SIGNOFF
PASS, 29 checks: setup +21.6 ps at SS, hold +9.4 ps at FF, static IR drop
0.81% and 1.01%, DRC clean (564,582 markers of stock classes), and no
placement, base-layer, pin, outline or port change against A0. B0's own
checks pass: spares (12 used in the partition, 25 at the top), scan shift
on both levels' B0 netlists, four-state, flat timing (+6.2 ps setup,
+1.7 ps hold, ``u_part3`` stream inputs +9.9 ps) and the IR sum (1.249% and
1.457%). The B0 hand-off folder of the top was written again.

What is open
------------

- Every figure here comes from runs in one build folder, stage by stage.
  One ``make signoff`` from a clean checkout has not run, so the design is
  not signed off.
- Round 3 ends 13.4 ps short of its own margin on ``u_part3/s_tdata[1]``.
  Flat timing has +8.8 ps there, less than the gaps measured in R15 would
  suggest, because the repair's two SLVT cells gained less on the routed
  wires than it estimated.
- The view margin is a fixed figure from R15's measurement. Another
  partition database needs the gap measured again by flat timing.
- These runs were made at 12 threads (the ECO) and are not yet repeated at
  the 8 threads that ``make signoff`` uses by default.
