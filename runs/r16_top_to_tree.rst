================================
r16 cad_top through its trees
================================

Run
===

``make route-top NUM_CORES=8`` from commit ``646c7af`` (RTL ``5e7a2a1``),
with ``PORT_LIBS`` and ``BLOCK_VIEWS`` set to timing views written from the
partition's global-route stage (``build/portviews``), because the routed
partition's views were not ready. Sign-off times the top with the views of
the routed partition, so the layout of this run is a first pass. Detailed
routing of the top was not started in this session.

Causes and fixes
================

Placement first reached WNS -1,328 ps at SS. The worst path ended at a
reset pipeline flop behind its scan mux, whose output slew was 22 ns: repair
had treated the held ``scan_en`` net as a constant and left its 11,600
loads on the input port. The tree stage now buffers ``scan_en`` and
``scan_mode`` with their case analysis lifted before the trees are built.

The top's own sinks are built by the stock tree builder and then balanced
branch by branch with delay buffers (517 of 17.8 ps), and the trunk and
H-tree to the partitions' pins are placed by the script. The figures of the
tree stage at SS, on placement parasitics, are listed in the following
table.

=======================================  ============================
Figure                                   Value
=======================================  ============================
Arrival at the four partition pins       360.7 to 361.3 ps
Skew between partition pins              0.6 ps
Partition latency (its view, midpoint)   200.1 ps (152.4 to 247.7)
Own flops                                551.1 to 601.8 ps, mean 568.3
Own memory clock pins                    576.1 to 592.7 ps
Own mean minus partition sink mean       7.2 ps
Latest partition sink                    609.0 ps (limit 600)
``apb_clk`` flops                        210.6 to 220.3 ps
WNS, TNS, hold after tree repair         -200.2 ps, -1,780 ps, +9.4 ps
Shift-mode hold                          +10.3 ps
=======================================  ============================

After the tree, 23 endpoints miss setup at SS. Twenty-two are the scan pins
of the partitions' core chains in functional mode (``scan_out`` 236 ps
short), whose chains end at the partitions' south edges while the pins sit at
the southwest corner of the die. One is ``u_miss.decide_match``.

What was not checked
====================

Global routing of the top was stopped after 75 minutes on one thread in its
repair on routed estimates, so detailed routing, the ECO round, the GDS and
sign-off of the top were not reached. The functional-mode budgets of the scan pins at the
top are the project's own and do not fit a chain that crosses the die.
