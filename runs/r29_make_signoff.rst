R29 and R30: the ECO's hold trim and B0's bypass count
======================================================

R29 is ``make signoff`` on ``ad2a1c5`` in a clean clone beside the
specification's locked limits, 12 threads, started 04:37 UTC on
2026-12-27. Its build folder took R24's partition stages up to its routed
database (``9_route``), whose hashed inputs are the same, R24's ``kit``
folder and the top's synthesis; every later stage ran anew. A stop script,
meant to halt the run before its top sign-off, matched the make's
own command line and stopped R29 at 06:01 UTC, 7 minutes into the top's
detailed route. R30 continues in a second clean clone (``a01185d``, then
``fbc787d`` and later documents) whose build folder took R29's databases:
the top from its detailed route on, the B0 stepping with the bypass mend
below, and the sign-off runs with ``--record``. Lines in
``r29_make_signoff/``, written by ``r29_make_signoff/excerpts.sh`` from the
build folders and the runs' logs.

The hold trim
-------------

R25 ended the partition's ECO at -3.7 ps of hold at FF on data pins of
estimate macro 2, whose hold chains move by a few picoseconds each time a
round routes the nets beside them again (``r24_make_signoff.rst``).
``ad2a1c5`` ends the ECO stage, where hold is still under 2 ps after the
last round, with a session of its own (``flow/eco_trim.tcl``,
``hold_trim`` in ``flow/eco_common.tcl``): the cells on each short path
take the next slower threshold-voltage twin (SLVT to LVT, LVT to RVT),
the combinational cells nearest the endpoint first and the launching
register last. In the kit's LEF each twin has the same outline and pins,
so no wire changes and the round's extracted parasitics still time the
design. A swap stands only where the design's worst setup slack does not
fall below the lower of its value and 10 ps, the cell's own output keeps
10 ps of setup slack, the endpoint gains hold, the total negative hold
slack does not fall and no slew or capacitance limit is newly broken.

Two faults were met while the step was written, on R25's last round
(``10_eco.round3``) in a scratch folder:

- The first version also took the clock tree's cells, because a path's
  pins run on from the launching register into the clock tree; the step
  now stops at the launching register.
- After a register's swap, OpenSTA's ``worst_slack`` read -1138.6 ps of
  setup where no path had less than -100 ps, and stayed there after the
  swap back. The step reads worst and total slack from the paths
  themselves (``trim_slack``), and stops with an error if a swap back does
  not restore the timing before it.

The partition (R29)
-------------------

The ECO's three rounds gave R25's figures again (``partition_eco.txt``):
-6.5, -0.6 and -3.7 ps of hold at FF at the ends of the rounds, setup
+10.2 ps at SS. The trim then swapped seven cells on the three short paths
into macro 2 (``wd_in[24]``, ``[48]``, ``[49]``): the buffer ``place3170``
and three NOR2x1 from LVT to RVT, and the three launching registers
``u_store/wr_data[24]``, ``[48]`` and ``[49]`` from LVT to RVT. Hold went
from -3.7 to +6.0 ps at FF, setup stayed at +10.2 ps, with no pin over a
limit, in 161 s.

SIGNOFF PASS rim_partition, 29 checks passed, lock compared
(``partition_signoff.txt``): setup +10.2 ps at SS, hold +6.0 ps at FF,
static IR drop 0.45% (``partition_ir.txt``), DRC, LVS, equivalence, bench
(14 items), coverage, gate-level simulation and mutants (the same two
survivors as R22 to R25), and ``record`` against release 1.0's figures.
Power 26.887 mW, cell area 6,308.5 um2, wire length 2.0628e+05 um.

B0's bypass count
-----------------

B0 passes a band RB uncancelled while its stored update count is below
two. Its first form read the count from "held", which loads when the RB's
first beat is at S5. An SOS that restarts band RB 0 one to three beats
into a band RB issues RB 0's read, which replaces the store's current word
before then, so those beats took RB 0's count and were subtracted. Case
``cutcount`` (verification plan) shows it: 10 mismatches in
``+test=restart_after_rb`` on the B0 RTL of ``971e130``, in both B0
configurations, and none in A0.

``a01185d`` takes the OR of count bits 63:57 of the current word at S2,
where every beat still sees its own RB's word, registers it, and gates the
subtract enable between S3 and S4. That form also gated the load of
"held", which follows the enable at S5: a bypassed RB then left "held" at
the RB before it for the correlator, the tracker and the write-back, and
the partition's B0 bench failed ``core_reset``, ``fabric_reset``,
``saturation`` and ``restart_after_rb`` (61,016 mismatches in
``core_reset``). ``fbc787d`` loads "held" on the band enable at S5. In the
ECO that is one load of ``sub_s5``'s output moved to ``band_p[5]``'s, with
no spare cell. A scratch build of the B0 bench on that RTL gave 0
mismatches in the four runs.

The partition's B0 ECO on R29's A0 (``r30_partition_b0_eco.txt``) takes 15
spare cells, two of them flops: seven for the count, the flop beside
``sub_s4``, an inverter and a NOR2 into its D input, and the five of the
saturation flag. ``sub_s6`` keeps its A0 loads, so the spare buffer that
``7fee51e`` put on its scan load is no longer taken. ``make b0-gates``
gives 12 cells (one flop) for the count term and 16 for the partition.
The B0 views' STA gives +13.6 ps setup at SS and +9.2 ps hold at FF.

The partition again (R30)
-------------------------

R29's partition, unchanged, was signed off again in the second clone with
``cutcount`` in the bench and ``--record`` (``r30_partition_signoff.txt``):
SIGNOFF PASS rim_partition, 28 checks, with the same figures as R29 (setup
+10.2 ps at SS, hold +6.0 ps at FF, power 26.887 mW) and ``record``
writing them to ``runs/signoff.csv``. The bench passed 14 of 14 items.

The top (R30)
-------------

The top's stages up to global routing are R29's (floorplan 05:17 UTC to
global route 05:54 UTC, on R29's partition views). Its detailed route ran
again from 06:01 UTC in the second clone, and its ECO took three rounds
(``r30_top_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup at SS / hold at FF)
     - Cells added, resized
     - After routing the changed nets
   * - 1
     - +16.5 ps / -13.1 ps
     - 543, 105
     - +14.2 ps / +8.4 ps, 11 pins over the slew limit
   * - 2
     - +14.2 ps / +8.4 ps
     - 54, 9
     - +15.5 ps / +9.8 ps
   * - 3, with the 10 ps margin on ``clk`` and 20 ps at the partitions'
       clock pins
     - +15.5 ps / +9.8 ps
     - 3, 2
     - +16.1 ps / +10.0 ps

Hold ended above the trim's 2 ps, so the top took no trim. Its views
and GDS followed, and its sign-off with ``--record`` (08:39 to 09:39 UTC,
8 threads, beside the B0 runs; ``r30_top_signoff.txt``, ``r30_top_ir.txt``)
ended SIGNOFF PASS rim_top, 29 checks: setup +37.7 ps at SS, hold +9.7 ps
at FF, static IR drop 0.79% and 1.00%, DRC (3,504 s into the run), LVS,
equivalence, the bench (16 of 16 items, ``cutcount`` included), gate-level
simulation and mutants. Power 228.03 mW.

B0 (R30)
--------

The partition's B0 on R29's A0, with ``fbc787d``'s RTL, ECO and case
``cutcount``, signed off with ``--record`` (``r30_partition.b0_signoff.txt``):
SIGNOFF PASS rim_partition.b0, 29 checks, setup +10.2 ps at SS, hold
+6.0 ps at FF, power 27.371 mW, frozen placement against A0, DRC, LVS,
equivalence and the bench (15 of 15 items, ``cutcount`` included).

The top's B0 ECO on R30's top (``r30_top_b0_eco.txt``) took 26 spare cells,
5 of them flops, one a spare buffer on a synchronizer net of 159.4 um, and
rewired 61 nets. Its detailed route ended at 09:27 UTC. Its views and GDS
were being written when the runs were stopped at 09:40 UTC, and its
sign-off was not run.

Not done
--------

- The top's B0 sign-off, the own scripts (flat timing, IR sum, spare map,
  scan shift, four-state), the base-layer XOR and the hand-off folders of
  R29 and R30.
- ``make signoff`` from start to end in one clone, and ``signoff run
  --release`` on the four configurations.
- CI on ``ad2a1c5`` passed (35.4 minutes at ``nice`` 19, beside R29's
  partition ECO, rc 0); later commits change B0's patches and ECO, the
  bench, the model's cases and documents, and were not run through CI here.
