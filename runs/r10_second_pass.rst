R10: second pass of both levels, from the R8 and R9 misses
==========================================================

What changed
------------

Each change answers a miss that R8 or R9 recorded.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``rim_frame``: the sequence states of the context are sampled every
       beat and held at the registered start beat (commit cd787f8, after
       RTL freeze)
     - R8: -16.6 ps on ``s_tvalid`` into ``sym_x1``/``sym_x2``, whose 62
       load enables hung on the input port
   * - Scan port buffers and nets named without brackets
     - R8: 8 nets without parasitics, power and IR drop stopped
   * - Partition M4 straps centred on rails of their own net
     - R8: a VDD-VSS short where the VSS strap ended on a VDD rail's via
       stack
   * - Flow-only fan-out limit of 32, a second electrical repair after
       legalisation, and a repair of the nets held by case analysis
       (``test_mode``) after the tree
     - R8: 0.81 ns slew on the ``scan_en`` tree; R10 trial: 1.8 ns on a
       ``scan_en`` fan-out buffer and 1.5 ns on ``test_mode`` at the top
   * - Hold repair in up to three rounds
     - R10 trial: one round at global route left -25.3 ps
   * - Registers that capture the partition's stream inputs are delayed to
       24 ps after the mean clock arrival
     - R10 trial: the ``s_tvalid`` paths lost 48 ps to launch-late against
       capture-early derates and missed by 50 ps at global route
   * - Setup false path on the scan ports in ``func`` at both levels, proved
       by the floorplan check
     - R9-2
   * - Bus stage 1 fenced in both halves of the central channel; M6 and M7
       held back a tenth at global route
     - R9-1: top global route overflow 10,129

Partition
---------

``make signoff`` (8 threads) in a clean clone, 2026-12-23, commit
``f52045b`` for the partition's stages. The clone ran the target several
times while the flow was mended: every stage whose inputs changed was
rebuilt, and the partition's last stages (2_floorplan to GDS) all come from
that commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Detailed placement
     - -1.2, -2.7
     - not run
     - 53% utilization
   * - Clock tree
     - -6.1, -26.1
     - +8.3
     - 23 port delay buffers, 2,035 hold buffers, cell area +3.95%
   * - Global route
     - -21.7, -556.1
     - +8.8
     - overflow 0 (the incremental route after repair ended congested and
       the stage routed the design again), 116 hold buffers
   * - Detailed route
     - 
     - 
     - 0 router violations, 0 antenna violations, 758 s
   * - ``signoff run``
     - -6.4 (10 endpoints) at SS; +57.0 at TT; +89.3 at FF
     - +1.7 at FF
     - SIGNOFF FAIL, see below

The first attempt at this stage sequence (leaf clusters of 16 sinks within
25 um) ended the clock tree at -32.7 ps with 1,963 hold buffers; clustering by
the buffer's load came back. The second stopped at global route with
GRT-0229 (an edge usage of 65535) when the constraints were read again inside
the incremental route; the repair of held nets moved to the clock-tree stage.
The third ended its incremental route congested (GRT-0116), which the stage
now answers with a second full route.

Sign-off of the partition (``build/signoff/rim_partition``): 17 checks pass,
among them bench, coverage (97.96% lines, 95.02% branches), mutants (28 of 30,
17 of 20 in control), gatesim on the synthesized and the final netlist, equiv,
rtl, crossings, sdc, constrained, exceptions (10, each with its reason),
corners and placement. Against R8:

- closed: the VDD-VSS short (routing and lvs), parasitics on every one of
  49,167 loaded nets, power (26.87 mW on ``+test=workload`` at SS, 17.46 mW
  of it in the macros), IR drop (0.41% on VDD, 0.42% on VSS, at most 0.5%),
  electrical (worst slew 297 ps against 320, the ``scan_en`` tree included),
  the store branch's clock slew;
- still open: setup -6.4 ps on 10 endpoints, ``s_tvalid`` into
  ``u_frame/lat_neg_start``; clock slew 62.9 ps at TT on one pin
  (``spare_01_04_1_flop/CLK``);
- new: 848 V4.S.1-2-3 markers, at every crossing of an M4 strap with an M5
  strap. Centred on rails of their own net, the straps now carry both the
  strap grid's via array and the rail grid's via stack at the same place. 64
  V1.S.3 markers remain from the router;
- record: the exceptions (8 to 10), their endpoints and the wire length moved,
  and power was measured for the first time, so the figures were recorded
  again with ``--record``.

The own checks on the routed partition: SLVT 16.8% of 50,361 cells,
utilization 55.1%, spares 3.39% of cell area in 194 groups covering all 40
tiles, every flop on a chain and the scan ports' structure proved (0 faults),
the B0 hooks present, and the scan shift simulation passing on all four
chains (857 or 858 flops each) of the routed netlist. Clock latency and skew
(``scripts/clock_report.tcl``, the views' SPEF):

.. code-block:: text

    clock  corner    sinks    min_ps   mean_ps    max_ps   skew_ps
    clk    SS         3428     203.7     229.7     263.7      60.0
    clk    FF         3428     120.1     136.8     169.3      49.2

Top
---

Trial on the R8 views
~~~~~~~~~~~~~~~~~~~~~

The top's new floorplan was first run on the R8 partition views, stages
invoked by hand in a folder of their own. Global route's first pass
overflowed by 7,960 (7,339 on M6, 4,768 of it in the north row), against
10,129 in R9; most overflowed edges had a capacity of 3 or 0. Measured in
scratch sessions, the global router counts 1.79 million M6 resources with the
partitions in place, 2.06 million with the M6 straps taken out, and 3.56
million with the partitions taken out, straps included: it gives M6 about
half its tracks over a partition, which the abstracts do not explain (they
block M1 to M5 only). Ten extra iterations (6.5 minutes) took the overflow to
429 (65 on M6), and the detailed router, on the guides of that route,
finished in 3,258 s on 6 threads with one violation (an M3 spacing at
``u_part0``'s corner). That trial is the reason the top's global route may
end with overflow (``route_overflow_reason`` in its setup), after ten extra
iterations.

On the R10 views
~~~~~~~~~~~~~~~~

``make signoff`` in the clean clone took the top from its sources through the
clock tree on the R10 partition views (top stages at ``f52045b``). With fifty
extra iterations its global route had not ended after 50 minutes and was
stopped. Run again by hand with ten iterations, the stage stalled in the
electrical repair inside the incremental route: a stack sample showed every
repeater rerouting its nets through the maze router. That repair is now left
out at the top (``c665696``), whose nets were repaired after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Detailed placement
     - -18.1, -34.9
     - not run
     - scan chains 32 to 34 on ``clk`` (730, 730, 731), 35 on ``hclk``
       (368)
   * - Clock tree
     - -89.8, -1,764.1
     - +10.0
     - 6 balance buffers, partitions' registers at 492.0 ps and the top's
       at 492.3 ps; 10 gated-branch buffers; 2,112 hold buffers; cell area
       +12.1%
   * - Global route (by hand, ``96f2723``, no repair)
     - -451.2, -164,620.0
     - -51.7
     - 386 overflowed edges left after ten extra iterations; 501 s
   * - Detailed route (by hand, ``96f2723``)
     - not timed
     - not timed
     - 0 router violations, 0 antenna violations, 2,027 s

The worst setup paths after the tree are the far columns' stream inputs,
``fft_tdata`` into ``u_part7/s_tdata`` (-89.8 ps) on estimated wires, the
input enable of bus stage 0's clock gate (-81.0 ps), and ``s_tready`` out to
``fft_tready[7]`` and ``[3]`` (-22.4 ps). The scan ports no longer appear.
Own checks on the clock-tree database: SLVT 7.5% of 14,694 cells, 140 spare
groups at 7.06% of cell area covering all 140 tiles, every flop on a chain
and the scan ports' structure proved, the control units within 75 um of the
central crossing. Clock latency and skew, wires estimated:

.. code-block:: text

    clock  corner    sinks    min_ps   mean_ps    max_ps   skew_ps
    clk    SS         2191     463.1     511.4     651.4     188.3
    clk    FF         2191     271.8     304.3     428.4     156.6
    hclk   SS          368     244.1     259.8     302.7      58.6
    hclk   FF          368     143.6     157.1     192.5      48.9

The global route stage on ``96f2723`` (run by hand with the Makefile's stage
command, 8 threads) routed with 386 overflowed edges left and no repair. On
the global-route parasitics the worst paths are the stream outputs of the
west partitions to the east edge: ``u_part4/m_tdata[26]`` to
``cmp_tdata[154]`` takes 889 ps from the partition pin through four buffers
over three partitions (two of them 261 and 315 ps each), against a required
time of 1,124 ps counted from the mean clock arrival (604 ps on the routed
clock nets, 511 ps on the tree's estimate). The repeaters that placement put
in the channels are too far apart for the wires the router draws. The
detailed route of that database (``flow/detail_route.tcl`` by hand, 8
threads) ended with 0 router violations and 0 antenna violations in 2,027 s
(8,262 violations after the first pass, 1 from the eighth iteration on, 0 at
the end). Its views (one corner a session) and its GDS, with the partitions' layout
merged in and no orphan cell, followed with ``flow/views.tcl`` and
``flow/gds.sh`` by hand. Its sign-off run was not made in this stop, and its
timing was not repaired: the routed top still carries the -451.2 ps and
-51.7 ps of its global route stage.
