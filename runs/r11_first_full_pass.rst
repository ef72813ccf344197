R11: both levels through ECO, GDS and sign-off by ``make signoff``
===================================================================

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ECO stage on the routed database (``flow/eco.tcl``, ``10_eco``) at
       both levels: timing repaired on parasitics extracted from the routed
       wires, new and resized cells legalised with every other cell locked,
       the level routed again globally and in detail. Views, GDS, sign-off
       and the own checks read ``10_eco``.
     - R10-2, R10-4: the top could not be repaired inside its global route
   * - Partition M4 straps midway between two rails (0.135 um from each)
     - R10-1: centred on rails of their own net, their V4 arrays overlapped
       the rail stacks' at every crossing (848 V4.S.1-2-3)
   * - The partition's global route repairs on global-route parasitics
       outside incremental routing, legalises, and routes the level again
     - this run's first pass stopped in that stage with an edge usage of
       65535 (GRT-0229) in the legalisation inside the incremental route
   * - The ECO stage saves its database before its closing extraction
     - this run's second pass: the extraction rewrites every wire and drops
       the router's patches; saved after it, the partition showed 12,401
       routing markers and 14,154 V1.M2.EN.2 at sign-off

How the run went
----------------

``make signoff`` (8 threads) in one clean clone with an empty build folder,
2026-12-23. It ran three times in that clone while the flow was mended, and
each time rebuilt only the stages whose inputs had changed:

1. ``1f09812``: both levels' synthesis, the partition through its clock
   tree; stopped in the partition's global route (GRT-0229).
2. ``62da2ca``: the partition from global route to sign-off, the top from
   its sources into detailed routing. The partition's sign-off run showed
   the lost patches (12,401 routing markers, 15,060 DRC markers); the run
   was stopped by hand during the top's detailed route.
3. ``cd12394``: the partition's ECO again, with the same timing as in pass
   2; its views came out byte for byte the same, so the top's stages up to
   global route stood and the top went on from detailed routing through its
   ECO, views, GDS and sign-off run, then the own checks.

Every stage of both levels comes from these commits; ``cd12394`` rebuilds
the same databases from an empty folder, since each stage is stamped with
the content of its inputs.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Detailed placement
     - -1.2, -2.7
     - not run
     -
   * - Clock tree
     - -6.1, -26.1
     - +8.3
     - 75 port registers, 23 delay buffers (mean arrival 253.0 ps at SS,
       target +24 ps); 2,035 hold buffers; 203 s
   * - Global route
     - -21.5, -621.1
     - +4.7
     - 0 congested edges after the second route; 698 s
   * - Detailed route
     - not timed
     - not timed
     - 0 router violations; 676 s
   * - ECO (extracted)
     - -5.1 before, +3.3 after
     - -0.2 before, +4.2 after
     - 124 cells added, 1 removed; every wire routed again with 0 router
       violations; 793 s

``signoff run`` on the ECO database: SIGNOFF FAIL, with every timing,
electrical, clock, power, IR, routing, LVS and function check passing and
one DRC class open (72 V1.S.3, a pending row). The two pending rows for
setup and clock slew had nothing left under them (the run says so) and are
removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R10
   * - Setup at SS, func
     - +2.4 ps
     - -6.4 ps (10 endpoints)
   * - Hold at FF
     - +4.2 ps
     - +1.7 ps
   * - Clock-pin slew at TT
     - 59.97 ps (limit 60)
     - 62.9 ps
   * - Port-register skew at SS
     - 27.7 ps (limit 50)
     - 27.3 ps
   * - DRC markers beyond a stock block's
     - 72 V1.S.3
     - 848 V4.S.1-2-3, 64 V1.S.3
   * - Power, IR drop
     - 26.88 mW, 0.42% on each rail
     - 26.87 mW, 0.41% and 0.42%
   * - Placed cells, utilisation
     - 50,499, 55.2%
     - 50,361, 55.1%
   * - Coverage, mutants
     - 97.96% lines, 95.02% branches; 28 of 30, 17 of 20 control
     - the same

.. image:: rim_partition.10_eco.png
   :width: 500

Top
---

On the partition's R11 views. No repair inside the top's global route
(R10-2); the ECO repairs it on the routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Detailed placement
     - -10.4, -30.4
     - not run
     -
   * - Clock tree
     - -77.0, -1,936.9
     - +9.5
     - partitions' registers at 491.4 ps, the top's at 488.8 ps after 7
       balance buffers; 2,250 hold buffers; 107 s
   * - Global route
     - -447.7, -268,071.4
     - -49.0
     - 368 congested edges left after ten extra iterations; 367 s
   * - Detailed route
     - not timed
     - not timed
     - 0 router violations, 0 antenna violations; 1,522 s
   * - ECO (extracted)
     - -580.2, -141,746.9 before; -317.6, -101,772.8 after
     - -50.5 before, -34.5 after
     - 2,024 cells added, 359 resized, 77 removed; 375 congested edges,
       0 router violations; 2,042 s

The worst paths after the ECO are still the cross-die streams:
``u_part4/m_tdata[25]`` reaches ``cmp_tdata[153]`` through five buffers
whose wire spans load them with 39 to 46 fF and take 226, 236 and 176 ps
(R10-4).

``signoff run`` on the ECO database (first run, pending rows of R10):
SIGNOFF FAIL. Passed: design, bench, coverage (98.37% lines, 97.01%
branches), mutants, gate-level simulation, equivalence, structure,
placement, macros, grid, routing, LVS, corners, SDC, constrained and
exceptions. Failed or open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -292.4 ps at SS (``fft_tdata[119]`` into ``u_part3``, 118
       endpoints), outputs -316.1 ps (90 endpoints); hold -30.2 ps at SS,
       -34.5 ps at FF
   * - parasitics
     - 536 of 16,905 nets without or with partial parasitics: port-buffer
       nets named with brackets and a number (``ahb_hwdata[2]_buffered10017``)
   * - power, IR
     - stopped on the same names
   * - clocks
     - 29 pins over 60 ps at TT (110.9 ps worst, bus stage 0); port-register
       skew 58.1 ps at SS on ``u_bus_stage2/out_valid`` (limit 50 ps)
   * - electrical
     - 583 pins over the 0.32 ns slew limit at SS, worst 0.74 ns
   * - DRC
     - 316 V1.S.3 (258 inside the partitions' outlines)
   * - crossings
     - 32 scan inputs into the partitions' ``scan_in`` pins, asynchronous
       since the func false path: now listed (scheme other)
   * - levels, record
     - the partition's run was FAIL; the top's figures were not recorded

Both runs again with the R11 pending rows and ``--record`` (``205e1a7``,
same databases): the partition SIGNOFF OPEN, 25 passed, DRC open; the top
SIGNOFF OPEN, 20 passed, open power, IR, DRC, parasitics, slack, clocks,
electrical and levels, the scan crossings listed and passing. Both levels'
figures are in ``runs/signoff.csv``.

Own checks on the routed databases
----------------------------------

Run by ``make own-checks`` at the end of ``make signoff``, except where
said.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - SLVT share (limit 28%)
     - 16.7% of 50,499 cells
     - 6.8% of 16,748 cells
   * - Utilisation
     - 55.2% (48.0% outside the macros)
     - 87.6% of the core with the partitions
   * - Spares (at least 3%, every tile)
     - 194 groups, 3.38%, 40 tiles covered
     - 140 groups, 5.92%, 140 tiles covered
   * - Floorplan and scan ports
     - pass
     - failed in the run: the walk through buffers stopped at 8 while
       ``scan_in[33]`` and ``[34]`` now run through 10 and 13 buffers. With
       the limit at 64 (``205e1a7``), by hand on the same database: pass,
       0 faults
   * - B0 hooks
     - pass
     - pass (11 spare flops on ``hclk`` leaves)
   * - Scan shift on the routed netlist
     - pass
     - pass
   * - Four-state
     - 
     - pass, 1,390 samples, 0 unknown
   * - Clock report
     - see below
     - failed in the run (it read the partition's placed abstract, which
       the clean build does not make); by hand with the routed views: see
       below

.. code-block:: text

    level          clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps
    rim_partition  clk    SS       3428    202.8    228.4    264.6     61.8
    rim_partition  clk    FF       3428    120.0    136.6    171.0     50.9
    rim_top        clk    SS       2192    453.5    524.5    708.8    255.3
    rim_top        clk    FF       2192    264.6    316.4    477.7    213.0
    rim_top        hclk   SS        367    217.2    258.3    294.8     77.6
    rim_top        hclk   FF        367    126.0    159.4    194.1     68.0

Flat timing (``scripts/flat_timing.tcl``: both routed netlists, the
partition's SPEF once per instance, sign-off's SPEF of the top): MISSED.
func setup -481.7 ps at SS (into ``u_part3/u_frame/s0_data[8]``), func hold
-34.5 ps at FF, shift setup -12.4 ps at SS, shift hold -34.5 ps at FF. By
partition at SS, func setup ranges from +235.2 ps (``u_part4``) to -481.7 ps
(``u_part3``), following the distance from the west edge (DR-10). Hold
inside the partitions reaches -8.0 ps (``u_part0``) and -9.7 ps
(``u_part4``) at FF on their input registers, where the partition alone
has +4.2 ps. Each mode and corner took about three minutes and up to
5.6 GB.

.. image:: rim_top.10_eco.png
   :width: 600

Trials
------

ECO on the R10 routed databases (by hand, ``flow/eco.tcl`` as it grew):

- Repair inside an incremental global route: the resizer stopped with
  EST-0104 until the fillers went before the parasitics; at the top, the
  incremental route then stopped on a loaded route that missed its pin
  (GRT-0703).
- Keeping the wires of unchanged nets: the detailed router, started on the
  saved database, routed every net again over them (1.15 million
  violations at 80% of its first pass) and ended on broken nets.
- Routing the level again: partition -3.8 to +5.2 ps setup, hold +1.7 to
  -6.6 ps (an input port path, after the clock nets were routed again);
  top -427.3 to -472.7 ps setup, hold -32.2 to -13.1 ps, TNS -88,745 to
  -62,594 ps.

Stream repeaters fixed before placement (the top from synthesis to global
route on the R10 views, by hand): 948 BUFx12f, one in each channel that a
stream net crosses, at the height of its partition pin. Worse at every
stage: -37.3 ps after detailed placement (R10 -18.1), -116.6 ps after the
tree (-89.8), -630.7 ps and 555 congested edges at global route (-451.2,
386). The guide of a repeater-to-repeater net over ``u_part2``/``u_part6``
used M1 to M3 only and ran up to the north margin and back. Not kept.

M6 resources at the top's global route (routing resources analysis, no
layer adjustment, the trial's placed database): 1.81 million for M6 against
3.63 million for M7 of the same pitch; 3.60 million with the partitions
taken out, 2.17 million with the top's power grid taken out instead. The
router gives M6 half its tracks over a partition, and that is the layer the
long horizontal nets need (R10-4).
