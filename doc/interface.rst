====================================
Bolsover-CAD Interface Specification
====================================

1. Ports of ``cad_top``
=======================

1.1 Lanes
---------

Each port *P* (0 to 3) has four lanes *L* (0 to 3) on the north edge, lanes 0
to 3 from west to east above the partition. The lane signals are listed in the
following table. They change 0.1 to 1.0 ns after the rising edge of the lane
clock at the pin.

=========================  =====  =====  =======================================
Port                       Dir    Width  Description
=========================  =====  =====  =======================================
``p<P>_l<L>_rx_clk``       in     1      Recovered lane clock, 390.625 MHz
``p<P>_l<L>_rx_rst_n``     in     1      Lane reset, active low, asynchronous
``p<P>_l<L>_rx_block``     in     66     Block, sync header in bits 65:64
``p<P>_l<L>_rx_valid``     in     1      Block valid on this edge
=========================  =====  =====  =======================================

1.2 Target output
-----------------

Each port has a target output on the east edge, port 0 northmost. A beat
transfers on a rising ``core_clk`` edge with ``tgt_valid`` and ``tgt_ready``
both high. Outside a core reset (section 5), ``tgt_valid`` never falls and the
beat never changes until it has transferred. Outputs are valid 0.4 ns after the clock, and ``tgt_ready`` is
sampled with 0.45 ns of input delay.

=====================  =====  =====  ===========================================
Port                   Dir    Width  Description
=====================  =====  =====  ===========================================
``p<P>_tgt_data``      out    128    Target beat, byte *j* in bits 8j+7:8j
``p<P>_tgt_be``        out    16     Byte enables
``p<P>_tgt_valid``     out    1      Beat valid
``p<P>_tgt_ready``     in     1      Receiver ready
=====================  =====  =====  ===========================================

1.3 AXI4 read master
--------------------

The reference store is read through an AXI4 read master on the south edge,
clocked by ``core_clk``. Every burst is an INCR burst of four 16-byte beats
(``axi_arlen`` 3, ``axi_arsize`` 4, ``axi_arburst`` 1) at a 64-byte aligned
address, with the miss-table entry as ``axi_arid``. R beats of different IDs
may interleave. A response other than OKAY on any beat of a burst is an error
for the whole line. Inputs have 0.5 ns of input delay and outputs are valid
0.45 ns after the clock. ``axi_arvalid`` and ``axi_rready`` fall without a
clock edge when ``core_rst_n`` is asserted and stay low until the top leaves
reset (section 5.2 of the Bolsover-CAD Copy-Add Decoder Specification).

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
``axi_arid``        out    4      Miss-table entry
``axi_araddr``      out    40     Line address (bits 5:0 zero)
``axi_arlen``       out    8      3
``axi_arsize``      out    3      4
``axi_arburst``     out    2      1 (INCR)
``axi_arvalid``     out    1      Address valid
``axi_arready``     in     1      Address ready
``axi_rid``         in     4      Read ID
``axi_rdata``       in     128    Read data
``axi_rresp``       in     2      Read response
``axi_rlast``       in     1      Last beat of the burst
``axi_rvalid``      in     1      Read valid
``axi_rready``      out    1      Read ready
==================  =====  =====  ===============================================

1.4 APB
-------

The register file is an APB slave on the west edge, clocked by ``apb_clk``.
Inputs have 4 ns of input delay and outputs are valid 4 ns after the clock.
Every access is extended by ``apb_pready`` while it crosses into the core
domain and back. ``apb_paddr`` bits 1:0 are ignored, and ``apb_prdata`` is
undefined on a write. Every access, mapped or not, takes 4 wait states, or 5
when its setup phase directly follows the previous access phase. With 4 wait
states an access lasts 6 ``apb_clk`` cycles with its setup phase (60 ns). A
port access spends 4 core cycles more in the core domain than a global one
(the issue register, the partition pin register, the partition answer register
and the arrival register at the top), which those wait states cover at the
rated clocks.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
``apb_clk``         in     1      APB clock, 100 MHz
``apb_rst_n``       in     1      APB reset, active low, asynchronous
``apb_psel``        in     1      Select
``apb_penable``     in     1      Enable
``apb_pwrite``      in     1      Write
``apb_paddr``       in     12     Byte address
``apb_pwdata``      in     32     Write data
``apb_prdata``      out    32     Read data
``apb_pready``      out    1      Ready
``apb_pslverr``     out    1      Error: unmapped address
==================  =====  =====  ===============================================

1.5 Core clock and test
-----------------------

The core clock and test pins are at the southwest corner.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
``core_clk``        in     1      Core clock, 1.0 GHz
``core_rst_n``      in     1      Core reset, active low, asynchronous
``scan_clk``        in     1      Scan shift clock, 100 MHz
``scan_mode``       in     1      1 in scan shift: clocks from ``scan_clk``
``scan_en``         in     1      1 in scan shift
``scan_in``         in     36     Chain inputs, partition *P* chains at 8P+c
``scan_out``        out    36     Chain outputs, top chains 32 to 35
==================  =====  =====  ===============================================

1.6 Scan shift
--------------

Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. Partition *P* holds
chains 8P to 8P+3 (its lanes 0 to 3) and 8P+4 to 8P+7 (its core), the top's
core holds chains 32 to 34, and its APB registers chain 35. A chain never
leaves its level or its clock domain. ``scan_out`` is driven by the chain's
last flop through buffers and inverters only.

Scan shift is entered with ``scan_mode`` and ``scan_en`` both at 1 and held
there. Every clock root then takes ``scan_clk``, every scan flop samples its
scan input, and every asynchronous clear is inactive. There is no capture
mode. The pins are timed in shift as the following table gives. Delays count
from the mean arrival of ``scan_clk`` at the top's registers.

============================  ==================================================
Pin                           Timing in shift
============================  ==================================================
``scan_clk``                  100 MHz, 300 ps setup and 10 ps hold uncertainty
``scan_mode``, ``scan_en``    Static at 1
``scan_in`` and other inputs  3.0 ns input delay, changing no earlier than the
                              clock
``p<P>_l<L>_rx_block``,       No timing: every flop that they reach samples
``p<P>_l<L>_rx_valid``,       its scan input in shift
``axi_rdata``
``scan_out`` and outputs      3.0 ns output delay, held until the clock
``p<P>_l<L>_rx_clk``          Not used, since the partitions' clock muxes select
                              ``scan_clk``
============================  ==================================================

In functional mode (``scan_mode`` and ``scan_en`` at 0) the scan pins carry
no function. ``scan_clk`` runs in shift only and is held low, ``scan_in`` is
not sampled, and ``scan_out`` follows the last flop of its chain and must be
ignored.

2. Ports of ``cad_port``
========================

The partition's lane ports are the top's lane ports of its port, without the
``p<P>_`` prefix. All other partition signals are clocked by ``core_clk`` and
registered on both sides of the boundary. The south-edge signals are listed
in the following table.

=================  =====  =====  ==================================================
Port               Dir    Width  Description
=================  =====  =====  ==================================================
``core_clk``       in     1      Core clock, from the top's root mux
``core_rst_n``     in     1      Core reset, synchronous, from the top's reset pipeline,
                                   used as it arrives and never registered again
``req_valid``      out    1      Cache request
``req_addr``       out    36     Beat address (byte address bits 39:4)
``req_tag``        out    5      ROB entry of the request
``req_credit``     in     1      One request credit returned (8 after reset)
``ret_valid``      in     1      Cache return
``ret_tag``        in     5      ROB entry
``ret_data``       in     128    Beat data
``ret_err``        in     1      AXI error on the line
``tgt_data``       out    128    Target beat
``tgt_be``         out    16     Byte enables
``tgt_valid``      out    1      Beat valid
``tgt_credit``     in     1      One target credit returned (6 after reset)
``reg_valid``      in     1      Register access, one cycle
``reg_write``      in     1      Write
``reg_addr``       in     6      Word address within the port
``reg_wdata``      in     32     Write data
``reg_rdata``      out    32     Read data, with ``reg_ready``
``reg_ready``      out    1      Access done, one cycle
``scan_clk``       in     1      Scan clock for the lane clock muxes
``scan_mode``      in     1      Scan mode
``scan_en``        in     1      Scan enable
``scan_in``        in     8      Chains 0 to 3 (lanes), 4 to 7 (core)
``scan_out``       out    8      Chain outputs
=================  =====  =====  ==================================================

A partition sends a request only while it holds a request credit, and the top
returns exactly one return for each request. Returns of different entries
come in any order. A partition sends a target beat only while it holds a
target credit.

3. Registers
============

3.1 Map
-------

All registers are 32 bits wide. Global registers are at 0x000 to 0x01F and
port *P* has its registers at 0x100 x (*P* + 1) + 0x00 to 0x10. An access to
any other address (0x020 to 0x0FF, port offsets 0x14 to 0xFC, and 0x500 to
0xFFF) completes with ``apb_pslverr`` high, reads 0 and writes nothing. Writes
to read-only registers are ignored. Bits without a field read 0, and writes to
them are ignored. Counters are 32 bits, wrap, and clear with ``core_rst_n``.
``HIT_COUNT`` and ``MISS_COUNT`` count each request once, when it is accepted
as a hit or into a miss entry. The global registers are listed in the
following table.

=======  ====================  ======  ==========  =====================================================
Offset   Register              Access  Reset       Fields
=======  ====================  ======  ==========  =====================================================
0x000    ``ID``                RO      0x0CAD0001  Block identifier
0x004    ``CONFIG``            RO      see fields  4:0 ``ROB_DEPTH``, 11:8 ports (4), 20:16 miss entries (16)
0x008    ``CONTROL``           RW      0           0 ``INVALIDATE``, write 1 to start a walk, reads 1 from
                                                   the write until the walk ends
0x00C    ``STATUS``            RO      0           0 walk busy, 12:8 miss entries in use
0x010    ``HIT_COUNT``         RO      0           Requests that hit
0x014    ``MISS_COUNT``        RO      0           Requests that missed
0x018    ``AXI_ERROR_COUNT``   RO      0           Bursts with an error response
0x01C    ``SCRATCH``           RW      0           No function
=======  ====================  ======  ==========  =====================================================

The port registers are listed in the following table. Offsets are from the
port's base. A sticky flag whose event occurs in the cycle of its clearing
write stays set, so that no event is lost.

=======  ====================  ======  ==========  =====================================================
Offset   Register              Access  Reset       Fields
=======  ====================  ======  ==========  =====================================================
0x00     ``PORT_CONTROL``      RW      1           0 ``ENABLE``
0x04     ``PORT_STATUS``       RO/W1C  0           0 ``ALIGNED`` and 1 ``IN_FRAME`` (read only), sticky
                                                   flags cleared by writing 1 (8 ``BLOCK_ERROR``,
                                                   9 ``ALIGN_LOSS``, 10 ``OVERFLOW``, 11 ``FORMAT_ERROR``,
                                                   12 ``LENGTH_ERROR``, 13 ``AXI_ERROR``)
0x08     ``FRAME_COUNT``       RO      0           Frames closed by an end record
0x0C     ``ABORT_COUNT``       RO      0           Frames aborted, one for each abort
0x10     ``BEAT_COUNT``        RO      0           Target beats sent
=======  ====================  ======  ==========  =====================================================

3.2 Port enable
---------------

When ``ENABLE`` is cleared, the port finishes a frame in progress and then
discards its input, frame starts included, until ``ENABLE`` is set again.
Alignment is kept. The port samples ``ENABLE`` when a frame start reaches its
parser window, so a frame decides at its start whether it is taken. A frame
start that arrives inside a frame while ``ENABLE`` is 0 aborts the old frame
with ``FORMAT_ERROR`` and discards the new one.

4. Where requests meet
======================

The outcomes where requests meet on one address or resource are listed in the
following table. Where the table says that an order is free, the testbench
must accept either order.

======================================  =====================================================================
Case                                    Outcome
======================================  =====================================================================
Read and write of one window address    The read takes the forwarded beat, and the register file's read data
                                        is not used.
Two requests for one bank in one cycle  One is issued, by a priority that rotates over the ports every cycle,
                                        and the other waits in its port's queue. A tag copy also serves one
                                        lookup per cycle, so ports 0 and 1 (or 2 and 3) that both need a
                                        lookup are taken one at a time.
Two ports missing one line in a cycle   The miss table takes one miss per cycle and alternates between the
                                        two tag copies when both offer one. The first miss allocates the
                                        entry and issues the only burst, and the second is retried from its
                                        port's queue and joins the entry. Both return the filled line. Which
                                        port allocates is free.
A fill and a hit in one set             The hit is served from its own way. The filling way's tag is invalid
                                        from allocation, so no hit can read it. Fill beats take bank slots
                                        that no hit has reserved, and a fill beat that has waited two cycles
                                        blocks new reservations of its bank. The tag write at the end of the
                                        fill holds lookups for that cycle and ends every port's reuse of a
                                        line in that set, so the next beat of such a line looks up again.
A replay and a new request              The replay issues first. A new request of the same port, or one for
                                        the same bank, waits at least one cycle. Returns of different ROB
                                        entries come in any order.
Miss to a set with both ways filling    No way can be chosen as a victim, because a way stays owned until the
                                        last replay of its fill has issued. The miss is retried from its
                                        port's queue until then.
A full miss table                       A miss of a new line is retried until an entry frees. A miss of a
                                        line in flight joins its entry while the entry has fewer than four
                                        waiting requests and is not replaying, and is retried otherwise. A
                                        request credit returns only when the request is accepted as a hit or
                                        into a wait list, so each port stops at 8 requests not yet
                                        accepted.
An APB write to a running port          The write reaches the port after the crossing (section 1.4) and takes
                                        effect in one core cycle. Its order against the traffic is free.
                                        ``ENABLE`` acts at the next frame start, and a sticky flag whose event
                                        meets its clearing write stays set.
Invalidation with misses outstanding    The walk starts in the core cycle after the write and clears the
                                        256 sets in at least 256 cycles. No new request issues while it
                                        runs, though replays of fills in flight do.
                                        Every miss entry in flight is marked at the start. Its fill completes
                                        and its waiting requests return the fetched data, but the line is not
                                        installed and the entry takes no new waiters. Every request issued
                                        after the walk ends therefore misses and fetches again. A second
                                        write to ``INVALIDATE`` during a walk restarts it from set 0.
Core reset during any of these          Every request, miss entry, fill, replay and walk is dropped, and no
                                        return is given for them. The AXI outputs fall at once. After the
                                        release the tags are cleared by a walk before any request issues.
APB reset during an APB write           The access is lost, and the write may or may not have reached the
                                        port. The cache and the ports are not affected.
Core reset during an APB write          An access that is not yet answered runs again after the release, on
                                        the freshly reset registers (section 5.3 of the Bolsover-CAD
                                        Copy-Add Decoder Specification).
Lane reset during any of these          The port's frame is aborted with ``ALIGN_LOSS``, and its requests
                                        already issued to the cache complete and retire normally.
======================================  =====================================================================

5. Reset behaviour
==================

The behaviour of each interface during and right after each reset is listed
in the following table. The edges are ``core_clk`` edges after the reset pin
changes, as in section 5.2 of the Bolsover-CAD Copy-Add Decoder
Specification, and the minimum lengths are given in its section 5.3.

===================  ======================  =================================================================
Interface            Reset                   Behaviour
===================  ======================  =================================================================
Lanes of a port      Lane reset or core      Blocks on the lane are ignored from the assertion, and the lane
                     reset                   clock may stop. The port drops alignment and, after the release,
                                             locks at the next marker period (up to 1,024 rows, about 2.6 us).
                                             After the release the lane takes blocks from the third ``rx_clk``
                                             edge on.
Target output        Core reset              A beat can still transfer on the first three edges after the
                                             assertion. After the third edge ``tgt_valid`` is low and
                                             ``tgt_ready`` is ignored. After the release the port sends beats
                                             once a frame has been decoded, with six credits.
Target output        Lane or APB reset       No effect, apart from the aborted frame of a lane reset.
AXI4 read master     Core reset              ``axi_arvalid`` and ``axi_rready`` fall at once, and R beats are
                                             not accepted. A burst in flight is lost, so the AXI slave must be
                                             reset with ``core_rst_n``. Both outputs may rise again after the
                                             4th edge after the release.
APB slave            APB reset               ``apb_pready`` is low from the assertion of ``apb_rst_n`` on, which
                                             needs no ``apb_clk`` edge, and the access in progress is lost. An
                                             access that starts in the first ``apb_clk`` cycle after the release
                                             completes normally.
APB slave            Core reset              An access that is not yet answered is held with ``apb_pready`` low
                                             and completes after the release.
Partition boundary   Core reset              Every request, return, target and register signal of the
                                             partitions is cleared on the same edge as the top, because each
                                             partition takes its reset from its own chain of equal depth.
All data outputs     Core reset              Control outputs are reset. Data outputs have no reset and are
                                             unknown until their first transfer (``p<P>_tgt_data``,
                                             ``p<P>_tgt_be``, ``axi_arid`` and ``axi_araddr`` at the top,
                                             ``req_addr``, ``req_tag`` and ``tgt_data`` at the partition).
All interfaces       ``scan_mode`` = 1       Every asynchronous clear and every reset output is held inactive.
===================  ======================  =================================================================
