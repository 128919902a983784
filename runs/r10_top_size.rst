=====================================
r10 Top synthesis within the size bar
=====================================

Run
===

Trial syntheses of ``cad_top`` ran ``flow/lib/synth.tcl`` with ``FLOW_OUT``
set to a folder of their own and were counted by ``flow/lib/cells.py``, at
commit ``7253b50`` before the changes and after each of the five commits
that followed, the last of them ``5c74fdb``. ``signoff run --only size`` judged
the first and the last netlist through a copy of ``signoff/cad_top.toml``
whose ``files.synth`` named the trial netlist. The bar is 1.5 times the
planned 28,000 cells, in logic cells.

The size check gave these lines before and after::

    FAIL  size         1 of 2 items passed, 14 s
            fail cells: 43358 cells (at most 42000), buffers and ties aside; 28000 planned

    PASS  size         2 of 2 items passed, 14 s
            pass cells: 35821 cells (at most 42000), buffers and ties aside; 28000 planned

Cause
=====

Flip-flops were not the main excess. Most of it came from wide multiplexers
with binary selects, which the kit maps to two or three gates for each 2:1
step. They were the five-place east queue with its bypass (144 bits per
port), the 16-way selects of a miss entry's line for the AR channel, the tag
write and the replay (34 bits each), the eight-place fill FIFO (146 bits) and
the eight-place request queues (41 bits per port).

Two smaller causes lay between units. The miss table kept a two-stage copy of
the address and tag of every rejected miss, while the request stage delayed
the same hit-stage entry of each port for its rejected followers. The bank
output register drove a port of ``cad_banks``, and each of its 1,024
inverted flop outputs took an inverter there.

Fix
===

The east buffer keeps its six beats, but the register below the partition now
holds its beat while the queue is full, and the queue needs only four places.
All six credits are in use in that state, and no beat can arrive behind it. The
queues, the fill FIFO and the miss-entry selects use one-hot places and AND-OR
selects. A rejected miss is requeued from the request stage's own delay line
of its port, and the miss table returns only the port. The bank output
register moved into ``cad_ret_xbar``, where the multiplexer absorbs the
inversion.

Behaviour at the pins, the hit round trip, the credit counts and every queue
depth seen at an interface are unchanged. The cells by unit are listed in the
following table.

================  ============  ============
Unit              ``7253b50``   ``5c74fdb``
================  ============  ============
cad_miss          12,543        9,562
cad_req_xbar      10,459        9,404
cad_tgt_out       10,178        7,017
cad_tags          4,936         4,740
cad_ret_xbar      3,953         5,169
cad_banks         3,061         1,004
cad_regs          1,850         1,850
cad_clk_rst       45            45
Total cells       47,025        38,791
Logic cells       43,358        35,821
Registers         12,244        11,591
SLVT share        7.9%          9.1%
================  ============  ============

The steps, in the order of the commits, are listed in the next table. Counts
of units that a step did not touch move by up to about 300 cells from one
synthesis to the next, as ABC maps the whole design at once.

=====================================================  ===========
Step                                                   Logic cells
=====================================================  ===========
Before                                                 43,358
East queue of four places, one-hot read                40,410
Miss-entry, FIFO and waiter selects one-hot            38,147
Request queue places one-hot                           37,747
Rejected miss requeued from the request stage          36,474
Bank output register in the return crossbar            35,821
=====================================================  ===========

Checks
======

``tb/run_bench.sh`` passed all twelve runs after every step, on the committed
testbench, with ``hit_beats_per_kcycle`` 967 each time. A bench build with a
temporary print in ``cad_tgt_out`` showed that the register below the
partition holds a beat while the queue is full, in 2,915 cycles of the
overflow run and 325 of the random run. ``signoff run --only lock,design``
passed at ``5c74fdb``.

``signoff run --only bench,mutants`` at ``5c74fdb`` passed the bench (33 of
33 items) and failed the mutants. The draw follows each expression's text,
and the edited units drew new mutants::

    FAIL  mutants      1 of 2 items passed, 1516 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
            note: survivor 95 (control): rtl/cad_miss.sv:611: u_miss.free_select[14] stuck at 1 in 'alloc_ok && free_select[e]', in the logic of u_miss.g_entry[14].take_alloc

The draw over all modules passed, 27 of 30. Of the seven control survivors,
six lie in the units of the partition. Survivor 95 overwrites the line of miss
entry 14 at every allocation. No bench run can see it, because none has more
than 14 miss entries in use at once. A temporary print in ``cad_miss`` gave at
most 14 (in the regs and rst_min runs), and entries 14 and 15 were never
allocated. A run that keeps all 16 entries in flight is needed. It stands as a
failure until then. A second run at ``c3d9eda``, with the testbench as it
stood there, gave the same verdict and the same survivors.

Not run: placement and timing of the top with these units, equivalence, and
the sign-off of ``cad_port``, whose bench also builds these units.
