==========================================
Bolsover-CAD Copy-Add Decoder Specification
==========================================

1. Design
=========

Bolsover-CAD rebuilds four delta-encoded 100G streams. Each port receives
64b/66b blocks on four SerDes lanes, deskews them on alignment markers, parses
add, run and copy records, and sends the rebuilt target data as 16-byte beats
with byte enables on its east-edge output. A reference copy takes its source
from the reference store in DRAM through a shared 32 KB hot-segment cache. A
target copy takes its source from the last kilobyte of the same port's target
data.

The block is built in ASAP7 for a 1.0 GHz core clock. It has two levels. The
port partition ``cad_port`` holds the lane receivers, the deskew, the parser,
the reorder buffer (ROB) and the target window, and is placed four times
(``u_port0`` to ``u_port3``). The top ``cad_top`` holds the partitions, the
cache with its crossbars, the miss table with the AXI4 read master, the APB
register file and the target output stage.

2. Stream format
================

2.1 Lane blocks
---------------

Each lane carries one 66-bit block per ``rx_clk`` cycle in which ``rx_valid``
is high. Bits 65:64 of ``rx_block`` are the sync header and bits 63:0 the
payload, with payload byte *i* in bits 8\ *i*\ +7 to 8\ *i*. The block types
are listed in the following table.

==========  ===========  ======================================================
Header      Byte 0       Block
==========  ===========  ======================================================
``01``      any          Data block, eight payload bytes
``10``      ``0x1E``     Idle, no payload
``10``      ``0x78``     Frame start, no payload; the next payload byte begins a frame
``10``      ``0x4B``     Alignment marker; byte 1 is the lane number (0 to 3), bytes 2 to 7 are ``5A C3 A5 3C 96 F0``
``10``      other        Block error
``00``      any          Block error
``11``      any          Block error
==========  ===========  ======================================================

2.2 Alignment markers
---------------------

The sender places an alignment marker on all four lanes in the same block
slot, once every 1,024 blocks (one marker followed by 1,023 other blocks on
each lane). A marker carries the number of the lane it is sent on. Lanes are
never reordered, so a marker whose lane number differs from the lane it
arrives on is an alignment fault.

The lanes can arrive skewed against each other by up to 4 blocks
(10.24 ns). The port locks on the markers as follows:

1. While the port is not aligned, every lane discards blocks up to its next
   marker and then holds that marker at the head of its elastic buffer.
2. When all four lanes hold a marker, the four markers are removed together
   and the port is aligned. The markers form row 0 of the marker period.
3. While aligned, the port reads one row, a block from each of lanes 0 to 3,
   whenever all four lanes have a block. Row 0 of each period of 1,024 rows
   must hold four markers, and no other row may hold a marker. A violation,
   a lane reset or a buffer overflow drops alignment on all four lanes, and
   locking starts again at step 1.

Skew beyond 4 blocks cannot be absorbed. The early lane's buffer then
overflows and the port does not lock while the skew persists.

2.3 Byte stream and frames
--------------------------

Within an aligned row, lanes are taken in order 0 to 3. A data block adds its
eight payload bytes to the port's byte stream. Idles and markers add nothing.
A frame start block marks the next byte of the stream as the first byte of a
frame. Every frame starts at a frame start block and ends with an end record.
Bytes outside a frame are discarded.

2.4 Records
-----------

A frame is a sequence of records. Every record starts with an opcode byte.
Multi-byte fields are little-endian. The records are listed in the following
table.

==============  ==========  =====  =============================================
Record          Opcode      Bytes  Fields after the opcode
==============  ==========  =====  =============================================
Add             ``0x00`` to 2-17   *n* literal bytes, *n* = opcode + 1 (1 to 16)
                ``0x0F``
Run             ``0x10``    4      value (1 byte), length - 1 (2 bytes)
Copy            ``0x20``    8      reference address (5 bytes), length - 1 (2 bytes)
Target copy     ``0x30``    5      distance - 1 (2 bytes), length - 1 (2 bytes)
End             ``0xF1``    5      target length of the frame in bytes (4 bytes)
==============  ==========  =====  =============================================

The records decode as follows, where *T* is the number of target bytes that
the frame has produced so far:

* An add appends its literal bytes.
* A run appends *length* copies of *value*. Lengths are 1 to 65,536.
* A copy appends *length* bytes of the reference store from the 40-bit byte
  address.
* A target copy appends *length* bytes, where byte *T* + *i* equals byte
  *T* + *i* - *d* of the same frame. The distance *d* is 1 to 1,024 and must
  not exceed *T*. When *d* is less than the length, the copy repeats its own
  output (a copy with *d* = 1 repeats the last byte).
* An end closes the frame. Its length field is compared with *T*.

Any other opcode is a format error.

2.5 Target output
-----------------

The target data of a frame leaves the port as 16-byte beats aligned to the
start of the frame: beat *k* holds frame bytes 16\ *k* to 16\ *k* + 15, with
byte *j* of the beat in bits 8\ *j* + 7 to 8\ *j* of ``tgt_data``. Every beat
has all 16 byte enables set, except the last beat of a frame, which has
enables 0 to *m* - 1 set for its *m* bytes. A frame whose length is a
multiple of 16 ends with a full beat. A frame with no target bytes sends
nothing. Beats of one port leave in order; the four ports are independent.

2.6 Error outcomes
------------------

An aborted frame sends the target bytes of every record that was parsed before
the abort, in order, and then its last partial beat, if any, with its byte
enables. Input is then discarded up to the next frame start block. The error
outcomes are listed in the following table.

======================================  ===================  ============================================
Condition                               Status flag          Outcome
======================================  ===================  ============================================
Bad sync header or unknown control      ``BLOCK_ERROR``      Block dropped, frame in progress aborted
Marker out of place or wrong lane       ``ALIGN_LOSS``       Alignment dropped, frame aborted, relock
Elastic buffer overflow                 ``OVERFLOW``         Alignment dropped on all lanes, frame aborted
Lane reset while aligned                ``ALIGN_LOSS``       As a marker fault
Unknown opcode                          ``FORMAT_ERROR``     Frame aborted before the record
Target copy distance beyond the frame   ``FORMAT_ERROR``     Frame aborted before the record
Frame start inside a frame              ``FORMAT_ERROR``     Old frame aborted, new frame begins
End length differs from *T*             ``LENGTH_ERROR``     Frame ends normally
AXI error on a reference beat           ``AXI_ERROR``        The beat's bytes are zero, frame continues
======================================  ===================  ============================================

For a format error the output is exact: it holds every record before the bad
one. For the lane faults the point of abort depends on timing, so the output
of the frame is a prefix of its decoded bytes that ends on a record boundary.

2.7 Sender pacing
-----------------

The lanes have no ready signal. A port consumes its input at up to 16 bytes
per core cycle while its retirement runs, against about 12.5 bytes per cycle
of input. Retirement stops while the head entry of the ROB waits for the
reference store, and while the target output has no credits. The parser then
fills the ROB, and the lane buffers fill about 20 ns later. A sender that can
stall the port for longer must pace its stream. Behind every copy record that
may miss the cache, it sends idle rows for the reference store's miss latency
less 20 ns (one row for every 2.56 ns). A receiver of ``tgt_ready`` low for
more than 20 ns needs the same pacing. A stream that is not paced can
overflow a lane buffer, with the outcome given in section 2.6.

3. Units
========

3.1 Lane receive
----------------

Each lane has a capture register at its pins, an 8-entry, 66-bit elastic
buffer written on ``rx_clk``, 4-bit Gray write and read pointers, and an
8:1 read mux into core flops. A block is read no earlier than two core edges
after its write pointer can first be sampled. Each block read from the buffer
is held for two core cycles before deskew, so that a synchronized lane reset
can discard it. A write to a full buffer drops the block and reports an
overflow to the core side.

3.2 Deskew and gearbox
----------------------

The deskew implements the lock of section 2.2 by holding early lanes in their
elastic buffers. It removes markers and idles, turns frame start blocks into a
start flag on the stream, and packs the 64-bit words into 128-bit beats for
the parser. A beat can carry 8 bytes when no more data follows at once or a
frame start follows.

3.3 Parser
----------

The parser keeps a 32-byte window of the stream, decodes one record per
cycle, and splits each record into ROB entries of at most 16 source bytes.
It checks the frame and format rules of section 2 and tracks *T*, so that it
computes the window beat and byte offset of every target copy source. It
allocates one entry per cycle with no idle cycle between records.

3.4 Reorder buffer
------------------

The ROB holds ``ROB_DEPTH`` entries. An entry is one aligned 16-byte source
beat with the offset and count of the bytes it contributes. The entry kinds
are: literal (an add or a run, filled at allocation), reference (a beat
request to the cache), target (a window beat), pattern (a target copy with a
distance under 16) and end (a frame end or abort). A reference entry sends
its request in the cycle it is allocated, naming the beat address and the
entry, so allocation of a reference entry waits for a request credit. Returns
write the entry in any order. Entries retire in order, one per cycle.

3.5 Target window
-----------------

The window keeps the last 64 target beats of the frame in two 64x64 1R1W
register files, one for bytes 0 to 7 and one for bytes 8 to 15, at address
*k* mod 64 for beat *k*. Every target entry reads the window at a fixed stage
just before retirement, one read per cycle. A target beat that is not yet in
the window at that read is still in the output assembly or the window write
stage, and is forwarded from there. The one-cycle dependency match compares
the entry's source beat with those stages. A read and a write of one address
in the same cycle therefore never use the read data.

A distance *d* under 16 is built at retirement by repeating the last *d*
bytes of the target. The first entry of such a copy takes one idle cycle so
that the bytes before it are complete.

Entries pass a funnel shifter that places their bytes at the target position
of the output assembly. A completed beat goes to the output register and to
the window. Beats leave only against credits from the top's target buffer.

3.6 Cache, miss table and crossbars
-----------------------------------

The cache and its protocol are specified in section 6.

4. Pipelines and rates
======================

4.1 Hit round trip
------------------

The hit round trip of each beat, from the partition's request register to its
return register, is seven cycles, as the following table shows.

====  ============================================================
Edge  Register
====  ============================================================
0     Request register at the partition pin
1     Top request register below the partition
2     Tag macro samples the set address
3     Hit, way and bank slot (or the port's reused line)
4     Bank macro samples the entry address
5     Bank output register
6     Return crossbar register below the partition
7     Partition return register
====  ============================================================

4.2 Sustained rate
------------------

A hit holds its ROB entry for about 11 cycles (allocation, the round trip,
the ROB write and two retire stages). The sustained rate of a port streaming
reference copies that all hit is therefore about min(1, ``ROB_DEPTH`` / 11)
entries per cycle. A 1,024-byte copy at a random byte offset takes 65
entries for 64 target beats, so the following table gives the expected beat
rate.

==========  ================================
ROB_DEPTH   Full beats per 1,000 cycles
==========  ================================
8           about 720
12          about 980
16          about 984
24          about 984
==========  ================================

The throughput target is at least 960 beats per 1,000 cycles at the chosen
depth.

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks are listed in the following table.

==============  ===========  ==========  ===================================
Clock           Period (ns)  Mode        Source
==============  ===========  ==========  ===================================
``core_clk``    1.0          func        Chip clock generator, southwest corner
Lane clocks     2.5597       func        Each lane's SerDes (390.625 MHz + 100 ppm)
``apb_clk``     10.0         func        Outside the block
``scan_clk``    10.0         shift       Test, in scan shift only
==============  ===========  ==========  ===================================

All clocks are asynchronous to each other. Every clock root has a mux to
``scan_clk`` in its own level, selected by ``scan_mode``.

5.2 Resets
----------

All resets are active low and asserted asynchronously. Each can be asserted
alone, and no port accepts a transfer while the logic behind it is in reset.
Their effects and minimum lengths are listed in the following table.

==========================  ==========  ======================================================
Reset                       Minimum     Effect alone
==========================  ==========  ======================================================
``core_rst_n``              16 ns       Clears the registers, all ports, the miss table and
                                        the cache tags (by a walk of 256 cycles after release)
``apb_rst_n``               40 ns       Clears the APB side and the core side of the register
                                        handshake; an access in progress is lost
``p<P>_l<L>_rx_rst_n``      12 ns       Empties that lane's buffer and drops the port's
                                        alignment; the lane clock may be stopped
==========================  ==========  ======================================================

A lane's write pointer, valid flags and rx-side synchronizer flops clear
asynchronously, so a lane clock that stops during its reset leaves no stale
pointer. The core side takes both the assertion and the release of a lane
reset through two core flops, so that the reset meets the running parser on a
clock edge. The same holds for ``apb_rst_n`` into the core side of the
register handshake. While ``scan_mode`` is 1, every asynchronous clear is held
inactive.

After ``core_rst_n`` is released, a port needs a marker period (about 2.6 us)
to lock, and cache requests wait for the tag walk. An APB access can start in
the first ``apb_clk`` cycle after ``apb_rst_n`` is released.

6. Cache
========

The cache is two-way set associative with 64-byte lines and 256 sets
(address bits 13:6). Address bits 6:4 select one of eight banks, so a
sequential stream walks the banks in turn. Requests are single 16-byte beats.
The tag of a line is looked up for its first beat, and the hit and way are
reused for the following beats of the same line from the same port. A fill
into the set, a victim choice of the way and an invalidation end the reuse.

A miss allocates one of 16 miss-table entries, or joins the entry of a line
already in flight. The entry takes the set's victim way, marks it invalid in
both tag copies, and reads the line with one AXI4 INCR burst of four beats.
When the last beat is written, the tag becomes valid and the waiting requests
are replayed. An error response installs nothing and returns its waiting
requests with the error flag set.
