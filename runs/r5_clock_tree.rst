R7: partition clock tree and global route
=========================================

``make cts`` and ``make grt`` on the placed partition of R5 (flow run
2026-12-22 15:57 to 16:24 UTC, 6 threads on six pinned cores shared with
the top's placement trials). Neither stage is part of ``make ci``.

The tree
--------

``flow/cts.tcl`` builds one tree from the ``clk`` pin at the centre of the
spine edge, with ``BUFx12f_ASAP7_75t_L`` as root and only buffer, clustered
sinks, and clock wires estimated on M5 (``set_wire_rc -clock -layer M5``).
The three estimate macros leave the clock net for the build and then join
the leaf of the nearest register on their old net, because the builder
would give them a tree of their own:

.. code-block:: text

    u_store/g_macro\[0\].u_sram/u_ram/clk on clknet_leaf_30_clk_regs with spare_01_05_3_flop, 8.5 um away
    u_store/g_macro\[1\].u_sram/u_ram/clk on clknet_leaf_31_clk_regs with spare_02_05_3_flop, 9.9 um away
    u_store/g_macro\[2\].u_sram/u_ram/clk on clknet_leaf_35_clk_regs with spare_04_05_3_flop, 4.7 um away

The builder found four nets below the root: ``clk_regs`` with 1,425 sinks
and the gated ``u_track/gclk`` (971), ``u_corr/gclk`` (826) and
``u_store/gclk`` (142). Two builder options were dropped after the first
attempt: dummy loads, because with two corners loaded it stopped with
``CTS-0118 No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L``,
and the non-default rule, which the closing notes tie to ``ODB-0445`` in
repair. Once the tree is built the SDC is read again with
``::clock_tree_built`` set, after the parasitics, because the reference
register of every port budget is picked by its latency while reading.
Setup and hold are then repaired in one session with SS and FF loaded, hold
with a 10 ps margin.

Global route
------------

``flow/global_route.tcl`` routes signals on M2 to M5 and clocks on M4 and
M5, a quarter of each layer's tracks held back. M1 carries only pins and
rails. The routed clock nets move the latencies, so setup and hold are
repaired again on the routed parasitics with incremental routing, and the
SDC is read once more.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              406286        147479           36.30%             0 /  0 /  0
    M3              452441        137091           30.30%             0 /  0 /  0
    M4              342906         28341            8.26%             0 /  0 /  0
    M5              328006          9121            2.78%             0 /  0 /  0
    Total          1529639        322032           21.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 257889 um

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (R5)
     - Tree (``7_cts``)
     - Global route (``8_grt``)
   * - Mean clock arrival at SS, FF (ps)
     - ideal
     - 246.2, 143.7
     - 255.5, 150.8
   * - Register latency at SS (ps)
     - 
     - 205.9 to 301.7 (95.8 apart)
     - 211.7 to 340.5 (128.9 apart)
   * - Register latency at FF (ps)
     - 
     - 114.7 to 188.3 (73.5 apart)
     - 118.2 to 224.3 (106.1 apart)
   * - Setup WNS at SS before repair (ps)
     - 
     - -51.4, 173 endpoints
     - -43.5, 204 endpoints
   * - Setup WNS, TNS at SS (ps)
     - -2.2, -4.2
     - -15.9, -529.0
     - -24.4, -1,900.8
   * - Hold WNS at FF before repair (ps)
     - 
     - -41.0, 308 endpoints
     - -27.9, 78 endpoints
   * - Hold WNS at FF (ps)
     - not run
     - +5.7 (680 hold buffers)
     - +9.9 (124 more)
   * - Overflow
     - 
     - 
     - 0, 21% of the tracks used
   * - Cell area with spares and taps (um2)
     - 5,942
     - 6,072 (+2.2% of cells)
     - 6,095 (+0.4%)
   * - SLVT share
     - 16.4%
     - 17.1%
     - 19.5%
   * - Stage time
     - 
     - 360 s
     - 1,214 s, 30 s of it routing

Worst paths at global route::

    u_frame/cnt_brb[0]$_SDFFE_PP0P_/QN  u_track/t_rise[5]$_DFF_P_/D   -24.36
    s_tvalid (input)                   u_frame/sym_x2[30]$_DFFE_PP_/D  -23.44
    s_tvalid (input)                   u_frame/sym_x2[0]$_DFFE_PP_/D   -23.33

At the tree the worst path was the SOS context latch again, ``s_tvalid`` to
``u_frame/lat_neg_start[4]`` at -15.9 ps: the budget counts from the
reference register at 266.4 ps, and the capturing flop is clocked at 226.3
ps. The worst hold path at the tree was a write-data input of an estimate
macro (+5.7 ps, the macro's 50 ps hold), as the closing notes predict.

Diagnosis
---------

- The skew is the tree builder's. The widest spread lies inside the
  correlator's gated branch (``u_corr/g_q[5]`` earliest, ``u_corr/wb_word[18]``
  latest), and the gated branches are balanced only coarsely against
  ``clk_regs``. Routed clock wires widen it from 96 to 129 ps at SS, which
  costs setup on the tracker's loop registers and hold between the gated
  branches.
- Setup repair took most of the global-route stage's 20 minutes and stopped
  at -23.7 ps (``RSZ-0062 Unable to repair all setup violations``).

What is open
------------

- Setup at SS is 24.4 ps short after global route. The next steps are a
  balanced tree for the gated branches (the clock gates placed near their
  sinks, or a tree per gate with its own latency target) and the SOS context
  latch moved behind a register in the RTL.
- The incremental route after repair printed no congestion table of its own.
  The 0 overflow is that of the full route before repair.
- Clock nets have no non-default rule, and no dummy loads were used.
- The partition abstract for the top still comes from detailed placement, so
  the top has no clock latency from the partition yet.
- Detailed routing, extraction and the whole ``signoff run`` were not run.
  The DRC column of the run table stays "not run".
