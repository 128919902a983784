=====================================================================
r35 Trunk routed again, a scan_clk tree, and views with free scan_en
=====================================================================

1. Run
======

The build folder was lost with the machine, so both levels were built
again from synthesis in an empty one (``make -j2 final-top views-port
NUM_CORES=8``), with the flow of commit ``9c9e278`` (run r34's) and the
post-route round of commit ``aa92b27``. That first build (r35a) ran to
the top's GDS. Its global route was read for the shift clock, and its
final layout for flat timing, before the build of record (r35) took the
top again from its tree stage with these changes:

=====================================  ==========================================  ==================
Change                                 Aimed at (run r34)                          Commit
=====================================  ==========================================  ==================
The post-route round takes up the      Six M6 spacing markers beside the trunk     ``aa92b27``,
wires of the ``core_clk`` trunk's      (``routing``)                               ``00d5a05``
seven nets and routes them again
with the changed nets, in place of
encoding them FIXED
A second trunk and H-tree carry        ``scan_clk`` reaching the partitions'       ``ab0f7ac``,
``scan_clk`` to the partitions'        ``scan_clk`` pins through the placement's   ``8c98f54``,
``scan_clk`` pins, a leaf beside       repair chain, 154 to 577 ps at FF           ``00d5a05``
each pin
The partition's and the top's views    No arc at the partitions' ``scan_in[3]``:   ``d84c5d5``
leave ``scan_en`` free                 flat shift hold -43.6 ps at FF
=====================================  ==========================================  ==================

2. Causes
=========

Routing. The round of run r34 encoded the trunk's seven nets with FIXED
wires so that its route in place would keep them whole. The router's
rule checker passes over FIXED wires, so the new wires beside the trunk
were held to no spacing against it; the LEF's spacing table asks 72 nm
beside a wire wider than 32 nm, and the trunk's M6 is 96 nm wide. The
same round, with the trunk's wires taken up and routed again from their
guides with the 307 changed nets, ended with no violation and no open
net in r35a (26.5 minutes for the stage), and ``signoff run
signoff/cad_top.toml --only routing`` on r35a's final layout found no
marker: only the pending row, under which nothing failed any more.

Flat shift hold. On r35a's final layout, which repeats run r34's flow,
``make own-flat-timing`` read -45.4 ps at FF into the same flop as run
r34, ``u_port2/u_lane3.u_read_gray_sync.stage1_q[0]``. The path runs from
``scan_in[19]`` through three top buffers into ``u_port2/scan_in[3]``,
where the partition's chain 3 starts at that flop, behind its scan mux.
The partition's views carried no arc at ``scan_in[3]``: they are written
with ``scan_en`` held low, which makes the scan leg of that mux constant,
so the top's shift repairs and sign-off never timed the pin. Read with
views written with ``scan_en`` free, the same layout misses shift hold at
``u_port2/scan_in[3]`` by 54.3 ps and at ``u_port3/scan_in[3]`` by
11.6 ps, where the flat reading gives 45.4 and 4.5 ps, and the views gain
16 timing groups. Read flat, the capture clock came through the
placement's ``scan_clk`` chain, at 511 ps at ``u_port2/scan_clk`` against
254 ps at its ``core_clk`` pin; the lane flops of ports 2 and 3 were the
latest shift sinks of the die.

Shift clock tree. On r35a's global route at FF, the chain reached the
four ``scan_clk`` pins at 154, 257, 512 and 577 ps, and shift hold into
the scan inputs of ports 2 and 3 read down to -89.3 ps before repair.
The new tree's stage figures, on the placement estimate at SS, put the
pins 77 to 79 ps before the ``core_clk`` pins, and 16 delay buffers (4 a
leaf) took them to 9.5 to 11.7 ps after. The first build with the tree
gave its trunk the ``core_clk`` trunk's rule, and global routing stopped
with 626 overflows on M6 and M7 where both H-trees run (GRT-0116); the
tree keeps the default rule since. On r35's global route at FF the
``scan_clk`` pins take the clock at 296 to 357 ps, 86 to 146 ps after
their ``core_clk`` pins (210 to 213 ps): the split net's west leg took
96 ps where the estimate knew no detour, and the delay buffers were then
too many. Shift hold into the partitions' scan inputs read -24.7 ps at
worst before the later repairs.

3. Builds
=========

A ``make views-port`` without ``NUM_CORES=8`` ran the partition's stages
from synthesis to global route again at 4 threads in r35's build folder
before it was stopped; their outputs came out byte for byte as those of
the 8-thread build, whose stamps were put back, so no later stage ran
again.

=====================================  ==================  ==================
Top stage                              r34                 r35
=====================================  ==================  ==================
Tree stage: ``scan_clk`` pins          none                77 to 79 ps early,
against ``core_clk`` pins (SS,                             9.5 to 11.7 ps
estimate)                                                  late after 16
                                                           delay buffers
Global route                           29.1 min (r33)      7.5 min, no
                                                           overflow
ECO round: setup, hold before          -92.9, -18.8 ps     -66.3, -8.2 ps
                                       (r33)
ECO round: shift hold before, after    not recorded        -31.8, +8.1 ps
Full reroute                           54.6 min (r33)      44.4 min
Post-route round: shift hold before    -19.6 ps            -0.4 ps
Post-route round: setup before         -31.3 ps            -35.6 ps
Post-route round: cells, nets          78, 307             58 (16 slew
                                                           buffers), 194 and
                                                           the trunk's 7
Route in place                         pass 5, 0           0 violations, no
                                       violations          open net; one
                                                           retry with the net
                                                           of a pin without
                                                           an access point
                                                           (DRT-1231); stage
                                                           37.4 min
Threshold trim: swaps, setup           14, +3.0 ps         31, +3.8 ps
=====================================  ==================  ==================

4. Sign-off
===========

``signoff run signoff/cad_port.toml -j 4`` at ``00d5a05`` on the
partition, whose layout repeats run r33's: SIGNOFF PASS, 29 checks, +9.7
ps of setup at SS, +2.1 ps of hold at FF, 0.57% of IR drop, 25.6 mW.

``signoff run signoff/cad_top.toml -j 8 --record`` at ``e2f517e`` in a
clean clone with the build folder linked in:

=====================================  ==============================
Sign-off of the top                    r35
=====================================  ==============================
Verdict                                OPEN, 28 checks pass; open
                                       electrical (``port_buffers``,
                                       a limit of the check)
Routing                                0 markers
Setup, functional at SS                +3.8 ps
Hold, functional at FF                 +2.4 ps
Hold in shift at FF, SS                +2.4 ps, +21.7 ps
Clock skew, port skew                  80.5 ps, 47.2 ps
IR drop                                1.32%
Power (``workload``)                   218.7 mW
Wire length                            859,944 um
=====================================  ==============================

``make -k own-scripts`` in the same clone passes every measurement. Flat
timing: setup +3.8 ps at SS and hold +2.1 ps at FF in the functional
mode; in shift, hold +2.4 ps at FF (into a cache bank's write data) and
+26.1 ps at SS, where run r34 read -43.6 ps. ``core_clk`` insertion and
skew 545.1 and 67.8 ps at SS, 385.0 and 63.0 ps at FF; lane clocks at
most 186.3 and 18.3 ps at SS; Gray spread at most 43.8 ps; SLVT 6.6% and
9.9%; utilization 59.6%; channels 8.0 um; port buffers and the shift
exception proof pass (``scan_in[3]`` of each partition reaches the scan
leg of its chain's first flop's mux).

``make scan-port scan-top`` passes on both final netlists (33,281 and
60,121 shift cycles). ``make handoff NUM_CORES=8`` wrote the views of both
levels; its constraint sessions put the top's mean ``core_clk`` arrival at
473.6 ps at SS and 326.7 ps at FF, and the mean ``scan_clk`` arrival in
shift at 554.6 ps at SS and 366.3 ps at FF.

Unchecked
=========

* The tree stage balances the ``scan_clk`` leaves on the placement
  estimate, which left them 86 to 146 ps after the ``core_clk`` pins on
  the global route at FF; the delay buffers ahead of the leaves were
  then too many. The stage was not run again for it.
* ``flow/cad_top/clock.tcl`` finds the net behind the ``scan_clk`` port's
  input buffer with a procedure that repeats the scan section's
  ``chain_head_net`` (the shared-line finder lists the pair); it was left
  as built, since an edit of the script reruns the top from its tree.
* Gate-level simulation ran inside both sign-off runs (``gatesim``
  passes); no other bench run was made on the final netlists.
