===============================
r05 to r07 The system testbench
===============================

Runs
====

``tb/run_bench.sh`` on commit ``89f7135`` built the bench in Verilator 5 and
ran the twelve runs of ``tb/bench_runs.txt``. ``signoff run
signoff/cad_port.toml --only lock,design,bench,mutants`` ran them again on the
same commit, and ``make bench-depths`` ran them at ``ROB_DEPTH`` 8 and 24.

Before and after
================

The first complete bench failed eight of twelve runs and took 94 s of
simulation. A later build with corrected memory models failed four runs in
261 s. Each build took about 16 minutes. Three causes were found and fixed. The
kit models of the fake memories OR their write data into the word, so every
refilled line read wrong; the bench and sign-off now use plain-write models.
The deskew popped a row only with room for four words, so idle rows filled the
lane buffers during a stall; rows without data are now taken at once. The
window chose its pattern bytes through a constant function in a select index,
which Verilator ran at simulation time; the positions are now localparams.
The figures before and after are listed in the following table.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Runs passing               4 of 12       12 of 12
Simulation time            94 to 261 s   20.5 s
Generated C++              1.87 GB       14 MB
Build time                 16 min        50 s
``hit_beats_per_kcycle``   967           967
=========================  ============  ============

Depths
======

At ``ROB_DEPTH`` 24 every run passes and the workload gives 966. At 8 the
workload gives 774, close to the 788 of the unit bench at that depth, and the
random run fails with ``PORT_STATUS 0x400`` (OVERFLOW) on port 3. The cause
is not yet known: either the bench paces too fast for the lower entry rate at
that depth, or the port absorbs less. It is listed as open.

Mutants
=======

The mutants check passed at ``cad_port``. Five survivors were noted, among
them the zeroing of an AXI error beat in the ROB, which the bench cannot see
because its slave answers an error beat with zero data. Each needs a better
test.
