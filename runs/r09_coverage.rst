=================================================
r09 Coverage, mutant survivors and four-state run
=================================================

1. Coverage
===========

``signoff run signoff/cad_port.toml --only coverage`` and the same for
``cad_top`` ran the twelve bench runs with Verilator line and branch
coverage. The first attempt failed, because the ``rst_min`` run, which starts
from random register values, stopped in the coverage build::

    error run: run test=rst_min,verilator+rand+reset+2,verilator+seed+7 of
    cad_tb does not pass: %Error: cad_rob.sv:316: Assertion failed in
    cad_tb.dut.u_port2.u_rob

The same run failed in the plain build at Verilator seed 8 with ``BENCH FAIL
axi: axi_arvalid 1 axi_rready 1 while core_rst_n is asserted``. Both are faults
of the bench. A reset whose random start value was already 0 gave the
asynchronous clears no falling edge, and a core clock that fell at time 0
sampled the ROB assertions before any reset had reached them. The bench now
holds every reset high at time 0, drops them together at 0.1 ns and starts
the clocks 0.1 ns later. Seeds 1 to 16 then pass.

The coverage with the bench of commit ``898d6d6`` is listed in the following
table (``cad_port`` on that commit, ``cad_top`` on ``cfc3420``). The
only branch not taken at either level is the scan side of the clock mux,
which no functional run selects. A sweep of core resets over port register
reads was added to ``rst_min``, and it takes the core reset branch of the
register handshake in the port state (``cad_regs.sv`` line 212), which the
first measurement left out.

=========  ======================  ======================  ======
Level      Lines                   Branches                Time
=========  ======================  ======================  ======
cad_port   100 % (701 of 701)      99.68 % (312 of 313)    57 s
cad_top    100 % (1463 of 1463)    99.82 % (551 of 552)    74 s
=========  ======================  ======================  ======

``make coverage`` runs both levels in about 2.2 minutes at 3 threads.

2. Mutant survivors
===================

The first ``--only mutants`` run at ``cad_port`` passed its bars with five
survivors (333 s). Two of them were answered with better tests, and the
second run (427 s) left three. The survivors before and after are listed in
the following table.

======  ===========================================================  =========================
Number  Change                                                       After
======  ===========================================================  =========================
10      ``scan_mode`` stuck at 0 in the lane 3 clock mux               survives
28      ``s0_kind == ENTRY_REF`` stuck at 1 in the window offset       survives
29      ``sync == SYNC_DATA`` stuck at 0 in the deskew row room        caught by ``distances``
30      ROB ``return_error`` stuck at 0 (no zeroing of error data)     caught by ``errors``
100     ``count_q == '0`` inverted in the deskew abort room            survives
======  ===========================================================  =========================

Mutant 30 did not survive for lack of error data, because the AXI slave of
the bench already returns the store contents on an error beat. The same
change made by hand to every ROB entry was caught by the old ``errors`` run,
so the drawn mutant reaches fewer entries than the error returns did, which
were only a few. The new case ``tests/cases/axi_error_lines.txt`` walks
all four error lines with copies of 16 and 17 entries, so every entry takes
an error return and must hold zeros.

Mutant 29 lets a row pop with room for only three words, which overruns the
deskew word queue when it is nearly full. The ``distances`` run now ends with
four frames of 16-byte adds at the full lane rate, during each of which
``tgt_ready`` is held low for 40 to 58 cycles (fewer below a ROB depth of
12). The ROB, the parser and the word queue fill, the lanes still have room,
and the frames must come out exact.

Mutant 10 shows only in scan mode, which the functional bench never enters.
Mutant 28 cannot be reached from the partition pins, because the parser
gives every entry other than a reference or target entry an offset of 0.
Mutant 100 needs a lane fault to meet a full word queue with a row in
flight. In that case the correct design holds the abort until the queue is
empty, the lanes overflow, and the port loses alignment, which the bench
cannot yet follow. A trial of this stimulus failed on the correct RTL with
``PORT_STATUS 00000501`` on ports 1 and 3, so it was not kept.

3. Four-state reset simulation
==============================

Icarus Verilog 13 with ``-g2012`` cannot read the RTL as written. It stops on
two constructs::

    rtl/cad_parser.sv:119: syntax error
    rtl/cad_req_xbar.sv:139: error: A reference to a net or variable (`p') is
    not allowed in a constant expression.

The first is a struct pattern with member names (``'{start: beat_start,
...}``). The second is a select inside a packed array of vectors under a
loop index (``queue_read[p][i]``), which also occurs in ``cad_tags``,
``cad_banks``, ``cad_ret_xbar`` and ``cad_miss``. The RTL is therefore read
by the Yosys SystemVerilog front end, lowered by ``proc``, written as
Verilog and simulated in Icarus with the memory models of ``tb/macros`` and
the kit's clock gate. Every register starts at X.

``make fourstate`` drives every input of ``cad_top`` to a legal idle value,
runs all clocks, holds each reset for its minimum length and then checks 36
control signals on every falling core edge for 600 cycles: the four
``tgt_valid``, ``axi_arvalid``, ``axi_rready``, ``apb_pready``,
``apb_pslverr``, and at each partition ``req_valid``, ``req_credit``,
``ret_valid``, ``tgt_valid``, ``tgt_credit``, ``reg_valid`` and
``reg_ready``. The clean RTL passes::

    FOURSTATE PASS 36 control signals known for 600 core cycles

A second run applies ``tests/cases/fourstate_no_pready_reset.patch``, which
removes the reset of ``apb_pready``, to a copy of the RTL. It must fail, and
it does::

    FOURSTATE FAIL apb_pready is x at 69.0 ns, core edge 53 after release
    FOURSTATE FAIL 599 unknown samples

Resets shorter than the minimum do not show: at a core reset of 0 ns every
control signal is still known, because the reset pipeline clears
asynchronously from the pin.

4. ROB depth 8
==============

The random run at ``ROB_DEPTH`` 8 failed with ``PORT_STATUS 00000400`` on
port 3 after every frame had been checked. A probe on the lane buffers of
port 3 showed lane 1 filling by one entry every few thousand cycles, and the
block counts of the four lane drivers drifting apart (8207, 8206, 8204 and
8203 at cycle 21,000). The bench advanced each lane clock by two relative
delays, each rounded to the 1 ps precision, so the four lanes of a port ran
at slightly different rates. At depth 8 the run lasts long enough for the
drift to use the margin that a skew of 4 blocks leaves. The RTL is not at
fault. The lane drivers now place every edge from one running time. The
bench at each depth is listed in the following table.

=========  ========================  =======================  =============
Depth      Runs passing, before      Runs passing, after      Time, after
=========  ========================  =======================  =============
8          11 of 12                  12 of 12 (workload 777)  24.0 s
12         12 of 12                  12 of 12 (workload 967)  24.0 s
24         12 of 12                  12 of 12                 33.2 s
=========  ========================  =======================  =============

5. Mutants of cad_top
=====================

``signoff run signoff/cad_top.toml --only mutants`` at commit ``cfc3420``
(1,066 s, from a clean export of the commit) fails its control bar::

    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The draw over all modules passes with 27 caught, 3 survivors and 3 proved
equivalent. The survivors are listed in the following table. Whether any of
them was caught before this record's bench changes was not measured.

======  =======  ===============================================================
Number  Draw     Change
======  =======  ===============================================================
3       all      ``count_q[3]`` stuck at 0 in the deskew abort room (port 1)
10      all      top reset pipeline chain ``g_pipe[4]`` never reset
13      all      ``miss_count_q[31]`` inverted
90      control  ``valid_q`` stuck at 1 in the port register read data (port 0)
93      control  ``count_q == '0`` stuck at 0 in the deskew abort room (port 1)
95      control  ``free_select[14]`` stuck at 1 in the miss table allocation
97      control  ``~beat_valid_q`` stuck at 0 in the deskew beat load (port 0)
100     control  ``credit_return`` stuck at 0 in the ROB credit check (port 1)
102     control  ``s2_free`` stuck at 1 in the parser format error (port 2)
108     control  ``~&head_marker`` stuck at 0 in the deskew marker check (port 1)
======  =======  ===============================================================

6. Not checked
==============

The coverage and mutants of ``cad_top`` ran from a clean export of the
commit, because the working copy of its configuration named a file that did
not yet exist.

7. Top mutant survivors answered
================================

The top's draw was repeated with ``signoff run signoff/cad_top.toml --only
mutants`` at commit ``1961b32``, after the size changes of run r10. It is
the same draw as in section 5, with the same ten survivors (1,047 s). The
bench of commit ``b6df0ea`` answers three of the seven control survivors
with stimulus taken from the specification.

Mutant 108 lets row 0 of a marker period pass without four good markers.
The ``lanefault`` run gave the wrong-lane marker to ports 0 and 2 only, and
it read the sticky flags only at the end of the run, where the lane resets
and misplaced markers of port 1 also leave ``ALIGN_LOSS``. Every port now
takes both marker faults. The stream stops at a barrier after each fault,
and each port must then show exactly the flags of its own fault, which are
cleared before the next one. The mutant fails there::

    BENCH FAIL port 1: PORT_STATUS flags 00000000 after a fault, required
    00000200, allowed 00000700

Mutant 102 lets an unknown opcode close the frame while the check stage is
full, so the abort record is lost, and with it ``FORMAT_ERROR`` and the
frame's last partial beat. The new case ``tests/cases/stalled_errors.txt``
puts a 1,000-byte run ahead of two to four short records and then a bad
opcode or a frame start. The run holds the job register for 63 cycles, so
the job queue and the check stage are full when the bad byte reaches the
window. The ``errors`` run sends the case on every port, and the mutant
runs the aborted frame into the next one::

    BENCH FAIL port 2 frame 23 beat 62 (port beat 217, risk 0, frame 24
    sending): expected 00000000001312113d3d3d3d3d3d3d3d be 07ff, got
    3e3e3e3e3e1312113d3d3d3d3d3d3d3d be ffff

Mutant 95 writes the line, way and first waiter of miss entry 14 at every
allocation. Entries are taken lowest first, so entry 14 is in use only
while entries 0 to 13 are, and the sender pacing of the runs never kept
that many misses in flight. The ``fills`` run now starts, after its warm-up
barrier, with a frame of twelve one-beat copies of new lines on every port,
each line in a set of its own. The 48 misses meet a full miss table, and
the mutant fails the frame's CRC::

    BENCH FAIL port 1 frame 1: CRC-32 7835974b, expected 06e71bef

The counts of both levels before and after are listed in the following
table. The runs before used the bench of commit ``1961b32`` and the runs
after that of commit ``b6df0ea``, with the same RTL.

=========  =======  ================  ================  ==================
Level      Draw     Caught, before    Caught, after     Bar
=========  =======  ================  ================  ==================
cad_top    all      27 of 30          27 of 30          26 of 30 (85 %)
cad_top    control  13 of 20          16 of 20          14 of 20 (70 %)
cad_port   all      28 of 30          28 of 30          26 of 30 (85 %)
cad_port   control  19 of 20          19 of 20          14 of 20 (70 %)
=========  =======  ================  ================  ==================

The four control survivors of ``cad_top`` that remain are listed in the
following table. Each of them changes only a timing or a value that the
specification leaves free.

======  ==============================================================================
Number  Reason
======  ==============================================================================
90      The partition's read data register also loads while no access is valid. The
        top takes it only with ``reg_ready``, so only the answer to a port register
        write changes, and ``apb_prdata`` is undefined on a write.
93      An abort waits one cycle more when a row is in flight and the word queue is
        empty. Rows wait for the abort in either case, so the parser gets the same
        beats in the same order one cycle later, and the point of a lane fault's abort
        is free.
97      The deskew beat register is not refilled while the parser's skid buffer is
        full, so a stall holds 16 bytes less before a lane overflows. The
        specification gives the stall that the lanes absorb only as an observed
        figure, so no stall length follows from it that separates the two.
100     A returned request credit is used one cycle later when none is left. With 8
        credits on a loop of seven cycles the count does not reach zero on hits. The
        workload run with the mutant gives 966 against 967, and port 1 retires 2,899
        full beats in the window against 2,908.
======  ==============================================================================

The survivors of the draw over all modules are unchanged (3, 10 and 13).
At ``cad_port`` the survivors are 10, 28 and 100 of section 2 before and
after, and its bars pass.

The twelve runs pass in 26.4 s of simulation with ``tb/run_bench.sh``
against 25.0 s before, and sign-off counts 19.8 s at the top. The
``lanefault`` run grew from 2.3 to 2.9 s and ``fills`` from 1.7 to 2.1 s.
The bench also passes at ``ROB_DEPTH`` 8 (25.8 s, workload 777) and 24
(34.5 s, workload 965).

The bench does not read ``STATUS`` during the burst of the ``fills`` run, so
that 16 miss entries are in use is shown only by mutant 95 failing. The
sign-off run after the change ends in FAIL for one item alone, the row
``cad_top:mutants`` of ``signoff/pending``, under which nothing fails any
more::

    fail pending/*: nothing fails under the pending row cad_top:mutants:
    remove the row
