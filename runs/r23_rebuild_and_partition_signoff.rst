==========================================
r23 Rebuild from an empty build folder
==========================================

1. Run
======

``make port NUM_CORES=8`` and ``make build/cad_top/6_final.odb
NUM_CORES=8`` ran from an empty build folder on commit ``86d3161``, whose
RTL and flow are those of run r22's second build (RTL ``07dbe02``, flow
``f2a8f2b``). The partition was then signed off with ``signoff run
signoff/cad_port.toml --record -j 6`` on commit ``cdd4178``, whose bench
adds the lane gap frames of run r24 and whose design files are unchanged.

Every stage that run r22 had finished gave the same figures again at 8
threads, which the following table shows.

==========================================  ================  ================
Stage figure                                r22, second       r23
==========================================  ================  ================
Partition cells at synthesis                36,518            36,518
Partition global route WNS and hold         +1.2, +4.0 ps     +1.2, +4.0 ps
Partition core flops at the tree stage      210.7 to 244.0    210.7 to 244.0
Partition detailed route, first passes      17,795; 3,460     17,795; 3,460
Top placed cells and utilization            45,682, 63.2%     45,682, 63.2%
Top partition pins at the tree stage        283.4 to 285.9    283.4 to 285.9
Top global route WNS and hold               +0.2, -0.1 ps     +0.2, -0.1 ps
Top global-route hold buffers               2,013             2,013
==========================================  ================  ================

2. Partition detailed route and ECO round
=========================================

The detailed route took 95 minutes beside the top's and ended with no
violations. The ECO round then read the routed extraction at SS and FF.

=====================================  ===========================
Partition ECO round                    r23
=====================================  ===========================
Setup, TNS and hold before the round   -4.8 ps, -5.4 ps, -1.8 ps
Hold endpoints under the 4 ps margin   281
Hold buffers                           135
Tie cells, slew and clock buffers      208, 7, 0
Changed cells and nets                 497, 287
Setup and hold after repair            +8.8 ps, +4.0 ps
Nets routed again from guides          41,761 (all)
Violations after each pass             18,282; 3,691; 3,039; 142;
                                       24; 6; 6; 0
Time                                   91 min
=====================================  ===========================

3. Partition sign-off
=====================

Sign-off of ``7_final`` passed 27 checks and failed one, on a single hold
endpoint::

    FAIL  slack        41 of 42 items passed, 619 s
            fail hold/func/FF: -0.001362 ns (at least 0), scan_in[5] to
            u_window.tgt_data[114]$_DFF_P_/SI; 1 of 17100 endpoints miss

Its main figures are listed in the following table, beside run r18's.

=============================  ===================  ===================
Partition sign-off             r18                  r23
=============================  ===================  ===================
Setup at SS                    +3.1 ps              +0.5 ps
Hold                           -1.9 ps at FF, 4     -1.4 ps at FF, 1
                               endpoints            endpoint
Port skew, core_clk at SS      56.1 ps              18.8 ps
Clock pin slew at TT           not kept             40.1 ps
Static IR drop, VDD and VSS    0.46%                0.46%, 0.44%
Power                          not kept             26.51 mW
Mutants                        28 of 30, 19 of 20   28 of 30, 20 of 20
                               (run r20)
Verdict                        SIGNOFF OPEN         SIGNOFF FAIL
=============================  ===================  ===================

The input budget of ``scan_in[5]`` starts at the earliest core flop's clock
(122.3 ps), and the capturing flop sits behind the window's output clock
gate at 149.3 ps, so the path needs 27 ps of delay plus the flop's hold
time. The ECO round left it at +4.0 ps on the extraction of the first
detailed route. Its route then took every wire away and routed the block
again, clock nets included, and the new wiring cost the path 5.4 ps. Run
r22's first build lost 3.7 ps of the same margin in the same way.

4. Hold touch-up
================

A stage after the ECO route (``flow/lib/hold_touchup.tcl``, commit
``710db47``) timed the rerouted database on its own extraction at SS and
FF, repaired hold at the routed margin of 4 ps with every routed cell
locked, and routed only the nets of the new buffers, in place. The flow's
extraction read hold +1.3 ps and setup +0.5 ps before the repair, with 67
endpoints under the margin. The repair added 66 hold buffers and left 132
nets to route. The first detailed-route pass ended with 1,049 violations,
and the second stopped after 59 minutes of the stage::

    [ERROR DRT-1231] Pin u_parser.skid_q\[0\]\[86\]$_DFF_P_/SI does not have access point

This is the failure of the in-place ECO routes of runs r19 and r21, again
on an untouched flop, so routing in place is not a way out here either.
The stage was taken out again (commit ``3da93bf``) and the final stage is
``7_final`` as before. A route from guides alone has not met the error in
any run. A touch-up whose route starts again from the guides would keep
the unchanged nets' guides, so most of their wiring should come out as
before, but that has not been tried.

5. Top detailed route
=====================

The top's detailed route ran beside the partition's stages at 8 threads.
After eight passes it stood at 33,588; 8,411; 6,831; 1,316; 765; 500;
396 and 348 violations, about four hours in, and had not finished when
this record was written.

Unchecked
=========

* The partition's hold miss stays open. Its views were written from
  ``7_final``, and the scan shift of its final netlist and the own scripts
  have not run on this build.
* The top was not routed to its end, so none of its routed classes (clock
  insertion and skew, IR drop, M6.W.3, hold, slew) was measured on the
  rebuilt clock distribution.
* The partition's flat timing inside the top, where hold can read a few ps
  worse than alone, was not run.
