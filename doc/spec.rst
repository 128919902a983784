===========================================
Bolsover-CAD Copy-Add Decoder Specification
===========================================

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

============================  ===========  ==============================================================
Header (``rx_block[65:64]``)  Byte 0       Block
============================  ===========  ==============================================================
``01``                        any          Data block, eight payload bytes
``10``                        ``0x1E``     Idle, no payload
``10``                        ``0x78``     Frame start, no payload (the next payload byte begins a frame)
``10``                        ``0x4B``     Alignment marker, byte 1 is the lane number (0 to 3) and
                                           bytes 2 to 7 are ``5A C3 A5 3C 96 F0``. A ``0x4B`` block
                                           with another lane number or pattern is an alignment fault,
                                           never a block error.
``10``                        other        Block error
``00``                        any          Block error
``11``                        any          Block error
============================  ===========  ==============================================================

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
   locking starts again at step 1. An overflow while retirement is stopped
   leaves the port unaligned until retirement resumes, and it relocks at the
   next marker period after that.

While the port is not aligned, the lanes that hold a marker keep writing the
blocks behind their markers, and a lane that missed the marker waits for the
next one. Their buffers can then overflow. Such an overflow drops the held
markers without setting ``OVERFLOW``, and the port locks at the next marker
period at which all four lanes show their markers together. This can happen
after a lane reset or a core reset that is released near a marker row.

Skew beyond 4 blocks is not supported. When it is large enough to fill the
early lane's buffer, that buffer overflows and the port does not lock while
the skew persists.

2.3 Byte stream and frames
--------------------------

Within an aligned row, lanes are taken in order 0 to 3. A data block adds its
eight payload bytes to the port's byte stream. Idles and markers add nothing.
A frame start block marks the next byte of the stream as the first byte of a
frame. A frame start takes effect with the next data word, so starts with no
byte between them open one frame, and a frame that a start cuts is closed when
that word arrives. Every frame starts at a frame start block and ends with an
end record. Bytes outside a frame are discarded, and this includes the bytes
that follow an end record in the same beat.

A port takes a frame only while its ``ENABLE`` bit is set, as section 3.2 of
the Bolsover-CAD Interface Specification describes.

2.4 Records
-----------

A frame is a sequence of records. Every record starts with an opcode byte.
Multi-byte fields are little-endian. The records are listed in the following
table.

========================  ======  =============================================
Record                    Bytes   Fields after the opcode
========================  ======  =============================================
Add (``0x00``-``0x0F``)   2-17    *n* literal bytes, *n* = opcode + 1 (1 to 16)
Run (``0x10``)            4       value (1 byte), length - 1 (2 bytes)
Copy (``0x20``)           8       reference address (5 bytes), length - 1 (2 bytes)
Target copy (``0x30``)    5       distance - 1 (2 bytes), length - 1 (2 bytes)
End (``0xF1``)            5       target length of the frame in bytes (4 bytes)
========================  ======  =============================================

The records decode as follows, where *T* is the number of target bytes that
the frame has produced so far:

* An add appends its literal bytes.
* A run appends *length* copies of *value*. Lengths are 1 to 65,536.
* A copy appends *length* bytes of the reference store from the 40-bit byte
  address. Source addresses wrap at 2\ :sup:`40`.
* A target copy appends *length* bytes, where byte *T* + *i* equals byte
  *T* + *i* - *d* of the same frame. The distance *d* is 1 to 1,024 and must
  not exceed *T*. When *d* is less than the length, the copy repeats its own
  output (a copy with *d* = 1 repeats the last byte).
* An end closes the frame. Its length field is compared with *T* modulo
  2\ :sup:`32`, because *T* is a 32-bit count that wraps.

Any other opcode is a format error. It is detected on the opcode byte, before
the rest of the record has arrived.

2.5 Target output
-----------------

The target data of a frame leaves the port as 16-byte beats aligned to the
start of the frame. Beat *k* holds frame bytes 16\ *k* to 16\ *k* + 15, with
byte *j* of the beat in bits 8\ *j* + 7 to 8\ *j* of ``tgt_data``. Every beat
has all 16 byte enables set, except the last beat of a frame, which has
enables 0 to *m* - 1 set for its *m* bytes, and its bytes without an enable
are zero. A frame whose length is a multiple of 16 ends with a full beat. A frame with no target bytes sends
nothing. Beats of one port leave in order, and the four ports are
independent.

2.6 Error outcomes
------------------

An aborted frame sends the target bytes of every record that was parsed before
the abort, in order, and then its last partial beat, if any, with its byte
enables. Input is then discarded up to the next frame start block. The error
outcomes are listed in the following table.

=====================================================  ===================  ============================================
Condition                                              Status flag          Outcome
=====================================================  ===================  ============================================
Bad sync header or unknown control                     ``BLOCK_ERROR``      Block dropped, frame in progress aborted
Marker out of place or wrong lane                      ``ALIGN_LOSS``       Alignment dropped, frame aborted, relock
Elastic buffer overflow while aligned                  ``OVERFLOW``         Alignment dropped on all lanes, frame aborted
Elastic buffer overflow while not aligned              none                 Held markers dropped (section 2.2)
Lane reset while aligned                               ``ALIGN_LOSS``       As a marker fault
Unknown opcode                                         ``FORMAT_ERROR``     Frame aborted before the record
Target copy distance above 1,024 or beyond the frame   ``FORMAT_ERROR``     Frame aborted before the record
Frame start inside a frame                             ``FORMAT_ERROR``     Old frame aborted, new frame begins
                                                                            (discarded while ``ENABLE`` is 0)
End length differs from *T*                            ``LENGTH_ERROR``     Frame ends normally
AXI error on a reference beat                          ``AXI_ERROR``        The beat's bytes are zero, frame continues
=====================================================  ===================  ============================================

``BLOCK_ERROR`` is set for a bad block in every row that is read while the
port is aligned, whatever ``ENABLE`` is. A bad block in place of a marker
therefore sets both ``ALIGN_LOSS`` and ``BLOCK_ERROR``. Blocks that the lanes
discard while the port is not aligned are not checked.

For a format error the output is exact, because it holds every record before
the bad one. A block error is passed on in order, so its output is exact as
well. The lane faults are marker faults, overflows and lane resets. For them
the point of abort depends on timing, so the output of the frame is a prefix
of its decoded bytes that ends on a record boundary.

The following rules fix the outcome where these events meet:

* When a frame start or a lane fault reaches the parser, every complete record
  ahead of it is decoded first. A record that is not yet complete is dropped,
  and the frame is then aborted.
* Every abort closes the frame with exactly one end entry in the ROB, and
  ``ABORT_COUNT`` counts one for it.
* A bad distance that meets a frame start or a lane fault in the same cycle
  gives one ``FORMAT_ERROR``, one abort and one frame end.
* A frame start that waits behind a closing frame (an end record, an error or
  its own arrival) is taken in the same cycle as the close, so no byte of the
  new frame is lost.

2.7 Sender pacing
-----------------

The four lanes of a port must carry the same block rate, as they do when one
sender drives them from one clock. The receiver never removes a block from one
lane alone, so a lane that ran faster than the others would fill its buffer
and overflow. The sender inserts idles as 64b/66b senders do, and the deskew
removes them in whole rows. No idles are needed for the 100 ppm between a
lane clock and ``core_clk``, because the core side can read a lane about 2.5
times faster than it is written.

The lanes have no ready signal. A port consumes its input at up to 16 bytes
per core cycle while its retirement runs, against 12.5 bytes per ns of input
(four lanes of 8 bytes every 2.56 ns). Retirement stops while the head entry
of the ROB waits for the reference store, and while the target output has no
credits. The parser then stops when the ROB and its job stages are full, and
the input collects in the storage listed in the following table. Lane figures
are for the skew limit of 4 blocks.

==========================================  ==============  =================================================
Storage                                     Bytes absorbed  Derivation
==========================================  ==============  =================================================
Lane buffers and hold stages                128             Each lane holds 11 blocks (8 buffer entries, read,
                                                            hold and output stages). The early lane already
                                                            holds up to 3 blocks in transit and 4 of skew, so
                                                            4 more rows of 32 bytes fit.
Deskew word queue and beat register         80              8 words of 8 bytes and one 16-byte beat
Parser skid buffer                          32              2 beats
Parser window                               32              32 bytes
Check stage, job queue and job register     0 guaranteed    4 records, of which one may be the stalled copy
ROB, ``ROB_DEPTH`` entries                  0 guaranteed    One 8-byte copy record can fill every entry
Total                                       272             21.8 ns of input at 12.5 bytes per ns
==========================================  ==============  =================================================

The table is the capacity of the storage. The window takes a full beat only
while it holds 16 bytes or less, so after an 8-byte beat it can stop at 24
bytes, and the total is then 264 bytes. The rate at which a backlog drains
again is lower, because a beat of 16 bytes leaves against 12.5 bytes of
input. At a skew of 4 blocks on a stream of data blocks alone, a stall of
about 7 ns was the longest without overflow in the unit tests of the lanes
and deskew, since the early lane overflows while the backlog drains. The
pacing rule below is therefore written against idle rows, which cost no
storage.

Idle rows, marker rows and frame start rows carry no data, and the deskew
removes them at once whatever the parser does, provided that no more than 10
words of data, or 9 when a frame starts among them, lie between the point of
the stall and the idles. A sender that
can stall the port must therefore pace its stream as follows:

* Behind every copy record that may miss the cache, it sends idle rows
  directly after the copy record, for the miss latency, one row for every
  2.56 ns. The miss latency is counted from the copy record's last block at
  the lane pins to the return of its missed beats at the partition, so it
  contains the AXI read latency of the line, the fill and the replay.
* It sends no more records than the port retires. A port retires one ROB
  entry per cycle, and a record takes one entry for every 16 source bytes it
  touches (a 1,024-byte copy at a random offset takes 65), so a stream of
  copies or short records needs idle rows between records to match the
  entry rate, and no more than 9 words (72 bytes) may wait in the port
  beyond it.
* A receiver that holds ``tgt_ready`` low needs the same idle rows for the
  time it is low.

A stream that is not paced can overflow a lane buffer, with the outcome given
in section 2.6.

3. Units
========

3.1 Lane receive
----------------

Each lane has a capture register at its pins, an 8-entry, 66-bit elastic
buffer written on ``rx_clk``, 4-bit Gray write and read pointers, and an
8:1 read mux into core flops. A block is read no earlier than two core edges
after its write pointer can first be sampled. Each block then passes the read,
hold and output stages, so it is held for two core cycles before the deskew
can take it, and a synchronized lane reset can still discard it. A read waits
for a stage that is free at the start of the cycle, which keeps the deskew's
ready out of the pointer logic. A write to a full buffer drops the block and
toggles an overflow flag. On the core side the toggle passes one flop more
than an edge detector needs, so a toggle caused by the asynchronous clear
always meets the synchronized lane reset first and is never reported.

3.2 Deskew and gearbox
----------------------

The deskew implements the lock of section 2.2 by holding early lanes in their
elastic buffers. While the port is not aligned, each lane head is classified
in one cycle and popped or held in the next. While it is aligned, a row is
popped only when the 8-word queue can take four more words after the row in
flight, so no word is dropped whatever the parser does. Markers and idles are
removed, frame start blocks become a start flag on the next word, and the
64-bit words are packed into 128-bit beats for the parser. A beat carries
8 bytes when no second word is waiting or the second word opens a frame. An
8-byte beat that waits for the parser takes the next word into its upper
half, unless that word opens a frame, so the deskew holds 10 words while
the parser is stopped. A lane fault is passed on as an abort beat, which carries no data and is
consumed like any other beat.

3.3 Parser
----------

The parser keeps a 32-byte window of the stream, decodes one record per
cycle, and splits each record into ROB entries of at most 16 source bytes.
It checks the frame and format rules of section 2 and tracks *T*, so that it
computes the window beat and byte offset of every target copy source. Its
stages are listed in the following table.

=====  ===============================================================
Stage  Contents
=====  ===============================================================
1      Skid buffer of two beats, with a registered ready to the deskew
2      32-byte window and record decode
3      Check stage (*T*, target copy distance)
4      Job queue of two records
5      Job register, which issues one ROB entry per cycle
=====  ===============================================================

Every entry of a record but its last carries 16 bytes, which the window relies
on when it builds a short-distance copy. The first entry of a frame is offered
to the ROB five cycles after the first beat reaches the parser. Entries are issued at one per cycle with no idle
cycle between records, so back-to-back 1,024-byte copies at random byte
offsets give 1,000 entries per 1,000 cycles (985 full beats).

3.4 Reorder buffer
------------------

The ROB holds ``ROB_DEPTH`` entries. An entry is one aligned 16-byte source
beat with the offset and count of the bytes it contributes. The entry kinds
are literal (an add or a run, filled at allocation), reference (a beat
request to the cache), target (a window beat), pattern (a target copy with a
distance under 16) and end (a frame end or abort). A reference entry sends
its request in the cycle it is allocated, naming the beat address and the
entry, so allocation of a reference entry waits for a request credit. The
port starts with 8 request credits. The ROB's ready depends only on the
entry's kind, the free entries and the credits, never on the parser's valid.
Returns write the entry in any order, and an error return writes zeros.
Entries retire in order, one per cycle.

The request, the return and the credit are registered at the partition pins.
An entry allocated at edge 0 sends its request at that edge, receives its
return at edge 7 (section 4.1), is written at edge 8 and retires at edge 9,
so it can be allocated again at edge 10. An entry therefore lives 10 cycles
on a hit.

3.5 Target window
-----------------

The window keeps the last 64 target beats of the frame in two 64x64 1R1W
register files, one for bytes 0 to 7 and one for bytes 8 to 15, at address
*k* mod 64 for beat *k*. Every beat sent, a partial last beat included, is
written to the window. The stages that an entry passes after it leaves the
ROB are listed in the following table.

======  ============  ================================================================
Stage   Name          Contents
======  ============  ================================================================
1       Retire        Entry registered, assembly position updated, dependency match,
                      short-distance pattern bytes, read address to both register files
2       Merge         Register file data or forwarded beat, 16-byte rotate into the
                      output assembly, target credit check
3       Output        ``tgt_valid``, ``tgt_data`` and ``tgt_be`` at the partition pins
4       Write         The output beat is written to the register files
======  ============  ================================================================

Every target entry reads the window in the retire stage, one read per cycle.
A target beat that is not yet in the window at that read is still in the
merge stage or the output register, and is forwarded from there. The
one-cycle dependency match compares the entry's source beat with the beat
that the merge stage completes in that cycle and with the beat in the output
register. A read and a write of one address in the same cycle therefore
never use the read data.

A distance *d* under 16 is built at retirement by repeating the last *d*
bytes of the target. The first entry of such a copy waits while the merge
stage holds an entry, which costs one idle cycle when entries follow back to
back. Each later entry of the copy is built from the 16 bytes of the entry
before it.

A completed beat leaves only against a target credit, and the port starts
with six. When no credit is left and the entry in the merge stage would
complete a beat, the merge stage stalls and keeps its source bytes in its own
register, so that the register file read data can move on. A credit that
arrives at the pin is registered, used in the next cycle, and its beat is on
``tgt_valid`` in the cycle after that.

3.6 Target output stage
-----------------------

The top passes each beat from the partition pin to the east pins in two
edges, through a register stage and then an output register. The six
credited beats of a port are held in the output register, a queue of four
places and the register stage, which keeps its beat while the queue is full.
A full queue means that all six credits are in use, and no further beat can
arrive until one transfers. A credit is returned to the partition,
registered, for every beat that transfers at the east edge.

3.7 Cache, miss table and crossbars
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

An entry lives 10 cycles on a hit (section 3.4), so a port that streams
reference copies that all hit allocates min(1, ``ROB_DEPTH`` / 10) entries per
cycle. The throughput run's frames hold sixteen 1,024-byte copies at random
byte offsets and an end record. A copy takes 65 entries for 64 beats, except
at an aligned offset (one in 16), so a frame takes 1,040 entries on average
for 1,024 full beats. The expected rate at each depth is given in the
following table. ``ROB_DEPTH`` is 12 as built.

==========  ==================  ============================  ========================
ROB_DEPTH   Entries per cycle   Full beats per 1,000 cycles   Spare cycles per entry
==========  ==================  ============================  ========================
8           0.80                788                           0
9           0.90                886                           0
10          1.00                985                           0
12          1.00                985                           2
16          1.00                985                           6
24          1.00                985                           14
==========  ==================  ============================  ========================

The spare cycles are the delay beyond the uncontended round trip that an entry
can take without lowering the rate, for example when two ports contend for a
bank. The unit bench of the ROB and window, with every return exactly seven
cycles after its request, measured 788, 886 and 984.9 full beats per
1,000 cycles at depths 8, 9 and 10 to 24. The throughput target is at least
960 beats per 1,000 cycles at the chosen depth. The target holds for each
port with all four ports streaming hits.

Neither credit loop lowers this rate. A request credit returns when its
request is accepted as a hit or into a wait list, and is usable for
allocation seven cycles after the request, against 8 credits. The target
credit loop is five cycles (partition output register, top register stage,
east buffer, east credit register, partition credit register), against six
credits.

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

5.2 Core reset distribution
---------------------------

``core_rst_n`` passes a reset synchronizer at the top's clock root, which
asserts asynchronously and releases after two edges. Five chains of two
pipeline flops follow it, one for the top and one for each partition's
``core_rst_n`` pin, so that every chain can be placed near its unit and the
whole core domain leaves reset in one cycle. The pipeline flops clear from the
pin as the synchronizer does, so that no unit starts from a random power-up
state with its reset seemingly released. The timing of the core reset,
counted in ``core_clk`` edges after the pin changes, is listed in the
following table.

=======================================  ==========================================================
Event                                    Edge
=======================================  ==========================================================
``axi_arvalid`` and ``axi_rready`` low   At once, cleared from the pin without a clock
Top and partition resets go low          At once, cleared from the pin without a clock
Functional flops cleared                 At once, or on the 1st edge where the reset is synchronous
Top and partition resets go high         After the 4th edge after release
First edge with reset inactive           5th edge after release
=======================================  ==========================================================

The AXI outputs are released on the same edge as the top's reset. A partition
uses ``core_rst_n`` as it arrives and must not register it again, because it
would then leave reset one cycle after the top.

5.3 Resets
----------

All resets are active low and asserted asynchronously. Each can be asserted
alone, and no port accepts a transfer while the logic behind it is in reset.
Their effects and minimum lengths are listed in the following table.

==========================  ==========  ======================================================
Reset                       Minimum     Effect alone
==========================  ==========  ======================================================
``core_rst_n``              16 ns       Clears the registers, all ports and lanes, the miss
                                        table and the cache tags (by a walk of 256 cycles
                                        after release)
``apb_rst_n``               40 ns       Clears the APB side and the core side of the register
                                        handshake, and an access in progress is lost
``p<P>_l<L>_rx_rst_n``      12 ns       Empties that lane's buffer and drops the port's
                                        alignment, and the lane clock may be stopped
==========================  ==========  ======================================================

A lane's write pointer, valid flags and rx-side synchronizer flops clear
asynchronously, so a lane clock that stops during its reset leaves no stale
pointer. The core side takes both the assertion and the release of a lane
reset through two core flops, so that the reset meets the running deskew on a
clock edge.

The core side of the register handshake is cleared by ``apb_rst_n`` alone.
A core reset that cleared it could let the APB side pair an answer given
after the reset with the next access. A core reset alone therefore affects
an APB access as follows:

* An access that has not been answered returns to idle and runs again after
  the release. A write then lands in the freshly reset registers, and a read
  returns the value after reset.
* An access that has already been answered finishes with that answer.
* An access that starts during the core reset completes after the release.

An APB reset alone loses the access in progress, and a write may or may not
have taken effect. An access that starts in the first ``apb_clk`` cycle after
the release completes normally.

At power-up both ``core_rst_n`` and ``apb_rst_n`` must be asserted, because
the handshake state clears with the APB reset only. ``core_clk`` must give at
least two edges while ``core_rst_n`` is low, so that the reset pipeline flops
take the asserted value. While ``scan_mode`` is 1, every asynchronous clear
and every reset output is held inactive.

After ``core_rst_n`` is released, a port needs a marker period (about 2.6 us)
to lock, and cache requests wait for the tag walk.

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

7. Floorplan
============

7.1 Top outline
---------------

The die is a 2:1 rectangle. The four partitions stand in a row along the
north edge, 2 um below it, port 0 westmost, with 8 um channels between them
and 4 um to the east and west edges. Below them lies a 20 um band for the
return crossbar and the target output buses, then the cache, then a strip
along the south edge for the miss table and the AXI pins.

The outline follows from the partition width *w*\ :sub:`p` and its outline
area *A*\ :sub:`p` at 52% utilization, with the height
*h*\ :sub:`p` = *A*\ :sub:`p` / *w*\ :sub:`p`:

* Die width *W* = 4 *w*\ :sub:`p` + 3 x 8 + 2 x 4 = 4 *w*\ :sub:`p` + 32.
* Die height *H* = *W* / 2 = 2 *w*\ :sub:`p` + 16.
* South region *S* = *H* - *h*\ :sub:`p` - 2
  = 2 *w*\ :sub:`p` + 14 - *A*\ :sub:`p` / *w*\ :sub:`p`.

The south region must hold the 84 um bank row, the 20 um band and the south
strip, which needs *S* of at least 122 um. This gives
2 *w*\ :sub:`p`\ :sup:`2` - 108 *w*\ :sub:`p` - *A*\ :sub:`p` >= 0, so
*w*\ :sub:`p` >= (108 + sqrt(108\ :sup:`2` + 8 *A*\ :sub:`p`)) / 4. A
narrow partition is taller and shortens the south region, so the partition
is made wide. Its width must also hold the four lane strips of about 26 um
each. The outlines are listed in the following table. The first floorplan
row comes from the floorplan stages of ``cad_port`` and ``cad_top``, run on an
early synthesis of the RTL as it stood at that build (partition cell area
5,523 um\ :sup:`2` and register file area 468 um\ :sup:`2`). The outline is
recomputed from every synthesis and fixed at RTL freeze.

=================  ===============  ==============  ==================  ==================  ========
Case               Area (um2)       Least width     Partition (um)      Die (um)            S (um)
=================  ===============  ==============  ==================  ==================  ========
Plan estimate      9,200            100.0           104 x 88.5          448 x 224           133.5
First floorplan    11,993           109.0           109.404 x 109.620   469.692 x 234.846   123.2
=================  ===============  ==============  ==================  ==================  ========


The first floorplan leaves 1.2 um above the 122 um limit. Partition origins
are placed on the M5 pitch, so the channels are 8.004 um wide, within the
12 um limit of the Statement of work.

7.2 Top placement
-----------------

The eight banks stand in one row in the middle of the south region, mirrored
in pairs so that the pins of two banks face one 12 um logic channel that
holds their address and output registers. Tag copy A is placed west of the
bank row, below ports 0 and 1, and copy B east of it, below ports 2 and 3.
Each copy is a column of its two ways, with its pins facing the banks. The
APB registers lie at the west edge and the target output stage along the
east edge, port 0 northmost.

7.3 Partition placement
-----------------------

The lane strips run along the partition's north edge, one quarter of the
width for each lane, under the lane pins. A strip holds the capture
registers, the buffer flops and the write logic of its lane (about
25 x 15 um). The two register files face one channel at the middle of the
south half, next to the funnel and the output assembly. The south pins
follow the interface order of the Bolsover-CAD Interface Specification,
section 2.

8. Clock distribution
=====================

8.1 Core clock
--------------

``core_clk`` enters at the southwest corner. A placed trunk runs from the root
mux to the centre of the die and splits there into an H-tree of equal
branches to the four partition clock pins, which sit at the middle of each
partition's south edge. The top's own sinks, the SRAM clock pins included,
are split by *x* into four regions, with the boundaries halfway between the
partition pins. Each region has a root buffer beside the partition leaf of
its H-tree branch, so its tree starts at the same level as the partition's.
In a region, every clock gate and every 15 um bin of ungated flops forms a
branch with a buffer at its head. Early branches get delay buffers up to the
region's latest branch, and each region root then gets delay buffers up to
the partitions' mean sink latency.

The pin of port 0 is *x*\ :sub:`0` = 4 + *w*\ :sub:`p` / 2 from the west edge
and *S* above the south edge. The branches are matched to the farthest pin,
so the path from the corner to any partition pin is
*W* / 2 + *H* / 2 + (*W* / 2 - *x*\ :sub:`0`) + (*S* - *H* / 2)
= *W* - *x*\ :sub:`0` + *S*. This is 525 um for the plan estimate and 534 um
for the first floorplan outline. On M4 or M5 at minimum width the wire alone
would take 330 to 355 ps over this length. The trunk and branches therefore
run at three times the minimum width and twice the spacing, with BUFx12f
repeaters about every 120 um. The deck bars any M4 to M7 width that is an
even multiple of the layer's minimum, so double width is not allowed. The
global router takes one layer range for every clock net, and with M6 and M7
alone it lifted every clock net and left overflow in the bank row, so the
clock nets route on M4 to M7. The trunk's share of the budget is checked on
the routed top. The insertion delay and skew budgets are listed in the
following table.

=================================================  ===============  ==========
Part                                               Insertion (ps)   Skew (ps)
=================================================  ===============  ==========
Trunk and H-tree, root driver and mux included     330              20
Inside the partition                               220              40
Top region trees, from their H-tree tap            220              40
Margin                                             50               none
Total, within the Statement of work                600              100
=================================================  ===============  ==========

The 20 ps of the trunk is the skew between the four partition pins. A
region tree matches the partition's latency from the same level, and its
40 ps is the spread of the top's own sinks against the partitions' mean
sink.

8.2 Lane clocks
---------------

Each lane clock is muxed with ``scan_clk`` in its partition and has a tree of
its own inside its lane strip, within 350 ps of insertion delay and 80 ps of
skew. The capture flops take the clock within 90 ps of the pin at the fast
corner. The lane inputs change no earlier than 100 ps after the clock at the
pin, so they need no hold buffers.

9. Power grid
=============

Partitions route signals on M1 to M5 and carry supply straps on M5 and M6,
with M6 supply pins. The top routes signals on M1 to M7, joins the
partitions' M6 pins with M7 straps, and carries M8 and M9 as a supply mesh.
The block is fed from flip-chip bumps, one rail every 50 um, which are the IR
analysis's sources on M9. The top's M8 and M9 straps are 1.6 um wide, one of
each supply every 6.25 um. Each bump is a 16 um square pad over the M9 rails
of its supply beneath it, and the IR analysis feeds each of those rails every
2 um along the pad. Fed at one point on one rail, with straps every 25 um, the
routed top of run r27 dropped 5.2% and 5.8%; with pads and straps every
6.25 um, the routed top of run r28 drops 1.0% and 1.3%.

The static drops of the two levels add, so the 3% limit of the Statement of
work is shared as 1% inside the partition and 2% at the top. IR analysis
takes 6 mW for each 256x128 macro and 2 mW for each 256x32 and 64x64 macro,
which is 56 mW of macros at the top and 4 mW in each partition.

10. Cell budget
===============

The cell estimates are 26,000 per partition and 14,000 at the top, and the
locked ceilings are twice those (52,000 and 28,000). SLVT cells are at most
32% of each level. The synthesis of each level, built from the RTL as it
stood at that build, gave the counts in the following table.

=========  ==================  =========  ======  ==========
Level      Unit                Instances  Cells   Macros
=========  ==================  =========  ======  ==========
cad_port   ``cad_lane_rx``     4          7,718   none
cad_port   ``cad_deskew``      1          4,087   none
cad_port   ``cad_parser``      1          8,482   none
cad_port   ``cad_rob``         1          8,056   none
cad_port   ``cad_window``      1          7,398   2
cad_port   ``cad_port_regs``   1          762     none
cad_port   ``cad_clk_mux``     4          12      none
cad_port   Total                          36,515  2
cad_top    ``cad_req_xbar``    1          9,404   none
cad_top    ``cad_tags``        1          4,740   4
cad_top    ``cad_banks``       1          1,004   8
cad_top    ``cad_ret_xbar``    1          5,169   none
cad_top    ``cad_miss``        1          9,562   none
cad_top    ``cad_regs``        1          1,850   none
cad_top    ``cad_tgt_out``     1          7,017   none
cad_top    ``cad_clk_rst``     1          45      none
cad_top    Total                          38,791  12
=========  ==================  =========  ======  ==========

The partition total, at ``ROB_DEPTH`` 12, is 1.40 times its estimate and
within its ceiling, with an SLVT share of 6.9% at synthesis. The ROB moves its
size most. In its own generic synthesis it takes 8,064 cells at depth 12,
10,646 at 16 and 15,841 at 24. The top total (run r10) is 2.8 times its
estimate and above the locked figure of 28,000. Sign-off holds the top to 1.5
times that figure in logic cells, buffers and ties aside, which is 42,000,
and the top has 35,821, with an SLVT share of 9.1%. The miss table, the
request stage and the target output stage hold about two thirds of it. The
target output stage has 3,512 flops (six 144-bit beats per port and their
control), close to the 3,500 flops that the plan allowed for the east
buffers. The bank output register is counted in ``cad_ret_xbar``,
which holds it.
