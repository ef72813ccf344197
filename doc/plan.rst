Jhumar-RIM specification
========================

Jhumar-RIM cancels remote interference in the uplink of a 64T64R radio unit.
During atmospheric ducting a distant cell's downlink reference signal lands in
our early uplink symbols. Inside our FFT window it is a known QPSK Gold
sequence, scaled by a channel per antenna and resource block (RB) and turned by
a linear phase ramp across subcarriers. We estimate the channel per RB and
antenna, track the ramp, rebuild the interference and subtract it, one
subcarrier per cycle at 1.0 GHz.

The block is eight identical partitions (``rim_partition``, instances
``u_part0`` to ``u_part7``) and a top (``rim_top``) on ASAP7. Each partition
serves one 32-bit AXI4-Stream from the FFT engine to the fronthaul compressor.
The top holds the AHB-Lite register file, the clock-domain crossings, slot
timing, the per-symbol seed computation and the pass-through beam-weight bus.
Ports and registers are specified in the interface document
(*Jhumar-RIM interface*), which is the reference for verification.

Numbers we design to
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Subcarriers per antenna-symbol
     - 3,276 (273 RBs of 12)
   * - Antenna-symbols per symbol
     - 1 to 8 (ANTENNAS register), 8 in normal operation
   * - Beats per symbol per partition
     - 26,208 at 8 antennas, 26.2 us at 1.0 GHz against a 35.7 us symbol
   * - Cancellation band
     - ``NUM_RB`` = 96 RBs from a programmable start RB (0 to 177)
   * - Estimate word
     - 64 bits: channel I 16, channel Q 16, residual power 24, update count 8
   * - Estimate store
     - 8 x ``NUM_RB`` words in ``NUM_RB``/32 = 3 macros of 256 x 64
   * - Latency
     - 8 cycles from ``fft_*`` to ``cmp_*``, cancelled or not

The sizing parameter is ``NUM_RB`` in ``rim_pkg``. It moves the macro count
and a few hundred cells of address and window logic, so it stays at 96. The
requirements estimated 26,000 cells for a partition and 15,000 for the top's
own logic. The first synthesis at ``NUM_RB`` = 96 gave about 45,000 cells for a
partition (the tracker 15,500, the correlator 8,500, the two rotators 8,300
and 8,000) and 6,400 for the top's own logic, of which the bus stages are
1,539 flops. The planned size is corrected to 45,000 cells a partition and
6,500 at the top, so 366,000 cells and 24 macros in all. The run records keep
the figures and the runs that made them.

Signal model
------------

Subcarrier ``k`` of the band (``k = 0`` at the first subcarrier of the start
RB) carries, for an aggressor channel ``h`` that is flat within an RB,

``x[k] = h * (a[k] + j b[k]) / sqrt(2) * exp(-j 2 pi theta[k]) + noise``

where ``a`` and ``b`` are +1 or -1 from the Gold sequence and ``theta`` is a
phase in turns that grows by the slope (about the subcarrier spacing times the
delay) per subcarrier. In the hardware the QPSK symbol is kept unnormalized as
``q = a + j b``. The derotated beat ``z = x * exp(+j 2 pi theta) * conj(q)``
is ``sqrt(2) h`` for a noise-free beat, so the RB sum of 12 beats is
``12 sqrt(2) h``. The write-back scales that sum by 1/24 and stores
``h / sqrt(2)``, which times ``q`` and the inverse rotation rebuilds ``x`` at
unit gain.

Partition
---------

Stream framing
~~~~~~~~~~~~~~

A partition takes one beat per cycle. ``s_tuser[0]`` marks the first beat of a
symbol (start of symbol, SOS) and ``s_tuser[4:1]`` carries the symbol number
within the slot on that beat. ``s_tlast`` marks the last beat (subcarrier
3,275) of every antenna-symbol. Antenna-symbols follow each other in antenna
order 0, 1, 2, and so on, and a symbol holds as many as the context's antenna
count says.

The framing logic keeps the subcarrier, RB, beat-in-RB and antenna counters of
the registered beat at S0, and has three states:

- Idle, between symbols and after reset. A beat with SOS starts a symbol. A beat
  without SOS raises a framing event and enters resync.
- In symbol. ``s_tlast`` on subcarrier 3,275 ends the antenna-symbol, and after
  the last antenna the partition is idle again. ``s_tlast`` on any other
  subcarrier, a subcarrier 3,275 without ``s_tlast``, or an SOS on a beat that
  is not the first of a symbol raises a framing event. The SOS case starts a
  new symbol at that beat, the others enter resync.
- Resync. Beats pass uncancelled until the next SOS, which starts a symbol.

A ``tlast`` on the SOS beat is a framing event, and the symbol continues in
resync. A framing event drops the RB in progress (no write-back and no tracker
update for it) and ends cancellation for the rest of that antenna-symbol. Its
slope is not saved. An RB that ended before the event keeps its results in the
aborted antenna-symbol. Its error or pending slope is dropped with that
antenna-symbol, and in tracking it is still written back (in acquisition
nothing is written). A symbol started by the SOS case begins clean, with an
error sum of 0 and no pending slope. Beats that are not cancelled pass through
the same delay line.

Symbol context
~~~~~~~~~~~~~~

Every field that framing, the sequence and the datapath use for a symbol
comes from one snapshot, the symbol context, published by the top on the
``ctx_*`` ports. A partition takes the whole snapshot for the SOS beat it
accepts, if ``ctx_valid`` is high and ``ctx_symbol`` equals ``s_tuser[4:1]``,
and uses only that copy until the symbol ends. Otherwise the symbol passes
uncancelled and a context-miss event is raised. The antenna count is then
still taken from the published context, so that framing keeps working.

The stream pins go straight to the S0 register, so the context cannot be
latched by the accepting edge itself. Every context field is registered in
every cycle, and the S0 beat that starts a symbol holds those registers. At
that beat, framing, the band position and the sequence states read the
registered fields directly.

The readers of an RB's results work after its last beat has left S0, when
the next symbol or a restart may already have begun. When the RB's last beat
is at S0, the partition therefore captures the antenna-symbol's mode, the
window that the RB belongs to, the smoothing step (MU), the acquisition gain
(KA) and TRACK_EN. The tracker update, the write-back decision and the
smoothing of that RB use this capture. The tracking gain (KT) is read at the
antenna-symbol's ``tlast`` beat at S0. Every RB's results stay with its own
antenna-symbol at every gap that the stream rules allow (9 cycles or more
between symbols) and across any framing event.

The antenna-symbol is cancelled when the latched ``ctx_enable`` is high. The
top forms it from the partition's enable bit and the symbol mask.

Pipeline
~~~~~~~~

A beat enters at S0 and leaves from the S7 output register. The work listed
for a stage is the logic in front of that stage's register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Bare input register with the framing counters of the beat.
   * - S1
     - Phase of the beat (zero at the first band beat, else the previous band
       beat's phase plus the slope in effect), registered. Estimate read
       address reaches the macro.
   * - S2
     - Sine table: cos and sin of the phase. The read word is registered as
       "current".
   * - S3, S4
     - Rotator 1 turns the sample by +phase. Rotator 2 turns "current" by
       -phase. Two-stage complex multipliers. The subtract enable is formed at
       S3.
   * - S5
     - QPSK symbol applied on both paths. The correlator adds the derotated
       beat into the RB sum.
   * - S6
     - Subtract and saturate to 16 bits. "held" takes "current" when an RB's
       first beat enters S6.
   * - S7
     - Output register.

The sample travels S0 to S5 unchanged. Every stage carries valid, last and
user bits, so gaps in ``s_tvalid`` travel through as gaps on ``m_tvalid`` and
the latency stays 8 cycles.

Arithmetic
~~~~~~~~~~

All values are two's complement. ``round14(v)`` is ``(v + 2^13) >> 14`` with
an arithmetic shift, ``sat16`` clips to -32,768 and 32,767, and ``>>>`` is an
arithmetic shift right (rounding down).

Phase and sine table
  The phase is 24 bits in turns (2^24 = one turn) and wraps. The slope is the
  same width, signed. The table index ``n`` is phase bits 23:14. The table
  stores ``T[i] = floor(16384 sin(pi i / 512) + 0.5)`` for ``i`` = 0 to 256.
  With quadrant ``u = n[9:8]`` and ``i = n[7:0]``:

  .. list-table::
     :header-rows: 1

     * - ``u``
       - sin
       - cos
     * - 0
       - ``T[i]``
       - ``T[256-i]``
     * - 1
       - ``T[256-i]``
       - ``-T[i]``
     * - 2
       - ``-T[i]``
       - ``-T[256-i]``
     * - 3
       - ``-T[256-i]``
       - ``T[i]``

Rotator 1 and the QPSK symbol
  ``yI = sat16(round14(xI c - xQ s))``, ``yQ = sat16(round14(xI s + xQ c))``.
  With ``a = 1 - 2 c0`` and ``b = 1 - 2 c1`` from the sequence,
  ``zI = a yI + b yQ`` and ``zQ = a yQ - b yI`` (18 bits, not saturated,
  because both parts at -32,768 give +65,536).

Rotator 2 and the subtract
  From the stored channel ``C``: ``wI = sat16(round14(CI c + CQ s))``,
  ``wQ = sat16(round14(CQ c - CI s))``, then ``rI = a wI - b wQ`` and
  ``rQ = a wQ + b wI`` (18 bits). With the subtract enabled,
  ``oI = sat16(xI - rI)`` and ``oQ = sat16(xQ - rQ)``. Otherwise ``o = x``.
  The clip condition is the subtract enable and a saturation on I or Q.

Correlator
  For each band RB of a cancelled antenna-symbol: the RB sum
  ``S = sum of z`` over its 12 beats (21 bits each part), the magnitude sum
  ``A = sum of amag(z)`` with ``amag(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``,
  and the residual sum ``P = sum of (oI^2 + oQ^2)`` over the same beats' outputs
  (35 bits, unsigned).

Write-back
  With ``m = min(count, MU)``:

  - channel sample ``gI = sat16((85 SI + 1024) >>> 11)``, likewise Q. 85/2048 is
    1/24 within 0.4%.
  - residual sample ``g_res = min((85 P + 2^17) >> 18, 2^24 - 1)``, the mean of
    ``|o|^2`` over the RB divided by 256. The division by 256 keeps a mean of
    up to 2^31 inside the 24-bit field.
  - ``CI' = CI + ((gI - CI) >>> m)``, likewise Q, and
    ``R' = R + ((g_res - R) >>> m)``. These stay between the old value and the
    sample, so they need no saturation.
  - ``count' = min(count + 1, 255)``.

  The first write after a flush (count 0) takes the sample whole, and later
  ones settle to the programmed step 2^-MU.

Estimate store
~~~~~~~~~~~~~~

Word layout: bits 15:0 channel I, 31:16 channel Q, 55:32 residual power
(mean/256), 63:56 update count.

Band-relative RB ``r`` (0 to ``NUM_RB`` - 1) of antenna ``n`` lives in macro
``r / 32`` at address ``32 n + (r mod 32)``.

- Read. At the first beat of a band RB of a cancelled antenna-symbol, the
  address leaves S0 for the macro, which samples it at the next edge. The data
  is registered as "current" one edge later, when the beat enters S2, and
  serves rotator 2 for the whole RB. The tracker's tests read the same word
  from "held", because "current" moves on to the next RB before the loop
  reaches it.
- "held". When the RB's first beat enters S6, "current" is copied into "held",
  which stays aligned with the RB's beats at the subtract stage.
- Write. When the RB's last beat leaves S6, "held" starts the write-back. The
  new word is written 12 cycles after the RB's last beat was at S0, carrying
  its own antenna and address. A read wins a cycle that both want and the
  write takes the next cycle. With back-to-back beats the two never meet.
  The last write of an antenna-symbol is done 14 cycles after ``s_tlast``.
  A read of the same word in those 12 cycles returns the word before the
  write. Only an SOS that restarts antenna 0 within 11 cycles after its band
  RB 0 ended, at band start 0 in tracking, can do that, and the reference
  model, which writes at once, differs there.
- No write-back happens for an RB dropped by a framing event, for an
  antenna-symbol that is not cancelled, or during acquisition (below).
- Clear. After a core reset and on a flush, the store writes zeros to every
  word of every macro at once (256 cycles) while ``s_tready`` is low.

Flush
~~~~~

The context carries a 4-bit flush sequence number. A partition keeps the
number of its last flush (0 after reset). When it is idle or in resync and
sees ``ctx_valid`` high and a different number, it lowers ``s_tready``, waits
32 cycles for write-backs to drain, clears the store, loads every antenna's
slope with the context's delay, sets every antenna into acquisition, records
the number and raises ``s_tready`` again. The decision does not look at
``s_tvalid``, which arrives late. If the beat accepted in the cycle of the
decision starts a symbol, the flush is withdrawn in the next cycle and waits
for the next idle time, so ``s_tready`` is low for that one cycle. Any other
beat accepted then passes uncancelled, as in resync.

A flush is therefore carried by every later context until a partition has
done it, so a symbol without a stream or a context miss delays it but does
not lose it. A partition that misses exactly 16 flushes in a row would skip
one. The FFT engine must start a symbol at least 8 cycles after the context
for it is published, so a flush that the context carries always runs before
the symbol's first beat is accepted.

Stored estimates hold channels relative to one band start and one sequence,
so the top makes every load that changes the BAND or SCRAMBLE register a
flush as well.

Delay tracker
~~~~~~~~~~~~~

Each antenna has a saved slope. It is loaded as the slope in effect when the
antenna-symbol's window opens (below), and written back when the
antenna-symbol ends normally, as the mode below says.

The tracker works in two modes, held per antenna.

- Acquisition, after a flush or reset, until the end of the first cancelled
  antenna-symbol of that antenna. The discriminator works on the RB sums
  themselves. RB ``b`` qualifies when ``2 amag(S) > A``, that is, when its
  beats add up coherently, which noise-only blocks do not. Each update steers
  the slope from RB ``b + 2`` on, so the ramp is pulled in within the band.
  The saved slope is the mean of the slope in effect over the last 64 band
  RBs, because the RB-to-RB phase also follows the channel's own delay spread
  and the last RBs' slope alone would carry it. Nothing is written back, so
  the store stays clear and no estimate carries the ramp that was being
  removed.
- Tracking, afterwards. The discriminator works on each RB sum multiplied by
  its conjugated stored channel, so it measures how far the current beats
  have turned against the stored estimates. RB ``b`` qualifies when its stored
  count is at least 1 and ``CI^2 + CQ^2 > 128 R``, that is, when the rebuilt
  interference power ``2 |C|^2`` exceeds the stored residual power. The slope
  in effect stays constant through the band, because a change in mid-band
  would turn every later RB against its stored estimate. The errors of the
  qualified pairs are summed, and the saved slope moves by their sum once the
  antenna-symbol ends, so it follows slow drift with little jitter.

A slope change is not reloaded by APPLY. Only a flush or a core reset
preloads it, together with a cleared store, so stored channels and slopes
always come from one history.

Loop arithmetic, for band RB ``r >= 1`` of a cancelled antenna-symbol with
``TRACK_EN`` set, all from RB ``b`` and its predecessor:

1. ``norm(I, Q)`` shifts both parts right (arithmetically) by the least
   ``s >= 0`` that brings each into -512 to 511.
2. ``E = norm(S)`` in acquisition. In tracking ``E = norm(S) * conj(norm(C))``
   (``EI = SnI CnI + SnQ CnQ``, ``EQ = SnQ CnI - SnI CnQ``).
3. ``F = norm(E)`` and ``P = F(b) * conj(F(b-1))``.
4. ``p = norm(P)``. The error ``e`` is ``pQ`` when ``pI >= 0``, else 511 when
   ``pQ >= 0`` and -512 when ``pQ < 0``.
5. Acquisition. If RB ``b`` and RB ``b - 1`` both qualified, the slope in
   effect from the first beat of RB ``b + 2`` is the slope of RB ``b + 1``
   minus ``(1024 e) >>> KA``. Otherwise it is unchanged. Slopes wrap at 24
   bits. At the end of the antenna-symbol, with ``s(r)`` the slope in effect
   for band RB ``r`` and ``r0 = NUM_RB - 64``, the saved slope is
   ``s(r0) + (D >>> 6)``, where ``D`` is the sum over ``r = r0`` to
   ``NUM_RB - 1`` of ``s(r) - s(r0)``, each difference wrapped to a signed
   24-bit value.
6. Tracking. If RB ``b`` and RB ``b - 1`` both qualified, ``2 e + 1`` is
   added to the error sum ``E`` (signed, 18 bits). At the end of the
   antenna-symbol the saved slope becomes the slope in effect minus
   ``(1024 E) >>> (KT + 7)``. The normalizing shifts round down, which biases
   ``e`` by about half a step. Summing ``2 e + 1`` removes that bias, which
   would otherwise move the slope by about 0.04 ns per occasion with no real
   drift.

A gain of 1.0 against a small error needs about ``KA = 1``. The defaults are
``KA = 2`` in acquisition and ``KT = 5`` in tracking. In tracking, with about
95 qualified pairs, ``KT = 5`` moves the saved slope by about a tenth of the
measured drift per occasion.

The discriminator sees the slope error times 12 subcarriers, which wraps at
half a turn, so the loop pulls in about +/-1.39 us of delay at 30 kHz. The
detected delay is therefore programmed (DELAY register) and preloaded at a
flush, and the loop removes the remainder.

The loop's cycle budget, counted from the edge at which the last beat of RB
``b`` enters S0, with beats back to back:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1 to 5
     - Last beat through S1 to S5, RB sum registered at edge 5
   * - 6
     - ``norm(S)``
   * - 7
     - Multiply by ``conj(norm(C))``, or a plain register in acquisition
   * - 8
     - ``norm(E)``
   * - 9
     - ``F(b) conj(F(b-1))``, acquisition test (its magnitude sum is complete
       at edge 8)
   * - 10
     - ``norm(P)`` and the error
   * - 11
     - Gain shift and the new slope, registered as pending for RB ``b + 2``
       (acquisition), or the error added to the sum (tracking)
   * - 12
     - Margin
   * - 13
     - First beat of RB ``b + 2`` enters S0 and takes the pending slope

No stage can be added to this loop. The pending slope carries its target RB,
so with input gaps it still takes effect at the first beat of RB ``b + 2``.

Sequence generator
~~~~~~~~~~~~~~~~~~

The Gold sequence follows the usual length-31 pair: ``x1`` steps as
``x1(n+31) = x1(n+3) + x1(n)`` and ``x2`` as
``x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)`` (mod 2), and
``c(n) = x1(n) + x2(n)``. A state holds ``x(n)`` in bit 0 up to ``x(n+30)``
in bit 30. The context carries both states already stepped to the first bit
of the band. At the first band beat of every antenna-symbol the generator
loads them, and each band beat takes ``c0 = c(n)`` and ``c1 = c(n+1)`` and
steps twice.

Clock gating
~~~~~~~~~~~~

The correlator, the tracker and the store's write-back logic are clocked
through ``rim_clkgate``. Their window opens one RB before the band (at the
first beat of the antenna-symbol when the band starts at RB 0) and closes 40
cycles after the last band beat left S0, which covers the last write-back and
slope save at every unit's own stage. The enable also holds during reset,
store clear and flush, and ``test_mode`` forces it.

B0 hooks
~~~~~~~~

The next stepping adds a bypass for RBs whose stored count is below two, and a
sticky saturation flag. A0 keeps for them the count bits of "current" at S2,
the subtract enable on its way from S3 to S4, which B0 gates, the clip
condition at S6, four spare inputs (tied low at the top) and four spare
outputs (driven low) on every partition, and a reserved STATUS bit.

Top
---

Register file and configuration crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rim_ahb_regs`` runs on ``hclk`` and is reset by ``hresetn`` directly, so a
transfer in the first cycle after reset is served. Staging registers can be
written at any time. APPLY (or FLUSH, which applies as well) copies them into
a holding register and raises a request level into ``clk``.

The holding register has no reset and its clock gate is opened only by an
accepted APPLY, so a reset of either domain never changes it while the core
may be loading it. ``rim_cfg_cdc`` runs a four-phase handshake whose idle
state is both sides' reset value. The core loads its shadow copy at a symbol
boundary while the synchronized request is high, and then raises the
acknowledge. After its own reset the core honours a request only after it
has seen the request low. When the core is in reset, the hclk side withdraws
a pending request and sets APPLY_DROP. BUSY reads 1 until the handshake is
idle again. The first load after a core reset also counts as a flush, so the
programmed delay is preloaded with a cleared store. So does a load that
changes the BAND or SCRAMBLE register's value.

Status crossing
~~~~~~~~~~~~~~~

Each partition event sets a sticky bit in ``clk``. The bits reach ``hclk``
through two-flop synchronizers as levels. A write of 1 clears through a
four-phase handshake that carries the mask in a register held stable during
it. An event that meets its own clear on one edge wins, and the bit stays set.

Slot timer
~~~~~~~~~~

``rim_slot_timer`` counts cycles per symbol from the applied symbol lengths
(SYMLEN0 for symbol 0 of a slot, SYMLEN for the others), 14 symbols a slot and
20 slots a frame. It runs from reset and restarts at slot 0, symbol 0 on every
``frame_strobe``. Each symbol's end is a symbol boundary. A ``frame_strobe``
sampled high on a ``clk`` edge makes the next edge a symbol boundary. A load's
symbol lengths apply from the air symbol that begins at its boundary.

Seed generator and context
~~~~~~~~~~~~~~~~~~~~~~~~~~

At each boundary the shadow is loaded (when a request is pending) and
``rim_seed_gen`` starts the context of the air symbol that begins there. It
computes ``c_init = (2^17 (14 slot + symbol + 1)(2 NID + 1) + 2 NID) mod 2^31``
and steps ``x1`` (starting at ``x1(0) = 1``) and ``x2`` (starting at
``c_init``) by ``1600 + 24 start`` positions, eight per cycle, in at most 760
cycles. At the next boundary it publishes the context on ``ctx_*``, registered,
with ``ctx_valid`` high if the computation has finished. The context stays
until the following boundary. Symbols shorter than 1,024 cycles may therefore
publish an invalid context.

The FFT engine delivers symbol ``n`` during air symbol ``n + 1``. It must begin
at least 8 cycles after the boundary that ends air symbol ``n`` and finish
before the next boundary.

Beam-weight bus
~~~~~~~~~~~~~~~

The bus (512 data bits and valid) crosses our outline from west to east in
exactly three register stages, ``u_bus_stage0`` to ``u_bus_stage2``. Data
flops load only on valid, behind one clock gate per stage. The bus has no
reset, so a core reset never interrupts it. Its valid output is known three
cycles after ``bw_in_valid`` is.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty setup, hold
   * - ``clk`` (core)
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``hclk`` (AHB-Lite fabric)
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps

The clocks are asynchronous and every crossing sits in the top, so a partition
has ``clk`` alone. Flops reset synchronously because the kit's scan flops have
no asynchronous reset, and both clocks run during reset.

- ``rst_n`` is asynchronous. Each partition and the top's clk domain
  synchronize it (``rim_reset_sync``). A reset pulse lasts at least 8 cycles of
  its clock.
- ``hresetn`` follows the AHB convention, is timed as an AHB input and resets
  the register file directly.
- Every clock gate's enable includes its domain's reset and the store clear,
  so gated flops see edges through reset.

What a reset of one domain alone does:

- Core reset. Partitions clear their stores (``fft_tready`` low meanwhile),
  preload slopes of zero and enter acquisition. The shadow configuration
  returns to its defaults (cancellation off), sticky events clear, and a
  pending APPLY is withdrawn with APPLY_DROP set. The register file keeps its
  values. The bus keeps running. The slot timer
  starts slot 0, symbol 0 when its synchronized reset ends, two ``clk`` edges
  after ``rst_n`` rises, and its first boundary follows SYMLEN0 cycles later.
- Fabric reset. The register file returns to its defaults and a pending
  request drops. An APPLY that the core had already seen may still load, and
  the holding register guarantees that it loads whole. The core keeps its last
  applied configuration and goes on cancelling.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and
``scan_en`` and ``test_mode`` are 1. ``test_mode`` opens every clock gate and
holds the synchronized resets off.

Clock trees
-----------

- Partition. One tree from the ``clk`` pin at the centre of the spine edge,
  built by the tree builder with BUFx12f buffers and clock wires on M4 and
  M5. The three SRAM clock pins are held out of the build and then join the
  leaf of the nearest register, so that they are not clocked ahead of the
  flops on a tree of their own. A leaf buffer that the builder left more
  than 10 um from the centre of its registers moves there. The correlator's
  and tracker's gated branches are brought to the mean latency of the free
  registers by delay buffers ahead of each gate where they fall short by more
  than 10 ps. The store's branch is left early, because its registers launch
  the worst paths (into the rotators) and capture with hundreds of
  picoseconds to spare. A spare flop joins the nearest leaf of registers
  behind the same gate or port that it can reach without going round a
  macro, and never a net that also feeds a gate or a buffer.
- Top. A trunk of BUFx12f repeaters runs from the ``clk`` pin at the north
  centre down the central channel to the spine, in the free strip 3.75 um
  east of the channel centre beside bus stage 1's fence. There an H-tree
  splits west and east to the points midway between two columns, then to the
  four column centres, where each tap drives the clock pins of the partitions
  above and below it. Repeaters stand at most 80 um apart, the last at the
  end of each run. The trunk has a root buffer at the pin and two repeaters
  over about 124 um. Each arm has two repeaters, over 153.5 um to the west
  and 146.0 um to the east because of the trunk's offset, and each tap has
  one over 74.9 um, as R22's top has them after global routing (each tap
  buffer drives its two partition pins).
  Every partition pin therefore sits behind six BUFx12f, and the pins of the
  east half have 7.5 um less wire than those of the west half. The top's own
  ``clk`` registers hang on a branch from the spine centre, which the tree
  builder completes. Delay buffers at the root of that branch then bring the
  mean latency of the top's registers to the partitions' pin arrival plus
  the partition's own mean insertion delay at SS, which the partition's
  views carry beside them. The spare flops of each row get a bisection tree
  of their own from the nearest H-tree node, one or two flops a leaf, and
  every leaf is delayed to the same target, so that they sit with the
  registers they would join in an ECO. ``hclk`` gets its own tree from its
  north pin.
- Targets of the flow, inside the specification's limits so that a later
  metal ECO can load any leaf: clock-pin slew at most 55 ps at TT, and port
  registers within 45 ps of the mean arrival, at both levels
  (``scripts/clock_report.tcl``).

Floorplan
---------

Partitions sit in two rows of four. Row 0 (north) holds ``u_part0`` to
``u_part3`` from west to east in R0, and row 1 holds ``u_part4`` to
``u_part7`` mirrored (MX), so every partition's control edge faces the
horizontal spine between the rows. Channels between columns and between the
rows are 12 um wide, and the die edges keep 4 um for port buffers.

- In a partition, stream inputs are on the west edge (M4), outputs on the east
  edge (M4), and control on the spine edge (M5). The macros stand in a row
  along the outer edge with pin channels on their west sides, because all
  their pins are on that side.
- The central channel holds bus stage 1 in both halves, north and south of
  the spine, so that every bus bit keeps its row from the west pins to the
  east pins (fenced south only, the north bits crossed into the south row and
  back, and global route overflowed on M6, R9). The register file, the
  crossings, the slot timer and the seed generator sit around its crossing
  with the spine, within 75 um of it along the spine, where the context
  fan-out to the eight partitions starts. The AHB pins sit at the channel's
  north end, and the 1.0 ns AHB budget on a 2.0 ns clock covers the 120 um to
  the register file (407 ps of slack at placement). Held at the north end,
  these units took the rows that the north streams' repeaters need. Channels
  1 and 3 hold bus stages 0 and 2 and the stream repeaters.
  Each bus stage is fenced into the middle 5 um of its channel, in both
  halves.
- Partitions route on M1 to M5. The top routes the bus and the streams on M6
  and M7 over them, and global route holds back a tenth of those two layers'
  tracks (a quarter on the layers that reach cell pins). M8 and M9 carry
  power. The global router takes half of M6's tracks away over a block whose
  abstract obstructs M5, so the top reads the partition's abstract without
  its M5 obstruction and puts a routing blockage of its own on M5 over each
  partition (R12).
- Scan ports carry no functional data, so they have a setup false path in
  ``func`` at both levels and keep their hold check; their setup is timed in
  ``shift``. The floorplan check proves the structure this rests on: every
  load of a ``scan_in`` port, through buffers, is a scan flop's SI pin or a
  partition's ``scan_in`` pin, and every ``scan_out`` port is driven by a scan
  flop's QN or a partition's ``scan_out`` pin.

Over a partition only M6 runs horizontally, so every stream bit that crosses
a partition runs on M6 and is repeated in the channels. We measured a chain
of repeaters at SS with 5% OCV on M6 (11.9 ohm and 0.176 fF per um):

.. list-table::
   :header-rows: 1

   * - Hop
     - BUFx8 (LVT)
     - BUFx12f (LVT)
     - BUFx16f (LVT)
     - BUFx12f (SLVT)
   * - 100 um
     - 58.8 ps
     - 44.0 ps
     - 46.7 ps
     - 38.1 ps
   * - 150 um
     - 80.4 ps
     - 62.6 ps
     - 65.6 ps
     - 55.7 ps
   * - 200 um
     - 106.0 ps
     - 85.5 ps
     - 89.0 ps
     - 78.0 ps
   * - 300 um
     - 169.3 ps
     - 143.3 ps
     - 147.5 ps
     - 135.0 ps

A BUFx12f is fastest per um at a hop of about 150 um (0.42 ps/um), which is
the column pitch (149.75 um), so each stream net that crosses a partition gets
one BUFx12f (LVT) in every channel it passes, at the height of the partition
pin it serves, in the free rows beside the bus-stage fence. That is 948
repeaters on 474 nets. Counted from the mean clock arrival, an FFT beat
leaves the port buffer at about 430 ps, reaches the first channel at about
490 ps and each further channel 63 ps later, so the farthest column
(``u_part3``, ``u_part7``) sees it at about 640 ps, and up to 770 ps where
the first hop climbs about 113 um from its port's row to its pin behind the
port buffer (BUFx4f), against the partition's 820 ps. In the other direction
a partition's ``m_*`` or ``s_tready`` pin is ready by 190 ps (its 0.78 ns
budget), and three hops and the port buffer bring the westernmost column's
outputs to the east edge by about 430 ps, 480 ps with a climb of 100 um,
against the 520 ps that the compressor's 450 ps leave.

The partition outline comes from the synthesized area at 53% utilization
(cells with spares and taps, plus macros, over the core). The run records
give the figures and the outline that results.

Power
-----

- Partition: M1 rails, M4 and M5 straps. The M5 straps are the supply pins and
  cross the macros' M4 rails.
- Top: M6 and M7 straps onto the partitions' M5 pins, and an M8/M9 mesh fed
  from the flip-chip bumps over the block, each rail's bumps 50 um apart.
- Static IR drop is 2% per rail at SS, shared as 1.5% at the top and 0.5%
  inside a partition, because the two levels' drops add. Each SRAM counts
  3 mW.

The top's grid is sized from the measured load. The block draws 227 mW at SS
on the workload (R14), 26.9 mW in each partition, so each rail carries about
360 mA, 43 mA of it into each partition, from 60 VDD and 48 VSS bumps. The
top's share is 1.5% of 0.63 V, 9.45 mV.

- The analysis takes a partition's current at the middle of each of its 46
  M5 supply pins per rail, about 0.93 mA a pin, where the abstract's pin
  shape has its centre. The top's V5 landings near that line carry it, and
  an M5 pin (3.86 ohm/um) adds 10 ohm for every 2.7 um to the nearest
  landing. The M6 straps over a partition therefore come every 2.7 um, twice
  the channel's density.
- M7 takes a strap pair every 5.4 um at its widest width (0.544 um). Signal
  routing uses under 1% of M7 (R13), so the grid's quarter of the tracks
  costs nothing there. M6 keeps about three quarters of its tracks over a
  partition, against a signal demand of 23% (R13).
- M8 and M9 carry no signals, so their straps take the widest width that the
  grid generator accepts (2.0 um) at the deck's 1.0 um spacing for wide
  metal, a pair every 6.25 um. Eight M9 straps of a rail lie between two of
  its bump columns.
- The channel cells reach M5 straps every 1.488 um, half the partition's
  pitch, because a channel is only 12 um wide and its cells are fed through
  short M5 straps between two M6 straps.

With R14's placement and power, and each grid laid in turn over it (a
by-hand analysis of the same kind as sign-off's, with the bumps placed on
each grid's straps), the worst drop was as below. The middle rows were run
with M8/M9 straps 0.8 um apart, and the last row is the grid as built.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst (partition / channel cell)
     - VSS worst (partition / channel cell)
   * - R14 (M6 5.4 um, M7 10.8 um, M8/M9 1.6 um at 25 um, channel M5 2.976 um)
     - 3.60% / 2.57%
     - 3.39% / 2.16%
   * - M8/M9 2.0 um at 6.25 um
     - 1.75% / 1.36%
     - 1.75% / 1.06%
   * - and M6 2.7 um over the partitions
     - 1.08% / 1.36%
     - 1.30% / 1.03%
   * - and M7 5.4 um
     - 0.83% / 1.35%
     - 1.04% / 0.98%
   * - and channel M5 1.488 um, M8/M9 1.0 um apart (the grid built)
     - 0.83% / 0.74%
     - 1.04% / 0.95%

With each partition's current spread along its pins instead of at their
middles, the R14 grid gave 1.15% at the partitions and 1.68% at a channel
cell, and the grid built gives 0.22% and 0.61%. The partition's own 0.44%
(R13) added to the top's 1.04% leaves 2% with 0.5% to spare.

Timing budgets
--------------

At SS (0.63 V, 100 C) with 5% OCV, hold also at FF. Budgets count from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Level
     - Budget
   * - ``fft_*`` in, ``fft_tready`` out
     - top
     - 400 ps in, 450 ps out
   * - ``cmp_*`` out
     - top
     - 450 ps
   * - ``bw_in_*``, ``bw_out_*``
     - top
     - 550 ps each way
   * - ``ahb_*``, ``hresetn``
     - top
     - 1.0 ns each way on ``hclk``
   * - ``frame_strobe``
     - top
     - 450 ps
   * - ``s_*`` in
     - partition
     - 50 ps min, 0.82 ns max. Every ``s_*`` pin goes through a port buffer
       straight to a scan flop. Those flops sit at the west edge, 130 um of
       clock wire from the clock pin, and come 42 ps before the mean clock
       arrival at SS and up to 39 ps after it at FF (R12), so the window
       opens late. The top repairs the hold of the west column's short
       input nets
   * - ``m_*`` and ``s_tready`` out
     - partition
     - 0.78 ns. Every pin comes from a flop and an inverter (81.7 to
       107.1 ps at synthesis), and 190 ps leaves room for the port buffer and
       the clock's spread
   * - ``ctx_*`` in, ``sts_*`` out
     - partition
     - 0.5 ns

The top times a partition through its Liberty view, which gives each input
one setup value. On R15 the flat netlist needed 15.0 to 22.9 ps more than
the views on each partition's worst stream input, because the view does not
follow the real slews and OCV on the partition's 177 ps of internal clock
path, and because the flat run's mean clock arrival includes the partitions'
registers. The top's last ECO round therefore adds 40 ps of setup
uncertainty at the partitions' clock pins (R16).

SLVT cells are at most 28% of the cells at each level.

Test and spare cells
--------------------

Every flop is a scan flop. Chains stay within one clock domain, four per
partition, three on ``clk`` and one on ``hclk`` in the top, and each reaches
its own top ports. Partition chain ``k`` of ``u_partN`` is top chain
``4N + k``, the top's ``clk`` chains are 32 to 34 and its ``hclk`` chain is 35.

Chains are stitched after placement. The flops of a clock are cut into one
stripe a chain, west to east. Each chain leaves the edge of its scan ports in
the western half of its stripe and comes back in the eastern half, in bands
of 5 um walked alternately east and west. A synchronizer's first stage is
always followed by its second, so that no chain ends on a first stage. The
scan flop has only an inverted output, so a chain of ``L`` flops delivers the
bit shifted in ``L`` edges later, inverted when ``L`` is odd. The stitching
stage writes each chain's length, which the scan shift simulation checks.
``test_mode`` keeps gated clocks running and holds the synchronized resets
off.

A spare group is two NAND2, two NOR2, two INV, one BUF, one AO22 in place of
a 2:1 mux (the kit has none), one scan flop and a tie-high and tie-low pair.
Inputs are tied and outputs float. Groups are placed after global placement,
at least one per 20 x 20 um tile of placeable area and twice as dense over the
delay tracker and the subtract stage. They are sized for 3% of the routed
cell area, about 3.7% at insertion, because the clock tree and repair add area
later. Each spare flop sits on a nearby leaf of ``clk`` or ``hclk`` and on a
scan chain.

RTL freeze
----------

The RTL is frozen at commit ``7094bac``, the last commit that changed
``rtl/``. From here on an RTL change needs a reason from a report, a review
or a failing test, written in its commit message. The first such change is
``cd787f8``: the start-of-symbol context registers took ``s_tvalid`` as the
load enable of 62 flops and missed setup by 16.6 ps at SS after routing (R8).
The sequence states are now sampled every beat and held at the registered
start beat, with the same values in the same cycles; the bench, coverage and
mutants pass on it.

The partition outline at 53% utilisation is 137.75 x 115.56 um (core 135.59 x
113.40 um, 15,919 um2 of die), and the die is 595.03 x 251.37 um, 2.37:1
(149,572 um2), from the floorplan stages of R13 and later, which release 1.0
(R17) repeats. R10 had 137.65 x 115.29 um and 594.59 x 250.83 um; R8 and R9,
before that change, had 137.16 x 114.75 um and 592.65 x 249.75 um.

B0 stepping
-----------

B0 is a metal-only respin of A0 that adds two functions, built from spare
cells alone. A0 ships without them. The frozen RTL, model and testbench stay
as they are, and B0's changes are patches in ``eco/`` that ``make b0``
applies to copies under ``build/b0/``.

Bypass of young estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

A band RB is subtracted only when the update count in its stored word is 2 or
more. Otherwise its beats leave unchanged, as outside the band. The OR of
count bits 63:57 of the store's current word is taken at S2 and registered,
and it gates the subtract enable on its way from S3 to S4, so the enable at S6
carries it to the output mux and the clip term. At S2 every beat still sees
its own RB's word. The "held" word loads later, when the RB's first beat is at
S5, and an SOS that restarts band RB 0 one to three beats into a band RB
replaces the current word before then. The correlator, the write-back and the
tracker see the same values as in A0 (the residual sum ``P`` still uses the
subtracted samples), so counts rise as before.

After a flush or a core reset, an antenna's occasions therefore run as
follows:

.. list-table::
   :header-rows: 1

   * - Cancelled occasion
     - Count read
     - Output in the band
     - Count written
   * - 1 (acquisition)
     - 0
     - unchanged
     - none
   * - 2
     - 0
     - unchanged
     - 1
   * - 3
     - 1
     - unchanged
     - 2
   * - 4 and later
     - 2 or more
     - subtracted
     - count + 1, at most 255

In A0 the third occasion was already subtracted, with an estimate built from
one occasion.

Saturation flag
~~~~~~~~~~~~~~~

The clip condition of a partition is the B0 subtract enable and a saturation
of I or Q at S6, so a bypassed RB never clips. A spare flop registers the OR
of the clip condition and ``spare_in[0]`` and drives ``spare_out[0]``. The top
chains the partitions through these ports in the order ``u_part1``,
``u_part0``, ``u_part4`` to ``u_part7``, ``u_part3``, ``u_part2``, with
``spare_in[0]`` of ``u_part1`` tied low. Every hop is between neighbours on
the spine, and the chain ends at ``u_part2`` beside the central channel with
the OR of all eight partitions, at most eight cycles late. This puts the OR
into the partitions, where it takes two cells each, instead of seven or eight
at the top. Each chain flop is reset with its partition, so the chain is clear
when the top's sticky bit leaves reset. Without that reset, simulation of a
core reset of 8 cycles during clips in ``u_part1`` showed the last stage
clearing only one cycle before the sticky bit left reset.

In the top, ``spare_out[0]`` of ``u_part2`` is event bit 16 of
``rim_sts_cdc``, which is now 17 bits wide. The flag is therefore a sticky bit
in ``clk`` like CTX_MISS and FRAME_ERR, read in ``hclk`` as STATUS bit 2
(SATURATION) through its two-flop synchronizer and cleared by writing 1 through
the same four-phase handshake. Its clear takes the held mask in ``hclk``
directly when the core applies the clear, without the copy in ``clk`` that the
other bits keep, because that mask cannot change while the request is high and
the copy would cost a flop and two cells. The bit behaves as the other sticky
bits do:

- A clip sets the bit within nine ``clk`` cycles and four ``hclk`` cycles of
  the clipped beat leaving S6 (the chain, the sticky flop, then the
  synchronizer).
- A clear that meets a clip on the clearing edge loses, and the bit stays set.
- The bit reads 0 from the cycle after its W1C until the clear has completed
  in ``clk``. A W1C while an earlier clear is in flight joins the next clear.
- A core reset alone clears the bit, because the sticky flop and the chain
  are in ``clk``. The sticky flop clears within three ``clk`` edges of the
  reset and STATUS shows it at most three ``hclk`` cycles later, which is
  before ``rst_n`` rises even for the shortest pulse of 8 cycles. A read in the
  first cycle after ``rst_n`` rises gives 0.
- A fabric reset alone keeps the bit. A read in the first cycle after
  ``hresetn`` rises gives 1 if a clip came before or during the reset. A clear
  in flight when ``hresetn`` falls completes if the core had already seen its
  request, and is lost otherwise.

Spare cells
~~~~~~~~~~~

Each change must fit in 30 spare cells per level. ``make b0-gates`` maps the
changed modules onto the spare group's cells alone (NAND2, NOR2, INV, BUF,
AO22 and the scan flop) from A0's and from B0's RTL and counts the
difference, or for rim_recon_sub the cones of the count term and of the new
D input of ``sub_s4`` with the added flop, because a resynthesis of that
module moves its unchanged datapath by more than the change.

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Cells
     - Of which flops
   * - ``rim_partition``
     - (a) count term in ``rim_recon_sub``
     - 12 (3 NAND2, 4 NOR2, 4 INV, 1 flop)
     - 1
   * - ``rim_partition``
     - (b) chain flop on ``spare_out[0]``
     - 4 (2 NOR2, 1 INV)
     - 1
   * - ``rim_top``
     - (b) status crossing, bit 16
     - 20 (10 NOR2, 2 AO22, 4 INV, 1 fewer NAND2)
     - 5
   * - ``rim_top``
     - (b) STATUS read and W1C of bit 2
     - 4 (2 NAND2, 1 NOR2, 1 INV)
     - 0

The partition needs 16 cells and the top 24, against 30 at each level. Each
flop of the new crossing bit (sticky, two synchronizer stages, pending and
mask) comes with an inverter on the scan flop's inverted output, which the
ECO can take back where a flop feeds logic that accepts either sense. The
first form of (b), with the OR at the top and a copy of the mask in ``clk``,
needed 41 cells at the top.
