===================================================
r18 The routed top, a third partition ECO, sign-off
===================================================

Run
===

``make final-top NUM_CORES=8`` from commit ``2c1af66`` (RTL ``5e7a2a1``):
the top's global and detailed routing with the 1.08 um gap between the
stacked tag memories, fill, extraction and GDS. Beside it, ``make port
NUM_CORES=8`` from commit ``72dccc7``: the partition's ECO round again, from
its unchanged ``6_final``. Then the renaming stage of the top (commit
``38fa85b``), ``signoff run signoff/cad_port.toml --record``, ``signoff run
signoff/cad_top.toml --record``, ``make scan-port scan-top`` and the own
measurements (``make own-flat-timing own-clock-tree own-gray-spread
own-utilization own-slvt-share own-channels``).

The top's tree stage
====================

The top's stages up to the trees (from the earlier session's end, at the
same commit) report ``core_clk`` at 405 ps at the four partition clock pins
(skew 0.6 ps), the top's own flops at 585.7 to 626.8 ps (mean 605.7 ps)
and the partitions' early views at 152.4 to 247.7 ps inside (mean
200.1 ps); the latest partition sink is then 653.1 ps, where run r16 had
609 ps. The trunk is delayed until the partitions' mean sink meets the
top's own mean, so the latest sink follows the top's own tree and the
partitions' inner spread. Tree-stage WNS -218.9 ps, hold +9.7 ps.

The top's routing
=================

=========================================  ============================
Figure                                     Value
=========================================  ============================
Global route (with repair)                 13.5 min; WNS -218.5 ps, TNS
                                           -3,603 ps, hold +0.4 ps (SS,
                                           estimates)
Detailed route                             2 h 19 min at 8 threads, 0
                                           violations
Violations after each report               31,364; 6,563; 5,093; 442; 40;
                                           15; 5; 5; 3; 0
Fill, extraction, netlist (``6_final``)    207 s
Nets renamed (``6_1_names``)               651
=========================================  ============================

The gap between the stacked tag memories removed the two M4 spacing
markers of run r17, and the router ended with no violation.

Sign-off's first attempt on ``6_final`` stopped in rtl, structure,
crossings, equiv, power and IR: Yosys refused the netlist at the first
cell named like a wire (``core_clk_branch_delay_1``). The top's clock script
names each buffer's output net after the buffer, which OpenROAD accepts;
the shift bench's Verilator build stopped on the same names. The stage
``6_1_names`` renames the 651 such nets with a suffix, writes the database,
DEF, netlist and SPEF again, and streams its own GDS; no shape changes.

The partition's third ECO round
===============================

The round now repairs slew and capacitance with a 10% margin, puts a clock
buffer in front of each register clock pin whose slew at SS is over 50 ps
(a memory's pins first, then, timed again, the flops left), and keeps 4 ps
of hold (3 ps before). A first try at 6 ps of hold made 3,100 hold buffers
for 2,799 endpoints and 10% more wire at legalization, and its incremental
global route had not ended after 45 minutes; it was stopped.

=========================================  ============================
Figure (``7_1_eco``, SS and FF)            Value
=========================================  ============================
Slew and test-net buffers                  456 in 24 nets
Tie cells                                  208
Clock pin buffers                          4
Hold buffers (4 ps)                        1,753 (1,537 endpoints)
Changed cells, neighbours                  2,423, 17,945
Nets routed again                          21,411
After (on the old extraction)              +2.6 ps, 0, +4.0 ps
Repair time                                118 s
Detailed route                             82 min, 0 violations (beside
                                           the top's routing)
=========================================  ============================

``repair_design`` with the test case analysis set listed 9 nets with slew
misses and changed none of them.

Sign-off of the partition
=========================

``signoff run signoff/cad_port.toml --record``: ``SIGNOFF OPEN``, 24 checks
pass. Clock pin slew now passes (worst 45.7 ps). Setup +3.1 ps at SS,
power 26.59 mW, IR drop 0.46%. Open, each in ``signoff/pending``:

* clocks, port skew: 56.1 ps at SS over 5 of 771 port registers (limit
  50 ps). The round buffered the slow clock pins of ``u_window.tgt_valid``
  and four ``beat_index`` flops while their net's parasitics still held the
  upper register file's read clock, which a buffer of its own had just taken
  off that net; the flops' buffer only delays them (265 ps against a mean
  of 209 ps).
* slack: hold -1.9 ps at FF on 4 of 17,099 endpoints, three write-data
  inputs and one read-address input of the upper register file.
* electrical: data slew 0.342 ns at SS on one scan input
  (``u_window.written_data[63]``), over 0.32 ns.

A probe on ``6_final`` showed two more faults of the round, for its next
version: ``insert_buffer`` moved only one of the two clock pins of the upper
register file that it was given (its write clock stayed on the tree net),
and the new buffers' nets have no parasitics in the round's timing. In the
probe, ``estimate_parasitics -placement`` followed by ``read_spef`` again
kept the extraction on every old net and gave the new nets estimates
(read clock arrival 273.1 ps without, 284.8 ps with).

Sign-off of the top
===================

``signoff run signoff/cad_top.toml --record`` on ``6_1_names`` (29 minutes):
``SIGNOFF FAIL``. 19 checks pass: lock, design, bench, coverage, mutants,
size, equiv, rtl, placement, macros, grid, routing, power (223.6 mW),
LVS, corners, parasitics, sdc, exceptions and goals; gatesim passes but for
its pending row, which is now removed. Cell area 8,952 um2 at 64.0%,
54,612 placed cells at the top (170,826 with the partitions), wire
831,457 um.

=====================================  =======================================
Check, item                            Figure
=====================================  =======================================
slack, setup func SS                   -86.4 ps, 235 of 26,657 endpoints:
                                       2 scan inputs (-86.4 ps), 14 bank
                                       write-data pins (-58.6 ps), 157
                                       from the miss table into the
                                       request crossbar and 62 more
                                       (-54.4 ps at most)
slack, output setup func SS            -190.2 ps at ``scan_out[31]``
slack, hold func SS, TT, FF            -44.3, -58.5, -84.7 ps; 603, 3,538
                                       and 6,171 endpoints
slack, hold shift SS                   -403.7 ps, APB write data into the
                                       core domain; 647 endpoints
slack, output hold shift SS            -169.8 ps at ``scan_out[35]``
clocks, slew TT                        67.9 ps on 3 of 11,771 pins
electrical, slew SS                    174 pins, worst 3.16 ns (a TIELO
                                       driving two far pins)
electrical, port buffers               1,088 ports meet logic unbuffered
IR drop                                5.36% VDD, 6.06% VSS (limit 2%)
DRC                                    12 markers of M6.W.3
constrained, shift                     16 lane clock ports and pins without
                                       input delay or clock
structure                              19 constant outputs and 4 unread
                                       inputs not listed
crossings                              113 crossings not listed
levels                                 the partition's run is OPEN
=====================================  =======================================

The top's flow repairs hold at SS on estimated parasitics only; its ECO
round, which repairs at SS and FF on the extraction and splits the tie
cells (``make eco-top``), was not run. Each failing item is in
``signoff/pending`` with its figure.

The top's configuration had no ``[[allow]]`` or ``[[crossing]]`` entries.
They were added from the interface specification (the fixed burst fields
and line-aligned address bits, the ignored APB address bits) and the RTL
(the register handshake's synchronizers and held fields, the reset
synchronizers; the lane and core resets into the partitions as scheme
``other``, which sign-off prints as not verified, since it does not see
inside the partition, whose own run checks them). The second run, ``signoff
run signoff/cad_top.toml --record`` at the same database and commit ``61b9e1a`` (26 minutes), says
``SIGNOFF OPEN``: 22 checks pass, structure, crossings and gatesim among
them, and every miss above but those is in ``signoff/pending``.

Shift simulation and own measurements
=====================================

``make scan-port`` on the partition's ``7_final.v``: the eight chains pass
(8,466 flops). ``make scan-top`` on both final netlists: every chain of the
four partitions and the top's four (11,771 flops) pass, 59,593 shift cycles.

=======================================  ======================================
Figure                                   Value
=======================================  ======================================
Flat timing, func SS                     setup -174.3 ps at ``scan_out[31]``;
                                         hold -26.2 ps
Flat timing, func FF                     setup +1.7 ps; hold -84.7 ps
Flat timing, shift SS and FF             setup passes; hold -207.2 and
                                         -183.9 ps at
                                         ``u_port0/u_lane3.u_overflow_sync``
``core_clk`` insertion, SS               754.5 ps (limit 600), at a partition
                                         register file's read clock
``core_clk`` skew, SS                    178.8 ps (limit 100)
``core_clk`` insertion and skew, FF      531.9 ps, 130.0 ps
Top's own sinks, partitions' sinks, SS   605.2 to 729.4 ps; 575.7 to 754.5 ps
Lane clocks, SS                          insertion 179.2 to 185.4 ps, skew at
                                         most 18.3 ps (limits 350, 80)
Gray bits, spread, buffer data, SS       at most 160.8, 23.3, 258.5 ps
Utilization of the partition             59.6% (limit 68%)
SLVT share                               6.9% partition, 9.3% top (limit 32%)
Channels between partitions              8.0 um (limit 12 um)
=======================================  ======================================

Flat timing's shift-mode hold misses are functional crossings from a lane
domain into the core domain, which one scan clock drives in shift mode
through trees of very different insertion; they are not shift paths, which
run within one domain. How the flat script's shift-mode constraints should
treat them is not yet reviewed.
