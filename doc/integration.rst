Jhumar-RIM integration notes
============================

Jhumar-RIM is delivered as one hard macro, ``rim_top``, of 595.03 x 251.37 um
on ASAP7. It holds eight ``rim_partition`` instances (137.75 x 115.56 um each)
in two rows of four and the top's own logic in the channels between them. The
GDS has the partitions and the standard cells merged in, so the chip reads
``rim_top`` alone. The partition's views are handed over as well, for flat
timing and for the ECO of the next stepping.

Release 1.0 is commit ``c5b6c25``. Both levels and both steppings (A0 and
B0) are signed off: ``signoff run --release`` ends SIGNOFF PASS on each of
the four configurations, with the specification's locked limits compared
(R17). R18's ``make signoff`` in a clean clone of ``c5b6c25``, run through
without a stop, rebuilt both levels and both steppings byte-identical to
the R13 partition, the R16 top and their B0, and passed every step, so the
figures below, which name the R13 partition and the R16 top, hold for
release 1.0 as well. The hand-off folders that it wrote name ``c5b6c25`` in
their manifests. Later commits mend three RTL faults of the stream port and
the tracker (``0aa49d7``, ``d0c2bc9``); no layout of that RTL is signed off
yet, so the views and figures here remain release 1.0's.

Hand-off views
--------------

We build the views of each level from its routed database after the timing
ECO (``10_eco``), then gather them with a manifest:

.. code-block:: sh

   make BLOCK=rim_partition final handoff
   make BLOCK=rim_top PARTITION_VIEWS=final final handoff

Each level's ``build/<level>/handoff/`` then contains:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout with every cell merged (the top with the partitions' GDS)
   * - ``<level>.lef``
     - Abstract with pins and obstructions
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, one corner each, with the late clock-to-output
   * - ``<level>_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
     - The same models with the early clock-to-output, to be read as each
       corner's ``-min`` library
   * - ``<level>.v``
     - Routed netlist, with scan and spare cells
   * - ``<level>.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - Parasitics of the routed wires
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - Constraints of the two modes
   * - ``<level>.spare_map.tsv``, ``.png``
     - Spare groups, their places and which cells are used
   * - ``manifest.tsv``
     - Size, SHA-256, source commit and the stage database of every file

The manifest marks the commit ``+modified`` when the checkout had changes that
were not committed. ASAP7 has one set of extraction rules, so the three SPEF
files carry the same parasitics and differ only in their date line.

Ports and sides
---------------

The function of every port is given in *Jhumar-RIM interface*, section "Top
ports". The abstract places them as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Clock
   * - ``fft_*`` (with ``fft_tready``), ``bw_in_*``
     - west, streams 4 to 7 and bus bits 0 to 255 south of the spine,
       bits 256 to 511, valid and streams 0 to 3 north of it
     - M4
     - ``clk``
   * - ``cmp_*``, ``bw_out_*``
     - east, in the same order
     - M4
     - ``clk``
   * - ``ahb_*``, ``hresetn``, ``hclk``
     - north, within 40 um west of the centre
     - M5
     - ``hclk``
   * - ``clk``, ``rst_n``, ``frame_strobe``
     - north, at the centre
     - M5
     - ``clk``
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - north, up to 60 um west of the centre
     - M5
     - shift
   * - ``test_mode``, ``scan_in[35:18]``, ``scan_out[35:18]``
     - north, from 60 um east of the centre
     - M5
     - shift

That is 1,658 pins on M4 and 165 on M5. The abstract obstructs M1 to M9 over
the whole outline, because the top routes signals up to M7 and its power mesh
takes M8 and M9. No chip signal can cross the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty, setup and hold
     - Mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - 422.4 / 316.3 / 256.5 ps
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps
     - not written
   * - ``clk`` inside a partition
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - 196.1 / 148.9 / 123.2 ps

The two clocks are asynchronous and every crossing lies inside the block. The
mean arrivals come from the views' ``.latency`` files (partition R13,
top R16). They are the
insertion delays that a chip clock tree has to balance against when it times
its own flops on the block's ports.

- ``rst_n`` is the asynchronous core reset. It is synchronized inside the top
  and inside each partition, and must stay low for at least 8 ``clk``
  cycles. It is bounded to 1.0 ns from the port and has no hold check.
- ``hresetn`` resets the register file directly and is timed as an AHB-Lite
  input on ``hclk``.
- Both clocks must run during reset, because the flops reset synchronously.

What each reset does alone is given in *Jhumar-RIM specification*, section
"Clocks, resets and modes".

Port budgets
------------

Budgets are counted from the mean clock arrival at the block's registers, at
SS (0.63 V, 100 C) with 5% OCV, hold also at FF. The figures are the
specification's (*Jhumar-RIM specification*, section "Timing budgets").

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``fft_*``
     - 400 ps
     - 450 ps (``fft_tready``)
   * - ``cmp_*``
     -
     - 450 ps
   * - ``bw_in_*``, ``bw_out_*``
     - 550 ps
     - 550 ps
   * - ``frame_strobe``
     - 450 ps
     -
   * - ``ahb_*``, ``hresetn``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in``, ``scan_out`` in func
     - 500 ps, hold only
     - 500 ps, hold only
   * - Every port in shift
     - 3.0 ns
     - 3.0 ns

Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs carry 4 fF. The
delivered SDC files set the budgets through ``at_mean_arrival`` from the
sign-off installation (``source /opt/signoff/sdc.tcl``). Outside it, the
chip team must replace that line and give each delay with ``-clock clk`` or
``-clock hclk`` and the mean arrival above as its reference.

Abstracts and how the top reads them
------------------------------------

The top's flow reads the partition as a hard macro through its LEF and one
Liberty file per corner. In CI it takes the placed abstract
(``build/rim_partition/abstract``), and in the full flow the routed views
(``PARTITION_VIEWS=final``). Each Liberty file is written in a session with
one corner loaded, because with several the fast views get the slow
clock-to-output. The views carry no driving cell at the clock ports (at the
partition, at no input), since the level above times its own drivers into
them. A driver on ``hclk`` had added 35 ps to every arc of the top's R18
views.

``write_timing_model`` leaves the 5% derates out of every arc and keeps one
clock-to-output table, from the latest path. Release 1.0's views carry both
faults (R19 measured up to 21.3 ps of setup optimism at the partition and
63.5 ps at the top, at SS). From R19 on, the flow corrects each view before
it is handed over:

- ``scripts/view_check.tcl`` compares every port of the written view with
  the level's own STA on its routed netlist and SPEF, with OCV and the
  clock uncertainty, in the view's context (the same drivers, loads and
  clock at the port). It reports the worst difference by port group,
  corner and check (setup, hold, late and early clock-to-output).
- ``scripts/view_margin.tcl`` adds each port group's measured optimism,
  rounded up to 0.5 ps, to the setup and hold tables. The late
  clock-to-output is already pessimistic and is kept. The early one cannot
  share that table, so a second file (``_min.lib``) lowers it by the
  measured optimism over 0.95, the early derate that the level above
  applies. The margins are listed in each library's ``comment``.
- The comparison is run again on the corrected views and must pass before
  the views stage ends.
- At the top both checks compare with flat timing of both levels as well
  as with the top's own STA, and the margins cover the larger difference.
  Against its own STA alone, R20's corrected top view was still up to
  11.6 ps optimistic on ``fft_tdata`` setup at SS against flat timing; with
  both references the SS view passes, with 39.0 ps of setup margin on
  ``fft_tdata`` (R20 record, section "Views against flat timing").

A Liberty cell with two ``rising_edge`` groups between the same pins was
tried first: OpenSTA reads it without a warning and times both sides with
the first group, so the early arc has to live in its own library. Read the
``_min.lib`` of each corner with ``read_liberty -corner CORNER -min``, as
the top's flow does. The sign-off command reads one Liberty per corner and
so times the top's hold through the partitions with the late table,
derated early. Flat timing of both levels covers those paths.

The partition's LEF puts the streams on M4 (inputs west, outputs east) and
its control, test and spare ports on M5 along the edge that faces the spine.
Its supply pins are the M5 straps. It obstructs M1 to M5, so the top routes
over it on M6 and M7 only. The global router halves M6 over a block whose
abstract obstructs M5, so the top's flow reads a copy of the LEF without the
M5 obstruction and places routing blockages on M5 over each partition
instead.

The chip reads ``rim_top`` in the same way. Its Liberty times the top's own
paths and the partitions through their models, so it leaves out paths inside
a partition. Flat timing of both levels needs the partition's netlist and
SPEF read once for each instance (``u_part0`` to ``u_part7``).

Power pins and bump plan
------------------------

The supply pins are ``VDD`` and ``VSS``, 94 and 95 M9 straps, 2.0 um wide,
1.0 um apart, a pair every 6.25 um, running north to south over the full
height. The block expects flip-chip bumps on them:

- VDD: 60 bumps in 12 columns 50 um apart, each on the VDD strap nearest its
  column, 50 um apart along it.
- VSS: 48 bumps in 12 columns, offset from VDD by half a pitch both ways.
- Each bump feeds its strap at three points, 6 um apart, under its pad.

The bump places are in ``signoff/rim_top.bumps.toml``, which
``scripts/bump_sources.tcl`` writes from the top's power grid. Static IR drop
is 2% per rail, of which 1.5% is the top's and 0.5% the partition's, with
3 mW per SRAM. The partition measured 0.44% on each rail (R13).
The top, on the grid of R15 with each partition drawing its own 26.93 mW,
measured 0.79% (VDD) and 1.00% (VSS), 1.24% and 1.44% with the
partition's 0.44% (R15). The grid and
its derivation are in the *Jhumar-RIM specification*, section "Power".

Scan chains and test mode
-------------------------

Every flop is a scan flop, and each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 31 (``4p`` to ``4p+3`` in ``u_partp``)
     - ``clk``
     - 856, 857, 858, 857
   * - 32 to 34 (top)
     - ``clk``
     - 730, 731, 731
   * - 35 (top)
     - ``hclk``
     - 367

Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1.
``test_mode`` opens every clock gate and holds the synchronized resets off. In
functional use both must be 0. The scan flop has only an inverted output, so
a chain delivers the bit shifted in inverted when its length is odd. The
shift simulation passed through every chain on the routed netlists of both
levels (R11).

Spare cells
-----------

A spare group is two NAND2, two NOR2, two INV, one BUF, one AO22, one scan
flop and a tie-high and tie-low pair, with inputs tied and outputs floating.
The spare maps of the A0 databases (partition R13, top R16) and of B0
(partition on R13, top on R16) give:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Used in A0
     - Used in B0
     - Flops on ``clk`` / ``hclk`` leaves
   * - ``rim_partition``
     - 195
     - 2,145
     - 0
     - 12, in 8 groups
     - 195 / 0
   * - ``rim_top``
     - 140
     - 1,540
     - 0
     - 25, in 9 groups
     - 128 / 12

``scripts/spare_map.tcl`` writes the map from any routed database. A cell
counts as used when an input has left its group's tie nets or its output has
a load. A spare flop's output may feed its scan chain without counting. Every
spare but the flop is ``dont_touch``, so an ECO must clear that attribute on
the cells and tie nets it takes.

The next stepping, B0
---------------------

B0 is a metal-only respin. It adds two functions on the spare cells, as
*Jhumar-RIM specification*, section "B0 hooks", prepares:

- A resource block whose stored update count is below two passes through
  uncancelled. The OR of the count bits of the store's current word is taken
  at S2 and registered into the subtract enable, in every partition.
- A sticky saturation flag, set when any partition's subtractor clips, read
  and cleared through STATUS bit 2 (reserved and read as 0 in A0). The clip
  condition reaches the top through the partitions' spare outputs.

No instance is added, removed, moved or resized, so B0 keeps A0's outline,
pins and placements. Its GDS must match A0 on every layer below M1 and on the
threshold implants. ``scripts/base_layer_xor.py`` checks that from the two
GDS files and fails on any difference. The chip team gets a new GDS, netlist,
Liberty and SPEF, built into ``build/b0/<level>/handoff/`` by the same rule:

.. code-block:: sh

   make BLOCK=rim_partition BUILD=build/b0/rim_partition handoff
   make BLOCK=rim_top BUILD=build/b0/rim_top PART=build/b0/rim_partition handoff

The partition's B0 is signed off on R13's partition (SIGNOFF PASS, base-layer
XOR clean). The top's B0 on R14's top took 25 spare cells (5 flops) and was
XOR clean against A0; its sign-off passed 27 checks, with hold +3.6 ps at
FF, and failed on R14's IR drop (R14). On R16's top the B0 ECO takes
the same 25 spare cells (5 flops), rewires 57 nets and routes 3 more again,
with 0 router violations, and the base-layer XOR against R16's A0 is clean
at both levels (top 300,945,844 shapes). Its sign-off ends SIGNOFF PASS
(29 checks, setup +21.6 ps at SS, hold +9.4 ps at FF, static IR drop 0.81%
and 1.01%, no placement, base-layer, pin or outline change against A0).

Open misses
-----------

No check misses on the R16, R17 and R18 databases, so ``signoff/pending`` has been removed; the misses of later runs are listed below. The
*Jhumar-RIM* README, section "What is open", lists what is still to run.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Best figure
     - Cause
   * - partition
     - Mutant survivors (gate window count bit 0, reset of the RB's
       captured mode)
     - 30 of 30, 18 of 20 in control (passes, R22)
     - Change no port (verification plan, section "Mutants"), and the
       command does not prove them equivalent
   * - top
     - Hold through the partitions' outputs at sign-off
     - The main views' clock-to-output, derated early, is up to 29 ps later
       than the partition's earliest paths at SS (R19)
     - The command reads one Liberty file per corner, so the early twins
       are not read there; flat timing of both levels times these paths
   * - top
     - B0 on a top of release 1.1's flow
     - R20's B0 failed sign-off on slew, 0.3644 ns at SS against 0.32 at a
       synchronizer D pin; routed with ``b814b85`` outside ``make``, 52.0 ps
       there and no slew violation at SS (R20), not signed off. R30's B0 on
       the mended RTL took 26 spare cells (5 flops), one of them such a
       buffer, and was stopped in its detailed route
     - A spare inverter drove a D pin 160 um away; new B0 nets over 120 um
       now get a spare buffer
   * - top
     - Flat timing of R21 (fenced clock leaves of 32)
     - func setup -1.0 ps at SS on ``bw_in_valid`` into bus stage 0's clock
       gate enable; +3.1 ps at sign-off (R21)
     - The ECO stopped with +6.1 ps on that path in its own timing, which
       differs from flat timing by 7.1 ps there; since ``7f0b23a`` its last
       round adds 10 ps of setup margin on the top's own paths, which R30's
       top ran with (+16.1 ps with the margins), and flat timing has not
       run on R30
