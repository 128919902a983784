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
chip must provide around the block.

2. Clocks and resets at power-up
================================

The block needs ``core_clk`` (1.0 GHz), ``apb_clk`` (100 MHz) and one
recovered clock for each of its 16 lanes. ``scan_mode`` and ``scan_en`` must
be 0 in functional operation, because ``scan_mode`` = 1 switches every clock
root to ``scan_clk`` and holds every reset inactive.

At power-up the resets are applied as follows:

1. Assert ``core_rst_n`` and ``apb_rst_n`` together. Both are needed, because
   the core side of the register handshake clears only with the APB reset.
   The lane resets may be asserted as well, and the core reset resets every
   lane in any case.
2. Keep ``core_rst_n`` low for its minimum length and for at least two
   ``core_clk`` edges, so that the reset pipeline takes the asserted value.
   The minimum length of each reset is given in section 5.3 of the
   specification.
3. Reset the AXI slave with ``core_rst_n``. The master drops
   ``axi_arvalid`` and ``axi_rready`` as soon as ``core_rst_n`` falls and
   loses any burst in flight, so a slave that stayed out of reset would keep
   answering bursts that no longer exist.
4. Release the resets in any order. The first APB access may start in the
   first ``apb_clk`` cycle after ``apb_rst_n`` is released.

After the release the cache clears its tags by a walk of 256 core cycles,
during which ``STATUS`` bit 0 reads 1 and no cache request issues. Each port
locks within one marker period of its lanes (about 2.6 us) and then takes
frames. ``PORT_CONTROL.ENABLE`` is 1 after reset, so no register needs to be
written before traffic starts.

A lane reset can be applied at any time, and its recovered clock may stop
while the reset is held. Only that port's alignment and its frame in
progress are affected.

3. Placement and pins
=====================

The die is a 2:1 rectangle whose size follows from the partition (section 7
of the specification). The outline of the first floorplan is listed in the
following table, and it will be fixed at RTL freeze.

=======================  =====================  ======================================
Item                     First floorplan (um)   Rule
=======================  =====================  ======================================
Die                      469.692 x 234.846      *W* = 4 *w*\ :sub:`p` + 32, *H* = *W* / 2
Partition                109.404 x 109.620      Four placements in a row, all R0
Partition to north edge  2                      Fixed
Channels                 8.004                  8 um on the M5 pitch, at most 12 um
=======================  =====================  ======================================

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

The lane signals pass through the top to the partition pins directly below
their top pins, with no logic, so the lane PHYs should sit north of the block
in the same order. Each partition has its other pins on its south edge, with
its ``core_clk`` pin at the middle, and every signal between a partition and
the top is registered on both sides. ``core_clk`` must arrive at the southwest corner, where the
trunk of the clock tree starts. The top routes signals on M1 to M7. M8 and M9
carry the supply mesh, which expects flip-chip bumps on one rail every 50 um
as its sources on M9. The static drop inside the block is held to 3% of the
supply, so the chip grid outside must add its own drop on top of that.

4. Sender pacing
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

5. Registers that software programs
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

6. Known limits
===============

The known limits of the block are the following:

* A stall of retirement longer than the port absorbs loses input unless the
  sender paces its stream (section 4).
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
* The outline in section 3 rests on an early synthesis of the partition and
  is fixed only at RTL freeze.
* The top's synthesis is above the locked figure of 28,000 cells and within
  the sign-off bar of 1.5 times that figure (section 10 of the
  specification).
