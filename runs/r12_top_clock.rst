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

Second form: balanced own trees on SLVT
=======================================

The clock script at commit ``7a63d9a`` was run with 4 threads on a top
placed from the current netlist (43,041 cells), without its timing repair.
The partition came in as its current abstract and an SS timing view written
from a partition trial with the present tree settings (SLVT buffers, x3
SLVT gates, nested gates moved up), timed on placement parasitics. Every
figure below is an estimate until the routed partition's views exist.

The first form gave the tree builder its nets by name. Each named net is
then a root of its own, and gated branches are not balanced against free
ones. The script now takes the partitions' ``core_clk`` pins off the root
net and runs the builder on whole clocks, so that it sees every gate of
``core_clk`` and ``apb_clk``. Its own balancing still misjudges the gated
branches. On a trial placement their means lay from 437 to 504 ps against
438 ps for the free flops. A branch balance therefore follows the build.
Each branch (the flops below one gate, or a tree top with no gate below it)
that is early against the latest one gets delay buffers in front of it. The
first round adds one buffer to measure its delay, and the later rounds add
what is left of each gap.

Four smaller changes close the rest. Hung at the split, the own flops came
out 76 ps behind the partitions' flops, so the own root now takes the clock
at the root mux. A memory on its flop's leaf net made that net late (bank
clock pins at up to 548 ps), so each memory now gets a leaf buffer of its own
beside the flop's, fed from the same net. One flop was left on a shallow
leaf at 457 ps and gets three delay buffers. One leaf net of
``u_miss.g_fifo[6]`` spread over a wide area with 65.7 ps of slew and held
the latest flops (530.6 to 540.6 ps), so its buffer now drives the nearer
half of its flops and a copy the farther half. The delay between the own
side and the partitions goes wherever it is short, in front of the own root
or of the split. All clock cells are SLVT, and the gates are upsized and
moved up by the shared procedure before the build.

The log of the clock stage shows these lines::

    FLOW cad_top own_branches 157 (156 gated)
    FLOW cad_top branch_delay_buffers 527 (17.2 ps each)
    FLOW cad_top early_flops 1 (3 delay buffers)
    FLOW cad_top late_leaves_halved 1
    FLOW cad_top trunk_delay_buffers 2
    FLOW cad_top own_balance_gap_ps 4.1 (last buffer 22.0)
    FLOW cad_top own_flop_latency_ps 479.7 to 529.8, mean 502.2
    FLOW cad_top apb_flop_latency_ps 212.7 to 222.3, skew 9.7

The figures at SS before timing repair are compared in the following table.
The two forms ran on different placements.

===========================================  ===================  ===================
Figure                                       First form           Second form
===========================================  ===================  ===================
Partition latency (view midpoint)            310.4 ps             190.2 ps
Insertion at the partition pins              307.6 to 308.4 ps    316.3 to 316.6 ps
Skew between partition pins                  0.7 ps               0.3 ps
Own flop latency                             566.4 to 704.6 ps    479.7 to 529.8 ps
Own flop spread                              138.2 ps             50.1 ps
Own flop mean less partition sink mean       -0.4 ps              -4.4 ps
Own memory clock pins                        623.3 to 673.2 ps    499.7 to 529.2 ps
Latest partition sink (pin plus view)        667.2 ps             548.9 ps
``apb_clk`` skew                             98 ps                9.7 ps
WNS, TNS                                     -1,030 ps, -127 ns   -389 ps, -59.5 ns
Hold                                         -143.3 ps            -63.3 ps
===========================================  ===================  ===================

What failed or was not checked
------------------------------

The view's midpoint (190.2 ps) lies 9.8 ps below the mean of the
partition's ``core_clk`` flops in the same trial (200.0 ps, from 163.0 to
243.9 ps). The own flops therefore run about 14 ps ahead of the partitions'
flops, and the latest partition sink is nearer 560 ps than 549 ps. The own
root leaves the trunk at the root mux, so about 500 ps of each path between
own and partition flops is not shared and carries its full OCV. The 532
delay buffers add to the top's cell count, and the two at the split carry
no trunk rule. The worst setup endpoints are clock gate enables in
``u_req_xbar``. The stage's rule in the make file lists neither the gate
procedure nor the partition view among its inputs, so a change to either
does not rerun it. Timing repair, the FF corner, the clock slew at the
typical corner, global route and the routed partition views were not run.
