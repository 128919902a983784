=======================================================
r21 Deskew fix, pre-route repairs, routing adjustments
=======================================================

Run
===

``make early-views-port final-port NUM_CORES=8`` and ``make route-top
NUM_CORES=8``, both levels from synthesis, with the RTL of commit
``8139973``, the partition's flow of ``a9df215`` and the top's of
``f3bef9e``. Three earlier starts of the same session were stopped at the
tree or global-route stage, and their figures are given below where they
decided a change. The run decides the partition's ECO size (test nets and
hold before routing), the partition's shift-mode crossings, the routing
resources by layer, the top's memory clock pins and its latency loop.

1. Deskew beat register
=======================

Cause
-----

The bench option ``+stall_lone_word`` of run r20 failed on the RTL. When a
stall leaves one word alone in the deskew's beat register, the register
stays half empty while ``beat_ready`` is low. The 8-word queue then fills
after nine words, the row holding the tenth never pops, and the idle rows
behind it are never removed, so every lane overflows (``PORT_STATUS``
00000400), where the pacing rule allows ten words.

The bench case itself sent eleven words after the stall point, because the
parser's window takes a full beat only at 16 bytes or less and stops at 24
bytes after a half beat.

Fix
---

An 8-byte beat that waits for the parser takes the next queued word into its
upper half, unless that word opens a frame (``upper_fill`` in
``rtl/cad_deskew.sv``). The parser takes a beat only with ``beat_ready``
high, so the beat may change while it is low. No flop is added. The
specification states the fill, the nine words when a frame starts among
them, and the window's 24 bytes (sections 2.7 and 3.2).

The lone-word stall is part of the ``distances`` run on ports 1 and 3, with
its second part one word shorter, because sign-off allows at most twelve
bench runs. On the deskew before the fix the run fails at port 1 with
``PORT_STATUS`` 00000400, and with the fix it passes.

2. Bench seed sweep
===================

Every bench run was repeated at seeds 1 to 10. Only ``distances`` failed,
at seeds 5, 7, 8 and 9, with the vector frames not completed. The DUT does
not hang: port 3, whose ``tgt_ready`` is a random 60%, carries a backlog
into and out of the receiver stall, because its sender is paced at exactly
the mean ready rate. A lane overflows, the port handles it as section 2.6
specifies, and the bench waits for the rest of the frame. The stall sends
no idle rows, so it holds only from and to a dry output. The bench now
holds the receiver ready from the stall event until the output runs dry
after the stall. The sweep then passed 120 of 120 runs, and ``distances``
passed seeds 11 to 100. The same seeds fail on the RTL before the deskew
fix, so the fix did not cause them.

3. Partition repairs before routing
===================================

Run r19's ECO round buffered the 8,579 loads of ``scan_en`` (450 buffers)
and added 1,040 hold buffers at FF (routed hold down to -6.0 ps at its
4 ps margin), and with their neighbours it routed 18,731 nets again. The
placement stage now buffers the test nets with their case analysis lifted
at both levels (350 buffers on 3 nets in the partition), and global
routing repairs hold at the ECO round's margin (4 ps in the partition,
2 ps at the top). The partition's shift constraints get the lane-to-core
hold exceptions of the top's flat read, proved by ``make
own-scan-exceptions`` on the partition's routed netlist alone (284 SDFH D
pins). A fourth exception, on the lane reset, matched no path, as
sign-off's early run reported, and it was dropped after the run.

=====================================  =============  =============
Partition, stage                       r19            r21
=====================================  =============  =============
Test-net buffers at placement          0              350
Tree-stage hold buffers                1,854          1,695
Shift-stage hold buffers               1,087          1,138
Global-route hold buffers (margin)     0 (0 ps)       1,363 (4 ps)
Global route WNS and hold              +1.3, 0.0 ps   +2.3, +2.7 ps
=====================================  =============  =============

The exceptions did not lower the shift stage's buffers, so those repair
other shift paths, which were not read one by one.

4. Routing resources by layer
=============================

Run r19's first detailed-route pass had 10,710 of 18,784 violations on M2
in the partition and 16,347 of 29,518 at the top, so M2 and M3 were given
less (0.50 and 0.40 in the partition). Global routing then moved wires onto
M4 and M5, where the partition's clock trees route. On the same tree-stage
database, global routing alone gave:

=============================  ======================  ======================
Partition, SS, before repair   0.25 on every layer     0.50, 0.40, 0.25, 0.25
=============================  ======================  ======================
core_clk flops                 187.4 to 242.2 ps       188.4 to 297.4 ps
Window flops (279)             190.6 to 242.2 ps       193.8 to 297.4 ps
WNS                            -170.6 ps               -202.7 ps
=============================  ======================  ======================

The late leaves all hang on the ``retire_clk`` branch, whose upper net of
ten leaf buffers detoured on M4 and M5. Both levels keep a flat
adjustment (0.25 and 0.15), and the detailed route's time stays as it was.

5. Top tree
===========

At run r19's global route the clock pin of bank 0 came 33 ps before the
flops around it (467.4 against 500.8 ps at SS), because a memory's own leaf
hangs above the branch delay buffers, and it captured the worst setup path
(-27.2 ps from the miss FIFO). Early memory leaves now get delay buffers
up to their region's mean (2 in this run).

The region latency loop raised its target after every round, so that the
regions and the partitions overtook each other by a buffer in turn. The
first start of this run ended its tree stage with 30 region and 20 leaf
delay buffers and the latest partition sink at 667.7 ps. The target is now
fixed before the first buffer.

=================================  ======================  ======================
Top tree stage, SS, estimates      r19                     r21
=================================  ======================  ======================
Partition pins                     282.9 to 285.8 ps       283.4 to 286.0 ps
Own flops                          465.2 to 503.0 ps       469.0 to 515.0 ps
Own memories                       453.9 to 506.2 ps       488.2 to 501.2 ps
Partition view, from its pin       173.3 to 232.1 ps       169.3 to 230.7 ps
Latest partition sink              517.9 ps                516.7 ps
Branch, memory, region delays      444, none, 5            421, 2, 5
=================================  ======================  ======================

6. Partition routing and ECO round
==================================

The partition's detailed route took 85 min at 8 threads, beside the top's
stages, to 0 violations (18,461; 3,583; 2,834; 128; 3; 0 after each pass),
against 2 h 16 min in run r19. The routed database read +15.3 ps setup at
SS on its extraction, with no slew from the test nets, and -8.1 ps hold.

======================================  ==============  ==============
ECO round                               r19             r21
======================================  ==============  ==============
Setup before the round                  -170.4 ps       +15.3 ps
Hold before the round (0 ps margin)     -6.0 ps         -8.1 ps
Test-net buffers                        450             5
Hold buffers (4 ps margin)              1,040           342
Changed cells                           1,703           557
Nets routed again                       18,731          7,606
======================================  ==============  ==============

The ECO route stopped again in its third pass, after 17,418 and 2,130
violations in its first two::

    [ERROR DRT-1231] Pin u_window.assembly\[24\]$_DFF_P_/SE does not have access point

The flop is untouched, as in run r19, and the stop came in the same pass.
The retry took the wires of 4,114 nets away, the far halo and the named
cell's nets, and routed again (20,051 and 3,925 violations after its first
two passes), and it stopped on the same pin in its third pass again.
Taking the wires away therefore does not give the pin an access point, so
the cause lies in the pin's access beside the new cells. A third attempt
was stopped with the session, so the partition has no ``7_final`` of this
run and was not signed off.

7. Top global route
===================

The top's global route has no overflow, and its repair added 2,899 hold
buffers at the 2 ps margin. It ends at WNS -66.0 ps, TNS -307.6 ps and hold
-4.5 ps on estimates. The worst paths start at ``u_miss.fifo_read`` and end
at the write data of banks 0 to 2::

    u_miss.fifo_read[7]/QN          568.3 ps   (clock pin at 496.8 ps)
    place14041 .. place14038        916.1 ps   four select buffers, 81 loads
    _37863_ (OA222) .. _37865_     1105.3 ps   FIFO output mux
    place11081 (BUFx5)             1437.2 ps   265.5 ps into the wire
    g_bank[0] wd_in[110]           1453.4 ps   required 1387.4 ps

The FIFO's entries sit at x = 235 to 319 um and bank 0's pins at
x = 142 um, so the select tree and the wire across the bank row take most
of the cycle. Placement can shorten the wire by about 20 um at most, so
the fix is a register stage: the FIFO head registered before the mux, or
the write data registered beside each bank pair. Both change the RTL and
the fill timing that the cache protocol model assumes, and neither was
made in this run.

The top's detailed route was stopped before its first pass ended, to give
the partition's ECO route the cores.

Unchecked
=========

* No routed database of either level, so no sign-off, own scripts, IR,
  DRC or routed clock figures of this run.
* The ECO route's DRT-1231 is not understood. Both stops came on flops
  that the round did not touch, in the third pass, where the router rips
  up every net of a region. Giving new cells placement padding, so that
  they do not abut untouched cells, is not yet tried.
* The partition's 1,138 shift-stage hold buffers were not read one by one.
* The bench's flood of lane faults that reaches the mutant survivor
  ``cad_port`` 100 was an experiment only, with no bench check.
