R9: top on the routed partition views, clock trunk and H-tree, global route stopped
===================================================================================

``make BLOCK=rim_top PARTITION_VIEWS=final final`` (8 threads), 2026-12-22
from 21:12 UTC, on the partition views of R8. It is the first run of the
top's own clock tree. Global routing did not converge and was stopped, so the
top has no detailed route, GDS or hand-off views yet.

Placement
---------

With the routed partition views (clock latency inside the arcs), detailed
placement ends at -25.2 ps WNS and -86.6 ps TNS at SS with ideal clocks. The
scan stitching stage built chain 32 to 34 on ``clk`` (728, 730 and 730 flops)
and chain 35 on ``hclk`` (371 flops), with 22 synchronizer pairs kept
together. The scan shift simulation passed on all 36 chains of the placed
netlists of both levels (the top's, with the partitions' netlist, in
Verilator).

Clock tree
----------

``flow/rim_top/cts.tcl`` places the trunk and the H-tree itself and leaves
the top's registers and the gated nets to the tree builder:

.. code-block:: text

    clock tree: columns 72.636 221.772 370.956 520.092, spine at 124.76 um, clk pin at 296.70 um
    clock balance: partitions' registers at 482.0 ps, top's at 455.3 ps
    clock balance: partitions' registers at 482.0 ps, top's at 471.9 ps
    clock balance: partitions' registers at 482.0 ps, top's at 488.4 ps
    clock balance: 7 delay buffers

The partitions' pins arrive at 294.3 ps at SS (trunk, two arms and a tap of
BUFx12f, every pin behind the same ten buffers), and the partition adds
187.7 ps of its own (R8's views). Seven BUFx4f ahead of the register branch
bring the top's registers to 488.4 ps, within 7 ps of the partitions'. An
earlier trial on the placed abstract showed why the routed views are needed:
there the partition's clock pin carried the whole unbuffered flop load
(1,483 fF) and the taps read 1.2 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed placement
     - Clock tree
   * - Setup WNS, TNS at SS (ps)
     - -25.2, -86.6
     - -130.7, -1,860.2
   * - Hold at FF (ps)
     - not run
     - +9.2 (1,815 hold buffers)
   * - Mean clock arrival at SS, FF (ps)
     - ideal
     - 502.5, 299.3
   * - Cell area of the top's own cells (um2)
     - 2,089
     - 2,296 (+9.9%)

``scripts/clock_report.tcl`` on the clock-tree database (wires estimated,
clock wires on M5) reads the registers' latency and skew:

.. code-block:: text

    clock  corner    sinks    min_ps   mean_ps    max_ps   skew_ps
    clk    SS         2187     449.1     502.5     626.9     177.8
    clk    FF         2187     257.4     299.3     407.4     150.0
    hclk   SS          372     182.7     218.8     256.1      73.4
    hclk   FF          372     102.9     124.5     160.8      57.9

The mean sits on the partitions' insertion as intended, but the spread of
178 ps on ``clk`` is wide. The bus stages' gated branches, 512 flops each in
a 5 um strip the height of the die, are the likely cause, and they are the
next thing to look at in the tree.

After the tree the worst setup paths are the scan ports into the far
partitions, ``scan_in`` to ``u_part3/scan_in[2]`` at -130.7 ps in ``func``.
Those ports carry nothing in ``func``, because ``scan_en`` is held at 0 there
and every load of a ``scan_in`` port is a scan flop's SI pin. They are still
timed at 1 GHz against a 0.5 ns budget, and repair spent its effort on them.
The next pass gives them a setup false path in ``func`` with that proof as
its reason, and keeps their hold check.

The own checks on the clock-tree database: SLVT 7.8% of 15,128 cells,
channels 12.1% used, 140 spare groups at 6.67% of cell area covering all 140
tiles, every flop a scan flop on a chain.

Global route
------------

Global routing on M2 to M7 with a quarter of each layer held back had not
converged after an hour of extra iterations (``GRT-0102 Start extra
iteration 15/50``) and was stopped. A diagnostic run on the same database,
limited to two extra iterations and allowed to finish congested, wrote the
congestion report:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              678608        240400           35.43%             5 /  0 / 1159
    M4              569747        172760           30.32%             4 /  0 / 1462
    M6             1300004        538210           41.40%             2 /  0 / 7501
    M7             2431170         31453            1.29%             1 /  0 /  1
    Total          6252746       1209702           19.35%            12 /  5 / 10129

Almost all of the overflow is horizontal, and M6 is the only horizontal layer
over the partitions, whose abstracts block M1 to M5. Binned by position, the
overflow lies in the south row (5,045 of 10,129 between y = 40 and 80 um)
and over the middle columns (x = 160 to 440 um). Bus stage 1 is fenced into
the central channel south of the spine only, so every bus bit runs from
stage 0 (both rows of channel 1) down into the south row to stage 1 and
back out to stage 2 (both rows of channel 3). That puts about 1,024 bus nets
on the M6 tracks over ``u_part5`` and ``u_part6``, beside their own streams.
A further 3,180 of the overflow sits in cells with no horizontal capacity at
all, under the M6 supply straps.

The next pass splits stage 1 over both halves of the central channel, so the
bus keeps its rows, and rechecks the M6 strap pitch over the partitions. It
changes the floorplan of the top, so it goes through the design review
first.

Flat timing
-----------

``scripts/flat_timing.tcl`` linked the top's clock-tree netlist with eight
copies of the routed partition (the partition's SPEF from its sign-off run
once per instance, the top's wires estimated from placement), one corner a
session. It is a first measurement, not a sign-off figure, because the top
has no routed wires:

.. code-block:: text

    mode   corner  setup_wns    setup_tns  setup_n   hold_wns     hold_tns   hold_n
    func   SS        -174.5*     -45434.6      558     -23.7       -5071.6      585
    func   FF         -42.4       -2238.6       98     -77.0*     -16721.9      611
    shift  SS          33.9*          0.0        0     -26.3         -47.1        5
    shift  FF         358.8           0.0        0     -42.7*       -547.0       49
    FLAT-TIMING MISSED: func setup at SS -174.5 ps, func hold at FF -77.0 ps, shift hold at FF -42.7 ps

Design-review finding DR-10 shows up plainly. The stream inputs into the far
columns miss at SS: ``u_part2`` -74.6 ps, ``u_part3`` -163.8 ps, ``u_part6``
-71.5 ps and ``u_part7`` -174.5 ps, while the near columns keep 69 to 218 ps.
The worst endpoints are again the SOS context latch (``sym_x2[28]``) and
``s0_data``. The top's own timing, which sees the partition through its
Liberty view, read only -25.2 ps at placement, so the view and the flat
netlist disagree by over 100 ps on these paths. That disagreement is the
first thing to explain in the next pass. The worst hold paths are the bus
input ``bw_in_valid`` into stage 0 (-77.0 ps at FF) and a bus flop into a
spare flop's SI, which the top's own hold repair had passed.

Sign-off
--------

``signoff run signoff/rim_top.toml -D top_stage=7_cts`` ran on the
clock-tree database, since no routed one exists. Routing, parasitics, timing
with extracted wires, power, IR drop, DRC and LVS cannot pass on it and are
listed in ``signoff/pending``.

.. code-block:: text

    SIGNOFF FAIL rim_top (not signed off): 15 passed; failed: routing, power, ir, drc, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels

Lock, grid, placement, macros, size, design, structure (with the unused AHB
bits listed under ``[[allow]]``), crossings, equivalence, bench, gatesim,
coverage, mutants, rtl and goals passed. The failures are the checks that need
wires or a GDS, and ``levels``, because the partition's own run is
``SIGNOFF FAIL``. This run recorded the top's figures in
``runs/signoff.csv``, and its pending rows were added after it.

