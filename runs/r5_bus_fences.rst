R6: bus stages and control logic fenced at the top
==================================================

In R3 the placer spread the three bus stages along the horizontal spine, and
``u_bus_stage2`` ended 0.2 ps from the ``bw_out_*`` budget. R6 holds every
unit in the channel that the plan gives it. The top's floorplan now creates
one exclusive region and group per fence and adds to it every cell whose
instance path starts with the unit's name:

.. list-table::
   :header-rows: 1

   * - Fence
     - Units
     - Box
   * - ``fence_u_bus_stage0``
     - ``u_bus_stage0``
     - channel 1, 5 um wide and centred, north and south of the spine
   * - ``fence_u_bus_stage1``
     - ``u_bus_stage1``
     - central channel, 5 um wide and centred, south of the spine
   * - ``fence_u_bus_stage2``
     - ``u_bus_stage2``
     - channel 3, as stage 0
   * - ``fence_control``
     - ``u_regs``, ``u_cfg_cdc``, ``u_sts_cdc``, ``u_slot_timer``,
       ``u_seed_gen``, ``u_reset_sync``
     - central channel north of the spine, 6.7 um wide, and the die margin
       from 25 um west to 35 um east of the channel

Cells outside a group may not stand inside any fence, in global placement
(every region is a hole for the others) and in legalisation. Repair buffers
join no group. Every fence therefore leaves rows free on both sides of it
and at the spine crossings, and the spare groups keep out of the fences.
``check_floorplan.tcl`` now checks that each unit's registers lie in its
channel (and north of the spine, or in the north die margin, for the control
logic). On the R3 database it fails with five faults::

    FAIL: units, 5: u_bus_stage0 has 504 of 514 registers outside channel 1 (any);
    u_bus_stage1 has 455 of 514 registers outside channel 2 (any); u_bus_stage2 has
    354 of 514 registers outside channel 3 (any); u_sts_cdc has 1 of 104 registers
    outside channel 2 (north); u_seed_gen has 61 of 321 registers outside channel 2 (north)

Trials
------

The control logic needs about 575 um2 at global placement, and a fence
with room beside it in the central channel alone is 760 um2. Each attempt
was placed from the same netlist and partition abstract.

.. list-table::
   :header-rows: 1

   * - Control fence
     - Density
     - Result
   * - Whole channel width, north of the spine
     - 0.55
     - ``DPL-0036`` on 77 wire and repair buffers over ``u_part1`` and
       ``u_part2``, which found no free row within 27 um
   * - 7.2 um of the channel
     - 0.75
     - the control region diverged in global placement (overflow 0.63 at
       iteration 540, 0.89 at 1,040), stopped
   * - 7.2 um and the die margin 45 um west to 20 um east
     - 0.65
     - placed, but the spare tile (13, 12) lay wholly inside the fence, and
       ``fft_tvalid[3]`` missed by 79 ps
   * - 6.7 um and the die margin 60 um west of the channel only
     - 0.70
     - ``DPL-0036`` on 23 wire buffers
   * - none (bus fences only)
     - 0.55
     - WNS -1.8 ps, but the crossings and the seed generator moved down to
       the spine crossing (72 of 270 ``u_cfg_cdc`` registers and 34 of 104
       ``u_sts_cdc`` registers south of the north end)
   * - 6.7 um and the margin 25 um west to 35 um east (kept)
     - 0.65
     - placed, all checks pass

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5, no fences
     - R6
   * - Top WNS on ``clk`` at SS (ps)
     - -32.7
     - -32.8
     - -69.1
   * - Top TNS (ps)
     - -70.2
     - -58.9
     - -78.5
   * - ``bw_in_*`` to stage 0, worst (ps)
     - +192.3
     - +195.8
     - +136.9
   * - Stage 2 to ``bw_out_*``, worst (ps)
     - +0.2
     - 0.0
     - +22.8
   * - Stage to stage, worst (ps)
     - +421.4
     - +472.2
     - +586.7
   * - ``fft_tvalid[3]`` to ``u_part3/s_tvalid`` (ps)
     - -32.7
     - +0.7
     - -69.1
   * - ``fft_tuser[15]`` to ``u_part3/s_tuser[0]`` (ps)
     - -31.0
     - -32.8
     - -9.4
   * - Cells, SLVT share
     - 14,421, 4.3%
     - 14,449, 4.2%
     - 13,942, 4.3%
   * - Channels' utilisation
     - 10.9%
     - 10.9%
     - 11.4%
   * - Spares
     - 140 groups, 7.54%, 100% of 140 tiles
     - 140 groups, 7.53%, 100% of 140 tiles
     - 140 groups, 7.16%, 100% of 140 tiles

The bus rows were read with the new partition abstract at all three
columns, which no path of the bus enters. The bus now meets both 550 ps budgets with room,
and the stages' registers lie in their channels (``rim_top.6_dpl.png``).

The stream paths pay for the control fence. ``u_part3``'s ``s_tvalid`` pin
is at the north end of its west edge, and its repeaters ran along the north
die margin, which the control fence now blocks between x = 265 and 337 um::

    instance                         cell       x, y (um)       arrival (ps)
    fft_tvalid[3]_port_buffer12099   BUFx2      (0.6, 211.1)    424.2
    wire3401                         BUFx12f    (0.6, 213.8)    442.2
    place10301                       BUFx24     (1.3, 219.8)    466.2
    place10300                       BUFx6f     (2.4, 220.9)    489.7
    wire13135                        BUFx16f    (72.2, 246.5)   554.2
    place10299                       BUFx6f     (207.7, 246.5)  648.6
    u_part3/s_tvalid                 partition  west edge       790.8, slack -69.1

The placement of R6 is a measured result, not a closed one. The plan puts
both the control logic and the crossing repeaters of the north streams at the
north end of the central channel, and the channel holds only one of them. The
measured way out is to let the control logic sit at the spine crossing
(trial "none" above), which the plan would have to allow, or to reserve repeater
rows for the north streams in the die margin and move the AHB fence part west.

``make place BLOCK=rim_top`` took 6.1 minutes from the partition abstract, on
cores shared with the partition's global route.

R6b: bus fences only (kept)
---------------------------

We took the first way out. The control fence is gone, the bus stages keep
theirs, the top's placement density is back at 0.55, and the plan now places
the register file, crossings, slot timer and seed generator around the
central channel's crossing with the spine, where the context fan-out starts.
``check_floorplan.tcl`` holds those units to the central channel, the spine
within 60 um of the crossing, or the north die margin by the AHB pins. It
passes on this database and still fails on the R3 database with the bus
stages spread (4 faults).

``make place BLOCK=rim_top THREADS=8`` on 2026-12-22 at 17:00 UTC, from the
same partition abstract, took 3.2 minutes::

    worst slack max -1.8
    tns max -1.8
    worst slack min 15.2

The worst ``hclk`` path is ``u_regs/read_sel[10]`` to ``ahb_hrdata[12]`` with
407 ps of slack. Cells 12,718, SLVT 4.4%, 140 spare groups (8.06%) over all
140 tiles, utilisation of the channels 10.3%.
