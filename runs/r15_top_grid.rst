R15: the top's power grid
=========================

R14 left one failing check at the top, its static IR drop: 3.60% on VDD and
3.41% on VSS against the top's 1.5%, with each partition drawing the
26.93 mW of its own sign-off run. R15 changes the top's power grid
(``flow/rim_top/pdn.tcl``, ``2191a64``) and rebuilds the top from its power
grid onwards, with the R13 partition unchanged. The flow ran at 12 threads
(``make top-final SIGNOFF_THREADS=12``), so its figures repeat at 12 threads,
not at the 8 that ``make signoff`` uses by default.

Where the drop came from
------------------------

The analysis takes a hardened block's current at the centre of each of its
supply-pin shapes. A partition has 46 M5 straps per rail, each one pin shape
113.4 um long, so its 42.7 mA enter at 46 points on one line across its
middle, about 0.93 mA each. The top's V5 landings near that line carry the
current, and each 2.7 um of M5 (3.86 ohm/um) between a landing and the
middle adds 10 ohm. With R14's M6 straps every 5.4 um, that made the
partitions the worst places on both rails.

We ran OpenROAD's static analysis (analyze_power_grid) by hand on R14's
sign-off layout database, with that run's instance powers and the
partitions' 26.93 mW, after removing the routing and laying each candidate
grid over the same placement, with the bumps put on each grid's M9 straps by
the rule of ``scripts/bump_sources.tcl``. The first line reproduces
sign-off's VDD figure (22.6 mV, 3.60%); on VSS it reads 3.39% against
sign-off's 3.41%. These are diagnoses, not sign-off
figures.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst: partition / top cell
     - VSS worst: partition / top cell
   * - R14
     - 3.60% / 2.57%
     - 3.39% / 2.16%
   * - M8/M9 2.0 um wide at 6.25 um (0.8 um apart)
     - 1.75% / 1.36%
     - 1.75% / 1.06%
   * - and M6 every 2.7 um over the partitions
     - 1.08% / 1.36%
     - 1.30% / 1.03%
   * - and M7 every 5.4 um
     - 0.83% / 1.35%
     - 1.04% / 0.98%
   * - and channel M5 every 1.488 um, M8/M9 1.0 um apart (built)
     - 0.83% / 0.74%
     - 1.04% / 0.95%

M6 every 2.7 um everywhere, instead of only over the partitions, gained
about 0.05% at the top's cells and nothing at the partitions, so the channels keep
M6 every 5.4 um. The M8/M9 spacing is the deck's 1.0 um for metal wider than
1.0 um with a long parallel run; R14's 1.6 um straps sat 0.8 um apart.

As a bound on how much of the drop comes from that concentration, the same
analysis with each pin shape cut into 5.4 um pieces (so the current enters
along the whole strap, as it does in the partition) gave 1.15% at the
partitions and 1.68% at a top cell on R14's grid, and 0.22% and 0.61% on the
grid built. The project's abstract is not cut up: sign-off judges the
abstract as the flow writes it.

Grid built
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - R14
     - R15
   * - M5 in the channels
     - 0.12 um, pair every 2.976 um
     - 0.12 um, pair every 1.488 um
   * - M6 over the partitions
     - 0.288 um, pair every 5.4 um
     - 0.288 um, pair every 2.7 um
   * - M6 in the channels
     - 0.288 um, pair every 5.4 um
     - unchanged
   * - M7
     - 0.544 um, pair every 10.8 um
     - 0.544 um, pair every 5.4 um
   * - M8, M9
     - 1.6 um, 0.8 um apart, pair every 25 um
     - 2.0 um, 1.0 um apart, pair every 6.25 um

The bump script now picks, for each 50 um column, the rail's strap nearest
the column. On R14's grid it writes the same 108 bumps as before (compared
file to file); on R15's grid it puts 60 VDD and 48 VSS bumps in 12 columns
each, on 94 VDD and 95 VSS straps.

The global router lost 13% of M6 (2,760,774 resources against 3,165,176 in
R14) and M6's usage rose from 23.1% to 26.5%, with no overflow::

    M6             2760774        730133           26.45%             0 /  0 /  0
    M7             2794843         36169            1.29%             0 /  0 /  0
    Total          7972810       1103126           13.84%             0 /  0 /  0

After global route and its repair, setup stood at +6.3 ps and hold at
-0.1 ps (estimated parasitics). Detailed routing ended at 0 violations in
40 min 32 s (12 threads).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup SS / hold FF)
     - Cells added, resized
     - Nets changed (wires removed)
     - Router violations by pass
     - After (setup / hold / slew pins)
     - Time
   * - 1
     - -24.8 / -12.5 ps
     - 534, 123
     - 1,183 (649)
     - 8,962, 229, 157, 1, 0
     - -22.1 / -0.3 ps / 8
     - 2,726 s
   * - 2
     - -22.1 / -0.3 ps
     - 68, 11
     - 144 (76)
     - 2,864, 39, 29, 0
     - +18.2 / +9.7 ps / 3
     - 2,400 s
   * - 3
     - +18.2 / +9.7 ps
     - 10, 0
     - 19 (9)
     - 98, 12, 10, 10, 0
     - +18.2 / +10.0 ps / 0
     - 2,378 s

Round 1's setup miss after routing was an output path, ``u_part0`` to
``cmp_tdata[16]`` (-22.1 ps), which the repair had estimated at -19.5 ps;
round 2 repaired it on the new extraction. Round 3 buffered halfway the three
repeater inputs that ``repair_design`` left over the slew limit
(``stream_repeater_u_part1_m_tuser_4_3/A`` and two more). Views and GDS
followed; the whole top took about 3 h 40 min from its power grid.

Sign-off of the top
-------------------

The first sign-off run on R15 passed the IR check (0.79% and 1.00%) but
failed it as a whole on the pending row that still listed the miss
("nothing fails under the pending row rim_top:ir:*: remove the row"). It was
stopped, the IR rows and the IR sum's row were removed, and
``signoff run --record signoff/rim_top.toml`` ran again::

    SIGNOFF PASS rim_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - R14
     - R15
   * - Setup, SS
     - +26.4 ps
     - +14.5 ps
   * - Hold, FF
     - +10.0 ps
     - +9.4 ps (+13.9 ps at SS)
   * - Clock-pin slew at TT
     - 57.74 ps
     - 50.57 ps
   * - Port-register skew, ``clk``
     - 23.8 ps
     - 49.25 ps (limit 50 ps)
   * - ``clk`` spread over the top's sinks, SS
     - 255.2 ps
     - 272.6 ps
   * - Static IR drop, VDD / VSS
     - 3.60% / 3.41%
     - 0.79% / 1.00% (6.28 mV)
   * - DRC
     - clean, 202,120 stock-class markers
     - clean, 564,485 stock-class markers
   * - Power
     - 227.1 mW
     - 227.6 mW
   * - Wire length
     - 635,465 um
     - 641,889 um
   * - Cell area
     - 2,362.7 um2
     - 2,377.2 um2

Bench, coverage (98.4% of lines, 97.0% of branches), mutants (28 of 30, 17
of 20 in control), gate-level simulation, equivalence, LVS, levels and the
die-area goal (149,572 um2) pass. The stock-class DRC markers nearly
tripled with the denser grid; the check finds no class beyond a stock
block's. The port-register skew sits 0.75 ps inside its limit, which leaves
little room for a later ECO on the port registers.

Own scripts on A0
-----------------

Run by hand with the commands of ``make own-checks``, for the top only (the
partition is R13's and unchanged). SLVT 4.5%, spares 6.44% with every tile
covered, utilisation, floorplan, B0 hooks, the scan shift through every top
chain and the four-state run pass; ``make BLOCK=rim_top
handoff`` wrote the hand-off folder (140 spare groups, 1,540 cells, none
used). The IR sum meets::

    VDD: top 0.793% + partition 0.442% = 1.235% (at most 2.0%) met
    VSS: top 0.997% + partition 0.442% = 1.439% (at most 2.0%) met
    IR-SUM MET

Flat timing misses by 0.6 ps, on one endpoint::

    mode   corner  setup_wns    setup_tns  setup_n   hold_wns     hold_tns   hold_n
    func   SS          -0.6*         -0.6        1       4.5           0.0        0
    func   FF         139.3           0.0        0       1.7*          0.0        0
    shift  SS         203.1*          0.0        0       6.2           0.0        0
    shift  FF         492.7           0.0        0       1.7*          0.0        0
    FLAT-TIMING MISSED: func setup at SS -0.6 ps

The path is ``fft_tdata[106]`` into ``u_part3/u_frame/s0_data[10]``. Stream
inputs into the other partitions keep +25.8 ps (``u_part6``) to +270.0 ps.
The top's own timing to the partition pin passes; why the flat path is
0.6 ps short was not analysed in R15. It stands
in ``signoff/pending`` under ``flat_timing``. The flat run started before
the second sign-off run rewrote the same netlist and SPEF files (same
sizes); it was not repeated.

B0 of the top
-------------

``make b0-eco-top`` on R15's top, with the R13 partition's B0 views (6
threads, beside the sign-off run). The ECO took the same 25 spare cells, 5 of
them flops, rewired 57 nets and routed 3 more again; the router ended at 0
violations (590, 39, 22, 0) with no DRT-1231 stop, in 4,329 s. The base-layer
XOR against R15's A0 is clean::

    rim_partition: BASE-LAYER XOR CLEAN: 31 layers, 16617448 shapes
    rim_top: BASE-LAYER XOR CLEAN: 31 layers, 300946242 shapes

A first start of the target began the partition's B0 ECO again, because
``eco/b0_eco.tcl`` is newer than the partition's B0 database; that change
(``beba189``) acts only at the top. The start was stopped before it wrote
anything, and the partition's B0 outputs were touched in order.

Not done in R15
---------------

- The B0 top's sign-off and B0's own checks on R15's top.
- The flat timing miss above.
- ``make signoff`` from a clean checkout, and the release.
