==========================================
r32 RTL repairs and rebuild of both levels
==========================================

1. Run
======

Three RTL defects were found by simulating the top at its pins against the
specification, and both levels were built again from synthesis in an
empty build folder, with sign-off's power and IR drop now judged at SS.

=================================  ==========================================  ==========================================
Defect                             Seen at the pins (RTL of ``d55c4a6``)        Mend (commit ``663bba4``)
=================================  ==========================================  ==========================================
APB reset without a clock edge     ``apb_pready`` stays high after             The APB side of ``cad_regs`` (state,
                                   ``apb_rst_n`` falls until the next          request, ready, error, read data and
                                   ``apb_clk`` edge, and with ``apb_clk``      the acknowledge synchronizer) clears
                                   held low through a power-up reset, a        asynchronously on ``apb_rst_n``
                                   power-up request can write a register
Spurious ``OVERFLOW`` on a relock  A lane or core reset near a marker row:     ``cad_deskew`` reports an overflow only
                                   the lanes that hold the marker overflow     while the port is aligned
                                   while the others wait for the next one,
                                   ``PORT_STATUS`` 0x601 for 0x201
No ``BLOCK_ERROR`` beside a        A bad block in place of a marker in row     ``BLOCK_ERROR`` from every popped row
marker fault                       0: 0x200 for 0x300                          without a lane fault
=================================  ==========================================  ==========================================

The bench's ``regs`` run was given the three cases (commits ``030bd84``,
``db0d0d4`` and ``21f9bb5``), at the pins only, since sign-off allows no
reach into the design and twelve runs. On the RTL of ``d55c4a6`` ``regs``
fails on the marker case (0x200 for 0x300) and ``rst_min`` on the APB
monitor (``apb_pready`` 1 0.05 ns after ``apb_rst_n`` fell); a scratch
copy that reports without stopping showed every case failing there
(nine reset offsets with ``apb_clk`` running, two with it stopped, 0x601
for 0x201, 0x401 for 0x001 after a core reset). The power-up request
cannot be reached from the pins: ``rst_min`` checks ``apb_pready`` and the
registers after its random start from the first ``apb_clk`` edge, and
seed 7 does not make the old RTL fail there.

The mend of the overflow let top mutant 6 survive (the cleared value of
port 3 lane 1's overflow synchronizer inverted), since its pulse after a
lane reset no longer sets ``OVERFLOW``. It still drops the markers that the
other lanes hold, so ``regs`` now releases that lane 6.4 ns before the edge
that takes its marker and expects the lock at that marker; the mutant
fails it (0x200 for 0x201), and the top's survivors are 10, 90, 93 and
100 again.

2. Partition
============

``make port NUM_CORES=8`` ran from synthesis (36,673 cells, 33,336
logic). Its clock stage now builds the trees without the tree builder's
non-default rule, as the top's has since run r26. The routes took a fifth
of their former time:

=====================================  ==============================  ==============================
Partition route (8 threads)            r23, r25a (builder's rule)      r32 (no rule)
=====================================  ==============================  ==============================
Detailed route                         95 min                          19.9 min, 7 passes (16,993;
                                                                       3,240; 2,421; 52; 6; 6; 0)
ECO round: setup, hold before          -4.8, -5.6 ps                   -6.1, -0.8 ps
ECO round: changed cells               498                             624
ECO round: setup, hold after           +8.8, +4.0 ps                   +21.9, +4.0 ps
Full reroute                           119 min                         18.3 min, 7 passes (17,074;
                                                                       3,204; 2,414; 82; 9; 9; 0)
Threshold trim swaps                   13 (run r26)                    0
Final: setup SS, hold FF               +3.5, +1.5 ps                   +9.7, +2.1 ps
=====================================  ==============================  ==============================

The clock figures are those of a tree: core flops at 213.7 to 248.7 ps
(mean 230.0) after balancing, against 210.7 to 244.0 ps in run r23.

3. Top
======

``make final-top NUM_CORES=8`` followed from synthesis (42,601 cells,
38,978 logic) on the partition's early views. Its first global route
needed 34 overflow iterations (23.5 minutes, where run r28's took 5.7),
and the routed repair then failed to legalize three repeaters::

    [INFO DPL-0035]  wire16369
    [INFO DPL-0035]  wire16365
    [INFO DPL-0035]  wire16374
    [ERROR DPL-0036] Detailed placement failed.

A scratch session repeated the stage to the point before legalization
(the same 197 repair buffers in 91 nets) and read their nets: register bus
nets of ``u_port2`` that leave the partition's south edge at x = 348 um,
run north in the channel to the partitions' east, west over the three
rows above ``u_port2`` and south again in the channel at x = 240 um. The
repeaters stood on those rows, which are full, and the legalizer searches
27 um by default. The top's stage now runs
``flow/cad_top/global_route.tcl``, which widens the search to 150 x 60 um
(commit ``ebfe766``); on the scratch database it moved the three repeaters
58 um into the channel. The partition's stage and stamp did not change.

=====================================  ==================  ==================
Top stage                              r31                 r32
=====================================  ==================  ==================
Global route                           8.2 min             23.5 min
Global route: setup, hold after        +0.1, +2.0 ps       -10.4, -2.6 ps
Detailed route                         47.7 min            37.2 min, 0
ECO round: setup, hold before          not recorded        -187.9, -18.7 ps
                                                           (``u_port3/reg_write``)
ECO round: changed cells               607                 788 and 76 in
                                                           shift, 400 in the
                                                           second session
ECO round: setup, hold after           not recorded        +20.8, +2.0 ps
Full reroute                           58.3 min            46.4 min, 0
Final stage: setup, hold (flow)        +4.5, +2.0 ps       -123.3, +2.6 ps
=====================================  ==================  ==================

The final stage's threshold trim found no swap left at
``u_port3/reg_write``, and its slew swaps left 31 violations in the
functional session. The round had repaired the register bus at its routed
estimate, and the full reroute that follows it lengthened the bus again.

4. Sign-off
===========

Sign-off ran in a clean clone with the build folder linked in, with power
and IR drop now at SS. The partition's run was ``make signoff-port
SIGNOFF_FLAGS=--record`` at commit ``ebfe766``; the top's was the same
recipe's command, ``signoff run signoff/cad_top.toml -j 8 --record``, at
commit ``21f9bb5``, so that the partition's run stood for the levels
check. Both wrote ``runs/signoff.csv``.

=====================================  ==================  ==============================
Sign-off at SS                         ``cad_port``        ``cad_top``
=====================================  ==================  ==============================
Verdict                                PASS, 28 checks     FAIL, 25 pass; failed slack,
                                                           lvs, exceptions; open
                                                           electrical
Setup, functional                      +9.7 ps             -123.3 ps, 29 endpoints
Hold, functional at FF                 +2.1 ps             +2.6 ps
Output hold in shift at FF             +27.7 ps            -95.4 ps, 33 outputs
IR drop VDD, VSS                       0.57%, 0.54%        1.05%, 1.35%
Power (``workload``)                   25.6 mW             218.9 mW
=====================================  ==================  ==============================

The sign-off lines of the top's failing checks::

    fail setup/func/SS: -0.12329 ns (at least 0), u_regs.write_q$_SDFFE_PN0P_/QN to u_port3/reg_write; 29 of 26878 endpoints miss
    fail output_hold/shift/FF: -0.095361 ns (at least 0), u_regs.apb_prdata[3]$_DFF_PN0_/QN to apb_prdata[3]; 33 of 690 endpoints miss
    fail shorts: 1 shorts: net11474 to the inside of u_port2
    fail paths: 2 of 30 exceptions match no path in any mode: set_false_path at constraints/cad_top/shift.sdc:78, set_false_path at constraints/cad_top/shift.sdc:88
    fail slew/func/FF: 26 pins over; worst _62194_/B 0.346 ns (at most 0.32)

Sign-off times the APB read data outputs in shift against a reference
register on the ``core_clk`` tree (``u_tags.hit_addr[137]``, 336 ps at
FF), while the APB flops take ``scan_clk`` at 163 ps; the flow's final
stage reads +6.1 ps from its own reference, and read flat across the
hierarchy shift hold passes (+5.1 ps). The two exceptions end at the
acknowledge synchronizer and the APB answer capture, whose flops now clear
asynchronously and take D through a scan mux that ``scan_en`` turns to the
scan input in shift, so no path is left for them to cut.

The own scripts at ``21f9bb5`` (``make -k own-scripts``): flat setup at SS
-420.0 ps into ``u_port3/u_regs.write_q`` (FF -114.5 ps); ``core_clk``
insertion and skew 591.5 and 108.6 ps at SS, over the 100 ps skew target,
and 415.9 and 88.3 ps at FF; lane clocks at most 186.4 and 18.3 ps; Gray
bits at most 188.1 ps with a spread of 43.8 ps and buffer data 285.4 ps;
SLVT 6.6% and 10.0%; utilization 59.6%; channels 8.0 um; port buffers
pass; the proof of the shift exceptions fails on the same two exceptions.
``make scan-port scan-top`` passes every chain: 8 of the partition (8,466
flops, 33,281 shift cycles) and 36 of the top. CI passed at ``21f9bb5``
in 17.0 minutes.

Every failing item is in ``signoff/pending`` as a miss. Release 1.0 stays
at commit ``8453289``.

Unchecked
=========

* No ECO was run on the routed top. Its misses (setup into ``u_port3``,
  slew, the short into ``u_port2``) need one on the routed database, as a
  scripted stage, and the two exceptions a rebuild of the top from its
  floorplan.
* The short of ``net11474`` (``reg_addr[4]`` to ports 1 to 3) was read
  only as far as one wire point on M5, 26 nm inside ``u_port2``'s south
  edge at x = 331.8 um, and the cause of the difference between sign-off's and the flow's shift output
  references was not found.
* The top's ``core_clk`` skew at SS was not traced between the levels.
* ``make handoff`` was not run on this layout.
* The partition's route times are compared with those of runs r23 and
  r25 on another placement, not with a build of this RTL with the
  builder's rule.
