R5: placement after the flush change
====================================

R5 is ``make place`` at both levels on the RTL of commit ``7094bac``, in
which ``rim_frame`` samples the flush context in every ready cycle. The flow
was unchanged for the partition. The top was placed once without the bus
fences of R6, from the new partition abstract, to separate the two changes
(flow run 2026-12-22 15:34 to 16:01 UTC, 6 threads on six pinned cores).

Cause and fix
-------------

In R3 the flush decision took ``s_tvalid`` in the same cycle and enabled 28
context registers, so the partition missed its 0.70 ns input budget by
21.9 ps::

    s_tvalid (input)  u_frame/s_tready$_SDFFE_PP0P_/D      -21.87
    s_tvalid (input)  u_frame/flow[2]$_DFF_P_/D            -20.70
    s_tvalid (input)  u_frame/flush_delay[18]$_DFFE_PP_/D  -19.19

With the context sampled in every ready cycle those enables no longer see
``s_tvalid``. The partition now misses by 2.2 ps, inside the tracker's
error multiply, a register path of 29 stages that no port touches::

    u_track/sn_q[2]$_DFF_P_/QN  u_track/e_i[19]$_DFF_P_/D   -2.22
    u_frame/cnt_brb[2]$_SDFFE_PP0P_/QN  u_track/t_fall[2]$_DFF_P_/D  -1.53
    u_seq/qpsk_s4[0]$_DFF_P_/QN  u_corr/sum_q[19]$_DFFE_PP_/D  -0.36

``s_tvalid`` and ``s_tuser[0]`` still latch the symbol context when an SOS
beat is accepted. That enable reaches 95 registers (``lat_*`` and ``sym_*``),
all within 100 ps of the limit, and the two inputs keep 3.1 and 4.4 ps of
their 0.70 ns. At the top this leaves the start-of-symbol
bit to ``u_part3`` as the worst path, 460 um from the west edge:

.. code-block:: text

    fft_tuser[15] (input)  u_part3/s_tuser[0] (rim_partition)  -32.81
    fft_tuser[35] (input)  u_part7/s_tuser[0] (rim_partition)  -26.09
    fft_tvalid[3] (input)  u_part3/s_tvalid (rim_partition)     +0.68

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - Partition die (um)
     - 137.27 x 115.02
     - 137.16 x 114.75
   * - Partition cells, taps aside
     - 46,322
     - 46,715
   * - Partition WNS, TNS at SS (ps)
     - -21.9, -490.5
     - -2.2, -4.2
   * - Partition worst input (ps)
     - -21.9 (``s_tvalid``)
     - +3.1 (``s_tvalid``)
   * - Partition SLVT share, utilisation
     - 17.4%, 52.6%
     - 16.4%, 53.0%
   * - Partition spares
     - 191 groups, 3.58%, 100% of 40 tiles
     - 192 groups, 3.58%, 100% of 40 tiles
   * - Top WNS, TNS at SS on ``clk`` (ps), no fences
     - -32.7, -70.2
     - -32.8, -58.9
   * - ``fft_tvalid[3]`` to ``u_part3/s_tvalid`` (ps)
     - -32.7
     - +0.7

``make place BLOCK=rim_partition`` took 10.6 minutes from synthesis, with a
top trial on the same cores. The early sign-off run (``make early``) passed
lock, placement, constrained, exceptions and sdc at both levels.

What is open
------------

- The top's stream budget. The partition's ``s_tvalid`` and ``s_tuser[0]``
  use nearly all of 0.70 ns, and the top cannot bring them 460 um in the
  0.30 ns that remain. Either the SOS context latch moves behind a register
  (an RTL change) or flat timing (DR-10) moves the budget.
- The top without fences was a trial in a scratch folder with the flow of
  commit ``7094bac``. Its database is not kept.
