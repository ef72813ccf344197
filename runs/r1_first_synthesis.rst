R1: first synthesis at full size
================================

``make synth BLOCK=rim_partition`` and ``make synth BLOCK=rim_top`` on the RTL
of 2026-12-22 (``NUM_RB`` = 96), LVT and SLVT cells, DFFHQx4 not used, every
flop swapped to SDFH.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Largest parts
   * - ``rim_partition``
     - 45,060 with 3 macros
     - 7,511 (macros 2,107)
     - tracker 15,523 cells, correlator 8,469, the two rotators 8,309 and
       8,035, 3,150 flops
   * - ``rim_top``
     - 6,481, partitions as blocks
     - 994
     - bus stages 1,539 flops, seed generator 319 flops, configuration
       crossing 262 flops

The requirements estimated 26,000 and 15,000 cells. ``NUM_RB`` moves only the
macro count and the address and window logic, so it stays at 96, and the
specification's planned size is corrected to 45,000 cells a partition and
6,500 at the top. The locked size bar (52,000 and 30,000, with 1.5 times
allowed) holds both.

An earlier quick synthesis with RVT cells and area mapping gave 33,118 cells
for the partition, and 29,405 with Booth multipliers. The flow maps for
delay, which costs the difference.
