==================================
r11 Scan shift through every chain
==================================

1. Runs
=======

``tb/scan/run_scan.py`` on commit ``cd5ef14`` built the scan bench
(``tb/scan/scan_tb.sv``) in Verilator 5.046 on two threads and ran it on the
netlists of the following table. Neither is a final netlist, because
``build/cad_port/6_final.v`` and ``build/cad_top/6_final.v`` did not exist
yet. Both were written by ``scan_swap`` and ``scan_stitch`` of
``flow/lib/scan.tcl`` from the flow's own databases.

=========  ============================================  ===================================
Level      Source database                               State
=========  ============================================  ===================================
cad_port   ``build/cad_port/3_place.odb``                placed, chains stitched by location
cad_top    ``build/cad_top/2_floorplan.odb``             cells unplaced, so chain order is
                                                         arbitrary, with every flop on a chain
=========  ============================================  ===================================

The commands were::

    make -f tb/scan/scan.mk scan-port SCAN_PORT_NETLIST=<cad_port netlist>
    python3 tb/scan/run_scan.py top <cad_port netlist> <cad_top netlist> --build build/scansim/top
    make -f tb/scan/scan.mk scan-bad SCAN_PORT_NETLIST=<cad_port netlist>

2. Method
=========

The cell functions are read from the kit's TT Liberty files by Yosys, and the
clock gate, which Liberty leaves without a function, has its own model in
``tb/scan/scan_icg.sv``. The kit's Verilog models were tried first. Their
flops are UDPs behind specify-block delayed signals, and in Verilator a flop
behind a clock gate took the new value of the flop before it on the same
edge. Every flop starts from a random value.

The bench holds ``scan_mode`` and ``scan_en`` at 1 and shifts all chains at
once on a 100 MHz ``scan_clk``. At partition level the ``core_clk`` pin also
carries ``scan_clk``, as the top's root mux gives it in the chip. The lane,
core and APB clocks keep running at unrelated periods. It first shifts 8,192
zeros, then a single one, and takes each chain's length from the cycle at
which the one comes out. Each later segment is the longest chain plus 32
cycles long and is listed in the following table.

=========================================  ====================================
Segment                                    Inner chains and own chains
=========================================  ====================================
ones, alternating, random                  all chains alike
inner zeros, ones or alternating           own chains random
own zeros, ones or alternating             inner chains random
random with every reset pin asserted       all chains alike
flush                                      zeros
=========================================  ====================================

The inner chains are the lane chains (0 to 3) of ``cad_port`` and the
partition chains (0 to 31) of ``cad_top``. The own chains are the core chains
(4 to 7) and the top's chains (32 to 35). Because every stage inverts, an
alternating input leaves a 0 in every flop on every second cycle, and a
constant input holds a 0 in every other flop. Each reset pipeline flop
therefore holds a 0, steadily and toggling, while the other group's random
pattern is checked. Every sample from the chain's length on is compared with
the input of that many cycles earlier, inverted by the length's parity. The
driver also counts the flops of each module in the netlist and requires the
lengths of its chains to add up to that count.

3. Results
==========

Every chain passed at both levels, and every flop lies on a chain. The
lengths are listed in the following table, and they equal the flow's
``scan_chain_*_flops`` figures.

=====================  ======  ========  ========================  ======
Chains                 Length  Inverted  Samples compared a chain  Result
=====================  ======  ========  ========================  ======
cad_port 0 to 3        613     yes       32,668                    PASS
cad_port 4 to 6        1,504   no        31,777                    PASS
cad_port 7             1,502   no        31,779                    PASS
cad_top 8P to 8P+3     613     yes       60,707                    PASS
cad_top 8P+4 to 8P+6   1,504   no        59,816                    PASS
cad_top 8P+7           1,502   no        59,818                    PASS
cad_top 32 to 34       4,053   yes       57,267                    PASS
cad_top 35             85      yes       61,235                    PASS
=====================  ======  ========  ========================  ======

The last lines of the top's report were::

    cad_port u_port3: 8466 chain stages, 8466 flops
    cad_top: 12244 chain stages, 12244 flops
    61320 shift cycles
    build 175 s, run 2.7 s
    SCAN PASS

4. Broken link
==============

``tests/cases/scan_bad/make_broken.py`` walks chain 5 from ``scan_in[5]``
and ties the scan input of its middle element (``u_parser.job_q[16]``,
element 752 of 1,504) low. The bench then failed on that chain alone and
``scan-bad`` passed::

    5       0         0         0       0  FAIL no pulse within 8192 cycles
    cad_port: 6962 chain stages, 8466 flops
    SCAN BAD PASS: the bench fails on chain 5 alone

Run on the intact netlist with the same expectation, the driver reported
``SCAN BAD FAIL`` with no failing chain.

5. Run time
===========

In the first top run every functional clock ran at its own rate (1.0 GHz
core, sixteen lane clocks of 390.6 MHz at staggered phases). Each clock edge
cost about as much as a shift cycle, so the top simulated 17 ms a cycle and
would have needed about 17 minutes. All lane pins now share one clock, and
the functional clocks run slower than ``scan_clk``, which still shows a clock
mux left on its functional clock. The figures are listed in the following
table.

=============================  ==================  ==============
Figure                         Before              After
=============================  ==================  ==============
cad_top run, 61,320 cycles     about 17 min        2.7 s
cad_port run, 33,281 cycles    13.1 s              0.4 s
=============================  ==================  ==============

The build takes about 55 s for ``cad_port`` and about five minutes for
``cad_top`` from an empty folder (295 s), or 175 s where the objects of an
earlier build are reused.

6. Not checked
==============

* The final netlists, with clock trees, hold buffers and any repair on the
  scan paths, have not been run.
* The simulation has no delays, so shift hold is left to the timing checks.
  Verilator has two states, so an unknown value appears as a random bit that
  fails the comparison rather than as X.
* Capture with ``scan_en`` at 0 and the register file contents are not
  simulated.
