==========================================
r31 Partition views of both modes
==========================================

1. Run
======

Run r30 left one design item open at the top (design review R19): in
shift, 16 scan outputs of the partitions' lane chains were unconstrained and
12 of their scan inputs cut, because the partition's timing views, written
from its functional constraints, time the lane chains only against the lane
clock pins, which the top's shift mode holds low. This run gives the
partition final views of both modes and rebuilds the top from its floorplan
(``make top NUM_CORES=8`` at commit ``f4317f6``), since the top's
constraints changed. The partition's database did not change; only its
views were written again.

2. What was tried before
========================

Run r28 wrote every view of the partition, early and final, from
constraints that hold both modes, and tried three ways for ``scan_clk`` in
the top's functional mode: held at 0 at the port (the flow's own
``check_setup`` at global placement stopped on 4 unclocked pins and 1,104
unconstrained endpoints), a clock exclusive with the others (sign-off read
unbounded crossings into ``scan_clk``), and a clock with its crossings
bounded at 1600 ps (the top's global route stopped at -2,686 ps on the long
unbuffered scan input nets, and legalization failed).

3. Fix
======

* Only the final views hold both modes (``constraints/views/cad_port.sdc``:
  the functional constraints with ``scan_mode`` free and ``scan_clk`` a
  clock of its own, physically exclusive with the others). The early views,
  which the top's placement, tree and global route read and check with
  ``check_setup``, stay functional, and the flow's check never meets a
  clock pin held at a constant. The final views serve the top's ECO round,
  its final stage and sign-off.
* Every functional timing group of the new final views equals the old one
  at SS, TT and FF (1,102 groups each, compared by a scratch script); the
  new groups are the ``scan_clk`` arcs (556), two ``scan_mode`` checks per
  clock, and the ``scan_clk`` clock tree path.
* The top's functional constraints hold the partitions' ``scan_clk`` pins
  low, as the specification runs ``scan_clk`` in shift only. Held at the
  port instead, the first build of this run put 6 buffers fewer at global
  placement (2,832 against 2,838 in 1,062 nets against 1,063): the repair
  leaves a net with a constant driver unbuffered, and the missing buffers
  were those of the ``scan_clk`` net to the four partitions. That build was
  stopped in its tree stage.
* The lane data inputs' false path in shift leaves the flat-only section of
  the shift constraints, since the hierarchical reading now has their
  paths; ``make own-scan-exceptions`` proves it as before.
* The top's hand-off views are written in the same way, from
  ``constraints/views/cad_top.sdc``.

4. Scratch sign-off on run r30's top
====================================

Before the rebuild, ``signoff run --only
constrained,slack,clocks,electrical,exceptions,sdc`` read run r30's routed
top with the new views (in a scratch clone whose configuration pointed at
them): constrained passed but for the two pending rows of the lane chains,
under which nothing failed any more; slack 39 of 39, clocks 13 of 13, sdc
40 of 40; electrical open on ``port_buffers`` only. The exception check
failed on reasons only because the constraint files in that clone were
replaced while it ran. A scratch OpenSTA session on the same top gave the
lane chains' slack in shift:

==============================  ==============  ==============
Lane chains in shift            FF              SS
==============================  ==============  ==============
Hold at the partitions'         +59.7 ps        +102.4 ps
scan inputs (12)
Hold at the scan outputs (16)   +132.7 ps       +271.4 ps
Setup, worst                    +5,949.8 ps     +5,569.4 ps
==============================  ==============  ==============

The ECO round keeps 8 ps of hold in shift, so these paths give it nothing to
repair.

5. Rebuild
==========

``make top NUM_CORES=8`` at commit ``f4317f6`` in the build folder of run
r30 wrote the partition's views again (final views of both modes; the early
views came out byte for byte as before) and rebuilt the top from its
floorplan: floorplan 2.4, global placement 7.8, detailed placement 1.1,
clock 7.6, tree-stage hold 0.7, global route 8.2, detailed route 47.7,
final 3.9, ECO round 8.4, ECO route 58.3 and final stage 17.9 minutes. Up to
``6_final`` the build repeats run r30: the same global placement log
(2,838 buffers in 1,063 nets), the same clock stage figures, and the same
``6_final`` netlist and DEF. The ECO round then differs:

==========================================  ==================  ==================
ECO round and final stage (flow)            r30                 r31
==========================================  ==================  ==================
Clock pin buffers of the round              4                   6 (adds
                                                                ``u_port0`` and
                                                                ``u_port3``
                                                                ``scan_clk``)
Changed cells, levels' round                605                 607
Shift session: hold before, after           -49.6, +8.1 ps      -49.6, +8.1 ps
Before the trim: setup, hold                -32.6, -4.6 ps      -23.5, -3.8 ps
Threshold trim, setup swaps                 7                   16
Flop trim, functional hold swaps            13                  9
Flop trim, shift hold swaps                 14                  16
Slew swaps                                  1 (``place10886``   0 (the swap gave
                                            to SLVT)            0.336 ns and was
                                                                undone)
After the stage: setup SS, hold FF func     +3.1, +2.2 ps       +4.5, +2.0 ps
Hold FF, shift                              +6.3 ps             +5.1 ps
Data slew over 0.32 ns (flow, SS)           0                   6 pins, 0.344 ns
==========================================  ==================  ==================

The round's clock pin repair buffers every register clock pin whose slew
in functional mode is over 50 ps. With the views of both modes the
partitions' ``scan_clk`` pins are clock pins, and two of them, on the
buffer chain that the repair built for the ``scan_clk`` net, were over;
they got their own buffers, which in shift sharpens the clock into the
lane clock muxes. The two extra cells changed the full reroute that
follows the round, and the net of ``place10886`` (a BUFx5 with 12 loads
across the bank row) came out at 0.344 ns at SS, where run r30's read
0.326 ns and its SLVT swap cleared it. Here the SLVT swap gives 0.336 ns,
so the final stage undid it. A stronger buffer has another footprint, so
the repair needs the ECO round and its reroute again, which is more than
this run had time for; the item is open in ``signoff/pending``
(``cad_top:electrical:slew/*``).

6. Sign-off and own scripts
===========================

``make -k signoff NUM_CORES=8`` in a clean clone of commit ``f4317f6``
with the build folder linked in: ``cad_port`` SIGNOFF PASS (29 checks);
``cad_top`` SIGNOFF FAIL, 28 checks passed, failed ``electrical`` (the data
slew of section 5, not yet on a pending row at that commit, and the
``port_buffers`` row) and ``record`` (30 exceptions against 28 recorded and
1,572 excepted endpoints against 500, since the lane data false path in
shift now matches its 1,072 endpoints in the hierarchical reading). Its
``constrained`` check passed 19 of 19 with no pending row, and its
``exceptions`` 3 of 3. Make stopped there, so ``make -k own-scripts`` and
``make scan-port scan-top`` were then run in the same clone.

``signoff run signoff/cad_top.toml --record -j 4`` in a clean clone of
commit ``e7827ac``, which adds the slew row to ``signoff/pending``: SIGNOFF
OPEN, 28 checks passed, open ``electrical`` only (slew at every corner in
both modes, 0.3444 ns at SS, 0.3304 ns at TT, 0.3272 ns at FF, and
``port_buffers``). Its figures are in ``runs/signoff.csv``: setup +4.5 ps
at SS, hold +2.0 ps at FF, 225.1 mW.

=========================================  ==================  ==================
Top sign-off                               r30 (``0e27af0``)   r31 (``e7827ac``)
=========================================  ==================  ==================
Setup, worst over both modes               +3.1 ps             +4.5 ps
Hold, worst over both modes                +2.2 ps             +2.0 ps
Constrained (lane chains in shift)         open, 2 rows        passes
Data slew at SS                            0.318 ns            0.344 ns, open
Verdict                                    OPEN                OPEN
=========================================  ==================  ==================

Own scripts, all passing: flat setup func SS +3.5 ps, flat hold func FF
+1.5 ps, flat hold shift FF +5.0 ps and SS +27.1 ps, ``core_clk`` 570.5
and 65.3 ps at SS and 406.6 and 59.9 ps at FF, lane clocks at most 184.6
and 18.0 ps at SS, Gray crossings, SLVT 6.4% and 9.9%, utilization 59.5%,
channels 8.0 um, scan exceptions and port buffers. The shift simulation of
both final netlists passes. The hand-off views were not built again in
this run: ``make handoff`` at this commit writes the top's views of both
modes, tried only at SS on run r30's top (section 3).

7. Open
=======

* Data slew at the top (``cad_top:electrical:slew/*``): the driver of
  net10778 needs a stronger buffer, with the ECO round and its reroute.
* ``port_buffers`` stays a ``tool:`` row; signoff 1.6d still counts the
  1,088 lane ports.
* The trunk's first segment on M3, the trim stage's own report, and the
  mutant survivors stay listed as in run r30.
