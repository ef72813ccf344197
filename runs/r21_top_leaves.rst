R21: the top's fenced clock leaves of 32 registers
===================================================

R20's top had its worst clock pin at 55.22 ps at TT, above the flow's own
55 ps target (limit 60 ps), on one of the 24 fenced leaves of the bus
stages, each a BUFx12f driving 64 registers; the leaves ranged from 36.3 to
55.2 ps with the same fanout and span. ``7929238`` builds those leaves of 32
registers. R21 takes R20's top from its clock tree (R19's placement, a copy
of R20's build folder, 12 threads) through the ECO on ``7929238``, and
views, GDS and sign-off on ``3f4faba``, which adds the views' check against
flat timing (``7deb2cf``) and the fixed clock report (``47af262``). The
partition is R19's: its ECO through ``flow/eco.sh`` wrote the same
database (SHA-256 ``0f4379f806d5e943``), and its views stage, run again for
the new references, wrote the same Liberty files and netlist; its SPEF
differs only in the ``*DATE`` line.

Clock tree to ECO
-----------------

Each bus stage now has 16 leaves of 32 registers below six levels. The
other trees are as in R20.

.. list-table::
   :header-rows: 1

   * - Stage
     - R20 (setup SS / hold FF)
     - R21
   * - Clock tree (estimated)
     - -15.9 / +9.7 ps
     - -14.0 / +9.7 ps
   * - Global route
     - +6.7 / +8.4 ps
     - +3.2 / +1.3 ps
   * - Detailed route
     - 0 violations
     - 0 violations (1,203 s)
   * - ECO round 1
     - -60.6 / -11.1 ps before; 1,340 nets changed; DRT-1231 stop, routed again in a new session
     - -1.8 / -8.7 ps before; 542 cells added, 94 resized, 1,140 nets changed; no stop; after +7.8 / +2.7 ps, 4 pins over the slew limit
   * - ECO round 2
     - 130 nets; DRT-1231 stop, routed again
     - 45 added, 8 resized, 93 nets; no stop; after +6.1 / +10.0 ps, 0 pins over the slew limit
   * - ECO round 3
     - 20 ps margin, +13.1 / +10.0 ps
     - not run: round 2 left no miss, and every partition input had at least the 20 ps margin

``flow/eco.sh`` ran the top's ECO as two sessions, one after the other
(05:17 UTC, about 30 min).

Clock figures
-------------

``scripts/clock_report.tcl`` on R21's top, with the SPEF of its views
(``runs/r21_top_leaves/top_clock_report.txt``): PASS. The worst clock pin
is 27.79 ps at TT, now at a partition's clock pin (``u_part2/clk``); the
worst fenced leaf is 27.71 ps (R20: 55.22 ps;
``runs/r21_top_leaves/leaf_slew.txt`` and ``leaf_slew_r20.txt``, from
``scripts/clock_leaves.tcl``). Port-register skew is at most 21.34 ps
(clk) and 18.97 ps (hclk), against the 45 ps target. The ``clk``
registers' insertion spreads over 79.6 ps at SS (78.4 ps in R20), from
369.3 to 448.9 ps.

Views
-----

The views stage of ``7deb2cf`` checks the top's raw views against the top's
own STA and against flat timing of both levels, and takes the larger
difference as the margin: at SS, setup 39.5 ps on ``fft_tdata`` (27.0 ps
from the own STA alone in R20), 28.5 ps on ``hresetn``, hold 34.0 ps on
``fft_tdata`` and 44.5 ps on ``scan_in``, early clock-to-output 258.5 ps on
``ahb_hrdata``. The corrected views passed in the stage at SS, TT and FF,
and ``scripts/view_check.tcl`` with every reference and corner then ended
VIEW-CHECK PASS: no port of the top's views is more than 0.5 ps optimistic
against its own STA or against flat timing at any corner
(``runs/r21_top_leaves/top_view_check.txt``).

Sign-off
--------

``make signoff-top`` on ``3f4faba`` in R21's build folder: SIGNOFF PASS
``rim_top``, 29 checks (lock N/A, not beside the locked limits).

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - Setup at SS / hold at FF
     - +14.5 / +9.8 ps
     - +3.1 / +8.3 ps
   * - Worst setup path
     - ``u_bus_stage2/out_data[386]`` to the output ``bw_out_data[386]``
     - the input ``bw_in_valid`` to the enable of bus stage 0's clock gate
   * - Clock-pin slew at TT
     - 55.22 ps
     - 27.71 ps (``u_bus_stage1/out_data[481]``)
   * - Port-register skew, func SS clk
     - 23.0 ps
     - 20.1 ps
   * - Register insertion spread
     - 78.4 ps
     - 79.6 ps
   * - Power, of which clock
     - 227.89 mW, 2.74 mW
     - 227.97 mW, 2.88 mW
   * - Static IR drop VDD / VSS
     - 0.79 / 1.00%
     - 0.79 / 1.00%
   * - Cell area, wire length
     - 2,393.4 um2, 637,455 um
     - 2,392.0 um2, 636,896 um

The setup slack fell from +14.5 to +3.1 ps, on an input path: ``bw_in_valid``
(its budget counted from a bus-stage register's clock, 0.4458 ns) passes a
hold buffer that the ECO added (``hold12312``, 26 ps) and the input buffer
into the enable of bus stage 0's clock gate, which is checked at the gate's
own clock pin (0.2120 ns into the next cycle, ahead of its registers). The
cause of the change against R20 has not been analysed. It passes, and
release 1.1's ``make signoff`` will show whether it stays.

Flat timing: a miss
-------------------

``scripts/flat_timing.tcl`` on R21's sign-off netlists and SPEF (with R19's
partition) ended FLAT-TIMING MISSED: func setup at SS is -1.0 ps at one
endpoint, the same path as the top's worst at sign-off (+3.1 ps there):
``bw_in_valid`` into the enable of bus stage 0's clock gate
(``runs/r21_top_leaves/flat_timing.txt``). Everything else met: func hold
+6.7 ps at FF, shift +199.9 / +6.7 ps, the partitions' stream inputs +25.5
ps (``u_part6``) to +252.1 ps of setup at SS. The ECO's own STA had this
top-only path at +6.1 ps when it stopped after round 2, so the ECO's
timing, the sign-off's and flat timing differ by 3.0 and 7.1 ps on it; R20
had a third round, run for the partitions' 20 ps margin, and its top ended
+14.5 ps at sign-off. In both runs the ECO put a hold buffer on
``bw_in_valid`` (R20 a ``BUFx2`` SLVT, R21 a ``BUFx2`` RVT, 26 ps in this
path). The difference between sign-off and flat timing on a path inside the
top has not been analysed.

So R21 is not clean: release 1.1 needs the ECO to leave the top's own paths
a setup margin that covers the 7.1 ps measured here, and a run that shows
flat timing met with leaves of 32, before ``make signoff`` in a clean clone.
