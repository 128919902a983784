===========================================
r01 First synthesis and the choice of depth
===========================================

Run
===

``make synth-port`` at commit ``d2c56df``, Yosys with ``read_slang``, SS
libraries, clock gates inferred, flops mapped to cells that have a scan twin.
The cells of each unit, from ``build/cad_port/reports/synth_cells.json``, are
listed in the following table.

===============  ======  ======
Unit             Copies  Cells
===============  ======  ======
cad_parser       1       8,482
cad_rob          1       8,056
cad_lane_rx      4       7,718
cad_window       1       7,398
cad_deskew       1       4,087
cad_port_regs    1       762
cad_clk_mux      4       12
Total                    36,515
===============  ======  ======

Of these, 33,256 are logic cells (buffers and ties aside). SLVT is 6.9%.

Depth
=====

The ROB was 10,435 cells at a depth of 16 in an earlier synthesis of the
same units, and 8,056 at 12. A hit holds its entry 10 cycles, so depths from
10 up sustain one entry per cycle, and the range allowed for the choice is 12
to 24. A depth of 12 comes nearest the estimate of 26,000 cells, so
``ROB_DEPTH`` is 12.

Cause of the overrun
====================

At the nearest depth the partition is still 10,500 cells (40%) over its
estimate. The function sets it: each lane holds 836 flops (capture register,
8 x 66 buffer, read register and two hold stages that let a lane reset discard
a disturbed block), the parser's 32-byte window with its placement and shift
network takes about 4,000 cells, and the window's short-distance pattern
logic about 3,500. No function was cut and nothing was added to reach a size.
The partition stays well inside its ceiling of 52,000.

Later run
=========

The CI run of commit ``3335313`` (r08, 8 threads) synthesized 36,582 cells
after the deskew change and placed the partition with +58.0 ps of setup
slack, 51.7% utilization and 2.2% SLVT.
