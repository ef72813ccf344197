R10: second pass of both levels, from the R8 and R9 misses
==========================================================

What changed
------------

Each change answers a miss that R8 or R9 recorded.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``rim_frame``: the sequence states of the context are sampled every
       beat and held at the registered start beat (commit cd787f8, after
       RTL freeze)
     - R8: -16.6 ps on ``s_tvalid`` into ``sym_x1``/``sym_x2``, whose 62
       load enables hung on the input port
   * - Scan port buffers and nets named without brackets
     - R8: 8 nets without parasitics, power and IR drop stopped
   * - Partition M4 straps centred on rails of their own net
     - R8: a VDD-VSS short where the VSS strap ended on a VDD rail's via
       stack
   * - Flow-only fan-out limit of 32, a second electrical repair after
       legalisation, and a repair of the nets held by case analysis
       (``test_mode``) after the tree
     - R8: 0.81 ns slew on the ``scan_en`` tree; R10 trial: 1.8 ns on a
       ``scan_en`` fan-out buffer and 1.5 ns on ``test_mode`` at the top
   * - Hold repair in up to three rounds
     - R10 trial: one round at global route left -25.3 ps
   * - Registers that capture the partition's stream inputs are delayed to
       24 ps after the mean clock arrival
     - R10 trial: the ``s_tvalid`` paths lost 48 ps to launch-late against
       capture-early derates and missed by 50 ps at global route
   * - Setup false path on the scan ports in ``func`` at both levels, proved
       by the floorplan check
     - R9-2
   * - Bus stage 1 fenced in both halves of the central channel; M6 and M7
       held back a tenth at global route
     - R9-1: top global route overflow 10,129
