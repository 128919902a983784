=====================================
r12 cad_top core_clk trunk and trees
=====================================

Run
===

The top stages were run at commit ``5469535`` with 4 threads in a trial
folder: floorplan, global placement, placement and the clock script without
its timing repair. The netlist is the top synthesis then in the shared build, with
scan flops swapped in. The partition came in as a trial abstract and an SS and FF
timing view, written from the placed ``cad_port`` after a trial tree, so
every figure below is an estimate until the routed partition's views exist.
The check on unconstrained endpoints was reported and not enforced, because
the scan outputs of the partitions and the lane reset pins are still
unconstrained at the top.

Cause and fix
=============

The first form of the clock script ran a stock tree from the root mux and
built no trunk. The script now builds the planned structure. The root mux
is fixed at the southwest corner by the floorplan. Three ``BUFx12f``
repeaters carry the clock 343 um north and then east along the band, and a
split buffer, two branch buffers and four leaf buffers form an H-tree of
equal 179 um branches to the partition pins. These nets carry a rule of
twice the M6 and M7 width and spacing and route on M6 and M7. The top's own
flops, clock gates and memories hang on a root at the split, the tree
builder works only on that root, the gated nets and the ``apb_clk`` nets,
and delay buffers in front of the root bring the mean flop latency to the
partition pin arrival plus the partition's own latency, which is the
midpoint of its view's clock tree paths (310.4 ps).

Placement first failed to legalize. Port buffering put 1,088 buffers on the
lane inputs in the 2 um above the partitions (586 failed), and the target
output pins of ports 0 and 1 stood beside port 3, where only a 4 um strip is
free (7 failed). The lane nets are now kept from buffering, and the target
pins stand on the east edge below the partitions.

The log of the clock stage closes with these lines::

    FLOW cad_top own_delay_buffers 4
    FLOW cad_top own_balance_gap_ps 4.2 (last buffer 25.5)
    FLOW cad_top insertion_ps_u_port0 308.4
    FLOW cad_top port_pin_skew_ps 0.7
    FLOW cad_top own_flop_latency_ps 566.4 to 704.6, mean 617.9
    FLOW cad_top own_minus_partition_ps -0.4

Result
======

The figures at SS, before timing repair, are listed in the following table.

===========================================  ==============  ===============
Figure                                       Before          After
===========================================  ==============  ===============
Placement failures at legalization           586, then 7     0
Insertion at the partition pins              not built       307.6 to 308.4 ps
Skew between partition pins                  not built       0.7 ps
Own flop latency                             not built       566.4 to 704.6 ps
Own flop mean less partition sink mean       not built       -0.4 ps
Own memory clock pins                        not built       623.3 to 673.2 ps
WNS, TNS                                     not built       -1,030 ps, -127 ns
Hold                                         not built       -143.3 ps
===========================================  ==============  ===============

What failed or was not checked
==============================

The own flops spread over 138 ps, against 40 ps, because gated branches are
not balanced against ungated ones when the tree builder is given its nets.
With the partition view's 359 ps of latest latency, the latest sinks reach
about 667 ps against the 600 ps limit, so the partition tree must come down
toward its 220 ps budget. The ``apb_clk`` tree shows 98 ps of skew. Timing
repair was stopped in its first pass at -988 ps. Its worst endpoint is a
partition's core reset pin, timed into the lane clocks. The shift hold
repair, global route, the FF corner and the routed partition views were
not run.
