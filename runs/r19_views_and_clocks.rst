R19: views, clock trees and the ECO stage for release 1.1
=========================================================

R19 prepares release 1.1 on the flow of release 1.0. It measures how far the
hand-off views are from the levels' own timing and corrects them, finds where
the clock trees' insertion spread and the partition's slowest clock pin come
from and fixes them, makes every multi-step stage safe against a stop, and
completes the testbench. Both levels were rebuilt stage by stage in one build
folder at 12 threads, the partition from its floorplan and the top from its
synthesis, on the commits named below. The partition's B0 was made on the
new partition. The top's B0, ``make signoff`` and the release runs are not
part of R19.

Views
-----

``scripts/view_check.tcl`` times every port of a level's Liberty view in a
wrapper netlist and the same port in the level's own STA (routed netlist,
SPEF, 5% OCV, the clock uncertainty), with the same drivers, loads and clock
at the port and every port delay at 0, one corner a session. On release
1.0's views (R18) it ended ``VIEW-CHECK OPTIMISTIC`` at both levels and all
three corners. Worst optimism at SS, own STA as the reference:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Early clock-to-output
   * - partition
     - 21.3 ps (``ctx_valid``), 11.7 ps on ``s_tdata``
     - 18.2 ps (``ctx_x1``, ``ctx_x2``), 12.4 ps on ``s_tdata``
     - 29.0 ps (``scan_out``), 23.7 ps on ``m_tdata``
   * - top
     - 63.5 ps (``hresetn``), 36.8 ps on ``fft_tdata``
     - 41.6 ps (``scan_in``), 25.5 ps on ``fft_tdata``
     - 274.0 ps (``ahb_hrdata``), 47.3 ps on ``bw_out_data``

Flat timing as the reference gave the top's ``fft_tdata`` 66.1 ps of setup
and 37.6 ps of hold optimism. The late clock-to-output was pessimistic at
every port (3 to 5 ps at the partition). Each cause was measured with a view
written with one change:

- ``write_timing_model`` sets the derates aside. Views written with derates
  of 0.50/1.50 and with none are byte-identical to the release view, and
  with the derates taken out of the reference every partition setup and hold
  arc agrees with the view within 0.01 ps. That is all of the partition's
  setup and hold optimism.
- The view keeps one clock-to-output table per output, from the latest
  path, and the level above derates it by 0.95 for the early side. That is
  all of the early optimism. ``ahb_hrdata``'s earliest path arrives at
  443 ps and its latest at 750 ps.
- The top's constraints set a ``BUFx2`` driver on ``clk`` and ``hclk`` while
  its views were written, and its delay sits in every arc: 8 to 10 ps on
  ``clk`` and 34 to 35 ps on ``hclk`` at SS.
- The mean-arrival reference of the port budgets plays no part: a view
  written without any port budget is byte-identical.
- ``-cell_check`` derates are no fix, because they scale a negative setup
  value further from zero (``s_tdata`` setup 11.7 to 18.9 ps).

The fix has three parts. The top's constraints leave the clock ports
undriven while views are written. ``scripts/view_margin.tcl`` adds each
port group's measured optimism, rounded up to 0.5 ps, to the setup and hold
tables, and writes a twin library (``_min.lib``) whose clock-to-output is
lowered by the early optimism over 0.95. A second ``rising_edge`` group in
one library was tried first: OpenSTA and OpenROAD read it without a warning
and time both sides with the first group. The views stage checks each
corrected view again and fails unless it passes, and the top's flow reads
the twins as ``-min`` libraries. Both scripts were seen to fail: the check
on the R18 views (exit 1) and on a renamed pin, a missing Liberty file and a
deleted hold arc (exit 2, 2, 1); the margin step on a report row for a port
group the view lacks and on an unparsed row (exit 2 each).

On R19's partition the margins at SS were 16.0 to 21.5 ps of setup on the
``ctx_*`` groups and 11.5 to 12.0 ps on the streams, 12.0 to 18.5 ps of hold,
and 21.5 to 29.0 ps of early clock-to-output, and the corrected views pass
at SS, TT and FF (``runs/r19_views_and_clocks/partition_view_check.txt``).

Clock trees
-----------

``scripts/clock_branches.tcl`` reports insertion by clock-gate branch at SS
and FF and the worst setup slack of the paths each branch captures and
launches. On R18's partition:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - SS min / mean / max (ps)
     - Setup into / out of (ps)
   * - free registers
     - 1,325
     - 205.3 / 221.9 / 238.5
     - +1.0 / +11.7
   * - spare flops
     - 195
     - 81.9 / 216.1 / 237.7
     - 
   * - correlator gate
     - 826
     - 232.6 / 251.4 / 268.0
     - +21.5 / +84.5
   * - store gate
     - 142
     - 248.6 / 260.2 / 276.8
     - +388.8 / +1.0
   * - tracker gate
     - 971
     - 221.5 / 230.8 / 243.7
     - +11.7 / +10.7

- The 194.9 ps spread came from six spare flops. The spare-flop step had
  counted a clock gate's clock pin as a register leaf, so four spares joined
  the nets feeding the correlator's and store's gates (99 to 106 ps), and two
  sat on a level-1 net that also fed a gate and a buffer (82 ps). Without
  them the registers spread over 72 ps.
- The store's branch ran 38 ps after the free registers, and its registers
  launch the worst paths of the partition (``u_store/current`` into the
  rotator 2 registers, +1.0 ps) while they capture with 388.8 ps to spare.
  That offset is not used as skew; it costs the worst paths. It came from
  the gated-branch balance, which matched the branch to the free registers
  on placement estimates (one 18 ps delay buffer) and from the ICGx1's
  92 ps output slew.
- The correlator's branch runs 29 ps late and its registers capture the
  worse side (+21.5 ps against +84.5 ps out): that offset serves as skew and
  is kept.
- The slowest clock pin, 59.87 ps at TT on ``u_store/wr_data[56]``, sat on
  a leaf whose buffer the builder had left 40.6 um from its 17 registers.

The fixes, in ``flow/cts.tcl`` and ``flow/rim_partition/cts.tcl``: a spare flop
leaves any net that also feeds a gate or a buffer and never joins one; a
leaf buffer more than 10 um from the centre of its registers moves there
(five store leaves, 12 to 41 um); the store's branch is left out of the
balance. A first trial that also let spare flops leave a macro's leaf put
five of them 23 um from their new leaf's buffer, at 120.7 ps of clock slew.
An ICGx3 in place of the store's ICGx1, swapped by ``swapMaster`` and then
by ``replace_cell`` before the tree, crashed ``repair_design`` twice in the
hierarchical netlist (signal 11 in ``dbNetwork::net``) and was dropped.

On R19's partition (``8b95d8f``):

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - R18
     - R19
   * - Register insertion at SS, min to max
     - 81.9 to 276.8 ps (194.9)
     - 210.7 to 264.0 ps (53.4)
   * - at FF
     - 46.4 to 168.7 ps (122.4)
     - 119.8 to 167.1 ps (47.2)
   * - Store branch mean at SS
     - 260.2 ps
     - 230.5 ps
   * - Worst clock-pin slew at TT
     - 59.87 ps
     - 51.05 ps (``spare_01_05_3_flop``)
   * - Port registers from the mean, worst (func, shift)
     - 18.7 ps
     - 13.9 ps
   * - ECO stage, setup at SS / hold at FF
     - +1.0 / +1.7 ps (sign-off)
     - +12.2 / +5.7 ps

``scripts/clock_report.tcl`` now holds the flow's own targets, 55 ps of
clock-pin slew at TT and port registers within 45 ps of the mean, in both
modes. It failed on R18's partition (59.87 ps) and passes on R19's.

ECO stage and stops
-------------------

Each round of the top's ECO saved ``10_eco.odb`` before the next round
started, so a stop in round 2 or 3 left round 1's database as the finished
stage. Each round now saves ``10_eco.roundN.odb``, and the last round copies
its files to ``10_eco.*`` with the database last; round 1 removes what an
earlier run of the stage left. The same fault stood in the views stage,
whose target, the SS Liberty, was written first of three sessions: the SS
session now goes last and writes its Liberty last. The synthesis netlist,
the placed netlist, B0's ECO database and the abstract's LEF are written so
that the file make takes as the target comes last. The hand-off folder was
already written to a temporary folder and renamed.

Testbench
---------

The testbench is complete before it is fixed (``bedaa50``). Case
``threshold`` catches the partition's mutant 22, and the verification plan
shows that survivor 98 changes no port. The update count's saturation at
255, the slot timer's last slot and the pending-slope queue's take and push
in one cycle are reached and checked. The partition's own band-start clamp
cannot be reached from the ports, because the top clamps BAND before its
snapshot. Mutants: partition configurations 30 of 30 and 19 of 20 in
control, top configurations 28 of 30 and 17 of 20, coverage 100% of lines at
both levels.

Partition results
-----------------

The partition was rebuilt from its floorplan on ``8b95d8f`` at 12 threads.
Its ECO stage ran twice more after the two fixes to the router retry below
and wrote the same database both times, so its views were not rebuilt.
``signoff run`` on it ended SIGNOFF PASS, 28 checks (the lock check had no
limits to compare in that build folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R19
   * - Setup at SS / hold at FF
     - +1.0 / +1.7 ps
     - +10.8 / +5.7 ps
   * - Clock-pin slew at TT
     - 59.87 ps
     - 51.05 ps
   * - Port registers from the mean (func SS, shift SS)
     - 17.0 ps, 22.2 ps
     - 13.4 ps, 17.8 ps
   * - Register insertion spread (sign-off's clock skew)
     - 194.9 ps
     - 53.4 ps
   * - Power, IR drop
     - 26.93 mW, 0.44%
     - 26.91 mW, 0.44% and 0.44%
   * - Cell area
     - 6,273.9 um2
     - 6,274.1 um2
   * - Mutants, coverage
     - 29 of 30, 98.0% lines
     - 30 of 30, 100% lines

``make b0-synth b0-eco-partition`` then made B0 on it with the same 12 spare
cells (one flop) and 33 rewired nets as on R13, and no other net rerouted.
Its sign-off ended SIGNOFF PASS, 29 checks (setup +10.8 ps, hold +5.7 ps,
27.40 mW), its views passed the view check at SS, TT and FF after their
margins, and ``scripts/base_layer_xor.py`` found B0's GDS clean against
A0's on 31 layers (16,619,690 shapes).

Router retry
------------

The top's first ECO round stopped twice with DRT-1231 (no access point) on
``u_regs/stage_nid[5]/SE``, a pin that the repair had not touched. The
retry that clears such a pin's net and routes again read the pin's name
from the session's log, and the log file gets the message only when the
session ends, so it found none and gave up. It now reads a copy of the
router's output (``utl::teeStringBegin``). On the third attempt it removed
the wires of ``net10483`` and routed again, but the router then kept 5,030
violations through 64 passes. The fourth attempt also removed the wires of
all 1,340 changed nets before routing again: the first pass fell from
13,512 to 5,277 violations and then stayed at 5,030 for 60 passes (2,447
shorts, 1,528 end-of-line keep-outs, 501 spacing), the same count as
before. So the router keeps something of the stopped pass within the
session, and clearing wires does not undo it. R19 leaves this open. The
next step is to route again in a session of its own, from a database saved
with the failing pin's net and the changed nets unrouted, or to find what
takes the access points of ``u_regs/stage_nid[5]/SE`` (R18's ECO on the
same top had no such stop).

Both stopped rounds left no ``10_eco.odb`` (``ls`` found none), and the
next ``make`` ran the stage again.

A scripted stop then showed the case that had left round 1's database
behind (``runs/r19_views_and_clocks/eco_stop.txt``). The script waited for
round 2's log line of the running ``make``, stopped ``make`` and every
OpenROAD session 60 s later (00:56:04), listed the stage's files, and ran
``make`` again. After the stop only ``10_eco.round1.odb``, ``.def`` and
``.v`` were there, and no ``10_eco.odb``. The next ``make`` printed no
"inputs changed", because the stage's inputs had not changed, and still ran
the stage, since its target was missing: its log starts with ``eco: round 1
of at most 3, from 9_route``, and round 1 had removed the round files of
the stopped run. That round 1 was stopped as well, after the check.
