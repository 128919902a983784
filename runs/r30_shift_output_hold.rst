==============================================
r30 Output hold in shift across the hierarchy
==============================================

1. Run
======

After release 1.0 (run r29, commit ``8453289``), only the top's final stage
changed: ``make final-top NUM_CORES=8`` at commit ``0e27af0`` ran it again
in the build folder of runs r28 and r29 (17.2 minutes). The partition
and the top up to ``7_2_route`` were not built again. The stage was first
run in a scratch folder (``FLOW_OUT``) on a copy of the top's
``7_2_route``, and the flat readings below were taken there too, with the
flow's extraction standing in for sign-off's.

2. Cause
========

Run r29's own flat timing failed one reading: output hold in shift at FF,
-8.0 ps at ``apb_prdata[22]`` (TNS -22.6 ps), where sign-off's reading of
the top passed the same path by 3.3 ps::

    u_regs.apb_prdata[22]/CLK      157.3 ps  (scan_clk through the APB root)
    7 hold buffers, output buffer   360.6 ps  at apb_prdata[22]
    required, sign-off             357.3 ps  the top's mean scan_clk arrival
                                              (u_tgt_out...queue_q[0][83]/CLK)
    slack, sign-off                  +3.3 ps
    slack, flat                      -8.0 ps

The shift budgets count from the mean ``scan_clk`` arrival at the
registers (the constraints' ``at_mean_arrival``). The top's sign-off
reads the partitions as views and takes the mean over the top's own
registers; read flat, the mean takes in the partitions' flops too and comes
11.3 ps later at FF. The APB registers take ``scan_clk`` at about 157 ps
at FF, well before the core's, so their outputs change early against
either mean.

3. Fix
======

The top's final stage runs ``flow/cad_top/flop_trim.tcl`` once in each mode
(``flow/cad_top/trim.sh``): the functional session as in run r29, then a
shift session in which output ports keep 14 ps of hold (the 11.3 ps above,
and the stage's 2 ps, rounded up) and registers 2 ps. A miss takes the
first cell of its path not yet tried: the launching flop, then the data
cells from the start. The shift session cannot time the functional mode, so
the functional session writes the setup slack of every flop and of the data
cells in the output ports' cones, and the shift session slows only a cell
with 50 ps of functional setup left.

==========================================  ==================  ==================
Final stage (flow, SS and FF)               r29                 r30
==========================================  ==================  ==================
Functional session: swaps, hold after       12 flops, +1.9 ps   12 flops and 1
                                                                input buffer,
                                                                +2.2 ps
Slew swaps                                  1                   1
Shift session: swaps                        --                  14 (12 APB flops,
                                                                2 buffers on
                                                                their paths)
Shift output hold, worst                    +3.3 ps             at least 14 ps
Setup at SS, functional                     +3.1 ps             +3.1 ps
==========================================  ==================  ==================

Flat readings on the scratch copy (own script with the flow's extraction of
the top, the partition's sign-off export):

==========================================  ==================  ==================
Flat reading (own script)                   r29 (sign-off)      r30 (scratch)
==========================================  ==================  ==================
Hold, shift, FF                             -8.0 ps at          +1.9 ps at
                                            ``apb_prdata[22]``  ``apb_prdata[26]``
Setup and hold, shift, SS                   pass                pass (+27.1 ps
                                                                hold)
Hold, functional, FF                        +1.5 ps             +1.5 ps
==========================================  ==================  ==================

4. Sign-off and own scripts at ``0e27af0``
==========================================

``signoff run signoff/cad_top.toml --record -j 8`` in a clean clone of
commit ``0e27af0`` with the build folder linked in, beside the partition's
sign-off run of run r29 (the partition did not change):

SIGNOFF OPEN, 27 checks passed (the record run does not count its own
``record`` check), open ``electrical`` (``port_buffers``) and
``constrained`` (the lane chains), both on their rows of
``signoff/pending``:

=========================================  ==================  ==================
Top sign-off                               r29 (``8453289``)   r30 (``0e27af0``)
=========================================  ==================  ==================
Setup at SS, functional                    +3.1 ps             +3.1 ps
Hold at FF, functional                     +1.9 ps             +2.2 ps
Hold at FF, shift                          +2.2 ps             +2.2 ps
Static IR drop                             1.33%               1.33%
Power                                      225.08 mW           225.08 mW
Clock slew                                 49.7 ps             49.7 ps
Verdict                                    OPEN                OPEN
=========================================  ==================  ==================

``make -k own-scripts`` and ``make scan-port scan-top`` in the same clone,
on that run's netlists and extraction, all pass:

==========================================  ==================  ==================
Own script                                  r29                 r30
==========================================  ==================  ==================
Flat setup, functional, SS                  +3.1 ps             +3.1 ps
Flat hold, functional, FF                   +1.5 ps             +1.5 ps
Flat setup and hold, shift, SS              pass                pass (+27.1 ps
                                                                hold)
Flat hold, shift, FF                        -8.0 ps at          +1.9 ps at
                                            ``apb_prdata[22]``  ``apb_prdata[26]``
``core_clk`` insertion, skew at SS          572.0, 70.9 ps      572.0, 70.9 ps
``core_clk`` insertion, skew at FF          408.1, 65.4 ps      408.1, 65.4 ps
Gray crossings, SLVT share                  pass (6.4%, 9.9%)   pass (6.4%, 9.9%)
Utilization (partition), channels           59.5%, 8.0 um       59.5%, 8.0 um
Scan structure and shift exceptions         pass                pass
Port buffers                                pass                pass
Shift simulation of the final netlists      pass                pass (8 and 36
                                                                chains)
==========================================  ==================  ==================

5. Open
=======

The two sign-off items of release 1.0 stay open, each in
``signoff/pending``: the partitions' lane chains in shift at the top, and
the ``port_buffers`` check (a ``tool:`` row). The trunk's first segment on
M3 and the trim stage's own closing report stay listed as in run r29.
