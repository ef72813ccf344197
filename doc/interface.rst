Jhumar-RIM interface
====================

This note gives what is seen at the ports and registers of ``rim_top`` and of
each ``rim_partition``. The behaviour behind them is in the specification
(*Jhumar-RIM specification*). Every rule that a testbench needs is stated
here or there once.

Top ports
---------

Stream ``p`` (0 to 7) uses bits ``[32p+31:32p]`` of the tdata buses, I in the
low half and Q in the high half, and bits ``[5p+4:5p]`` of the tuser buses.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 
     - north
     - Core clock, 1.0 GHz
   * - ``hclk``
     - in
     - 
     - north
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - north
     - Core reset, active low, at least 8 ``clk`` cycles
   * - ``hresetn``
     - in
     - ``hclk``
     - north
     - Register-file reset, active low, released on an ``hclk`` edge
   * - ``fft_tdata[255:0]``, ``fft_tvalid[7:0]``, ``fft_tlast[7:0]``, ``fft_tuser[39:0]``
     - in
     - ``clk``
     - west
     - FFT streams into the partitions
   * - ``fft_tready[7:0]``
     - out
     - ``clk``
     - west
     - Low during core reset and while a partition clears its store
   * - ``cmp_tdata[255:0]``, ``cmp_tvalid[7:0]``, ``cmp_tlast[7:0]``, ``cmp_tuser[39:0]``
     - out
     - ``clk``
     - east
     - Streams to the compressor, 8 cycles after the FFT beat, no TREADY
   * - ``bw_in_data[511:0]``, ``bw_in_valid``
     - in
     - ``clk``
     - west
     - Beam-weight bus in
   * - ``bw_out_data[511:0]``, ``bw_out_valid``
     - out
     - ``clk``
     - east
     - Beam-weight bus out, three cycles later
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``frame_strobe``
     - in
     - ``clk``
     - north
     - One-cycle pulse at the start of a radio frame
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - north
     - Scan shift enable and test mode, 0 in functional use
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 
     - north
     - Scan chains. Chains ``4p`` to ``4p+3`` belong to ``u_partp``, 32 to 34
       to the top's ``clk`` flops and 35 to its ``hclk`` flops

Streams
-------

The FFT streams follow AXI4-Stream. A beat is transferred on a rising ``clk``
edge with ``tvalid`` and ``tready`` high.

- ``tuser[0]`` is high on the first beat of a symbol (SOS). ``tuser[4:1]`` is
  the symbol number within the slot (0 to 13) and is read on the SOS beat.
- ``tlast`` is high on the last beat, subcarrier 3,275, of every
  antenna-symbol.
- A symbol is ANTENNAS + 1 antenna-symbols of 3,276 beats, in subcarrier order.
- Symbol ``n`` must begin at least 8 cycles after the symbol boundary that ends
  air symbol ``n`` and end before the next boundary.
- ``tready`` is low during core reset and the store clear that follows it
  (at least 256 cycles after ``rst_n`` rises through its synchronizer), and
  during a flush (32 + 256 cycles). It is high at all other times, so a
  symbol streamed back to back takes exactly one cycle per beat. The one
  exception needs a symbol that breaks the rule above: an SOS beat accepted in
  the cycle in which a flush becomes due drops ``tready`` for the next cycle
  only, and the flush waits until the symbol ends.
- ``tready`` can stay high for two ``clk`` cycles after ``rst_n`` falls (its
  synchronizer), and beats taken then are lost with those in flight.

The compressor stream repeats every beat 8 cycles after the FFT beat was
transferred, with the same ``tlast`` and ``tuser``, and ``tvalid`` high only
for transferred beats. Samples in the cancellation band of a cancelled
antenna-symbol carry the interference subtracted. All others are unchanged.
There is no TREADY: the compressor takes one beat per cycle.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``s_tdata[31:0]``, ``s_tvalid``, ``s_tlast``, ``s_tuser[4:0]``, ``s_tready``
     - in, out
     - west
     - Stream in, as ``fft_*`` of its stream
   * - ``m_tdata[31:0]``, ``m_tvalid``, ``m_tlast``, ``m_tuser[4:0]``
     - out
     - east
     - Stream out, as ``cmp_*`` of its stream
   * - ``clk``, ``rst_n``
     - in
     - spine
     - Core clock and the raw core reset, synchronized inside
   * - ``ctx_valid``, ``ctx_symbol[3:0]``, ``ctx_enable``, ``ctx_band_start[7:0]``, ``ctx_num_ant[2:0]``, ``ctx_mu[3:0]``, ``ctx_gain_acq[3:0]``, ``ctx_gain_trk[3:0]``, ``ctx_track_en``, ``ctx_delay[23:0]``, ``ctx_flush_seq[3:0]``, ``ctx_x1[30:0]``, ``ctx_x2[30:0]``
     - in
     - spine
     - Symbol context, registered in the top
   * - ``sts_ctx_miss``, ``sts_frame_err``
     - out
     - spine
     - One-cycle event pulses, registered
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - spine
     - Test
   * - ``spare_in[3:0]``, ``spare_out[3:0]``
     - in, out
     - spine
     - Spare ports, inputs tied low at the top, outputs driven low

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:2]``. A transfer is taken in its address
phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and no
transfer is taken while ``hresetn`` is low. All accesses must be words
(``ahb_hsize`` = 2). Responses:

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Read of any address, or write of any register but CTRL
     - OKAY with no wait state
   * - Write of CTRL
     - One wait state, then OKAY, or ERROR (two cycles) when it is refused
   * - Byte or halfword access, at any address
     - ERROR (two cycles), and a write changes nothing
   * - Unmapped address
     - Reads 0, writes are ignored, OKAY

A transfer in the first cycle after ``hresetn`` rises is served.

Registers
---------

Staging registers read back their fields as written. Other bits read 0 and
ignore writes. Their values reach the core only through APPLY, at a symbol
boundary (CTRL).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x5249_4D00
     - Block identity
   * - 0x004
     - CTRL
     - 0 APPLY, 1 FLUSH
     - WO, reads 0
     - 0
     - APPLY copies every staging register into the holding register and
       requests a load. FLUSH does the same and also flushes every partition.
       A load that changes the value of the BAND or SCRAMBLE register (BAND
       200 to 230 as well), or the first load after a core reset, flushes as
       well. An APPLY loads at the first symbol boundary at least 4 ``clk``
       cycles after its OKAY cycle ends. One that ends closer loads there or
       at the next. BUSY falls within 7 ``hclk`` and 4 ``clk`` cycles of the
       boundary that loads
   * - 0x008
     - STATUS
     - 0 BUSY
     - RO
     - 0
     - A load is in progress
   * - 
     - 
     - 1 CORE_RESET
     - RO
     - 
     - The core is in reset. Follows ``rst_n`` within 3 ``clk`` and 3
       ``hclk`` cycles each way
   * - 
     - 
     - 2 reserved
     - RO
     - 0
     - Reads 0 (saturation flag of the next stepping)
   * - 
     - 
     - 3 APPLY_DROP
     - W1C
     - 0
     - A pending load was withdrawn by a core reset
   * - 
     - 
     - 15:8 CTX_MISS
     - W1C
     - 0 (core reset only)
     - Partition ``p`` saw a symbol whose context was not published or did
       not match
   * - 
     - 
     - 23:16 FRAME_ERR
     - W1C
     - 0 (core reset only)
     - Partition ``p`` raised a framing event (specification, Stream
       framing)
   * - 0x010
     - ENABLE
     - 7:0
     - RW
     - 0
     - Cancellation on in partition ``p``
   * - 0x014
     - BAND
     - 7:0
     - RW
     - 0
     - Start RB of the band. Values above 177 are applied as 177
   * - 0x018
     - ANTENNAS
     - 2:0
     - RW
     - 7
     - Antenna-symbols per symbol, minus one
   * - 0x01C
     - SMOOTH
     - 3:0
     - RW
     - 3
     - MU, smoothing step 2^-MU
   * - 0x020
     - LOOP
     - 3:0 KA, 11:8 KT, 16 TRACK_EN
     - RW
     - KA 2, KT 5, TRACK_EN 1
     - Loop gains (shift right) in acquisition and tracking, tracker on
   * - 0x024
     - DELAY
     - 23:0
     - RW
     - 0
     - Slope preload in 2^-24 turns per subcarrier, signed. A delay ``tau`` at
       subcarrier spacing ``f`` is ``round(f tau 2^24)`` modulo 2^24
   * - 0x028
     - SCRAMBLE
     - 15:0
     - RW
     - 0
     - Scrambling identity NID of the aggressor's sequence
   * - 0x02C
     - SYMMASK
     - 13:0
     - RW
     - 0x0003
     - Symbols of a slot in which cancellation is on
   * - 0x030
     - SYMLEN0
     - 19:0
     - RW
     - 36,199
     - Cycles of symbol 0 of each slot
   * - 0x034
     - SYMLEN
     - 19:0
     - RW
     - 35,677
     - Cycles of symbols 1 to 13

A CTX_MISS or FRAME_ERR bit is set in ``clk`` 2 cycles after the beat that
raises the event, and seen in STATUS at most 3 ``hclk`` cycles later.

Write-1-to-clear bits take 1 to clear and ignore 0. A W1C bit reads 0 from
the cycle after the write until its clear has completed in ``clk``. A clear
completes within 6 ``clk`` and 4 ``hclk`` cycles of its start. It starts with
its write, or, while an earlier clear of any bits is in flight, at most 4
``clk`` and 4 ``hclk`` cycles after that one completes. An event counts when
it reaches its sticky bit in ``clk``, so one that arrives after the clear is
applied sets the bit again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Staging write while a load is pending
     - The staging register changes. The pending load keeps the values copied
       at its APPLY
   * - APPLY or FLUSH while BUSY is 1
     - ERROR, nothing changes
   * - APPLY or FLUSH while CORE_RESET is 1
     - ERROR, nothing changes
   * - CTRL write with APPLY and FLUSH both 0
     - OKAY after the wait state, nothing happens
   * - Core reset while BUSY is 1
     - The request is withdrawn, APPLY_DROP is set, the core keeps its reset
       defaults. BUSY returns to 0
   * - Fabric reset while BUSY is 1
     - The request drops. The core loads the complete held configuration if it
       saw the request at a boundary, else nothing. BUSY reads the core's
       acknowledge until it drops
   * - Load against a partition's start of symbol
     - A context published on the edge that accepts an SOS is not taken by
       that symbol. The symbol uses the context it latched, whole
   * - Flush against traffic
     - The flush runs only between symbols, with ``tready`` low. Beats of a
       symbol in progress are never held
   * - Estimate read against write-back
     - The read goes first and the write takes the next cycle
   * - W1C of an event bit against a new event on that bit
     - The event wins and the bit is set after the clear
   * - W1C while an earlier clear is still in flight
     - The bits join the next clear, which starts after the first completes
       (W1C timing above)
   * - ``frame_strobe`` in the middle of a symbol
     - The symbol ends there and slot 0, symbol 0 starts. The context computed
       so far is published if complete

Spare ports and the reserved bit
--------------------------------

STATUS bit 2 reads 0 and ignores writes. The partitions' spare outputs are
low and their spare inputs are tied low. The next stepping uses them for the
saturation flag.

B0 stepping
-----------

B0 changes what is seen at the ports in two ways. Everything else in this
note holds for B0 too.

Band output
~~~~~~~~~~~

A band RB whose stored update count is below 2 leaves unchanged, as if its
antenna-symbol were not cancelled. After a flush or a core reset the first
three cancelled occasions of an antenna therefore pass the band unchanged,
and subtraction starts with the fourth. The stored words are updated as in A0.

Ports and register
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port or field
     - Dir or access
     - Reset
     - Function
   * - ``spare_in[0]`` of ``rim_partition``
     - in
     - 
     - Saturation flag of the partition before it in the chain
       (``u_part1``, ``u_part0``, ``u_part4`` to ``u_part7``, ``u_part3``,
       ``u_part2``), tied low at ``u_part1``
   * - ``spare_out[0]`` of ``rim_partition``
     - out
     - 0
     - Registered OR of ``spare_in[0]`` and a subtracted beat at S6 that
       clipped on I or Q. That of ``u_part2`` drives the top's event bit
   * - ``spare_out[3:1]``, ``spare_in[3:1]``
     - out, in
     - 
     - As in A0: outputs low, inputs tied low
   * - STATUS bit 2 SATURATION
     - W1C
     - 0 (core reset only)
     - Some partition clipped a subtracted beat since the bit was last
       cleared

SATURATION is a sticky event bit like CTX_MISS and FRAME_ERR. It is set at
most nine ``clk`` and four ``hclk`` cycles after the clipped beat leaves the
subtract stage.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Clip on the ``clk`` edge that applies a W1C of SATURATION
     - The clip wins and the bit is set after the clear
   * - Clips in several partitions in one cycle
     - One event, the bit is set
   * - W1C of SATURATION while an earlier clear is in flight
     - The bit joins the next clear, which starts after the first completes
       (W1C timing above)
   * - Core reset alone
     - The bit clears and reads 0 no later than the first cycle after
       ``rst_n`` rises
   * - Fabric reset alone
     - The bit keeps its value, and clips during the reset set it. A read in
       the first cycle after ``hresetn`` rises shows it. A clear in flight
       when ``hresetn`` falls completes only if the core had already seen
       its request
