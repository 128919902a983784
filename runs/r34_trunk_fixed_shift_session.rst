=====================================================================
r34 Top post-route round with a shift session and the trunk held fixed
=====================================================================

1. Run
======

The top's stages ``7_3_eco``, ``7_final`` and ``7_gds`` ran again on the
rerouted database of run r33 (``make final-top NUM_CORES=8``; every
stage before them was up to date), with these changes to the post-route
round, each aimed at one of run r33's misses:

=====================================  ==========================================  ==================
Change                                 Aimed at (run r33)                          Commit
=====================================  ==========================================  ==================
The seven nets of the ``core_clk``     Two H-tree nets left open by the route in   ``6821398``
trunk and H-tree encoded again with    place (``lvs``, ``routing``,
FIXED wires before the route in place  ``parasitics``)
The stage reads its own SPEF for       An open net that the router does not count  ``6821398``
partially annotated drivers and
routes such nets again, at most twice
A first session repairs hold in        Shift hold -45.1 ps at FF into              ``6821398``,
shift mode; in it the partitions'      ``u_port2/scan_in[2]``                      ``702967e``
``scan_clk`` pins take 25 ps more
hold uncertainty
A fanout limit of 64 in the            Data slew 0.3376 ns at FF on 20 pins and    ``6821398``
functional session, and a buffer       0.3388 ns at SS at ``wire16808/A``
halfway to a load still over the
slew limit
=====================================  ==========================================  ==================

Before the build, on copies and scratch sessions:

* The annotation report of run r33's ``7_3_eco.spef`` named both open
  nets as partially annotated drivers, so the stage's check finds them.
  Routed in place again with their wires taken up, they were whole, but
  the route opened the trunk net before them, ``core_clk_trunk_3_net``,
  whose long M6 segment from 169.5 to 236.2 um east was gone; that scratch
  run was stopped, and the trunk's wires are fixed since.
* The seven trunk nets of run r33's rerouted database, encoded again with
  FIXED wires, wrote a DEF that differs from the original in that word
  alone, on one line per net.
* On run r33's rerouted database, ``repair_design`` took one of the 22
  pins over the slew limit under it (``wire16801/A``) and left the other
  21, with ``net10788`` (100 loads from one BUFx24) unchanged; with a fanout limit of 64 it split 19 nets (35 buffers, 13
  resizes) and left ``wire16808/A`` alone over the limit, and the halfway
  buffer took that pin under it.

2. Builds
=========

The first build (r34a, commit ``6821398``) repaired shift hold with a
margin of 10 ps on every endpoint. Its route in place reached no violation
in 7 passes and left no net open, and the final stage read +5.7 ps of
setup, but shift hold -16.6 ps at FF at ``u_port2/scan_in[2]``: the
session had read +10.1 ps on its estimate, and the partition's clock
reached its pin 10.6 ps later on the routed database. A second build with
a margin of 35 ps on every shift endpoint had legalized 3,316 cells in
its hold repair when it was stopped. The build of record (r34, commit
``702967e``) keeps the 10 ps margin and gives the four partition clock
pins 35 ps of hold uncertainty in the shift session only, where the shift
SDC gives 10 ps.

=====================================  ==================  ==================
Top stage                              r33                 r34
=====================================  ==================  ==================
Shift session: hold before, after      none                -19.6, +10.1 ps
(estimate)                                                 (65 cells)
Post-route round: setup, hold before   -31.3, -7.8 ps      -31.3, -7.8 ps
Post-route round: cells, nets          42, 111             78 (1 halfway
                                                           buffer), 307
                                                           without a wire
Route in place                         pass 33, 0          pass 5, 0
                                       violations, 2 nets  violations, no
                                       open                net open (15.4
                                                           min; stage 31.2
                                                           min)
Post-route round: setup, hold after    -21.5, +2.2 ps      -18.4, +2.8 ps
Threshold trim: swaps, setup           9, +4.4 ps          14, +3.0 ps
Final stage, shift session             OpenSTA abort       +4.3 ps, no swap
=====================================  ==================  ==================

The threshold trim stage's own report read -1,139.9 ps after its swaps,
where the flop trim sessions after it read +3.0 ps (the ``trim_report``
row of ``signoff/pending``).

3. Sign-off
===========

``signoff run signoff/cad_top.toml -j 8 --record`` at commit ``702967e``
in a clean clone with the build folder linked in; the partition was not
signed off again, since none of its inputs changed after run r33's
SIGNOFF PASS at ``6fa46fc``:

=====================================  ==============================
Sign-off of the top                    r34
=====================================  ==============================
Verdict                                FAIL, 24 checks pass; failed
                                       lvs, parasitics, slack,
                                       electrical, each only on a
                                       pending row under which nothing
                                       fails any more; open routing
Setup, functional at SS                +3.0 ps
Hold, functional at FF                 +2.8 ps
Hold in shift at FF, SS                +2.4 ps (``scan_in[24]`` to
                                       ``u_port3/scan_in[0]``), +16.6 ps
Output hold in shift at FF             +30.9 ps
Data slew, worst                       0.3184 ns at SS (limit 0.32)
Open nets                              0 of 54,685
IR drop VDD, VSS                       1.04%, 1.32%
Power (``workload``)                   218.9 mW
=====================================  ==============================

The one item that fails on its own::

    rules/Metal_Spacing/M6: 6 in .../routing/violations.txt:
    core_clk_branch_west_net and net12024 at 174.625 107.552 um,
    core_clk_branch_west_net and net13804 at 170.672 98.144 um,
    core_clk_branch_west_net and reject_valid[0] at 177.840 108.224 um,
    core_clk_branch_west_net and u_miss.decide_tag[1] at 174.848 107.392 um,
    core_clk_split_net and net17821 at 252.252 117.888 um (two markers)

The three signal nets named by number have other wires in the final
database than in the rerouted one. The route in place counted no
violation, so the router most likely does not hold new wires to the LEF
spacing of the fixed wide trunk wires; the cause is not found. The
pending rows of the slew, shift hold, opens and parasitics misses are
removed, and the ``routing`` row now states these markers.

Own checks on this layout: ``make scan-port scan-top`` passes (every chain
of both final netlists, 60,121 shift cycles at the top). ``make -k
own-scripts``: ``core_clk`` insertion and skew 562.3 and 82.3 ps at SS
(402.8 and 77.5 ps at FF), lane clocks at most 186.4 and 18.3 ps, Gray
crossings, SLVT share (6.6% and 10.0%), utilization (59.6%), channels,
port buffers and the proof of the shift exceptions pass; flat timing
passes in the functional mode (setup +3.0 ps at SS, hold +2.1 ps at FF)
and fails hold in shift, -43.6 ps at FF and -21.4 ps at SS, into
``u_port2/u_lane3.u_read_gray_sync.stage1_q[0]``, where run r32's layout
read +5.1 ps. That path was not read; it stands as the ``flat_shift_hold``
row of ``signoff/pending``. The ``core_clk_skew`` row is removed, since
the H-tree nets are whole and the skew is under 100 ps.

Unchecked
=========

* ``make handoff`` was not run on this layout.
* A mistaken ``make picture-routed`` without ``NUM_CORES=8`` ran the
  partition's stages from synthesis to global route again at 4 threads
  in the build folder before it was stopped. They were run again at 8
  threads, and the partition's routed database came out byte for byte as
  before, so its later stages stay up to date; the outputs that the top
  and sign-off read (abstract, views, GDS, final netlist) were not
  touched.
