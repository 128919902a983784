========================================================
r29 Flop threshold swaps at the top and release 1.0
========================================================

1. Run
======

Neither level was built again up to its routed database: the partition's
stamps match from synthesis to its views (run r26's results), and the top's
match from synthesis to ``7_2_route`` (run r28, commit ``d44fcff``). Only
the top's final stage changed: ``make final-top NUM_CORES=8`` at commit
``8453289`` ran it again in the build folder of run r28 (13.1 minutes,
then 23 seconds for the GDS). A first start at the same flow, before the
swap could pass the barred scan flops (section 2), made no hold swap and
was replaced.

A first start of ``make handoff`` in the sign-off clone ran with
``NUM_CORES=4``, which the stage stamps count, so the partition's synthesis
stage took itself as out of date and removed its stamp; it was stopped
within seconds, before Yosys wrote its netlist. The stamp was written
again from the unchanged inputs and netlist, and every stamp of both levels
then matched (``make -n`` read through ``stage.py``'s digest); the
partition's synthesis log in the build folder was lost. ``make handoff`` then ran
with ``NUM_CORES=8`` and built every view of both levels.

A scratch session read run r28's ``7_final`` first, with the flow's
scripts, and swapped the 13 flops that launch the 14 endpoints under 3 ps
of hold by hand; its script is not part of the repository.

2. Hold and slew after the reroute
==================================

Cause
-----

Run r28 left hold at -4.6 ps at FF on 8 endpoints in each mode, worst
``u_miss.rin_data[17]`` to ``u_miss.g_fifo[4].place[17]``::

    u_miss.rin_data[17]$_DFF_P_/CLK   314.2 ps  region 1 tree (west branch)
    .../QN (SDFHx1, LVT)               359.5 ps
    _38264_/Y (INVx1, RVT)             394.2 ps
    u_miss.g_fifo[4].place[17]/CLK     405.5 ps  region 2 tree (east branch),
                                                 clock gate, 3 tree levels and
                                                 eco_clock_buffer16891 (28.9 ps)
    slack                               -4.6 ps

The capture clock comes 91 ps after the launch clock. The inverter is of the
slowest flavour, and the levels' threshold trim (``flow/lib/vt_trim.tcl``)
keeps flops at their flavour, so it had no swap left; a larger hold margin
in the ECO round did not survive the full reroute (run r28, section 11).
The data slew of 0.326 ns at SS on ``net10778`` (a BUFx5 of LVT with 11
loads) was left by the mode sessions after the round's slew repair.

Fix
---

The top's final stage (``flow/cad_top/trim.sh``) runs the levels' trim and
then ``flow/cad_top/flop_trim.tcl`` on the database that it wrote:

* Hold: for each endpoint under 2 ps at FF, the flop that launches the
  path steps one flavour slower, from LVT to RVT, in place, and the swap is
  undone if the flop's pins fall under 3 ps of setup or its inputs' hold
  falls under 2 ps or below what it was. The three flavours of a cell share
  one layout, so the wires, fill and extraction stand.
* Slew: the driver of a net over the slew limit steps one flavour faster,
  and the swap is undone unless the count of violations falls and the
  driver keeps 2 ps of hold.

The kit's barred list holds the scan flops (``SDF*``), because they enter
only with the chains. A swap keeps the flop that the chain holds, so a
pattern that bars the cell in place does not bar its other flavours; the
first start of the stage read the barred list as it stands and found no
flop to swap.

Readings
--------

======================================  ==================  ==================
Top's final stage (flow, SS and FF)     r28                 r29
======================================  ==================  ==================
After the levels' trim: setup, hold     +3.1, -4.6 ps       the same
Flop swaps (LVT to RVT)                 --                  12
Driver swaps (LVT to SLVT)              --                  1 (``place10886``)
Setup at SS                             +3.1 ps             +3.1 ps
Hold at FF                              -4.6 ps             +1.9 ps
Data slew over 0.32 ns at SS            5 pins              none
======================================  ==================  ==================

The swapped flops are 10 ``u_miss.rin_data`` bits, ``u_miss.g_fifo[3]
.place[61]`` and ``u_miss.g_fifo[4].place[5]`` (shift paths into an SI pin
of ``g_fifo[4]``). Each launching flop kept over 170 ps of setup slack.
The worst hold after the stage, +1.9 ps, is an AXI read data input into
``u_miss.rin_data[25]``, launched by a port.

3. Sign-off and release at ``8453289``
======================================

``make signoff`` ran in a clean clone of commit ``8453289`` with the build
folder linked in (``NUM_CORES=8``; every stage up to date), with sign-off
now pinned to 8 cores (``SIGNOFF_JOBS``):

* ``cad_port``: SIGNOFF PASS, 29 checks.
* ``cad_top``: SIGNOFF OPEN, 28 checks passed, open ``electrical``
  (``port_buffers``, the ``tool:`` row) and ``constrained`` (the
  partitions' lane chains in shift: 16 scan outputs unconstrained, 12 scan
  inputs cut). Every failing item stands on its row of ``signoff/pending``.
* ``make own-scripts`` failed on one reading (section 4), so the recipe
  stopped before the shift simulation; ``make scan-port scan-top`` was run
  after it in the same clone and passed every chain: 8 of the partition
  (8,466 flops, 33,281 shift cycles) and 36 of the top (4 x 8,466 and
  11,915 flops, 60,121 cycles).

The recorded runs (``--record``) and the release runs (``--release``)
followed in the same clone, each with a folder of its own (``--out``),
since sign-off refuses to record in a release run:

==========================  ==================  ==================================
Run                         ``cad_port``        ``cad_top``
==========================  ==================  ==================================
``make signoff``            PASS, 29 checks     OPEN, 28 pass
``--record``                PASS, 28 checks     OPEN, 27 pass
``--release``               PASS, 29 checks     FAIL, 28 pass
==========================  ==================  ==================================

The partition's recorded figures equal those of run r28, so
``runs/signoff.csv`` did not change for it; the top's record changed in
one figure, hold from -4.59 ps to +1.9 ps. The record run does not count
its own ``record`` check, so it passes one check fewer. The release runs
compared every figure with the record (``record``, 17 of 17 items at the
top) and passed them. At the release bars an item on the pending list
fails, so the top's release run fails on the two open items,
``electrical`` (``port_buffers``) and ``constrained``, and passes the
other 28 checks; the partition passes its release run.

=========================================  ==================  ==================
Top sign-off                               r28 (``d44fcff``)   r29 (``8453289``)
=========================================  ==================  ==================
Setup at SS, functional                    +3.1 ps             +3.1 ps
Hold at FF, functional                     -4.6 ps, 8          +1.9 ps
                                           endpoints
Hold at FF, shift                          -4.6 ps, 8          +2.2 ps
Data slew at SS                            0.326 ns at 5       passes
                                           pins (0.32)
Static IR drop VDD, VSS                    0.98%, 1.33%        the same
Constrained, shift                         16 scan outputs,    the same (open)
                                           12 scan inputs
Port buffers (``tool:`` row)               1,088 ports         1,088 ports
Power                                      225.08 mW           225.08 mW
DRC, LVS, gate simulation, equivalence,    pass                pass
crossings, clocks, mutants
Verdict                                    FAIL                OPEN
=========================================  ==================  ==================

4. The project's own scripts
============================

``make own-scripts``, part of ``make signoff`` in the same clone, on the
netlists and extraction of that sign-off run:

=========================================  ==================  ==================
Own script                                 r28                 r29
=========================================  ==================  ==================
Flat setup, functional, SS                 +3.1 ps             +3.1 ps
Flat hold, functional, FF                  -4.6 ps             +1.5 ps (inside a
                                                               partition)
Flat setup and hold, shift, SS             pass                pass (+27.1 ps
                                                               hold)
Flat hold, shift, FF                       -8.0 ps at          -8.0 ps at
                                           ``apb_prdata[22]``  ``apb_prdata[22]``
                                                               (TNS -22.6 ps)
``core_clk`` insertion, skew at SS         572.0, 70.9 ps      572.0, 70.9 ps
``core_clk`` insertion, skew at FF         408.1, 65.4 ps      408.1, 65.4 ps
Lane clocks at SS                          184.6, 18.0 ps      184.6, 18.0 ps
Gray spread, bit, buffer data at SS        28.0, 178.5,        the same
                                           273.8 ps
SLVT share                                 6.4%, 9.9%          6.4%, 9.9%
Utilization (partition), channels          59.5%, 8.0 um       59.5%, 8.0 um
Scan structure and shift exceptions        pass                pass
Port buffers                               pass                pass
Shift simulation of the final netlists     not run             pass: 8 chains of the
                                                               partition, 36 of
                                                               the top
=========================================  ==================  ==================

The flat output hold in shift is unchanged: the swapped flops are not on
the APB output paths, and the reading counts the budget from the mean
``scan_clk`` arrival over the partitions' flops too, which is later than
the top's own mean that sign-off takes.

5. Open
=======

Each sign-off item is in ``signoff/pending`` with its figure:

* The partitions' lane chains in shift at the top, 16 scan outputs and 12
  scan inputs (run r28, section 5).
* The ``port_buffers`` check, a ``tool:`` row, tried again with signoff
  1.6d: it still counts the 1,088 lane ports.
* The trunk's first segment on M3 (run r28, section 7).
* The trim stage's own closing report: -682.3 ps after its swaps, where
  the next session of the same stage reads +3.1 ps before its own swaps,
  as sign-off does; its cause is not found.
* Flat output hold in shift at FF, -8.0 ps at ``apb_prdata[22]``
  (section 4), found by the own script only.
