==========================================================
r28 Supply mesh, reset stages, trunk rise and ECO in modes
==========================================================

1. Run
======

The partition was not built again: its stamps match from synthesis to its
views (run r26's results, commit ``662d00f``). The top was built from
synthesis with ``make final-top NUM_CORES=8`` at commit ``d44fcff``, in
the build folder of run r27, and its stages ran from 21:10 to 23:09 UTC.
Five earlier starts of the same build were stopped: two during placement
when the top's shift constraints changed, one at the flow's constraint
check of global placement and one whose global route failed (both in
section 5), and one within a minute, when sign-off's early run read a
false path that matched nothing (section 6).

Scratch sessions read copies of run r27's routed top (``7_final``,
``7_1_eco``, ``6_final.spef``) with sign-off's IR check, sign-off's
timing checks and the flow's scripts, with ``FLOW_OUT`` set to a folder
outside the build; their scripts are not part of the repository.

2. Supply mesh and bump pads
============================

Cause
-----

Run r27's top dropped 5.22% on VDD and 5.76% on VSS at SS against its 2%
share, in a bowl over the bank row. Each flip-chip bump fed one point of
one M9 rail, and the M8 and M9 straps stood every 25 um.

Readings on copies of run r27's top
-----------------------------------

Sign-off's IR check (``signoff run --only ir``) on copies of run r27's
routed top with the grid drawn again by the flow's grid procedure, and
each bump fed as a 16 um square pad over every M9 rail of its supply
beneath it, every 2 um along the pad (``scripts/bump_sources.py``):

==========================  ===========  ===========  ===================
M8 and M9 strap pitch       VDD          VSS          Feed points
==========================  ===========  ===========  ===================
25 um, one point a bump     5.22%        5.76%        50 and 36 (r27)
25 um, pads                 2.65%        3.11%        450 and 324
12.5 um, pads               1.73%        1.88%        450 and 324
6.25 um, pads               1.19%        1.24%        1,305 and 972
==========================  ===========  ===========  ===================

The worst node stayed at x = 168.4 um between banks 0 and 1 in every
reading. M8 and M9 carry no signals, so the mesh takes the 6.25 um pitch
(commit ``a4755bc``), which leaves room for a layout that differs from
run r27's; the M7 straps keep their 10.8 um pitch, since the trunk routes
on M7.

3. Reset pipeline stages
========================

Read flat (``make own-flat-timing``), run r27's top missed setup at SS by
34.4 ps from ``u_clk_rst.g_pipe[3].stage_q[1]``, the last stage of port
3's reset chain, into ``u_port3/u_deskew.block_error_q``. The placer had
left that stage at the west end beside the reset synchronizer, and the
path crossed the die: three placement buffers (42.6, 77.7 and 110.2 ps)
and the partition's input buffer (120.8 ps). The chains exist so that each
can stand by its unit. The floorplan now fixes the last stage of each
partition's chain 4 um below the partition's ``core_rst_n`` pin, at the
first free site (commit ``6a1ab99``); the placer keeps the stage before
it between the synchronizer and there.

4. The trunk's rise
===================

In run r27 the first 117 um of the trunk, north from the root mux along
x = 2 um, routed on M3 under the M7 strap pair at the die's west edge
(71.9 ps at SS, against 39.2 ps for the next stage on M6). The clock stage
now places the rise's repeaters in the first gap east of the mux between
the vertical straps of the trunk's layer, M7 (commit ``8311630``): x =
8.82 um in this run.

5. Partition views of both modes: tried and set aside
=====================================================

Run r27 left 16 scan outputs unconstrained and 12 scan inputs cut in the
top's shift mode: the partition's views, written from its functional
constraints, time its lane chains against the lane clock pins, which the
top's shift mode holds low. Views written from constraints that hold both
modes (the functional ones with ``scan_mode`` free and ``scan_clk`` a clock
of its own, exclusive with the others; commit ``146c544``) gave every lane
flop arcs to both its lane clock pin and the ``scan_clk`` pin. On run
r27's routed top, sign-off's slack check then timed 690 outputs and 25,814
shift endpoints (674 and 25,802 before), and its constraint check read
three new items:

* functional mode: ``scan_clk`` without an input delay, and the four
  partitions' ``scan_clk`` clock pins without a clock;
* shift mode: 1,072 lane data inputs timed for setup with hold cut, which
  the check reads as asynchronous inputs without a bound.

The lane data inputs were made false in shift, setup and hold (below), and
three ways were tried for ``scan_clk`` in the functional mode:

==========================================  ===========================  ===========================
Functional constraints for ``scan_clk``     Sign-off (early run)         The flow
==========================================  ===========================  ===========================
Held at 0 by case analysis                  constrained passes (19 of    global placement stops:
                                            19), also on r27's routed    4 unclocked pins, 1,104
                                            top                          unconstrained endpoints
A clock, exclusive with the others          unbounded crossings into     check passes
                                            ``scan_clk``
A clock, crossings bounded at 1600 ps       every check passes (a        global route: -2,686 ps
(``[[timing.clock]]`` for it in the         ``[[timing.clock]]`` entry   at ``u_port3/scan_in[2]``,
functional mode)                            added)                       repair removed 693 buffers,
                                                                         legalization failed
                                                                         (DPL-0036)
==========================================  ===========================  ===========================

With the bound, the long unbuffered scan input nets from the southwest
corner to the partitions, whose setup the functional mode otherwise cuts,
had to meet 1600 ps. The global route of that build also needed 14 minutes
of overflow iterations (overflow 20,732 before them, mostly in the
partitions' outline at the register bus), where this run's took 5.7
minutes in all. The flow's own constraint check reads a clock pin held at
a constant as unclocked; sign-off does not. The views went back to the
functional mode for this run (commit ``d44fcff``), and the item stays
open (design review R19, the integration notes' known limits).

6. Shift constraints and the ECO round in both modes
====================================================

AXI read data and lane data in shift
------------------------------------

In shift every SDFH samples SI. The AXI read data reaches only the miss
table's SDFH D pins, and the lane data inputs only SDFH D pins and the
functional legs of scan muxes, which ``scripts/scan_exceptions.tcl`` now
proves for an exception that names ports alone, over the port's whole
fanout cone, read flat (1,072 lane and 128 AXI endpoints; a new bad case
in ``tests/cases/scan_exceptions_bad`` fails on a scan input whose cone
reaches an SI pin). Both are false in shift, setup and hold: the AXI read
data in the top's shift constraints, the lane data in their flat-only
section, since with functional views no timed path reaches them in the
hierarchical reading and sign-off's exception check read the false path as
matching nothing.

ECO round in both modes
-----------------------

The levels' round repairs functional mode only and keeps 2 ps of hold.
The top's ECO stage now runs ``flow/cad_top/eco.sh``: the levels' round,
then ``flow/cad_top/eco_mode.tcl`` once in shift mode (hold) and once in
functional mode (setup at 20 ps, then hold), each with 8 ps of hold
margin, in sessions of their own. Within one session the constraints
could not be swapped: after ``delete_clock``, reading the shift
constraints stopped at ``at_mean_arrival`` with ORD-2018, and sign-off's
procedure warns that OpenSTA cannot take back an input delay with a
reference pin.

A trial on run r27's ``7_1_eco.odb`` before the AXI exception: shift hold
-47.1 ps to +8.0 ps with 303 cells, which took functional setup from
+20.3 ps to -15.9 ps (the AXI inputs carry 500 ps of functional budget);
the functional session then added 324 cells for hold.

7. The build
============

==========================================  ==========================================
Stage (SS and FF, flow sessions)            Result
==========================================  ==========================================
Synthesis, floorplan, placement             45,583 placed cells, 63.2% utilization
Clock stage                                 trunk rise at x = 8.82 um; partition pins
                                            289.8 to 292.2 ps, own flops 481.1 to
                                            512.8 ps (SS, estimates)
Global route (340 s)                        969,652 um, no overflow; WNS +0.1 ps,
                                            TNS 0, hold +2.0 ps
Detailed route (41.3 min)                   0 violations after 17 passes (31,457;
                                            7,165; 5,787; 358; ...)
``6_final``                                 setup -76.1 ps (TNS -4,311.1 ps), hold
                                            -6.8 ps
ECO: levels' round                          setup +21.5 ps, hold +2.0 ps; 605 changed
                                            cells, 4 clock pin buffers
ECO: shift session                          hold -49.6 ps to +8.1 ps; 175 cells
ECO: functional session                     setup -18.4 ps to +20.6 ps, hold +1.6 ps
                                            to +8.0 ps; 429 cells
Full reroute (42.7 min)                     51,368 nets, 0 violations after 22
                                            passes (31,069; 6,510; 5,091; 348; ...)
``7_final`` (threshold trim)                before: setup -32.6 ps, hold -4.6 ps;
                                            7 setup swaps, no hold swap left at
                                            ``u_miss.g_fifo[4].place[17]``
==========================================  ==========================================

The functional session opens at -18.4 ps where the levels' round closed at
+21.5 ps: a fresh session reads the nets that the round changed with their
old extraction and the round's new nets with the placement estimate, and
its mean-arrival reference register differs. The reroute then moved setup
by 53 ps and hold by 12.6 ps. The worst hold path after it,
``u_miss.rin_data[17]`` to ``u_miss.g_fifo[4].place[17]``, is one inverter
between a flop of region 1 (clock at 314.2 ps at FF) and one of region 2
behind a clock gate and a clock pin buffer of the round (405.5 ps).

The trunk's first segment (``core_clk_trunk_1_net``, 116 um) still routes
on M3 (115.7 um) in the gap between the straps, with M7 among its global
route guides: the straps were not the cause, and the item stays listed.

8. Sign-off
===========

Both levels were signed off from a clean clone of commit ``d44fcff`` with
the build folder linked in: ``signoff run signoff/cad_port.toml --record
-j 4`` gave SIGNOFF PASS (28 checks, the partition's results of run r26),
and ``signoff run signoff/cad_top.toml --record -j 8`` on the top's
``7_final`` gave SIGNOFF FAIL with 25 checks passed:

=========================================  ==================  ==================
Top sign-off                               r27 (``a0af161``)   r28 (``d44fcff``)
=========================================  ==================  ==================
Setup at SS, both modes                    +5.1 ps             +3.1 ps
Hold at FF, functional                     -4.2 ps, 31         -4.6 ps, 8
                                           endpoints           endpoints
Hold at FF, shift                          -9.2 ps, 58         -4.6 ps, 8 (the
                                                               same path)
Output hold in shift, FF                   -49.1 ps, 35        passes
Static IR drop VDD, VSS                    5.22%, 5.76%        0.98%, 1.33%
Data slew at SS                            passes              0.326 ns at 5
                                                               pins (0.32)
Constrained, shift                         16 scan outputs,    the same
                                           12 scan inputs
Port buffers (``tool:`` row)               1,088 ports         1,088 ports
DRC, LVS, gate simulation, equivalence,    pass                pass
crossings, clocks, power
Power                                      225.07 mW           225.08 mW
Mutants (survivors 10, 90, 93, 100)        pass                pass
=========================================  ==================  ==================

The verdict lists ir and slack as failed also because the pending rows
of static IR drop and output hold, written for run r27, had nothing left
under them; both rows are removed. The data slew is new: one net
(``net10778``, a BUFx5 with 11 loads) reads 0.326 ns at SS. The round's
slew repair keeps a 25% margin, but the two mode sessions repaired setup
and hold after it, and the net was routed again; it is listed. With the
pending file of this commit every failing item stands on its row, so the
top stands at SIGNOFF OPEN, not shown by one whole run.

9. The project's own scripts
============================

``make -k own-flat-timing own-clock-tree own-gray-spread own-slvt-share
own-utilization own-channels own-scan-exceptions own-port-buffers`` in the
same clean clone, on the netlists and extraction of that sign-off run:

=========================================  ==================  ==================
Own script                                 r27                 r28
=========================================  ==================  ==================
Flat setup, functional, SS                 -34.4 ps (reset     +3.1 ps
                                           pipeline, port 3)
Flat hold, functional, FF                  -6.4 ps             -4.6 ps (the
                                                               sign-off path)
Flat setup and hold, shift, SS             -171.3 ps hold      pass (+27.1 ps
                                           (lane data)         hold)
Flat hold, shift, FF                       --                  -8.0 ps at
                                                               ``apb_prdata[22]``
``core_clk`` insertion, skew at SS         555.0, 62.6 ps      572.0, 70.9 ps
``core_clk`` insertion, skew at FF         399.3, 55.8 ps      408.1, 65.4 ps
Lane clocks at SS                          184.6, 18.0 ps      184.6, 18.0 ps
Gray crossings, SLVT share                 pass                pass (6.4%, 9.9%)
Utilization (partition), channels          59.5%, 8.0 um       59.5%, 8.0 um
Scan structure and shift exceptions        pass                pass (1,072 lane
                                                               and 128 AXI
                                                               endpoints)
Port buffers                               pass                pass
=========================================  ==================  ==================

Read flat, the APB outputs count their shift budget from the mean
``scan_clk`` arrival over the partitions' flops too, which is later than
the top's own mean that sign-off takes, and ``apb_prdata[22]`` misses its
output hold by 8.0 ps at FF. The shift simulation of the final netlists
(``make scan-port scan-top``) was not run.

10. Open
========

Each item is in ``signoff/pending`` with its figure:

* Hold at FF, -4.6 ps on 8 endpoints in each mode (section 7). A margin of
  8 ps did not cover the reroute's 12.6 ps.
* Data slew 0.326 ns at SS on one net of 11 loads (section 8).
* The partitions' lane chains in shift at the top (section 5).
* The ``port_buffers`` check, a ``tool:`` row: it still counts the 1,088
  lane ports with signoff 1.6d.
* The trunk's first segment on M3 (section 7).
* The trim stage's own closing report: -682.3 ps in this run where a
  fresh session reads +3.1 ps; its cause is not found.
* Flat output hold in shift at FF, -8.0 ps at ``apb_prdata[22]`` (section
  9), found by the own script only.

11. A second margin, in scratch
===============================

After sign-off had read the build, its ECO round, reroute and trim ran
again from the same ``6_final`` in a scratch folder (``FLOW_OUT``), with
the mode sessions' hold margin at 16 ps and a ``repair_design`` at 25%
margin after their setup repair; neither change is committed:

==========================================  ==================  ==================
Stage                                       the build (8 ps)    scratch (16 ps)
==========================================  ==================  ==================
Shift session: cells, hold after            175, +8.1 ps        1,541, +16.0 ps
Functional session: cells, setup and hold   429, +20.6 and      5,097, -32.6 and
after                                       +8.0 ps             +16.0 ps
Full reroute                                42.7 min            51.0 min
Before the trim: setup, hold                -32.6, -4.6 ps      -41.2, -3.6 ps
Trim: setup swaps                           7                   12
Fresh session: worst hold at FF             -4.6 ps             -3.6 ps
==========================================  ==================  ==================

The reroute moved the worst hold path by 19.6 ps with the larger margin:
each full reroute routes the clock nets again, and the paths that miss run
between flops whose clocks come from the two branches of the H-tree, 91 ps
apart. A larger margin therefore does not close them; keeping the clock
nets' wires through the ECO reroute, so that the round times the clock
that is signed off, is the next step. The scratch build was not signed
off.
