======================================================
r25 Port budgets in the ECO round, leaf-ordered chains
======================================================

1. Run
======

The build folder of run r23 was still in place, so every stage whose
inputs had not changed was kept. The partition was built with ``make port
NUM_CORES=8`` from its ECO round on, twice:

* r25a, commit ``2528b78``: the ECO round reads the extraction before the
  SDC and times input hold from the fast corner's own mean register
  (section 2).
* r25b, commit ``19ce791``: the ECO round also repairs slew with a 25%
  margin and setup with a 20 ps margin (section 3).

Each build was signed off with ``signoff run signoff/cad_port.toml
--record -j 6``. The top was built from its clock stage on with ``make
build/cad_top/6_final.odb NUM_CORES=8`` at commit ``10565b7``, whose clock
stage stitches the scan chains again by clock leaf (section 4), beside the
partition's routes. Per-endpoint timing in sections 2 and 4 comes from
OpenROAD sessions on the build's databases, run outside ``make``; their
scripts are not part of the repository.

2. Partition hold: the port budgets in the ECO round
====================================================

Run r23 left one hold miss at sign-off, -1.4 ps at FF from ``scan_in[5]``
into ``u_window.tgt_data[114]`` SI, where the ECO round had read +4.0 ps.
Run r23's record put the difference down to the full reroute. Hold at FF,
endpoint by endpoint, on run r23's databases says otherwise:

==========================================  ==========  ==========
Session (flow extraction, FF)               7_1_eco     7_final
==========================================  ==========  ==========
SS and FF loaded, SDC before the SPEF       +4.0 ps     +1.35 ps
FF alone, SDC before the SPEF               -2.0 ps     -5.4 ps
SS and FF, SPEF first, FF mean reference    not run     -1.36 ps
Sign-off (FF alone, its own extraction)     not run     -1.36 ps
==========================================  ==========  ==========

In the sessions of FF alone the full reroute moved that endpoint by 3.3
ps, and the other 5,032 endpoints under 12 ps by -2.9 ps at their 0.1%
point (-5.7 ps at most, on a register-file data pin). The 6.0 ps between
the round's +4.0 ps and the -2.0 ps of FF alone on the same database came
from the input budget.
The SDC counts port delays from the register nearest the mean clock
arrival (``at_mean_arrival``), which it chooses when it is read. In the
ECO round the SDC was read before the extraction, and with SS and FF
loaded the chosen register (``u_deskew.queue_data_q[133]``) is the one
nearest the mean at both corners: at FF its clock came at 124.98 ps, where
the register that sign-off chooses at FF
(``u_lane1.u_write_gray_sync.stage1_q[0]``) comes at 122.27 ps, and the
one that a session of FF alone chose before the extraction at 118.26 ps.
Each input therefore changed 2.7 ps later in the round than at sign-off
(6.7 ps later than in that session), and hold repair on every core input
was that much short.

Fix (``flow/lib/eco.tcl``, commit ``2528b78``): the round reads the
extraction first and the SDC after it, as sign-off does, and then sets
each ``-min`` input delay a second time, with the same value, from the
register nearest the fast corner's own mean. Hold takes the earlier of the
two arrivals. On run r23's final database such a session reads -1.36 ps
at the endpoint, the figure of sign-off. The round of run r25 then
started from -5.6 ps of hold instead of -1.8 ps, and inserted 135 hold
buffers again, on different endpoints.

=====================================  ===========================  ===========================
Partition ECO round                    r23                          r25a
=====================================  ===========================  ===========================
Setup, TNS and hold before the round   -4.8 ps, -5.4 ps, -1.8 ps    -4.8 ps, -5.4 ps, -5.6 ps
Hold buffers, slew buffers, ties       135, 7, 208                  135, 7, 208
Changed cells and nets                 497, 287                     498, 288
Setup and hold after repair            +8.8 ps, +4.0 ps             +8.8 ps, +4.0 ps
Violations after each pass             18,282; 3,691; 3,039; 142;   18,263; 3,871; 2,931; 105;
                                       24; 6; 6; 0                  2; 2; 0
Time                                   91 min                       119 min (beside the top)
=====================================  ===========================  ===========================

3. Partition sign-off
=====================

Sign-off of r25a passed hold at every corner and mode (+2.3 ps at FF, the
figure that the flow's session in section 2 also read), and 26 of its 28
checks. It failed two that run r23 had passed, both moved by the full
reroute::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst _35003_/A1 0.3379 ns (at most 0.32)
    FAIL  slack        41 of 43 items passed
            fail setup/func/SS: -0.004055 ns (at least 0), _48442_/QN to
            u_parser.window_q[97]$_DFF_P_/D; 1 of 17120 endpoints miss

The 15 slow pins are loads of one net, ``net1557``: 45 AO21 inputs behind a
BUFx6f with 28 fF of wire, which the round's repair had left under 0.288 ns
(its 10% margin). The setup path runs through a BUFx10 net of 107 loads
(``place2299``), on which one OA211 took 162 ps; the round had left it at
+8.8 ps, and run r23's sign-off had read +0.5 ps on the same round.

Fix (``flow/lib/eco.tcl``, commit ``19ce791``): the round repairs slew and
capacitance with a margin of 25% and setup with a margin of 20 ps, which
29 of 17,708 endpoints were under at run r23's sign-off. Hold keeps its
4 ps.

The round of r25b then repaired 14 setup endpoints under the margin by 6
threshold-voltage swaps (WNS +22.7 ps after repair), inserted 35 slew
buffers and the same 135 hold buffers, and changed 535 cells and 316 nets.
Its route took 121 minutes (18,268; 3,750; 2,953; 116; 20; 2; 2; 0).
Sign-off of r25b passed slew, but missed setup and hold again::

    FAIL  slack        40 of 42 items passed
            fail setup/func/SS: -0.006799 ns (at least 0),
            u_parser.window_q[7]$_DFF_P_/QN to u_parser.window_q[41]$_DFF_P_/D;
            7 of 17120 endpoints miss, by 0.03328 ns in all
            fail hold/func/FF: -0.000101 ns (at least 0), scan_in[4] to
            u_rob.req_valid$_SDFF_PN0_/SI; 1 of 17100 endpoints miss

=====================================  ==================  ==================  ==================
Partition sign-off                     r23                 r25a                r25b
=====================================  ==================  ==================  ==================
ECO margins: setup, hold, slew         0 ps, 4 ps, 10%     0 ps, 4 ps, 10%     20 ps, 4 ps, 25%
Setup after repair (flow)              +8.8 ps             +8.8 ps             +22.7 ps
Setup at SS (sign-off)                 +0.5 ps             -4.1 ps, 1          -6.8 ps, 7
                                                           endpoint            endpoints
Hold at FF (sign-off)                  -1.4 ps, 1          +2.3 ps             -0.1 ps, 1
                                       endpoint                                endpoint
Data slew over 0.32 ns                 none                15 pins, 0.338 ns   none
Checks passed                          27 of 28            26 of 28            27 of 28
=====================================  ==================  ==================  ==================

The worst setup path of r25b runs from ``u_parser.window_q[7]`` through a
BUFx10 (``place1105``) that drives 58 loads on 59.6 fF, and the far load,
an OA211x2 with 2.4 fF on its output, takes 212 ps with its wire. The
round had left every endpoint at +22.7 ps or more, so the full reroute
moved this path by at least 29.5 ps. Run r25a's miss was the same shape
(a BUFx10 on 107 loads, 162 ps to one OA211). The parser's window
selects are nets of 58 to 107 loads whose far sinks depend on the
detailed router's tree, which no margin in the round has covered so far.
The hold miss is an input path again: ``scan_in[4]`` into
``u_rob.req_valid``, left at 4 ps or more by the round with sign-off's
budgets and moved 4.1 ps by the reroute.

Both misses stand in ``signoff/pending``. The two causes that remain are
the full reroute after the round (an in-place route has stopped on
DRT-1231 in runs r19, r21 and r23) and the high-fanout window selects,
which a fanout or wire-length bound at placement would split into short
trees before the first route; neither was tried in this run.

4. Top detailed route: hold buffers on scan links
=================================================

Run r23's top detailed route was a repeat at 8 threads of run r22's on
the same database, so it could not end differently. It was stopped after
15 minutes, and the top's placement was read instead. After global
placement the densest 5 um bins held 50 to 70% cells; after the clock stage
they held 80 to 95%, in three places: ``u_tgt_out``'s cluster east of the
banks (x = 430 to 470 um), the strip below the banks (y under 10 um) and
the band below the partitions. Hold buffers made the difference: 4,779
BUFx2 at global route (2,534 from the tree stage, 232 from the shift-mode
stage, 2,013 from global route), up to 124 in one 10 um bin.

Traced back, 3,721 of them sat on scan links: 1,816 feeding ``u_tgt_out``
scan inputs and 1,373 feeding ``u_miss``'s. The chains are stitched after
global placement along a serpentine that does not know the clock, and the
tree then hangs neighbours on different leaves:

================  ==============  =====================  ===================
Unit              Links traced    Links across leaves    Hold buffers on them
================  ==============  =====================  ===================
``u_tgt_out``     3,510           2,940                  1,816
``u_miss``        3,131           2,646                  1,373
``u_req_xbar``    2,389           1,807                  417
``u_ret_xbar``    1,539           730                    65
Other units       1,292           562                    50
All               11,861          8,685                  3,721
================  ==============  =====================  ===================

No link within one leaf had a hold buffer. A scratch detailed route of the
same database (7 threads, stopped after its first pass) ended that pass
with the same 33,588 violations as run r23's.

Fix (``flow/cad_top/clock.tcl``, commit ``10565b7``): once the tree and
its balancing stand, and before timing repair, each domain's scan
elements are stitched again leaf by leaf. The leaves follow a serpentine
of their centres in 15 um bands, each leaf's elements follow the band's
direction, a synchronizer's two stages stay together, the chains keep
their ports, port buffers and equal lengths (3,944, 3,944, 3,942 and 85),
and buffers left without a load are removed. The shift simulation passes
every chain of the top's global-route netlist with the new order
(``make scan-top SCAN_TOP_NETLIST=build/cad_top/5_1_grt.v``, 60,121 shift
cycles, SCAN PASS).

==========================================  ==============  ==============
Top figure                                  r22/r23         r25
==========================================  ==============  ==============
Scan links across clock leaves              8,685           1,427 of 11,911
Hold buffers from the tree stage            2,534           883
Hold buffers from global route              2,013           215
Hold buffers in all                         4,779           1,328
Global route WNS and hold (SS, estimates)   +0.2, -0.1 ps   +0.3, +1.8 ps
Global route wire length                    942,411 um      965,395 um
Global route overflow                       0               0
==========================================  ==============  ==============

The detailed route of the new database then ran beside the partition's
second ECO route at 8 threads. Its first pass ended after 53 minutes with
36,342 violations, more than the 33,588 of runs r22 and r23 (M2
end-of-line keep-out 9,117, M2 shorts 3,899, M3 spacing 1,891), on a
wire length of 851,381 um against 830,526 um. The hold buffers that the
leaf order removed were therefore not what made the first passes slow.
The second pass stood at 8,760 violations at 100% of the die (run r23:
7,740 at that point, 8,411 after it) when the route was stopped, three
hours in, so that the partition's route could end before this record.
The top has no routed database in this run either.

Unchecked
=========

* The top has no routed database on the leaf-ordered chains, so its
  routed classes (clock insertion and skew, IR drop, M6.W.3, hold, slew,
  flat timing) are still unmeasured after the clock rebuild. Its first
  pass was not faster, and the cause of the slow passes (M2 end-of-line
  keep-out and shorts spread over the die) was not found.
* The leaf-ordered stitch is the top's only. The partition keeps the
  order of global placement: on its global route (``5_1_grt``), 1,788 of
  its 4,015 hold buffers sit on scan links between flops on different
  leaves (``u_rob`` 728, ``u_parser`` 441), and none on a link within one
  leaf.
* The leaf-ordered stitch repeats the member and slice code of
  ``scan_stitch`` in ``flow/lib/scan.tcl``; moving it there would rebuild
  both levels from placement and was left for the run that gives the
  partition the same order.
* The own scripts were not run. The partition's r25b netlist passes the
  shift simulation (``make scan-port``, SCAN PASS); the top's chains were
  shifted on its global-route netlist only.
* The reroute shifts in section 2 were measured on run r23's databases
  with the flow's extraction, not with sign-off's.
