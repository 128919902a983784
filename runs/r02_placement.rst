============================
r02 cad_port placed at 1 GHz
============================

Run
===

``make ci-flow`` at commit ``d2c56df``, 4 threads: floorplan of 107.244 x
105.570 um at 52% utilization, lane strips fenced under the north pins,
register files in the south half (one MY, one R0, around a 12 um channel),
timing-driven global placement, repair and legalization. Timing is at SS with
ideal clocks, 5% OCV on cells and nets, 10% derate on the typical-only
register files, and the specification's uncertainties.

Result
======

The figures of the placed database are listed in the following table.

====================  =========
Figure                Value
====================  =========
WNS, ``core_clk``     +35.4 ps
TNS                   0
Hold (before tree)    -16.2 ps
Placed cells          34,932
Utilization           51.8%
SLVT                  2.0%
Run time              about 5 minutes
====================  =========

The log closes with these lines::

    FLOW cad_port place_wns_ps 35.4
    FLOW cad_port place_tns_ps 0.0
    FLOW cad_port place_hold_ps -16.2

What was not checked
====================

The flops are of types with a scan twin but are not yet swapped to scan
flops, so the 18 ps or so that a scan flop adds on ASAP7 is not in the
figure. Clocks are ideal. The first form of the clock script, run on an
earlier netlist, gave core_clk sinks up to 394 ps late with 309 ps of skew
against clock gate pins, far from the budgets, so the tree needs its own
work before the figure above can be trusted.
