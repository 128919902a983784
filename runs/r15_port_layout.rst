==================================
r15 cad_port from scan to GDS
==================================

Run
===

``make final-port views-port NUM_CORES=8`` from commit ``5939a23`` (with the
fill and ECO stages of commits ``abc8930`` and ``206b06d``). The stages are
synthesis, scan swap at the floorplan, chain stitching after global
placement, repair and legalization, clock trees, shift-mode hold repair,
global routing with repair on routed estimates, detailed routing, fill,
extraction, the ECO round at SS and FF together, and the GDS.

Causes and fixes
================

The first global route overflowed 336 times, every one along the south edge
of the lane strips. All eight entries of each lane's elastic buffer left the
strip for the read mux in the core area, about 530 nets a lane. The read mux
now joins its lane's fenced strip, so that one block of 66 bits leaves it,
and global routing has no overflow.

Global routing first showed WNS at -302 ps against +0.3 ps after the tree.
Slews of 300 to 400 ps on long routed nets and the 100 ps output slew of the
x1 clock gates were the cause. Repair now runs again on routed estimates, and
the gates are upsized before the trees, which gives +3.4 ps.

The core tree first reached 283 to 426 ps at SS. Nineteen gates sat behind an
RTL clock gate, and every flop waited for the deepest such branch. Moving
those gates up to their parent's clock and building the trees from SLVT
buffers and x3 SLVT gates took the mean register insertion from 307 to
233 ps in trial runs on the placed database.

Result
======

The figures of each stage are listed in the following table (SS, 5% OCV).

=========================  ========  ========  ========
Stage                      WNS (ps)  TNS (ps)  Hold (ps)
=========================  ========  ========  ========
Placement (ideal clocks)   +43.3     0         +10.0
Clock trees                +2.6      0         +7.5
Global route               +3.4      0         +9.6
=========================  ========  ========  ========

Detailed routing took 105 minutes at 8 threads and ended with no
violation after seven iterations (18,513 markers after the first pass, 3,316
after the second). It uses 484,133 vias.

Sign-off on the routed database
===============================

``signoff run`` on the routed and filled database before its ECO round
(``6_final``) took 14 minutes and passed 23 checks. It ran with a copy of
``signoff/cad_port.toml`` whose ``files.odb`` and ``files.gds`` name
``6_final``, because the configuration names the ECO's ``7_final``. Lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics,
constrained and exceptions pass. It failed these:

=============  ==============================================================
Check          Failure
=============  ==============================================================
slack          setup -4.2 ps at SS (2 endpoints), hold -39.6 ps at FF (659)
               and -16.9 ps at TT (75), mostly at the register files' inputs
electrical     slew on 9,015 scan enable pins, because repair had taken the
               held ``scan_en`` net for a constant and left it unbuffered
clocks         clock pin slew 88.6 ps at TT on 12 pins, over 60 ps
sdc            the lane chains' ``scan_out`` pins had no budget against the
               pin
record         no row yet in ``runs/signoff.csv``
=============  ==============================================================

The figures of that run were: power 26.5 mW, wire length 270,950 um, cell
area 6,388 um2, 36,410 synthesized cells. The Gray pointer checks of the
project's own script pass on its extraction at SS (at most 158 ps a bit, 25 ps
of spread, 243 ps of buffer data) and at FF, and utilization is 57.2%.

The ECO stage buffers the test enable nets with their case analysis lifted
and repairs setup and hold at SS and FF together. Its first run, with a hold
margin of 10 ps, found 5,762 endpoints and was stopped after an hour on one
thread. With a margin of 0 it inserted 405 buffers on the test enable nets
and 865 hold buffers for 666 endpoints in a few minutes, but its detailed
routing stopped after 50 minutes with DRT-1231 (``u_rob.return_data[58]``
has no pin access point), so there is no ECO'd layout yet and no sign-off
run of one. The known remedy is to destroy the wires of the nets at such
pins as well and route again. The sign-off configuration now budgets the
lane chains' pins against the pin.

The shift simulation of the routed netlist (``make scan-port
SCAN_PORT_NETLIST=build/cad_port/6_final.v``) passes all eight chains
(613 x 4, 1,504 x 3 and 1,502 stages for 8,466 flops).
