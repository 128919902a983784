==================================================
r22 ECO reroute, partition outline, fill FIFO head
==================================================

Run
===

``make port NUM_CORES=8`` twice and ``make build/cad_top/5_1_grt.odb
NUM_CORES=8`` twice, with ``signoff run signoff/cad_port.toml --record``
after each partition build. The first partition build (commit ``d016ed5``)
reused run r21's detailed route, whose inputs had not changed, and ran the
ECO round with the new routing of section 1. Its sign-off failed the
die-area goal, so the second build (commit ``f2a8f2b``) starts at the
floorplan with the outline of section 2. The top was built from the RTL of
commit ``07dbe02`` (section 3), first on the partition's views of the first
build and then of the second.

1. ECO route
============

Cause
-----

The partition's ECO route stopped on DRT-1231 in runs r19 and r21, in its
third pass, on pins of flops that the round had not touched. The router
takes a pin into a search-and-repair window when a wire of the net ends on
the pin inside the window, and stops when none of the pin's access points
lies in that window. Taking the wires of the named cell away did not help
in run r21, because the router drew the same wire again. The first
detailed route, from guides alone, has not met the error in any run, and
the ECO route's first pass (17,418 violations in run r21) was already close
to a first route's (18,461), so routing in place saved little time.

Fix
---

``eco.tcl`` takes away only the wires of nets whose pins changed, so that
the incremental global route gives them new guides, and ``eco_route.tcl``
takes every wire away, stops if a net has no guides, and routes the whole
block from its guides.

=====================================  ==============  ==============
Partition ECO round                    r21             r22, first
=====================================  ==============  ==============
Setup and hold before the round        +15.3, -8.1 ps  +15.3, -8.1 ps
Hold buffers (4 ps margin)             342             342
Tie cells, slew and clock buffers      208, 5, 1       208, 5, 1
Nets whose wires were taken away       7,606           41,870 (all)
Violations after each pass             17,418; 2,130;  19,184; 3,705;
                                       stop            3,032; 149; 6; 0
Time                                   stopped         82 min
=====================================  ==============  ==============

2. Partition outline
====================

Sign-off of the first build passed every check but one, with setup
+1.2 ps and hold +0.3 ps::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 12591 (at most 12561)

The deskew change of run r21 added cell area, and the floorplan sized the
height again at 52% in whole rows, which gave one row more (112.860 um
against 112.590 um). The outline is the goal fixed at RTL freeze, so it is
now set in the partition's settings as 111.564 x 112.590 um, and the
floorplan reports the utilization that it gives (52.05% of synthesized
cells and macros). The first build's three pending rows (port skew, hold
at FF and data slew of run r18) had nothing failing under them, so they
were removed with the ECO route's row.

3. Fill FIFO head
=================

Run r21's top missed setup at global route by 66.0 ps from the miss FIFO's
read pointer through its select buffers and output mux into the bank write
data, 120 um away. The head of the FIFO is now a 146-bit register, loaded
one cycle ahead from the places' next contents, so that the bank write
data, bank, row and entry leave from flip-flops (``rtl/cad_miss.sv``,
commit ``07dbe02``). The held and the advanced head are formed first, and
``fill_write`` only picks one. The cycle behaviour at every port is
unchanged: a falling-edge assertion holds the register to the direct
select whenever the FIFO is not empty, and it fired in every bench run on
a register without the advance.

The top was built twice, on the partition's views of each build. Its
figures at SS on estimates are listed in the following table.

=================================  ============  ============  ============
Top                                r21           r22, first    r22, second
=================================  ============  ============  ============
Synthesized cells                  41,886        42,699        42,699
Synthesized logic cells            38,318        38,991        38,991
Partition pins at the tree stage   283.4 to      283.8 to      283.4 to
                                   286.0 ps      285.6 ps      285.9 ps
Own flops at the tree stage        469.0 to      468.4 to      472.4 to
                                   515.0 ps      501.2 ps      501.3 ps
Own memories at the tree stage     488.2 to      485.7 to      485.0 to
                                   501.2 ps      507.1 ps      506.8 ps
Latest partition sink              516.7 ps      516.3 ps      505.2 ps
Global route overflow              0             0             0
WNS before repair                  not kept      -63.0 ps      -52.7 ps
WNS and TNS after repair           -66.0 ps,     0.0 ps,       +0.2 ps,
                                   -307.6 ps     0.0 ps        0.0 ps
Hold after repair (2 ps margin)    -4.5 ps       +1.2 ps       -0.1 ps
=================================  ============  ============  ============

The worst paths after repair run from the miss FIFO's count into the
request crossbar's queue (+0.2 ps) and from the tags' hit copy into the
miss table's match register (+0.4 ps). The bank write data is not among the
worst paths of either build's report. ``signoff run --only
lock,design,bench,mutants`` on the top passes with the new RTL: twelve
bench runs, ``hit_beats_per_kcycle`` 967, and the same four survivors (10,
90, 93, 100). Coverage is 100% of lines and 99.7% of branches (592 of
594).

4. Where the run stopped
========================

The second partition build reached its detailed route: the floorplan at
111.564 x 112.590 um (52.05%, south region 124.5 um), global route at WNS
+1.2 ps and hold +4.0 ps on estimates, with the tree's core flops at 210.7
to 244.0 ps, and 17,795 and then 3,460 violations after the detailed
route's first two passes. The top's detailed route on those views had
started. Neither finished, and their databases were not kept. Run r23
builds the same commits again from an empty build folder.

Unchecked
=========

* The second partition build was not routed to its end, extracted or
  signed off, so the outline of section 2 has no sign-off of its own in
  this run.
* The top with the registered fill FIFO head was not routed in detail.
  Its setup figures are global-route estimates only.
* The top's scan chains with the 144 new flops were stitched at placement
  and not shifted.
