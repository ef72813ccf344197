R13: the top routed, the partition signed off
=============================================

R12 left three classes open: the top's detailed routing did not converge
(36 rectangle-only markers on M4 and M5 after 57 iterations), the partition
missed hold in shift on its stream inputs, and 16 pins of the partition broke
the clock or data slew limit. R13 is one rebuild of both levels from the
sources, on a fresh machine, with the fixes below. The flow's inputs are
those of ``fd5c515``; later commits change the bench, the B0 tooling and the
documents only.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top's clock trunk and H-tree nets keep double spacing but take
       the normal width (``fd5c515``)
     - R12's 36 markers were all of the rectangle-only rule on M4 and M5,
       the layers of the trunk's double-width rule. A wide wire that ends
       on a narrow pin or via makes a shape that is no rectangle, and the
       router cannot clear it
   * - After each level's tree, every spare flop moves to the leaf whose
       buffer is nearest, among the leaves behind the same clock gate or
       port (``fd5c515``)
     - 7 spare-flop clock pins of the partition at up to 68.1 ps at TT, at
       the far ends of long leaves
   * - The ECO's electrical repair keeps a 10% slew margin (``fd5c515``)
     - 9 pins of ``u_recon`` at 0.3285 ns against 0.32 ns at FF after the
       ECO's new routes
   * - ``shift.sdc`` gives the ``s_*`` inputs the 50 ps minimum that
       ``func.sdc`` has (``a67dd4e``)
     - Hold in shift -30.9 ps on 38 inputs: the flow repairs hold in func
       only
   * - The detailed router writes its markers every five iterations
     - To see where a run that does not converge is stuck

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps), R12
     - Setup (ps), R13
     - Hold (ps), R12
     - Hold (ps), R13
     - Notes, R13
   * - Detailed placement
     - +0.4
     - +0.4
     -
     -
     -
   * - Clock tree
     - -1.4
     - -1.0
     - +7.4
     - +9.0
     - 42 of 195 spare flops moved to a nearer leaf, 1,968 hold buffers
   * - Global route
     - -24.2
     - -23.7
     - +7.5
     - +2.6
     - 0 congested edges, 701 s
   * - Detailed route
     -
     -
     -
     -
     - 0 violations, 1,364 s
   * - ECO, extracted
     - +12.1
     - +1.0
     - +2.0
     - +1.7
     - 180 cells added, 6 slew repairs, 0 violations, 1,534 s

``signoff run --record`` on the ECO database::

    SIGNOFF PASS rim_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.000975 ns (at least 0), u_store/current[20]$_DFFE_PP_/QN to u_recon/u_rot/aim_bre_hi[17]$_DFF_P_/D
    slack hold/func/FF pass 0.001684 ns (at least 0), u_frame/flow_cnt[5]$_SDFF_PP0_/QN to u_store/g_macro[0].u_sram/u_ram/addr_in[5]
    slack hold/shift/SS pass 0.004398 ns (at least 0), u_corr/wb_word[59]$_SDFF_PP1_/QN to u_store/wr_data[59]$_DFFE_PP_/SI
    clocks slew/func/TT pass 59.872 ps (at most 60), u_store/wr_data[56]$_DFFE_PP_/CLK; 0 of 3459 pins over
    clocks port_skew/func/SS/clk pass 0.016977 ns (at most 0.05), u_frame/tlast_p[7]$_SDFF_PP0_/CLK at 0.2157, mean 0.2327
    electrical slew/func/FF pass 0 pins over; worst u_recon/u_rot/_10696_/A 0.223 ns (at most 0.32)
    ir drop/VDD pass 0.44159 % (at most 0.5), 2.78 mV at clkbuf_3_1_0_clk_regs (49.464, 21.33)
    drc: 16366 markers lie in 12 rules that stock blocks break too, and are not judged

The first sign-off run of the same database failed only on the three
pending rows that R12 had left (slack, clocks, electrical), because nothing
failed under them any more. The rows were removed and the run repeated.
Power is 26.93 mW on the workload, coverage 98.0% of lines and 96.0% of
branches, mutants 29 of 30 and 19 of 20 in control, gate-level simulation 22
of 22.

Weaknesses left in the partition:

- The worst clock pin is 59.87 ps at TT against 60 ps
  (``u_store/wr_data[56]``, a store register far from its leaf buffer).
  It passes, but with no room for a later ECO that loads that leaf.
- Setup +1.0 ps and hold +1.7 ps are thin margins. The ECO's extracted
  figures and sign-off's agree to within 0.1 ps.
- In shift, the worst hold is now on an ordinary scan path (+4.4 ps SS).

The top's detailed route
------------------------

With the trunk at normal width, the router's markers per iteration fell as
follows (R12, the same floorplan and double-width trunk, in brackets)::

    iteration   0      1      2     3   4   5
    markers     8,496  1,636  1,293  3   3   0      (R12: 36 after 57)

It ended with 0 violations in 3,208 s on 8 threads, beside the partition's
sign-off. The change is the only one at the top between R12 and R13 that
touches routing, apart from the partition's new views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps), R12
     - Setup (ps), R13
     - Hold (ps), R12
     - Hold (ps), R13
     - Notes, R13
   * - Detailed placement
     - +1.0
     - +1.3
     -
     -
     -
   * - Clock tree
     - -20.9
     - -15.7
     - +9.9
     - +9.7
     - TNS -33.1 ps, 1,403 hold buffers, 11 of 140 spare flops moved
   * - Global route
     - +0.2
     - -4.8
     - +9.6
     - +9.1
     - TNS -4.8 ps, 0 congested edges, 1,185 s
   * - Detailed route
     - 36 violations
     - 0 violations
     -
     -
     - 3,208 s
   * - ECO, extracted, before repair
     -
     - +11.9
     -
     - -26.7 (FF)
     - 175 slew violations
   * - ECO, extracted, after routing again
     -
     - +3.5
     -
     - -3.0 (FF)
     - 451 cells added, 72 resized, 0 router violations, 3,208 s

Sign-off of the top
-------------------

``signoff run --record`` on the top's ECO database, with the partition's
routed views::

    SIGNOFF FAIL rim_top (not signed off): 19 passed; failed: macros, power, ir, drc, parasitics, clocks; open: slack, electrical, levels
    slack hold/func/FF: -0.004145 ns (at least 0), bw_in_data[260] to u_bus_stage0/out_data[260]$_DFF_P_/D; 9 of 6267 endpoints miss, by 0.02653 ns in all
    electrical slew/func/SS: 76 pins over; worst output10091/A 0.4224 ns (at most 0.32), u_seed_gen/_1337_/Y 0.4169 ns (at most 0.32)
    macros lef/rim_partition: 1 differences from the LEF that the layout was made with: the obstructions on M5
    levels rim_partition: no run of its own has judged this GDS

Of the six failed checks, five failed only because the R11 rows under which
they had been open no longer had anything to cover: parasitics (the port
buffers without brackets now match the extracted parasitics), clocks, power,
IR and DRC. Those rows are removed. The sixth, macros, compared the
partition's abstract with its M5 obstruction against the copy without it
that the top is laid out with. The configuration now names that copy, and
``signoff run --only macros`` on the same database passes (7 of 7).

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R13
   * - Setup at SS
     - -316.1 ps
     - +7.2 ps
   * - Hold at FF
     - -34.5 ps
     - -4.1 ps (9 endpoints, ``bw_in_data`` into bus stage 0)
   * - Pins over the slew limit at SS
     - 583, worst 0.74 ns
     - 76, worst 0.4224 ns
   * - Clock-pin slew at TT
     - 110.9 ps, 29 pins over
     - 54.1 ps, none over
   * - Port-register skew at SS
     - 58.1 ps
     - 26.6 ps (``clk``), 8.5 ps (``hclk``)
   * - DRC
     - 316 V1.S.3
     - clean (201,475 markers in 21 rules that stock blocks break too)
   * - Power, IR drop
     - not run
     - 11.71 mW, VDD 1.42%, VSS 0.88% (at most 1.5%)
   * - Wire length
     - 764,487 um
     - 632,690 um

Bench, coverage (98.4% of lines, 97.0% of branches), mutants (28 of 30, 17
of 20 in control), gate-level simulation, equivalence, rtl, LVS, crossings
and routing pass. The levels check fails because the partition's GDS was
written again after the partition's sign-off (below), so no run of the
partition has judged that file, although its size is the same.

The hold miss and the slew misses have one cause: the ECO repairs on the
routed database (hold to +10 ps, 175 slew misses with a 10% margin) and then
routes every net again, and the new routes differ. The ECO's own extraction
after routing read -3.0 ps of hold. An incremental route of the changed nets
only, as the B0 ECO does, would keep the repaired figures; it was not tried
in this run.

Flat timing and the own scripts
-------------------------------

``make own-checks`` on R13 (``scripts/flat_timing.tcl`` reads both levels'
routed netlists and sign-off's SPEF, the partition's once per instance)::

    mode   corner  setup_wns    setup_tns  setup_n   hold_wns     hold_tns   hold_n
    func   SS           6.1*          0.0        0       1.9           0.0        0
    func   FF         127.9           0.0        0       1.5*          0.0        0
    shift  SS         174.1*          0.0        0      11.9           0.0        0
    shift  FF         455.4           0.0        0       1.7*          0.0        0
    FLAT-TIMING MET

Flat setup of the stream inputs into each partition at SS, from the west
column to the east: ``u_part0`` +260.4, ``u_part1`` +133.2, ``u_part2``
+90.6, ``u_part3`` +65.5 ps in the north row, ``u_part4`` +270.6,
``u_part5`` +139.4, ``u_part6`` +61.8, ``u_part7`` +13.4 ps in the south
row (R11: -481.7 ps into ``u_part3``). Flat hold is +1.5 ps at FF on the same
bus input that misses by 4.1 ps in the top's own sign-off. The two timers
differ by 5.6 ps on this path, and the difference is not explained yet.

The IR figures of this run are withdrawn (R14): the top's run counted no
power for the partitions, and with each partition at its own 26.93 mW the
same database reads 3.60% and 3.41% (``r14_top_eco.rst``). The IR sum
(``scripts/ir_sum.tcl``) as it was run then::

    VDD: top 1.418% + partition 0.442% = 1.860% (at most 2.0%) met
    VSS: top 0.882% + partition 0.442% = 1.324% (at most 2.0%) met
    IR-SUM MET

SLVT 17.0% (partition) and 4.5% (top), utilisation 55.0% (partition), spares
3.40% over 40 of 40 tiles (partition) and 6.60% over 140 of 140 tiles (top),
floorplan and B0 hooks, scan shift at both levels and the four-state run
pass. The clock report gives 282.8 ps of spread at SS over the top's 2,190
``clk`` sinks (230.7 to 513.6 ps), which flat timing affords.

B0 sign-off of the partition
----------------------------

``signoff run --record signoff/rim_partition.b0.toml``::

    SIGNOFF PASS rim_partition.b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with frozen (placement, base layers, pins, outline, ports), equivalence with
the patched RTL, the patched bench and model, setup +1.0 ps and hold +1.7 ps,
power 27.42 mW.

What was not run
----------------

- The top's B0 ECO, its B0 sign-off and its base-layer XOR: the A0 top was
  routed too late in the session. ``eco/b0_eco.tcl`` now routes again after a
  DRT-1231 stop, and the B0 top configuration names the new flops for its
  crossing entries, but neither has run.
- The top's full sign-off with the routing copy of the abstract named and
  the partition's GDS as written now. The partition's own sign-off on that
  GDS was repeated at the end (``--out build/signoff/rim_partition.r13b``):
  SIGNOFF PASS, 27 checks, the same figures.
- ``make handoff`` and the spare maps on R13's databases.

CI
--

``.ci/run`` on a clean clone of ``153f89e`` (00:46 to 01:21 UTC) passed in
35.2 minutes, rc 0, beside the top's ECO and the partition's B0 sign-off,
and on a clean clone of ``1e9996b`` (02:41 to 03:10 UTC) in 29.4 minutes,
rc 0, beside the partition's repeated sign-off.

GDS merge of the top
--------------------

The top's first merge stopped::

    ERROR: RuntimeError: Duplicate MACRO name: rim_partition (inside MACRO) (line=8, cell=, file=rim_partition.routing.lef) in Layout.read

KLayout's DEF reader loads every LEF in the DEF's folder, and that folder
holds the top's routing copy of the partition abstract (without its M5
obstruction, R12). ``flow/gds.sh`` now reads a hard link of the DEF in a
folder of its own. The first version of that fix left the technology's LEF
paths counting from the build folder, and the partition's GDS came out at
52.1 MB instead of 68.6 MB with ``Cannot determine routing layers for via``
in the log: every via of the DEF was lost, with warnings only. The paths now
count from the new folder, the merge fails on that warning, and the
partition's GDS came out at 68,604,080 bytes again, the size of the one that
sign-off had passed.

B0 on R13's partition
---------------------

``make b0-eco-partition`` on R13's routed partition, unchanged since R12:
12 spare cells (one flop), 33 nets rewired, 2 other nets rerouted, 0 router
violations after four passes (89, 10, 6, 0), 1,739 s on three threads.
The taps found by query were the same registers as on R11's database, with
different spares (``build/b0/rim_partition/reports/b0_spares.tsv``).

.. list-table::
   :header-rows: 1

   * - Signal
     - Cell
     - Spare
     - Distance to inputs (um)
   * - ``held_57_58``
     - NAND2
     - ``spare_04_03_0_nand2_0``
     - 3.3, 4.0
   * - ``held_59_60``
     - NAND2
     - ``spare_04_03_3_nand2_1``
     - 33.7, 12.4
   * - ``held_61_62``
     - NAND2
     - ``spare_05_04_1_nand2_0``
     - 2.0, 1.4
   * - ``held_63``
     - INV
     - ``spare_05_04_1_inv_1``
     - 1.0
   * - ``held_low_57_60``
     - NOR2
     - ``spare_04_03_2_nor2_0``
     - 12.6, 5.2
   * - ``held_low_61_63``
     - NOR2
     - ``spare_05_04_1_nor2_0``
     - 1.6, 2.1
   * - ``sub_on_n``
     - AO22
     - ``spare_05_03_1_ao22``
     - 30.6, 20.7, 11.0
   * - ``flag_in_buffered``
     - BUF
     - ``spare_05_00_0_buf``
     - 9.6
   * - ``clip_flag``
     - scan flop
     - ``spare_05_01_2_flop``
     - on ``clk``
   * - ``clip_or_chain_n``
     - NOR2
     - ``spare_05_01_2_nor2_1``
     - 38.2, 24.8
   * - ``clip_flag_next``
     - NOR2
     - ``spare_04_00_6_nor2_0``
     - 29.3, 31.3
   * - ``clip_flag`` (inverted)
     - INV
     - ``spare_05_01_2_inv_1``
     - 1.1

The base-layer XOR of B0's GDS against A0's (``scripts/base_layer_xor.py``)
is clean: 31 layers under M1, 16,617,448 shapes, no difference.

The first B0 sign-off failed on configuration, not on the design: the B0
file still had the old ``s_*`` window (0 to 0.70 ns, so sdc failed on the
0.05 to 0.82 ns of today's SDC), the patched model and cases had not been
built, and the bench patch no longer applied after ``gains177`` joined the
bench. All three were fixed (``c7159d0``, ``927faa2``) and the run repeated.
