=======================================
r03 and r04 Top synthesis and floorplan
=======================================

Run
===

``make synth-top`` and ``make floorplan-check-top`` at commit ``d2c56df``,
with ``cad_port`` as a black box. The cells of each unit of the top are
listed in the following table (from an earlier synthesis of the same units).

==============  =======
Unit            Cells
==============  =======
cad_miss        12,431
cad_req_xbar    10,452
cad_tgt_out     10,178
cad_tags        4,936
cad_ret_xbar    3,953
cad_banks       3,061
cad_regs        1,749
cad_clk_rst     49
==============  =======

The total at ``d2c56df`` is 47,025 cells, 43,358 of them logic cells, with
7.9% SLVT.

Diagnosis
=========

The top's estimate was 14,000 cells and its ceiling is 28,000. The plan
already moved its estimate toward 19,000 for the east buffers. The miss
table (16 entries, four waiters each, an eight-beat fill FIFO of 128-bit
beats), the eight-deep request queues of the four ports and the six-beat east
buffers of 144 bits hold most of the flops. The synthesized top is 1.55 times
its ceiling, over the sign-off bar of 1.5. It is listed as open. Sizing the
request queue to the credit loop and storing a waiter as a beat index rather
than a full address are the first places to look.

Floorplan
=========

The die is 461.052 x 230.526 um with the four partitions in a row 2 um below
the north edge, 8.00 um channels, a south region of 122.7 um (at least 122),
the eight banks in mirrored pairs around 12 um channels, and the tag copies
west and east of the bank row. Every rule of the floorplan check passed.
