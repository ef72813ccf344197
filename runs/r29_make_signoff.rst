R29: make signoff with the ECO's hold trim
==========================================

R29 is ``make signoff`` on ``ad2a1c5`` in a clean clone beside the
specification's locked limits, 12 threads, started 04:37 UTC on
2026-12-27. Its build folder took R24's partition stages up to its routed
database (``9_route``), whose hashed inputs are the same, R24's ``kit``
folder and the top's synthesis; every later stage ran anew. Lines in
``r29_make_signoff/``, written by ``r29_make_signoff/excerpts.sh`` from the
build folder and the run's log.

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
