==============================
Bolsover-CAD Integration Notes
==============================

1. Design
=========

Bolsover-CAD is delivered as the hardened top ``cad_top``, which holds four
placements of the hardened port partition ``cad_port``, the shared cache, the
miss table with its AXI4 read master, the APB register file and the target
output stage. Its ports and registers are specified in the Bolsover-CAD
Interface Specification, and its function, clocks, resets and floorplan in
the Bolsover-CAD Copy-Add Decoder Specification. These notes cover what the
chip must provide around the block and the views that the block is delivered
with.

2. Clocks and resets
====================

2.1 Clocks
----------

The block needs ``core_clk`` (1.0 GHz), ``apb_clk`` (100 MHz) and one
recovered clock for each of its 16 lanes. ``scan_mode`` and ``scan_en`` must
be 0 in functional operation, because ``scan_mode`` = 1 switches every clock
root to ``scan_clk`` and holds every reset inactive.

``core_clk`` enters at the southwest corner, and one root mux drives the
top's registers and the four partitions, so the chip balances its own
``core_clk`` sinks against a single latency of the block. Each lane clock
has a tree of its own inside its partition's lane strip. The clock latencies
of the final layout are listed in the following table. The earliest and
latest sinks are measured flat across both levels by ``make
own-clock-tree``. The mean over the top's own flops is printed by ``make
handoff`` when it writes the constraints, and the port delays of the AXI4,
target output and APB interfaces count from it (section 8.3).

==============================  ======  ==============  ==============  ==============
Clock                           Corner  Earliest (ps)   Latest (ps)     Mean (ps)
==============================  ======  ==============  ==============  ==============
``core_clk``                    SS      477.3           545.1           473.6
``core_clk``                    FF      322.0           385.0           326.7
``p<P>_l<L>_rx_clk``, all 16    SS      166.3           186.3           none
``p<P>_l<L>_rx_clk``, all 16    FF      95.5            108.0           none
==============================  ======  ==============  ==============  ==============

The figures come from run r35 (commit ``e2f517e``). The earliest
``core_clk`` sinks are flops of ``u_port3`` and the latest a flop of the
top (``u_miss``); the top's own flops take the clock at 479.7 to 545.1 ps
at SS. The mean is the one that the hand-off session computes for the
port delays, on the top's views in a session of its own; it lies 3.7 ps
before the earliest flop at SS, so the two readings do not count the same
clock pins the same way; the difference was not traced further. The lane
clocks' earliest sinks are each lane's latest less its skew. In shift,
the mean ``scan_clk`` arrival at the top is 554.6 ps at SS and 366.3 ps
at FF.

The lane inputs are timed from the lane clock at the pin, so the lanes have
no mean arrival to align to.

2.2 Reset sequence
------------------

At power-up the resets are applied as follows:

1. Assert ``core_rst_n`` and ``apb_rst_n`` together. Both are needed, because
   the core side of the register handshake clears only with the APB reset.
   The lane resets may be asserted as well, and the core reset resets every
   lane in any case.
2. Keep each reset low for at least its minimum length (section 2.3).
3. Reset the AXI slave with ``core_rst_n``. The master drops
   ``axi_arvalid`` and ``axi_rready`` as soon as ``core_rst_n`` falls and
   loses any burst in flight, so a slave that stayed out of reset would keep
   answering bursts that no longer exist.
4. Release the resets in any order. The first APB access may start in the
   first ``apb_clk`` cycle after ``apb_rst_n`` is released.

2.3 Reset lengths
-----------------

The minimum length of each reset is listed in the following table, as the
Bolsover-CAD Copy-Add Decoder Specification gives it in section 5.3.

==========================  ==========  ==================================================
Reset                       Minimum     Condition
==========================  ==========  ==================================================
``core_rst_n``              16 ns       At least two ``core_clk`` edges while it is low,
                                        so that the reset pipeline takes the asserted value
``apb_rst_n``               40 ns       Asserted with ``core_rst_n`` at power-up
``p<P>_l<L>_rx_rst_n``      12 ns       The lane clock may stop while it is low
==========================  ==========  ==================================================

2.4 After the release
---------------------

The reset of the top's core domain and of all four partitions goes high
after the 4th ``core_clk`` edge after ``core_rst_n`` rises, so the 5th edge is
the first with the reset inactive everywhere. ``axi_arvalid`` and
``axi_rready`` may rise from then on. The cache then clears its tags by a
walk of 256 core cycles, during which ``STATUS`` bit 0 reads 1 and no cache
request issues. Each port locks within one marker period of its lanes (about
2.6 us) and then takes frames. ``PORT_CONTROL.ENABLE`` is 1 after reset, so
no register needs to be written before traffic starts.

A lane reset can be applied at any time, and its recovered clock may stop
while the reset is held. Only that port's alignment and its frame in
progress are affected.

3. Placement and pins
=====================

The die is a 2:1 rectangle whose size follows from the partition (section 7
of the specification). The outline was fixed at RTL freeze, and it is listed
in the following table as the top was routed in run r18.

==============================  =====================  ======================================
Item                            Size (um)              Rule
==============================  =====================  ======================================
Die                             478.332 x 239.166      *W* = 4 *w*\ :sub:`p` + 32, *H* = *W* / 2
Partition                       111.564 x 112.590      Four placements in a row, all R0
Partition to north edge         2.106                  2 um, on the row grid
Partition to west and east      4.032                  4 um, origins on the M5 pitch
Channels                        8.004                  8 um on the M5 pitch, at most 12 um
==============================  =====================  ======================================

The pins are placed by interface as listed in the following table.

===================  ===============================  ===================================================
Interface            Edge                             Order
===================  ===============================  ===================================================
Lanes                North, above each partition      Port 0 westmost, lanes 0 to 3 west to east in SerDes
                                                      lane order
Target output        East                             Port 0 northmost
AXI4 read            South                            Under the miss table in the middle of the edge
APB                  West                             Above the core clock and test pins
Core clock and test  West, at the southwest corner    ``core_clk`` at the corner
===================  ===============================  ===================================================

The order of every pin, with its layer and its span along the edge, is
given for each level in its pin-order file (``flow/cad_port/pins.order`` and
``flow/cad_top/pins.order``). The floorplan places the pins from these
files, and the floorplan check of each level fails on any placed pin that
differs from its file.

The lane signals pass through the top to the partition pins directly below
their top pins, with no logic, so the lane PHYs should sit north of the block
in the same order. Each partition has its other pins on its south edge, with
its ``core_clk`` pin at the middle, and every signal between a partition and
the top is registered on both sides. ``core_clk`` must arrive at the
southwest corner, where the trunk of the clock tree starts. The top routes
signals on M1 to M7, and M8 and M9 carry its supply mesh (section 4).

4. Power supply
===============

4.1 Bumps
---------

The block has one supply, ``VDD``, with its ground ``VSS``. The partitions
carry straps on M5 and M6 with M6 supply pins, the top joins them with M7
straps, and M8 and M9 form the top's mesh, with 1.6 um straps of each supply
every 6.25 um. The M9 rails run north to south, and they are the block's
supply pins. The block expects flip-chip bumps on its M9 rails, on a 50 um
grid for each supply with the ``VSS`` grid shifted by half a pitch, each
bump a 16 um square pad centred on the rail of its supply nearest its grid
point and joined to every rail of that supply beneath it (three rails, two
at the east end). The IR analysis feeds each such rail every 2 um along the
pad. The pad centres are listed in the following table, whose coordinates
count from the die's southwest corner. The chip's bump map must put a pad
of at least that size on each of them.

======  =====  ==================================================  ==========================  ======
Supply  Layer  Pad centres, x (um)                                 Pad centres, y (um)         Bumps
======  =====  ==================================================  ==========================  ======
VDD     M9     26.83 to 476.83 in steps of 50                      25 to 225 in steps of 50    50
VSS     M9     49.83 to 449.83 in steps of 50                      50 to 200 in steps of 50    36
======  =====  ==================================================  ==========================  ======

The points follow from the top's floorplan (``make sources-top``), and CI
holds the committed copy that sign-off reads to the one made from the
current floorplan.

4.2 Static IR drop
------------------

The static drops of the two levels add, so the 3% limit of the supply is
divided as 1% inside the partition and 2% at the top, each counted from the
bump points. The chip's bumps, package and grid outside the block add their
own drop on top of these.

The IR analysis of each level takes the macro powers listed in the
following table, as the Statement of work sets them (Targets, item 6).

=======================  ============  ============  ===============  ===========
Macro                    Use           Level         Count            Power (mW)
=======================  ============  ============  ===============  ===========
``fakeram_256x128``      Cache data    ``cad_top``   8                6 each
``fakeram7_256x32``      Cache tags    ``cad_top``   4                2 each
``fakeregfile_64x64``    Window        ``cad_port``  2 per partition  2 each
=======================  ============  ============  ===============  ===========

This is 56 mW of macros at the top and 4 mW in each partition.

5. Sender pacing
================

The lanes have no ready signal, so the sender must keep to the rules of
section 2.7 of the specification:

* The four lanes of a port carry the same block rate, with at most 4 blocks
  of skew between them.
* Idles are inserted as 64b/66b senders do, and alignment markers come once
  every 1,024 blocks on all four lanes in the same slot.
* Behind every copy record that may miss the cache, the sender sends idle
  rows for the miss latency less the stall that the port absorbs.
* A receiver that holds ``tgt_ready`` low for longer than the port absorbs
  needs the same pacing.

The miss latency is set mostly by the AXI slave, so the pacing must be
recomputed whenever the memory system behind it changes. A stream that breaks
these rules overflows a lane buffer. The port then aborts the frame, sets
``OVERFLOW``, relocks and takes the next frame, so the fault is reported but
the frame's output is short.

6. Registers that software programs
===================================

No register must be written for normal operation. The registers that
software uses are listed in the following table.

=======================  ===============================================  =================================================
Register                 When                                             Action
=======================  ===============================================  =================================================
``CONTROL.INVALIDATE``   After the reference store segment changes        Write 1, then poll ``CONTROL`` until bit 0 reads 0
``PORT_CONTROL.ENABLE``  To stop or restart a port between frames         Write 0 or 1, and a frame in progress completes
``PORT_STATUS``          After an error is handled                        Write 1 to each sticky flag to clear it
``ID`` and ``CONFIG``    At start-up                                      Read to check the block and ``ROB_DEPTH``
Counters                 For monitoring                                   Read them. They wrap at 32 bits and clear on core reset
=======================  ===============================================  =================================================

The cache is not told when the reference store is written. Software must
therefore invalidate after any change to data that a stream may copy, and
stop or finish the streams that use the old data first, because requests
accepted before the walk can still return old data.

7. Scan shift
=============

7.1 Chains
----------

Every flop of both levels is on one of 36 scan chains, and a chain never
leaves its level or its clock domain. The chains are listed in the following
table. The partition's lengths were measured by the project's scan shift
simulation on its final netlist in run r18. The top's are those that its
tree stage stitches again by clock leaf; both levels' chains were shifted
on the final netlists of run r35 (``make scan-port scan-top``). On
each level they add up to its flop count (8,466 in each partition and
11,915 in the top's own logic). ASAP7's scan flop has an inverting output, so some chains return the
complement of what they were given.

=================  ========================  ===========================  ==============  ==========
Chain              Level                     Clock domain                 Length (flops)  Output
=================  ========================  ===========================  ==============  ==========
8P to 8P+3         ``u_port<P>``, lanes      ``p<P>_l<L>_rx_clk``         613 each        Inverted
8P+4 to 8P+6       ``u_port<P>``, core       ``core_clk``                 1,504 each      True
8P+7               ``u_port<P>``, core       ``core_clk``                 1,502           True
32 and 33          ``cad_top``, core         ``core_clk``                 3,944 each      True
34                 ``cad_top``, core         ``core_clk``                 3,942           True
35                 ``cad_top``, APB          ``apb_clk``                  85              Inverted
=================  ========================  ===========================  ==============  ==========

Here *P* is the partition (0 to 3) and *L* the lane of chain 8P+L.

7.2 Running shift
-----------------

The block has a shift mode and no capture mode, so scan tests the flops and
their chains. Shift is run as follows:

1. Set ``scan_mode`` and ``scan_en`` to 1 and hold them there for the whole
   test. Every clock root then takes ``scan_clk``, the clock gates pass, and
   every asynchronous clear is held inactive, so the reset pins may take any
   value.
2. Run ``scan_clk`` at up to 100 MHz. The functional clocks may keep
   running, because the clock muxes deselect them.
3. Drive ``scan_in`` and sample ``scan_out`` within the shift timing of the
   Bolsover-CAD Interface Specification, section 1.6.
4. A bit driven into chain *c* reaches ``scan_out[c]`` after as many
   ``scan_clk`` cycles as the chain has flops, complemented where the table
   in section 7.1 says so. A full load or unload of every chain therefore
   takes 3,944 cycles, the length of the longest chain.

The project's own shift simulation (``make scan-port scan-top``) runs the
final netlists in Verilator, with cell models made from the kit's Liberty
functions and with the functional clocks running. It finds each chain's
length by shifting a single 1 into a chain of zeros, then shifts ones,
alternating bits and random data through every chain. It also shifts
constant or toggling data through one group of chains (the lanes in the
partition's run, the partitions in the top's) against random data in the
other, and random data with every reset pin asserted, and it compares every
bit that leaves each chain.

8. Hand-off views
=================

8.1 Views
---------

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` from the final databases that sign-off reads, the
partition's ``7_final`` and the top's ``7_final``. No view is kept in the
repository. Each view is rebuilt only when the content of its inputs
changes. The views are listed in the following table, with the make target
and the script that generate each of them.

=============  ==========================  ==========  =====  ============================================
View           File                        Corner      Mode   Generator
=============  ==========================  ==========  =====  ============================================
Layout         ``<level>.gds``             none        none   ``final-port`` or ``final-top``,
                                                              ``flow/lib/gds.sh``
Abstract       ``cad_port.lef``            none        none   ``abstract-port``, ``flow/lib/abstract.tcl``
Abstract       ``cad_top.lef``             none        none   ``handoff-top``,
                                                              ``flow/lib/handoff_abstract.tcl``
Netlist        ``<level>.v``               none        none   ``final-port`` or ``final-top``,
                                                              ``flow/lib/outputs.tcl``
Parasitics     ``<level>_nominal.spef``    Nominal RC  none   Same as the netlist
Timing model   ``cad_port_<corner>.lib``   SS, TT, FF  both   ``views-port``, ``flow/lib/views.tcl``
Timing model   ``cad_top_<corner>.lib``    SS, TT, FF  both   ``handoff-top``, ``flow/lib/views.tcl``
Constraints    ``<level>_func.sdc``        All         func   ``handoff-port`` or ``handoff-top``,
                                                              ``flow/lib/handoff_sdc.tcl``
Constraints    ``<level>_shift.sdc``       All         shift  Same as the functional constraints
=============  ==========================  ==========  =====  ============================================

The corners are listed in the following table. The timing targets are set
at SS, with hold also at FF.

======  ============  ============
Corner  Supply (V)    Temperature
======  ============  ============
SS      0.63          100 C
TT      0.70          25 C
FF      0.77          0 C
======  ============  ============

8.2 Physical views
------------------

The top's GDS contains the partition's layout. The fake memories have no
layout in the kit, so their cells in both GDS files are empty, and the
chip's merge must allow that. The partition's abstract comes from its
floorplan and blocks M1 to M6 over its outline, with signal pins on M5 and
supply pins on M6. The top's abstract comes from its final database and
blocks every layer up to M9 over the outline. Its pins are the signal pins
on the die edges and the M9 rails of ``VDD`` and ``VSS``. The top's netlist
instantiates ``cad_port`` as a module of its own, so both netlists are read
together.

The kit has one set of extraction rules, so each level has one SPEF,
extracted at nominal RC, and it serves SS, TT and FF alike.

8.3 Timing views and constraints
--------------------------------

Each Liberty view is written in an OpenROAD session with only its own corner
loaded, from the final database, its SPEF and the view constraints of its
level (``constraints/views/``). These are the functional constraints with
``scan_mode`` free and ``scan_clk`` a clock of its own, physically exclusive
with the functional clocks, so one view serves both modes: every flop has
arcs to its functional clock pin and to the ``scan_clk`` pin, and the
``scan_mode`` pin gets setup and hold checks. The top's functional
constraints hold the partitions' ``scan_clk`` pins low, which leaves their
arcs untimed in functional mode, and its shift constraints hold the lane
clock pins low; a chip that reads the top's view holds its ``scan_clk`` pin
low in functional mode in the same way. With several corners loaded, the fast view would take the slow corner's
clock-to-output and hide hold misses at the level above. The input driver of
the constraints is left out of these sessions, because the timing model
would count its delay into every arc, and the chip adds its own. The top's
views time each partition through the partition's view of the same corner.

The committed constraints count the port delays from the mean clock arrival
at each level's registers through ``at_mean_arrival``, a procedure of the
sign-off tool, which is not part of the hand-off. Each hand-off SDC is
therefore the committed file of its level and mode with the procedure's
result written in. Every ``[at_mean_arrival CLOCK]`` becomes the list
``-clock CLOCK -reference_pin [get_pins {PIN}]``, where ``PIN`` is the clock
pin of the register that is nearest the mean arrival at SS, TT and FF on the
final layout, and every sourced file is written in place. The files are Tcl
and need no file outside themselves. Each sets the driver and load of every
port, and it leaves the driver out when the environment variable
``TIMING_VIEW`` is set, as the timing view sessions do. The reference
register can move when the layout changes, so the SDC holds only with the
netlist and SPEF of the same hand-off.

9. Known limits
===============

The limits of the implementation, with their figures, are listed in the
table of targets in the README and in ``signoff/pending``.

The known limits of the block's function are the following:

* A stall of retirement longer than the port absorbs loses input unless the
  sender paces its stream (section 5).
* Lane skew beyond 4 blocks is not supported.
* A core reset drops every request and fill in flight and needs the AXI slave
  to be reset with it.
* An APB reset during a write leaves it open whether the write took effect.
* ``apb_prdata`` is undefined on a write.
* An AXI error response gives zero bytes for the affected beats, and the
  frame continues with ``AXI_ERROR`` set.
* The expected rate on hits is 985 full beats per 1,000 cycles for
  1,024-byte copies at random offsets, because an unaligned copy takes one
  entry more than its beats.
* Every timing figure that rests on the SRAM and register file models is an
  estimate, because the models have a typical view only.
