R2 and R3: placement of both levels
===================================

R2. The top's first placement missed ``clk`` by 92.5 ps. The worst paths ran
from ``fft_tvalid`` into the partitions: the partition pin ``s_tvalid`` carried
23 fF of internal load, driven straight from the top's repeater chain. Every
switching partition port then got a port buffer (``scan_en`` and
``test_mode`` by hand, because ``buffer_ports`` skips inputs held by case
analysis). The partition placed at -12.8 ps and the top at -22.1 ps.

R3. After the last RTL changes of the session (RTL of commit ``9f1bddd``,
flow run 2026-12-22 14:53 to 15:07 UTC, 6 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Die (um)
     - 137.27 x 115.02
     - 593.08 x 250.29 (2.37:1)
   * - Placed cells, taps aside
     - 46,322
     - 14,421
   * - Utilisation
     - 52.6%
     - 87.2% with partitions, 10.9% of the channels
   * - SLVT share
     - 17.4%
     - 4.3%
   * - Spare groups, share, tiles covered
     - 191, 3.58% (3.71% at insertion), 100% of 40
     - 140, 7.54%, 100% of 140
   * - WNS, TNS at SS
     - -21.9 ps, -490.5 ps
     - clk -32.7 ps, hclk +514 ps, TNS -70.2 ps

Worst paths::

    s_tvalid (input) -> u_frame/s_tready           -21.9 ps  partition
    u_seq/qpsk_s4 -> u_corr/sum_q[19]               +6.3 ps  partition, 29 stages
    fft_tvalid[3] -> u_part3/s_tvalid               -32.7 ps  top, ~460 um of repeaters

Diagnosis. ``s_tvalid`` is not a bare input register in the partition: the
ready and flush decision uses it in the same cycle, through seven stages after
the port buffer. At the top the partitions came out 137 um wide instead of
the plan's 117, so the run to ``u_part3`` is about 460 um against the 390 um
that the 0.70 ns input budget assumed. Both are within this stage's goal
(-50 ps on ``clk``). The next step is to take the flush decision from the
registered beat and recheck the ``s_*`` budget by flat timing (DR-10).

Not yet right: the bus stages were left to the placer and spread along the
horizontal spine channel rather than the vertical channels the plan gives
them (see ``rim_top.6_dpl.png``), and the top's spare share is 7.5% because
one group per tile across the narrow channels is more than 3.7% of so few
cells.

``ci-flow`` (partition through global placement) took about 9 minutes on 6
threads.
