R14: the top's ECO routes only what it changes
==============================================

R13 left the top with two misses, both made by its ECO. The ECO repaired
setup, hold and slew on the parasitics extracted from the routed database
(hold +10.0 ps at FF with the changed nets estimated), then removed every
signal wire and routed the whole level again. The new routes differed, and
sign-off found hold -4.1 ps at FF on 9 ``bw_in_data`` inputs and 76 pins over
the 0.32 ns slew limit. R14 starts from R13's routed top (``9_route``, flow
inputs of ``fd5c515``) and the unchanged R13 partition, and changes only the
ECO stage.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top's ECO keeps every wire that the repair does not change
       (``e25c60d``). The nets whose pins changed, or whose cells were
       added, resized or moved, lose their wires inside an incremental
       global route, and the detailed router routes them among the kept
       wires. A DRT-1231 stop clears that pin's net and routes again
     - The full re-route undid the repair (R13)
   * - The ECO extracts the routed database in a session of its own
       (``flow/extract.tcl``)
     - See the first trial below
   * - The ECO runs in rounds. While setup, hold or slew misses remain, the
       next round reads the saved database in a new session, extracts it and
       repairs again. The top takes two rounds, the partition one
     - See the first round below
   * - The top's ECO keeps a 20% slew margin (the partition 10%)
     - New nets at the top run through the channels and are longer

The partition's ECO still routes every net again. Its R13 result passed
sign-off, and it was not rebuilt in R14.

First trial: the extraction rewrote the wires
---------------------------------------------

The first incremental run kept 14,284 of 15,014 routed nets, but the
detailed router's first pass ended with 410,621 violations and the run
stopped::

    Error: fft_tdata[30] 2 pin not visited #guides = 6
    Error: checkConnectivity break, net fft_tdata[30]
    Segmentation fault

1,315 nets were reported with pins their wires did not reach. The ECO had
extracted parasitics in the same session before it repaired, and the
extraction rewrites every wire in order. On R13's ``9_route`` the signal
wires held 652,043 entries before the extraction and 120,585 after it, so
the router met wires that no longer matched their pins and routed nearly
every net again. This is also the likely cause of the R11 trial that routed
every net again over the kept wires. The extraction now runs in a session of
its own on the saved database, and the ECO reads its SPEF.

Rounds on the top
-----------------

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Nets changed (wires removed)
     - Router violations by iteration
     - Other nets rerouted
     - After routing, extracted
   * - R13, full re-route
     - 451 cells added, 72 resized
     - 15,014 (every net)
     - 8,289, 1,468, 1,219, 1, 0
     - all
     - setup +3.5 ps SS, hold -3.0 ps FF; sign-off: hold -4.1 ps, 76
       slew pins
   * - R14 round 1
     - 270 slew misses within the margin (224 buffers, 109 resized),
       362 hold buffers; estimated setup +23.5 ps, hold +10.0 ps
     - 1,323 (730)
     - 6,989, 106, 72, 5, 5, 0
     - 47
     - setup +13.5 ps SS, hold -12.1 ps FF on 8 ``bw_in_data`` inputs
       of ``u_bus_stage0``, 6 slew pins (worst ``output9640/A``, 409.5 ps)
   * - R14 round 2
     - 71 slew misses within the margin (29 buffers, 7 resized), 42
       hold buffers; estimated setup +13.5 ps, hold +10.0 ps
     - 147 (76)
     - 1,370, 10, 10, 2, 2, 0
     - 5
     - setup +24.7 ps SS, hold +9.8 ps FF, 2 slew pins
       (``stream_repeater_u_part5_m_tvalid_3/A`` 360.8 ps,
       ``stream_repeater_u_part6_s_tvalid_2/A`` 346.5 ps)
   * - R14 round 3
     - 48 slew misses within the margin (3 buffers), the 2 pins over
       the limit buffered halfway, 1 hold buffer
     - 12 (6)
     - 200, 0
     - 0
     - setup +24.7 ps SS, hold +10.0 ps FF, no slew pin over

The rounds took 2,581 s, 2,167 s and 2,469 s, most of it in the detailed
router's first two passes, which visit the whole die even when few nets are
open. With the ECO at about two hours, the top's flow from synthesis to GDS
now takes about three and a half hours at 8 threads.

Round 1 ran as the ECO stage of ``make``, before the rounds existed.
Rounds 2 and 3 were started by hand, each with ``ECO_ROUND`` set, the same
script and the same 8 threads, on a copy of the database that the round
before had saved, as the stage now does by itself.

The first round's hold miss came from a net that it did not touch.
``net8985`` runs from the input buffer of ``bw_in_data[237]`` to
``u_bus_stage0``, and its wire was kept as it was. In the extraction of
``9_route`` it carried 28.7 fF, 15.6 fF of it coupling to one neighbour over a
long parallel run. That neighbour lost its wire in the ECO and took another
track, so the kept net fell to 12.8 fF and its path lost 38 ps: hold +26.0
ps as timed before routing, -12.1 ps after. The second round repairs such
misses on the new extraction, and changes ten times fewer nets, so its
neighbours move much less.

In the second round, ``repair_design`` reported every net repaired, but two
150 um hops between stream repeaters along the south die margin kept their
slew (360.8 and 346.5 ps at SS, the same as before the round). Their nets
were not changed at all. The last round now buffers each input pin that is
still over the limit halfway to its driver, and the top runs a third round
for these two pins.

Static IR drop at the top
-------------------------

The top's sign-off run fails on IR drop, which R13 passed::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5951 % (at most 1.5), 22.6 mV at u_part7 (521.508, 61.812)
            fail drop/VSS: 3.4051 % (at most 1.5), 21.5 mV at u_part0 (73.572, 189.344)

R13's database gives the same figures today (``signoff run --only ir`` with
``top_stage`` set to R13's ECO database: 3.5952% on VDD, 3.4054% on VSS), so
the layout did not change the drop. R13's run counted no power for the
partitions: its power check noted that "the power of rim_partition is only
what Liberty and power.macro_mw state". By then the partition's GDS had been
written again after its own sign-off. Once the partition's run on that GDS
passed, the top counts each partition at the 26.93 mW of that run, 227 mW in
all (1.52 W/mm2), and the drop is 3.60% on VDD at the partitions and 2.57% at
the top's own cells. R13's IR figures (1.42% and 0.88%, sum 1.86%) therefore
left the partitions out and are withdrawn.

To find where the drop sits, we ran OpenROAD's static analysis
(analyze_power_grid) by hand on sign-off's layout database, with that run's
instance powers and bump points, once for each group of layers set to 0.001
ohm a square or a cut. This is a diagnosis on VDD only, not a sign-off
figure.

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Worst drop
     - At the partitions
     - At the top's own cells
   * - none (as signed off)
     - 3.60%
     - 3.60%
     - 2.57%
   * - M9, V8
     - 2.48%
     -
     -
   * - M8, V7
     - 2.69%
     -
     -
   * - M7, V6
     - 1.77%
     -
     -
   * - M6, V5
     - 3.09%
     -
     -
   * - M5, V4
     - 1.44%
     - 0.84%
     - 1.44%
   * - M1 to M4, V1 to V3
     - 3.58%
     - 3.58%
     - 2.08%
   * - M1 to M5, V1 to V4
     - 0.80%
     - 0.80%
     - 0.60%

M5 carries most of the drop. Each partition's supply pins are its M5 straps,
0.12 um wide at a 2.976 um pitch (3.86 ohm/um), and its 42.7 mA reach them
from the top's M6 straps; the top's channel straps are the same M5 pattern.
M7 comes next. The grid at the top has to change: more and wider M5 in the
channels, M6 and M7 at a finer pitch over the partitions so that the current
enters the partition pins at more places, and wider M8 and M9. It is a change
to ``flow/rim_top/pdn.tcl``, so the top is rebuilt from its power grid; it
was not started in R14. How the command spreads a partition's current over
its pins was not examined.

Sign-off of the top
-------------------

``signoff run --record signoff/rim_top.toml`` on the third round's database,
views and GDS::

    SIGNOFF FAIL rim_top (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The pending rows of R13 (hold and slew) were removed before this run, since
a first start of it found nothing failing under them; the IR rows were added
after it, so the run reads FAIL rather than OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - R13
     - R14
   * - Setup, func, SS
     - +7.2 ps
     - +26.4 ps (``fft_tdata[243]`` to ``u_part7/s_tdata[19]``)
   * - Hold, func and shift, FF
     - -4.1 ps, 9 endpoints
     - +10.0 ps (``u_cfg_cdc`` to a scan input in ``u_slot_timer``);
       +16.3 ps at SS
   * - Slew, every corner
     - 76 pins over at SS, 0.4224 ns worst
     - none over, 0.2892 ns worst (``u_seed_gen``)
   * - Clock-pin slew at TT
     - 54.1 ps
     - 57.74 ps (``u_bus_stage2/out_data[128]``), none over 60 ps
   * - Port-register skew, ``clk``, SS
     - 26.6 ps
     - 23.8 ps
   * - DRC, LVS
     - clean, pass
     - clean (202,120 stock-class markers), pass
   * - Levels
     - fail (partition GDS written again)
     - pass, on the partition's run of that GDS
   * - Power
     - 11.71 mW, partitions not counted
     - 227.1 mW, of which 215.4 mW in the partitions
   * - Static IR drop
     - 1.42% and 0.88% (partitions not counted)
     - 3.60% and 3.41% against 1.5%
   * - Wire length
     - 632,690 um
     - 635,465 um
   * - Cell area
     - 2,320.3 um2
     - 2,362.7 um2

Bench, coverage (98.4% of lines, 97.0% of branches), mutants (28 of 30, 17
of 20 in control), gate-level simulation, equivalence, rtl, crossings,
routing, parasitics, SDC and the die-area goal (149,572 um2 against
150,200) pass.

Own scripts on A0
-----------------

``make own-checks`` on R14 (the partition's R13 database, the top's R14
database). Flat timing (``scripts/flat_timing.tcl``, both levels' routed
netlists and sign-off's SPEF, the partition's once per instance)::

    mode   corner  setup_wns    setup_tns  setup_n   hold_wns     hold_tns   hold_n
    func   SS           6.1*          0.0        0       4.4           0.0        0
    func   FF         170.3           0.0        0       1.7*          0.0        0
    shift  SS         174.7*          0.0        0       7.3           0.0        0
    shift  FF         455.5           0.0        0       1.7*          0.0        0
    FLAT-TIMING MET

Stream inputs at SS reach the partitions with +15.1 ps (``u_part7``) to
+272.9 ps (``u_part4``). The IR sum fails on the top's drop::

    VDD: top 3.595% + partition 0.442% = 4.037% (at most 2.0%) over
    VSS: top 3.405% + partition 0.442% = 3.847% (at most 2.0%) over
    IR-SUM FAIL

SLVT (17.0% and 4.4%), utilisation, spares (3.40% and 6.48%, every tile),
floorplan, B0 hooks, the scan shift at both levels and the four-state run
pass. The top's ``clk`` spreads 255.2 ps over 2,190 sinks at SS.

B0 of the top
-------------

``make b0-eco-top`` on R14's top, with the R13 partition's B0 views. The ECO
took 25 spare cells, 5 of them flops, rewired 57 nets and routed one more
again; the router ended at 0 violations (575, 15, 7, 0) with no DRT-1231
stop, in 3,011 s. The farthest input of a spare lies 125.6 um from it
(``build/b0/rim_top/reports/b0_spares.tsv``). The base-layer XOR against
A0's GDS is clean::

    rim_partition: BASE-LAYER XOR CLEAN: 31 layers, 16617448 shapes
    rim_top: BASE-LAYER XOR CLEAN: 31 layers, 300916646 shapes

``signoff run --record signoff/rim_top.b0.toml`` with the ECO's five flop
names::

    SIGNOFF FAIL rim_top.b0 (not signed off): 27 passed; failed: macros, ir; not applicable: lock, antenna, rebuilt, faults, record

The frozen check finds no change of placement, base layers, pins or
outline, equivalence with the patched RTL passes, and so do the patched
bench, crossings, DRC, LVS and timing: setup +26.3 ps at SS, hold +3.6 ps
at FF (+4.5 ps in shift), no slew pin over. IR drop is 3.66% (231.2 mW with
the B0 partitions). The macros check failed on configuration: the B0 top
names a routing copy of the partition abstract that no step wrote. The B0
ECO now writes it; the copy is the same file as A0's, and ``signoff run
--only macros`` then passes (7 of 7). The run started before the IR rows
were added to ``signoff/pending``, so it reads FAIL rather than OPEN.

The B0 sign-off began with an error (``-D b0_level_meta_16: [vars] has no
such entry``): the configuration had variables for two of the ECO's five
flops. It has all five now.

``make b0-own-checks`` on both B0 databases: spares left (partition 12 of
2,145 cells used in 8 groups, top 25 of 1,540 in 9 groups), the scan shift
through both B0 netlists and the four-state run on B0's RTL pass. Flat timing
of the B0 netlists meets (func setup +6.1 ps at SS, hold +1.7 ps at FF,
shift +174.1 ps and +1.7 ps). The IR sum fails as for A0 (VDD 4.10%, VSS
3.91%). ``make handoff`` wrote the four hand-off folders (A0 and B0 of both
levels) with their manifests and spare maps.

The ``--record`` rows that both top runs wrote in the run folder were lost
when that folder was reset before a pull. The rows of ``rim_top`` and
``rim_top.b0`` in ``runs/signoff.csv`` were copied from the recorded
figures of each run's ``report.json``, to six significant digits.

Not done in R14
---------------

- The top's power grid. It is the one failing check of A0 at both levels.
- The partition was not rebuilt, so its ECO still routes every net again.
- ``make signoff`` from a clean checkout. With the top's three ECO rounds,
  it is estimated at six and a half hours at 8 threads.
