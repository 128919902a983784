================================
Bolsover-CAD Design Review Table
================================

1. Scope
========

The plan was reviewed before design work against the Statement of work. Each
finding below was shown by a concrete case worked through the plan. The plan
was then changed as the fix column says. A second reading of the plan later
added findings R12 to R15, the routed top's sign-off added R16 and R17,
that of run r27 added R18 and R19, and run r35 added R20 and R21.
The last column names the test or run that covers each finding. Bench runs
are the runs of the top-level testbench, and case files are the directed
inputs in ``tests/cases``.

2. Findings
===========

The findings are listed in the following table.

=====  =========  ================================================  ================================================  ============================================
ID     Severity   Failing case                                      Fix                                               Covered by
=====  =========  ================================================  ================================================  ============================================
R1     high       The target credit loop is five cycles (partition  The east buffer holds loop + 1 = six beats per    Bench run ``workload`` (rate with outputs
                  output register, top register, east buffer, east  port, its output register included, and the       ready), and bench runs ``random`` and
                  credit register, partition credit register).      partition starts with six credits.                ``overflow`` (no beat lost or duplicated
                  Three credits give 600 beats per 1,000 cycles.                                                      under random and stalled ``tgt_ready``)
R2     high       A hit holds its entry 10 cycles, so a depth of 8  Every depth from 8 to 24 builds and decodes, the  Bench run ``workload`` at the chosen depth,
                  retires 8 beats in 10 cycles (788 full beats per  depth is set within 12 to 24 (12 as built), and   and ``make bench-depths``, which runs every
                  1,000 cycles).                                    the specification gives the rate at each depth.   bench run at depths 8 and 24
R3     medium     A four-beat request returns its last beats at     Requests are single beats. The request stage      Round-trip assertion in ``cad_req_xbar``,
                  edges 9 and 10, beyond the round trip of eight.   reuses a port's hit and way for the next beats    and the pipeline model (reuse against fills)
                                                                    of the same line.
R4     high       An add fills beat k, a run beat k + 1, and a      The dependency match covers every target beat     Case file ``forwarding.txt`` in bench run
                  target copy at distance 32 reads beat k from the  not yet in the window, at the window read stage   ``distances``, and bench run ``random``
                  window before it is written (gets beat k - 64).   just before retirement (see R12).
R5     medium     Four ports reserve four banks each cycle, three   An eight-beat fill FIFO is added. A fill beat     Pipeline model, and bench run ``fills``
                  cycles ahead, and an R beat for a reserved bank   that has waited two cycles blocks new             (misses while all four ports stream hits)
                  has nowhere to wait.                              reservations of its bank, and ``axi_rready``
                                                                    falls while fewer than four places are free.
R6     high       A lane clock stops in reset with the write        Write pointer, valid flags and rx-side            Bench run ``lanefault`` (lane clock stopped
                  pointer at 5. After release the core side sees    synchronizer flops clear asynchronously.          during its reset in mid-traffic)
                  five entries and reads stale blocks.
R7     high       In shift mode a 0 shifted through the reset       Every asynchronous clear and every reset output   Scan shift simulation through every chain
                  pipeline flop clears the lane synchronizers of    is held inactive while ``scan_mode`` is 1, with
                  four other chains.                                its own shift-mode crossing entry.
R8     medium     A target copy at distance 4 or 1,016 was a        Distances 1 to 1,024 are legal. Under 16 the      Case file ``distances.txt`` in bench run
                  format error in the first plan.                   retire stage repeats the last d bytes.            ``distances``, and the reference model tests
R9     medium     The clock trunk on M4 or M5 at minimum width      The trunk runs at three times the minimum width   Clock script on the routed top, flat across
                  takes 330 to 355 ps alone, so insertion reaches   (the deck bars even multiples) and twice the      the hierarchy, at every corner
                  640 ps.                                           spacing on M4 to M7, with BUFx12f repeaters
                                                                    about every 120 um.
R10    medium     A 99 x 93 um partition gives a 119 um south       The south region is 2 w_p + 14 - A_p / w_p,       Floorplan check in CI (failing input
                  region, below the 122 um that banks and bands     which needs w_p of at least 100 um at 9,200 um2.  ``tests/cases/floorplan_bad``), and the
                  need.                                                                                               outline recomputed at RTL freeze
R11    medium     ``axi_arvalid`` can stay high after               ``axi_arvalid`` and ``axi_rready`` are forced     AXI slave model of the testbench, which
                  ``core_rst_n`` falls, while the slave is in       low by the asynchronously asserted reset.         fails on a valid during reset, in bench runs
                  reset.                                                                                              ``resets`` and ``rst_min``
R12    high       Ten beats T0 to T9 are pending and a target copy  Every target entry reads the window at a fixed    Bench run ``random`` (target copies at
                  at distance 128 becomes T10 with source T2. When  stage just before retirement, and forwarding      distances 1 to 1,024 behind pending
                  T10 retires, T2 has left the forwarding stages,   covers only the beats between that read and the   reference copies), and case file
                  so a read at allocation gets wrong bytes.         window write. One read per cycle suffices.        ``forwarding.txt``
R13    high       A miss stops retirement while the lanes cannot    Sender pacing is specified with the storage that  Bench runs ``overflow`` and ``skew``
                  be stalled. Lane 0 can lose block n while the     absorbs a stall. An overflow drops alignment on
                  other lanes keep theirs, and later output is      all four lanes, the frame is aborted, input is
                  silently wrong.                                   discarded to the next frame start, and
                                                                    ``OVERFLOW`` is set.
R14    high       A port reuses line X, software changes the        An invalidation ends every port's reuse,          Pipeline model, and case file
                  segment and invalidates, and the next copy from   including reuse that lookups in flight would      ``invalidate.txt`` in bench run
                  beat 2 of X skips the lookup and reads old data.  start, and a victim choice of a way ends its      ``invalidate``
                                                                    reuse.
R15    high       A lane reset falls while the core runs. With an   Assertion and release of a lane reset pass two    Bench runs ``lanefault``, ``resets`` and
                  asynchronously asserted synchronizer, the core    core flops, and each block read from a lane       ``rst_min``
                  logic sees it at any time. With two flops it      buffer is held two core cycles before deskew so
                  races the pointer and a stale block passes.       that the reset can discard it. The same holds
                                                                    for ``apb_rst_n`` into the core side.
R16    medium     In shift the APB flops take ``scan_clk`` about    Only the APB tree is balanced to the core's       ``make own-scan-exceptions`` (``scan_in``
                  220 ps after the pin and the core flops 605 ps    (below). In shift every SDFH samples SI, so a     reaches only SI pins and scan legs,
                  or more, so the held APB write data misses hold   functional crossing ends at an unused D pin.      ``scan_out`` comes from a flop, every SE and
                  into the core's access register by 403.7 ps at    Its hold check is removed in shift for exactly    scan mux select is ``scan_en``, and every
                  SS. Read flat, the lane flops miss hold into the  those pins, at the top (APB and core) and in the  shift exception ends at an SDFH D pin), and
                  core synchronizers by 207 ps. In functional       flat read (lanes and core), and setup stays. In   the top's sign-off timing in both modes
                  mode, budgets that no interface needs put setup   functional mode setup to and from the scan pins
                  at -190.2 ps on 11 ``scan_out`` and -86.4 ps on   is not checked. ``scan_out[35]`` and the APB
                  2 ``scan_in`` pins. ``scan_out[35]`` misses its   outputs are real shift paths: delay buffers at
                  shift hold by 170 ps.                             the APB tree's root bring its flops' mean clock
                                                                    arrival to that of the top's core flops.
R17    high       One tree over the whole south region clocks the   The own sinks are split by x into four regions,   Tree-stage figures of the top, and
                  top's own flops at 605 to 729 ps at SS, deeper    each with a root beside the partition leaf of     ``make own-clock-tree`` on the routed top
                  than the partitions, which are then delayed to    its H-tree branch. Gated branches and 15 um bins  at SS and FF
                  match. ``core_clk`` reaches 754.5 ps of           of ungated flops start at head buffers and are
                  insertion and 178.8 ps of skew across the         balanced inside their region, and each region
                  hierarchy, and 623 delay buffers and the tree's   root is delayed to the partitions' mean sink.
                  top buffers stand in one column by the root,      The partition balances its gated branches and
                  where the static drop reaches 6.06%.              gives each register-file clock pin its own leaf.
R18    medium     With each bump fed at one point on one M9 rail,   Each bump is a 16 um pad over every M9 rail of    Sign-off's IR check on the routed top, fed
                  and M8 and M9 straps every 25 um, the routed top  its supply beneath it, fed every 2 um along the   at the points that ``make sources-top``
                  of r27 drops 5.22% on VDD and 5.76% on VSS at TT  pad, and the M8 and M9 straps stand every 6.25    takes from the floorplan, which CI compares
                  against the top's 2%, worst over the bank row.    um. A copy of r27's routed top drops 1.19% and    with the committed copy
                                                                    1.24% at TT.
R19    medium     The partition's timing views, written in          The final views hold both modes: scan_mode free   Sign-off's constraint, exception and slack
                  functional mode, time its lane chains only        and scan_clk a clock of its own, physically       checks of the top in both modes
                  against the lane clock pins, which the top holds  exclusive with the others. The top's functional
                  low in shift. 16 scan outputs are unconstrained   mode holds scan_clk low, as the specification
                  and 12 scan inputs cut in the top's shift mode    runs it in shift only. The early views, which
                  (r27).                                            the flow's check_setup reads, stay functional
                                                                    (r31; r28 tried views of both modes at every
                                                                    stage).
R20    high       The partitions' timing views are written with     The views leave ``scan_en`` free, as they leave   Flat timing in shift (``make
                  ``scan_en`` held low, which makes the scan leg    ``scan_mode``, so that both legs of every scan    own-flat-timing``), and sign-off's shift
                  of each asynchronously cleared flop's scan mux    mux pass; a clock gate whose test enable is       hold of the top, which now times the
                  constant. The chain behind ``scan_in[3]``         free still passes the clock. The top's views do   partitions' ``scan_in[3]``
                  starts at such a flop, so the views carry no arc  the same.
                  at that pin, and the top's repairs and sign-off
                  never time the path into it: read flat, it
                  misses shift hold by 45.4 ps at FF in
                  ``u_port2`` (the layout of run r34, rebuilt in
                  r35).
R21    medium     The partitions' ``scan_clk`` pins hang on the     A second trunk and H-tree of the trunk's buffers  The tree stage's figures
                  placement's repair chain from the port past       carries ``scan_clk`` from behind the port's       (``scan_clk_pin_*``), and shift hold at
                  port 0 to port 3, which reaches them at 154 to    input buffer to a leaf beside each partition's    sign-off and read flat
                  577 ps at FF where their ``core_clk`` pins take   ``scan_clk`` pin, with delay buffers ahead of a
                  ``scan_clk`` at 201 to 208 ps (first global       leaf that is early against its partition's
                  route of run r35), so the lane chains of ports    ``core_clk`` pin on the tree stage's estimate.
                  2 and 3 are the latest shift sinks, and hold
                  into their scan inputs needs delay buffers along
                  the top.
=====  =========  ================================================  ================================================  ============================================


3. Status
=========

The state of each covering test is listed in the following table. Each
state names the run that gave it, and runs name their commit in
``runs/``.

=====  ======================================================================
ID     State
=====  ======================================================================
R1     ``workload`` gives 967 full beats per 1,000 cycles and ``random`` passes
       with throttled ``tgt_ready`` (r05)
R2     Rate measured at depth 12 (967, r14), 8 (777) and 24 (965); every run
       passes at all three depths after a bench clock fix (r09, r13)
R3     The assertion stands in ``cad_req_xbar`` and held in every run (r05);
       the pipeline model passes
R4     ``distances`` passes (r05)
R5     ``fills`` passes (r05); the pipeline model passes
R6     ``lanefault`` passes (r05)
R7     ``make scan-top`` passes all 36 chains with zeros held in every reset
       pipeline flop while the other chains carry a pattern (r11), and on
       the final netlists of both levels (r29)
R8     ``distances`` and the model tests pass (r05)
R9     Open: the trunk is built on M6 and M7 with a double-width rule and
       reaches the partition pins at 361 ps at SS before routing, and the
       latest partition sink at 609 ps (r16)
R10    At RTL freeze the south region is 124.5 um for a 111.564 x 112.590 um
       partition, and the floorplan check passes at both levels (r15, r16)
R11    ``resets`` and ``rst_min`` pass, with the AXI slave's reset check (r05)
R12    ``random`` and ``distances`` pass (r05)
R13    ``overflow`` and ``skew`` pass (r05); the drain limit at four blocks
       of skew is about 7 ns, as the specification states
R14    ``invalidate`` passes (r05); the pipeline model passes
R15    ``lanefault``, ``resets`` and ``rst_min`` pass (r05)
R16    With the constraints of this revision on the routed top of r18, the
       proof of ``make own-scan-exceptions`` passes (36 chains, 45,317 SE
       pins, 318 scan muxes, 8 shift exceptions on 1,230 SDFH D pins).
       Shift hold at SS is -168.3 ps at ``scan_out[35]`` (was -403.7 ps),
       functional setup at SS -58.6 ps in the cache banks (was -189.6 ps),
       and flat shift hold at SS -127.6 ps at a lane capture register (was
       -207.2 ps). ``scan_out[35]`` and the APB outputs still miss shift
       hold, by up to 171.5 ps at FF. On the routed top of r27 the proof
       passes again (45,461 SE pins, 318 scan muxes), output hold in
       shift is -49.1 ps at FF at ``apb_prdata[1]``, and flat shift hold
       is -171.3 ps at SS at a lane capture register. On the routed top
       of r33, with the APB root's delay buffers, output hold in shift
       passes (+35.6 ps at FF) and so does the proof; on that of r34
       sign-off's shift hold passes, +2.4 ps at FF
R17    On the routed top of r27 ``make own-clock-tree`` passes: ``core_clk``
       insertion 555.0 ps and skew 62.6 ps at SS, 399.3 and 55.8 ps at FF;
       on that of r33, 527.0 and 75.3 ps at SS (two H-tree nets open);
       on that of r34, 562.3 and 82.3 ps at SS, 402.8 and 77.5 ps at FF
R18    On the routed top of r32 sign-off's IR check reads 1.05% on VDD
       and 1.35% on VSS at SS, within the top's 2%
R19    Sign-off's constraint check of the top passes with nothing pending,
       and slack passes in both modes on the lane chains' pins (r31)
R20    With views of free ``scan_en`` the same layout misses shift hold at
       ``u_port2/scan_in[3]`` by 54.3 ps, where the flat reading gives
       45.4 ps (r35a). On r35's layout, built with those views, flat shift
       hold passes (+2.4 ps at FF), and so does sign-off's (+2.4 ps at FF)
R21    The tree stage put the ``scan_clk`` pins within 12 ps of the
       ``core_clk`` pins on its estimate; on r35's global route at FF they
       came 86 to 146 ps after them, and shift hold passes at sign-off and
       read flat (r35)
=====  ======================================================================
