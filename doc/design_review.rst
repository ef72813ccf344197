Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan followed later. The table keeps every fault that held,
with the fix that the specification now carries and the test or run that
covers it. Bench runs are named by their plusargs (*Verification plan*).
Rows from R3 on come from the project's own runs, and no separate review has
read them yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Flops reset synchronously while clock gates stayed closed in reset. A
       core reset between symbols left the shadows enabled, the store clear
       never ran, and gate enables and ``fft_tready`` stayed unknown.
     - high
     - Every gate enable includes its domain's reset and the store clear. A
       reset pulse lasts at least 8 cycles.
     - Four-state Icarus run; ``+test=core_reset``
   * - DR-2
     - With the store, correlator and tracker gated to the band, band start
       100 lost the first read and the last write-back, and start 177 wrote
       into the next antenna's addresses.
     - high
     - Window from one RB before the band until 40 cycles after its last
       beat. Pending writes carry their own address.
     - ``+test=band_edges`` (start 0, 100, 177)
   * - DR-3
     - One word register served rotator 2, the subtract stage and the
       write-back, so beats 9 to 11 of an RB used the next RB's word.
     - high
     - "current" at S2 for rotator 2 and the tracker, "held" from S6 for the
       subtract stage, write-back from "held" after the RB's last beat.
     - ``+test=converge`` (case ``adjacent``)
   * - DR-4
     - The configuration switched at the top's boundary while partitions
       latch at their own start of symbol, so a new band start reloaded a
       sequence stepped to the old one.
     - high
     - One context snapshot of every per-symbol field, latched whole at SOS
       with a symbol-number match.
     - ``+test=reconfig``
   * - DR-5
     - A toggle handshake for APPLY with one side reset alone made up or lost
       requests.
     - high
     - Four-phase level handshake idle at both reset values. ERROR for APPLY
       while busy or during a core reset.
     - ``+test=apply``, ``+test=core_reset``, ``+test=fabric_reset``
   * - DR-6
     - ``hresetn`` through a synchronizer lost the first transfer after
       reset. The bus valid flops on ``rst_n`` dropped bus beats.
     - high
     - ``hresetn`` is timed as an AHB input and resets the register file
       directly. The bus has no reset.
     - ``+test=fabric_reset``, ``+test=core_reset``, ``+test=bus``
   * - DR-7
     - The discriminator wraps at half a turn over 12 subcarriers, so the
       loop pulls in only about 1.39 us and a 10 us delay never locks.
     - high
     - DELAY preloads every slope at a flush and after a core reset. The loop
       removes the remainder.
     - ``+test=pullin``
   * - DR-8
     - The RB sum is ``12 sqrt(2) h`` and rebuilding with ``q`` gave a gain of
       24.
     - high
     - Write-back scales by 85/2048 (1/24 within 0.4%), residual by 1/12.
     - ``+test=converge`` (depth against the model)
   * - DR-9
     - The next stepping's bypass of counts below two fails every A0 test and
       has no test of its own.
     - high
     - The stepping's patch changes the model and the bench too, with runs
       for counts 0, 1 and 2, a clip per partition and the flag across the
       crossing.
     - B0 benches: ``+test=band_edges`` (cases ``count0`` and ``count177``,
       counts 0, 1 and 2) in both configurations, ``+test=saturation`` in
       ``rim_partition.b0`` and ``+test=flush_race_saturation`` in
       ``rim_top.b0``
   * - DR-10
     - A 0.62 ns ``s_*`` budget left the top 220 ps for 270 ps of wire to the
       far partition.
     - medium
     - ``s_*`` input 0.70 ns, S0 a bare register, repeaters in every channel.
     - Placed timing of the top; flat timing once routed. The first flat
       run (R9, top with estimated wires) still misses: -163.8 ps into
       ``u_part3`` and -174.5 ps into ``u_part7`` at SS, both ending in the
       SOS context latch. Flat timing of the routed block gives +8.8 ps
       (``u_part3``) to +270.0 ps on the stream inputs of every partition
       at SS (R16).
   * - DR-11
     - Spares at 3% at insertion fall to about 2.5% after the tree and repair.
     - medium
     - Spares sized at 3.7% at insertion and measured on the routed
       database.
     - Spare-share script at placement, then on the routed database:
       3.42% on the routed partition (R8), 6.67% on the top after its tree
       (R9)
   * - R2-1
     - The tracker removed a phase ramp that the stored channels already
       held, so after it started the reconstruction turned away from the
       estimates and cancellation fell apart until smoothing relearned them.
     - high
     - Acquisition per antenna after a flush works on the RB sums and writes
       nothing back. Tracking multiplies each RB sum by its conjugated stored
       channel first, so it follows only drift against the estimates. APPLY
       no longer reloads slopes.
     - ``+test=converge``, ``+test=pullin``
   * - R2-2
     - A flush or delay preload carried only in the context of a symbol
       without an uplink stream, or in one that a partition missed, was lost.
     - high
     - A flush sequence number in every context. A partition flushes between
       symbols whenever the number differs from its last.
     - ``+test=framing`` (context miss around a flush)
   * - R2-3
     - A fabric reset during APPLY could let the core load a half-reset
       holding register, and a core reset during BUSY let the core load a
       request after reset.
     - high
     - Holding register without reset behind a gate that only an accepted
       APPLY opens. The request is withdrawn on a core reset and the core
       must see it low before honouring another.
     - ``+test=core_reset``, ``+test=fabric_reset``
   * - R2-4
     - The 24-bit residual field could not hold a mean power of up to 2^31,
       so it wrapped and noise passed the tracker's power test.
     - medium
     - The field holds the mean divided by 256, rounded and saturated. The
       power test compares against the same scale.
     - Model test of the field's saturation; ``+test=converge``
   * - R2-5
     - An ERROR for APPLY, which is known only from write data, cannot leave
       in the first data-phase cycle at zero wait states.
     - medium
     - Every CTRL write has one wait state and answers from registered data.
       Other accesses keep zero wait states.
     - ``+test=apply``
   * - R3-1
     - With the register file, crossings, slot timer and seed generator fenced
       at the north end of the central channel, the north streams' repeaters
       lost their rows and ``fft_tvalid[3]`` to ``u_part3`` missed by 69 ps at
       placement.
     - medium
     - The control units sit around the central channel's crossing with the
       spine. Only the bus stages are fenced. The AHB paths keep over 400 ps of
       slack on ``hclk``.
     - Placement run R6 and ``scripts/check_floorplan.tcl``
   * - R9-1
     - With bus stage 1 fenced only south of the spine, every bus bit turns
       into the south row and back out, and about 1,024 bus nets share the M6
       tracks over ``u_part5`` and ``u_part6`` with their streams. The top's
       global route overflows by 10,129, 7,501 of it on M6.
     - high
     - Made. Stage 1 is fenced in both halves of the central channel like
       stages 0 and 2, the clock trunk moves beside its fence, and global
       route holds back a tenth of M6 and M7 rather than a quarter. On the
       R8 views (R10 trial) the first pass of global route overflowed by
       7,960 (7,339 on M6, mostly in the north row) and ten extra iterations
       brought it to 429 (65 on M6). The M6 straps were left at their pitch:
       the global router counts about half of M6's tracks over a partition
       (1.79 million resources against 3.56 million with the partitions
       removed, straps included), which the detailed router does not share.
     - Global route run R9
   * - R9-2
     - The scan ports are timed in ``func`` at 1 GHz against a 0.5 ns budget,
       although ``scan_en`` is held at 0 there and their only loads are SI
       pins. The top's far partitions miss by up to 130.7 ps on them, and
       repair spends its effort there.
     - medium
     - Made. A setup false path from the ``scan_in`` ports and to the
       ``scan_out`` ports in ``func`` at both levels, each with its reason
       above it in the SDC; their hold check stays and their setup is timed
       in ``shift``. ``scripts/check_floorplan.tcl`` proves the structure on
       every database it reads: each ``scan_in`` port reaches, through
       buffers, only SI pins or partition ``scan_in`` pins, and each
       ``scan_out`` port is driven by a QN or a partition ``scan_out`` pin.
       It failed on a copy with one flop's D moved onto a ``scan_in`` net.
     - Clock-tree run R9
   * - R10-1
     - Centred on rails of their own net to clear the R8 short, the
       partition's M4 straps carried both the strap grid's V4 array and
       the rail grid's via stack at every crossing with an M5 strap: 848
       V4.S.1-2-3 markers in the partition's sign-off run.
     - high
     - Made: each strap lies midway between two rails, 52 nm of M4 from the
       rail stacks' pads. The strap grid cannot drop its own M4-to-M5
       connection, since pdngen then draws no strap at all (PDN-0232). On
       the power-grid database the via arrays went from 833 overlapping
       pairs to none; at sign-off no V4 marker is left.
     - Partition sign-off run R11
   * - R10-2
     - The top's global route on fifty extra iterations had not ended after
       50 minutes, and the electrical repair inside its incremental route
       reroutes the congested design for every repeater.
     - high
     - Made in the flow: ten extra iterations with the remaining overflow
       counted, no repair inside the top's global route, and a repair round
       on the routed database (ECO stage) at both levels. Kept wires did not
       serve there: an incremental global route stopped at the top on a
       loaded route that missed its pin (GRT-0703), and the detailed router
       routed every net again over them (1.15 million violations in its
       first pass). The ECO therefore routes the level again. At the top it
       took setup from -580.2 to -317.6 ps and hold from -50.5 to -34.5 ps
       on extracted wires (R11).
     - Top and partition runs of R11
   * - R10-3
     - The s_* input paths into the partition's S0 registers are 6.4 ps
       short at SS even with their registers 24 ps after the mean clock
       arrival; the input budget leaves 0.30 ns inside, and the derates on
       launch-late against capture-early clocks take about 25 ps of it.
     - medium
     - Closed by the ECO's repair on extracted wires: +2.4 ps at SS in the
       partition's sign-off run, the s_tvalid path still the worst. The
       margin is thin; moving the latched context registers off the start
       beat stays the fix if a later change eats it.
     - Partition sign-off run R11
   * - R10-4
     - The top's cross-die stream paths miss by hundreds of picoseconds
       (``u_part4`` to ``cmp_tdata``): on the routed top each span between
       repeaters is 40 to 55 fF of wire at 175 to 310 ps, far more than the
       straight distance over a partition gives.
     - high
     - Cause removed in R12. The global router takes half of M6's tracks
       away over a block whose abstract obstructs M5 (1.81 million M6
       resources, 3.60 million with the abstract's M5 obstruction taken
       out), and then routes the long nets around the partitions on M2. The
       top now reads the abstract without it and blocks M5 over each
       partition with routing blockages of its own. On R11's tree this gave
       0 congested edges at global route (368), -265.1 ps against -447.7 ps
       and hold -18.5 ps against -49.0 ps before any repair, and detailed
       routing with 0 violations. With one BUFx12f per channel on every
       stream net, the stream paths at global route (R11's partition views)
       were -154.2 ps on the old ``s_tvalid`` path and -7 to -49 ps on the
       others; with resistance-aware routing, which keeps the repeater
       hops on M6 near partition edges, and the bare partition ports, the
       top's global route ended at +0.2 ps setup and +9.6 ps hold (R12).
       Settled in R13: the routed top's sign-off has setup +7.2 ps at SS,
       and flat timing gives +13.4 to +270.6 ps on the stream inputs of
       every partition at SS. The top rebuilt on a new grid (R15) ended
       0.6 ps short flat into ``u_part3`` while its own sign-off had
       +14.5 ps, because the partition's Liberty view is 15 to 23 ps more
       generous than its netlist. With 40 ps of setup margin at the
       partitions' clock pins in the last ECO round, flat timing gives
       +8.8 ps there (R16).
     - Top sign-off and flat timing, R13 and R16
   * - R11-1
     - The parasitic extraction rewrites every wire of the database in order
       and drops the detailed router's patches. The partition's ECO
       database, saved after its closing extraction, showed 12,401 routing
       markers (min area, corner spacing) and 14,154 V1.M2.EN.2 at sign-off
       while its router had ended with none.
     - high
     - Made: the ECO stage saves its database and its DEF before the
       extraction; every other stage extracts only in sessions that save
       nothing. The rerun showed no routing marker.
     - Partition sign-off runs of R11
   * - R11-2
     - Legalisation after the partition's repair, inside an incremental
       global route, stopped the stage with an edge usage of 65535
       (GRT-0229).
     - medium
     - Made: the repair runs on global-route parasitics outside incremental
       routing, then the level is legalised and routed again (0 congested
       edges, 698 s).
     - Partition global route, R11
   * - R12-1
     - After the ports became bare (every ``s_*`` pin straight to a flop),
       the input window of 0.85 ns max and -25 ps min leaves about 15 ps:
       a port buffer and a scan flop give 71.5 ps of setup at SS and
       -24.9 ps of hold at FF with no wire, and hold buffers up to the
       repair's 10 ps margin take the setup negative (-9.2 to -20.6 ps).
     - high
     - Made: the port registers are brought to the mean clock arrival
       instead of 24 ps past it, and the top repairs hold on the west
       column's short input nets, which have hundreds of ps of setup to
       spare. A minimum of 0 still missed hold by 41.8 ps at FF at global
       route, because the input registers sit 130 um of clock wire from the
       clock pin and come 42 ps early at SS but up to 39 ps late at FF. The
       window is now 50 ps to 0.82 ns.
     - Partition and flat timing of R12
   * - R12-2
     - With the context held from the registered start beat, the smoothing
       step, the loop gains and the track enable of a symbol are reloaded
       one cycle after the next start beat is at S0, while the readers of
       an RB work up to 11 cycles after its last beat. The tracker's last
       update of a symbol (band start 177, last antenna) then takes the next
       symbol's track enable when that symbol starts 9 cycles after the RB's
       last beat, which the stream rule allows.
     - low
     - Made: the partition captures the antenna-symbol's mode and window,
       the smoothing step, the acquisition gain and the track enable when an
       RB's last beat is at S0, and the RB's tracker update, write-back
       decision and smoothing use that capture. Every RB keeps its own
       antenna-symbol's values at every legal gap and across framing events
       (specification, Symbol context and Stream framing).
     - Bench ``+test=band_edges``, cases ``gains177`` and ``trackgap177``
       (TRACK_EN alternating, next start 9, 10, 11 and 16 cycles after the
       last beat), and ``+test=restart_after_rb`` (cases ``cuttrack``,
       ``cutacq`` and ``cutwrite``, an SOS 1 to 8 cycles after a band RB),
       bit-exact
   * - R12-3
     - The flush decision no longer reads ``s_tvalid``. If the beat accepted
       in the decision cycle starts a symbol, the flush is withdrawn and
       ``s_tready`` is low for one cycle; any other beat accepted then
       passes uncancelled, where the previous RTL waited for a cycle with
       no beat. Within the stream rules a flush never becomes due in a cycle
       that accepts a start beat.
     - low
     - Specified in the plan (Flush) and the interface (stream rules). A
       mutant in the withdraw branch survived the first draw, and the bench
       gained a case for it, which kills it.
     - Bench ``+test=flush_race``; side-by-side framing run (24 to 29
       withdrawals a seed, each one cycle)
   * - R12-4
     - The repeater arithmetic left out the climb from a port's row to its
       partition pin: about 113 um on the first input hop behind the port
       buffer, and 100 um on the outputs of the west column.
     - low
     - Made in the plan: up to 770 ps against 820 ps for inputs and 480 ps
       against 520 ps for outputs, by the measured hop delays.
     - Top timing of R12
