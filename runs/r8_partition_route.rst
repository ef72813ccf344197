R8: partition with scan chains, routed to GDS and signed off for the first time
==============================================================================

``make BLOCK=rim_partition final`` (8 threads) and then ``signoff run
signoff/rim_partition.toml`` (6 threads), 2026-12-22 from 18:55 to 21:37 UTC,
on the flow of commit ``5c13d52`` with the fixes below. It is the first run
of the partition through scan stitching, detailed routing, views and GDS.

What changed on the way
-----------------------

Four starts stopped before this one, each on a fault of the new stages:

- The spare flops' SI pins sit on dont_touch tie nets
  (``ODB-0372 Attempt to disconnect iterm spare_00_00_0_flop/SI``). The
  stitching stage now lifts the hold for the one disconnect.
- With ``scan_en`` timed from placement on, setup repair had rebuilt its port
  buffer into five BUFx16f and a BUFx24 (31 fF at the pin), and holding the
  port buffers with dont_touch then stopped hold repair at a port
  (``RSZ-3009 insert_buffer failed on drvr_pin 's_tdata[21]'``). The port
  buffers are BUFx4f now and repair may size them.
- In the top, the placer's own repair stopped the whole program on
  ``[CRITICAL RSZ-2008] buffering pin wire3588/Y: wire step options empty``
  once ``scan_en`` was timed. The placer now sees ``scan_en`` held, as sign-off
  does, and the flow times it only after global placement.
- The spares and the chains come after the placer's repair, so their
  ``scan_en`` loads hung on one net (SE paths at -1.2 ns in the top).
  Detailed placement now repairs slew, load and fan-out before setup.
- ``filler_placement`` needs fillers of every flavour (``DPL-0050 No fillers
  found for SLVTN``), and ``detailed_route`` takes its layers from
  ``set_routing_layers`` (``DRT-0509``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold at FF (ps)
     - Other
   * - Detailed placement (ideal clocks)
     - -0.1, -0.1
     - not run
     - 3,365 scan flops in 4 chains of 841 or 842
   * - Clock tree
     - -15.0, -762.4
     - +7.7 (1,332 hold buffers)
     - mean clock arrival 246.1 ps at SS, 143.7 ps at FF
   * - Global route
     - -35.1, -2,813.0
     - +10.0
     - overflow 0, 22.1% of tracks, 269,564 um
   * - Detailed route
     - 
     - 
     - 0 router violations, 473,285 vias, 783 s
   * - Views (OpenRCX, one corner a session)
     - -1.7, -2.5
     - +2.0
     - mean clock arrival 187.7 ps (SS), 142.9 (TT), 118.5 (FF)
   * - ``signoff run``
     - -16.6, -464 (58 endpoints)
     - +0.05
     - cell area 6,163.5 um2, die 137.2 x 114.8 um

``scripts/clock_report.tcl`` on the routed database with the views' SPEF
reads 3,365 registers at 202.3 to 266.3 ps (mean 221.1, skew 64.0) at SS and
112.6 to 172.4 ps (mean 132.7, skew 59.8) at FF. That report drives the clk
port with the SDC's BUFx2; the views, written without it, give a mean of
187.7 ps at SS, which is what the top balances to.

The own checks on the routed database: SLVT 19.3% of 49,405 cells, 54.9%
utilisation with spares and macros (core 15,200 um2), 193 spare groups at
3.42% of cell area with every one of the 40 tiles covered, every flop a scan
flop on a chain, and the B0 hooks present (``clip_s6``, the count bits, the
spare ports, 193 spare flops on clock leaves). The scan shift simulation of
the routed netlist passed on all four chains.

Sign-off
--------

The first run ended in ``SIGNOFF FAIL`` with 16 checks passed. A second run
(22:08 to 22:33 UTC, 5 threads, with ``--record``) followed the bench fix
below and the ``[[allow]]`` entries for the spare ports. It passed 17 checks
(lock, grid, placement, design, size, structure, crossings, corners, macros,
equivalence, rtl, bench, constrained, sdc, exceptions, coverage and
mutants). In it, every gate-level run passed, and ``gatesim`` failed only on
its now stale pending row, which has been removed. ASAP7 has no antenna
rules, so that check does not apply. What failed, with the cause where it is known:

.. code-block:: text

    FAIL  slack        setup/func/SS: -0.016569 ns, s_tvalid to u_frame/sym_x2[28]$_DFFE_PP_/D; 58 of 6761 endpoints miss
    FAIL  electrical   slew/func/SS: 242 pins over; worst u_frame/x_p2[19]$_DFF_P_/SE 0.811 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 150.52 ps (at most 60), u_store/wr_data[57]$_DFFE_PP_/CLK; 40 of 3365 pins over
    FAIL  parasitics   SS: 8 of 48219 loaded nets have no or partial parasitics: scan_in[2]_scan, scan_in[1]_scan, ...
    ERROR power        the parasitics do not fit the layout (net scan_in\[1\]_scan_buffer not found)
    FAIL  routing      shorts: 1 shorts: VDD to VSS on M4 at 2.772 2.964 um
    FAIL  drc          rule/M4.AUX.3: 391 of 'M4 may not bend' at (98.06, 35.37) ...; rule/V1.S.3: 69 ...
    FAIL  gatesim      synth/test=bus and final/test=bus: fails from seed2: bw_out_data changed without bw_out_valid
    FAIL  structure    spare_out constant and spare_in unread, not yet listed under [[allow]]

The last two lines are from the first run only.

- The SOS context latch again. The latch loads in the cycle that
  ``s_tvalid`` arrives, from a 0.70 ns input budget. Extraction by the
  sign-off command reads 15 ps worse than OpenRCX in the view session. The
  fix is a register ahead of the latch, an RTL change.
- The scan enable tree was sized on estimated wires. Routed on thin layers, a
  BUFx24 drives 136 SE pins with 0.81 ns of slew.
- The scan port buffers and their nets carry brackets in their names
  (``scan_in[1]_scan``). The SPEF and netlist readers take those for bus bits,
  so eight nets lose their parasitics and the power run stops. The stitching
  stage must name them without brackets.
- The store's gated branch has leaf nets too long for one buffer at the
  60 ps clock slew limit.
- The short lies beside the VSS M4 strap over a DECAPx10 filler in the
  south-west corner. The DRC markers cluster in one 6 x 4 um window. Neither
  has been examined further.
- The bus failure was a fault of the bench. Each stage's clock gate latches
  ``test_mode`` while ``clk`` is low, so a stage still loads on the edge
  where ``test_mode`` falls. The monitor read ``test_mode`` on that same
  edge and took the load for a change without valid. It now samples
  ``test_mode`` on the falling edge, as the gates do. With a stage's gate
  enable tied high, the fixed check still fails in RTL (1,277 mismatches).

Each miss stands in ``signoff/pending``. The spare ports now have
``[[allow]]`` entries with their reason.
