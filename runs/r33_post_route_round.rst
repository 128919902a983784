=================================================
r33 Top rebuilt with its post-route repair round
=================================================

1. Run
======

Both levels were built again from synthesis in an empty build folder
(``make -j2 final-top views-port NUM_CORES=8``), with the top's flow of
run r32 and these changes, each aimed at one of run r32's misses:

=====================================  ==========================================  ==================
Change                                 Aimed at (run r32)                          Commit
=====================================  ==========================================  ==================
Shift hold false paths into the        ``exceptions``: two exceptions match no     ``e1800f6``
acknowledge synchronizer and the       path; own proof of the shift exceptions
answer capture removed
Delay buffers between the APB root     Output hold in shift at the APB read data   ``e1800f6``
mux and its tree, up to the own core   outputs (-95.4 ps at FF)
flops' mean arrival
Each input of a partition view takes   Setup into ``u_port3/reg_write``, driven    ``e1800f6``
the 320 ps slew limit of the cell      at 2.07 ns of slew unseen
behind it
Post-route repair stage ``7_3_eco``    Setup (-123.3 ps) and slew (0.346 ns) left  ``e1800f6``,
on the rerouted top, routing only      by the full reroute after the ECO round     ``a8df999``,
the nets it changes                                                                ``6fa46fc``
First-round clock pin buffers on       ``core_clk`` skew 108.6 ps at SS, latest    ``60bf597``,
flops moved up beside their leaf       sinks behind those buffers                  ``7d98743``,
buffers                                                                            ``6cc11a3``
=====================================  ==========================================  ==================

2. Partition
============

The partition's inputs did not change, and it repeated run r32: 36,673
cells (33,336 logic), detailed route 17.7 minutes, ECO round -6.1 to
+21.9 ps (624 cells), full reroute 20.2 minutes, no trim swap, +9.7 ps of
setup at SS and +2.1 ps of hold at FF. ``make signoff-port
SIGNOFF_FLAGS=--record`` at ``6fa46fc``: SIGNOFF PASS, 28 checks, with the
figures of run r32 (``runs/signoff.csv`` unchanged).

3. Top
======

Three faults of the new steps showed on this build and were mended before
the stage ran again:

* The move-up of the clock pin buffers changed nets after the parasitics
  were read, and the shift session's hold repair stopped with EST-0104
  (inconsistent parasitics state). The move now comes first.
* Every pin of seven ``u_miss.g_fifo`` gated leaves had taken a clock pin
  buffer, so the move-up left those leaf buffers driving nothing, and the
  full reroute stopped on their unguided outputs (DRT-0222). A leaf buffer
  left without a load now goes with its net.
* A route in place on a routed database can stop on an untouched pin
  without an access point (DRT-1231). Before this build, a scratch session
  on a copy of the partition's routed database stopped so on the scan
  enable pin of ``u_lane3.read_data_q[37]`` and routed to no violation in
  8 minutes once that pin's net was taken up too. ``7_3_eco`` now does the
  same, at most twice, before it routes every net on its guides.

=====================================  ==================  ==================
Top stage                              r32                 r33
=====================================  ==================  ==================
Global route                           23.5 min            29.1 min
Global route: setup, hold after        -10.4, -2.6 ps      -25.5, -10.6 ps
Detailed route                         37.2 min            44.0 min, 0
ECO round: setup, hold before          -187.9, -18.7 ps    -92.9, -18.8 ps
ECO round: changed cells               788, 76 in shift,   741, 72 in shift,
                                       400 in the second   464 in the second
                                       session             session
Clock pin buffers, moved up            not moved           14, 13 (7 leaf
                                                           buffers removed)
ECO round: setup, hold after           +20.8, +2.0 ps      +20.8, +8.0 ps
Full reroute                           46.4 min            54.6 min, 0
Post-route round: setup, hold before   none                -31.3, -7.8 ps
Post-route round: cells, nets          none                42, 111
Post-route round: route in place       none                pass 33, 0
                                                           violations (31.3
                                                           min, whole stage)
Post-route round: setup, hold after    none                -21.5, +2.2 ps
Threshold trim: swaps, setup, hold     run r32: none left  9 swaps, +4.4,
                                                           +2.2 ps
Final stage, shift session             passed              OpenSTA abort
=====================================  ==================  ==================

The partition views' input slew limit took the register bus to
``u_port3`` from run r32's -187.9 ps to -92.9 ps before the ECO round,
and the full reroute left -31.3 ps where run r32's left -123.3 ps.

The final stage's shift session read -42.4 ps of shift hold at FF at
``u_port2/scan_in[2]`` and then aborted inside OpenSTA
(``sta::Path::prevArc`` from ``get_property``): the output ports' search
for hold misses freed the path ends of the first search, which were read
after it. ``flop_trim.tcl`` now reads each search's ends before the next;
the session, run alone on a copy of the database, ended without error,
found no swap for that endpoint and left the same 20 slew violations.
The stage itself was not run again, so the layout measured below is the
database that the functional session wrote, and its GDS was streamed by
``flow/lib/gds.sh`` outside ``make``.


4. Sign-off
===========

``signoff run signoff/cad_top.toml -j 8`` at commit ``6cc11a3`` in a
clean clone with the build folder linked in, not recorded, since the
final stage had not ended:

=====================================  ==============================
Sign-off of the top at SS              r33
=====================================  ==============================
Verdict                                FAIL, 23 checks pass; failed
                                       routing, lvs, parasitics,
                                       slack, exceptions, record; open
                                       electrical
Setup, functional                      +4.4 ps
Hold, functional at FF                 +2.2 ps
Output hold in shift at FF             +35.6 ps
Hold in shift at FF                    -45.1 ps, 49 endpoints
IR drop VDD, VSS                       1.04%, 1.32%
Power (``workload``)                   218.8 mW
=====================================  ==============================

The failing lines::

    fail opens: 2 of 54591 signal nets open: core_clk_split_net (core_clk_branch_east/A on M1 at 358.479 118.665 um does not reach core_clk_branch_west/A), core_clk_branch_west_net (core_clk_leaf_u_port1/A on M1 at 179.145 118.395 um does not reach core_clk_leaf_u_port0/A)
    fail rules/Metal_Spacing/M6: 3 ... core_clk_split_net and net11540 at 126.684 118.688 um ...
    fail rules/Min_Area/M6: 4 ... core_clk_branch_west_net at 132.396 110.544 um ...
    fail hold/shift/FF: -0.045087 ns (at least 0), scan_in[18] to u_port2/scan_in[2]; 49 of 25648 endpoints miss
    fail hold/shift/SS: -0.010745 ns (at least 0), apb_pwrite to u_regs.hold_write$_DFF_P_/D; 30 of 25648 endpoints miss
    fail slew/func/FF: 20 pins over; worst _62504_/B 0.3376 ns (at most 0.32)

``slack``, ``lvs`` and ``exceptions`` also failed on pending rows under
which nothing fails any more (setup, output hold, the short, the two
shift exceptions); those rows are removed. The two open nets carry the
trunk's non-default rule; the post-route round did not take them up, and
their wires and guides stand in its input and repaired databases, so its
route in place, which ended with no violation in its 33rd pass after 3 to
28 violations from its 4th, most likely cut them.

Own scripts on this layout: ``make own-clock-tree`` passes (``core_clk``
527.0 and 75.3 ps at SS, 372.5 and 71.6 ps at FF, read on the partial
parasitics of the two open nets), and ``make own-scan-exceptions``
passes, now that the two exceptions are gone.


Unchecked
=========

* The final stage's shift session, the other own scripts, the shift
  simulation of the final netlists and ``make handoff`` were not run on
  this layout, and CI was not run after ``7d98743``.
* The post-route round's shift hold, and keeping the trunk's nets out of
  its route in place, are not written yet.

