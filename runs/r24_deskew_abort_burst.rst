===================================================
r24 Deskew mutant 100 and a burst of lane overflows
===================================================

1. Runs
=======

``signoff run signoff/cad_port.toml --only mutants -j 2`` ran on commit
``86d3161`` with the bench as it stood, and ``--only bench,mutants`` ran on
commit ``0590cd5`` with the bench of this record. ``signoff run
signoff/cad_top.toml --only bench`` and ``--only mutants``, and ``--only
coverage`` at both levels, ran on commit ``0590cd5``. The RTL is the same on both commits. The mutant was also
applied by hand to a copy of the RTL, in all four ports and without the
deskew's queue assertion, which sign-off leaves out, and the copy ran the
twelve bench runs.

2. Cause
========

Sign-off prints the survivor as follows::

    survivor 100 (control): rtl/cad_deskew.sv:281: 'count_q == '0' inverted,
    in the logic of u_deskew.abort_fits

A pending abort enters the word queue when no row is in flight and the
queue holds at most four words, or, with a row in flight, only when the
queue is empty. A row in flight beside a pending abort is always the abort
loaded in the cycle before, so a second abort needs an overflow report in
the very cycle of the first load. The mutant admits the abort
behind the one in flight whenever the queue is not empty.

Run r20 (section 4) found that the queue then holds at most five words with
the second abort in flight. That holds for the second abort only. An
overflow report in each following cycle keeps an abort pending, and the
mutant then loads one abort a cycle, each behind the one before, for as long
as the reports last and the parser is stopped. From four queued words the
fifth abort is the ninth entry. Lanes whose clocks lie close together
report in the same cycles and leave cycles without a report, which ends the
chain. With the random phases of the run, lanes 1 and 3 of port 1 did so,
and two of three gap positions missed the case.

Three lanes that overflow together, with clocks a third of a period apart,
give a report in every core cycle. The burst lasts about 12 cycles, from the
first report until the lanes, no longer aligned, have drained far enough for
their write sides to see room. The trace of port 0 below comes from the
overflow run with the mutant applied by hand. The unmodified design loads
the abort at cycle 12919 alone and keeps the second one pending at five
words until the parser runs again.

======  =======  =============  =====  ==========  ===============
Cycle   Pending  Row in flight  Words  Abort load  Reports, 3 to 0
======  =======  =============  =====  ==========  ===============
12918   0        0              4      0           0010
12919   1        0              4      1           0100
12920   1        1              4      1           1000
12921   1        1              5      1           0010
12922   1        1              6      1           1100
12923   1        1              7      1           0010
12924   1        1              8      1           0100
12925   1        1              9      1           1000
12930   1        1              14     1           0000
12931   0        1              15     0           0000
======  =======  =============  =====  ==========  ===============

The fifth abort, written in cycle 12924, overwrites the oldest queued word,
and each later one the next. The 4-bit count wraps to zero in cycle 12932,
so the queue then loses its words and every abort. The parser is left
inside the frame. The 12 bytes of the record before the
six words stay in the output assembly as a partial beat, and the 45 bytes of
the records in the six words never leave.

3. Bench
========

The Bolsover-CAD Copy-Add Decoder Specification requires the four lanes of
a port to carry the same block rate (section 2.7), and a lane that runs
faster overflows with the outcome of section 2.6. That section decodes
every complete record ahead of a lane fault, and section 3.2 drops no
queued word whatever the parser does. Words that the deskew took before the
fault are ahead of it.

The ``overflow`` run now ends with two frames that the bench builds on every
port. Sign-off allows at most twelve bench runs, so the frames join the
existing run. The output is stalled and the frame starts as the stall frames
of ``distances`` do, so the parser stops with full window and skid buffer.
Six words of adds follow, which leave two words in the beat register and
four in the queue, the most at which an abort may enter. After 8 idle rows,
and one more in the second frame, lane 0 sends no block for 48 rows while
lanes 1 to 3 send idles. The run places the clocks of lanes 1 to 3 a third
of a period apart. Each frame must come out exact through its six words,
with its last partial beat, and once the port has relocked,
``PORT_STATUS`` must show ``OVERFLOW`` and not ``IN_FRAME``, with
``ABORT_COUNT`` one higher.

4. Results
==========

The unmodified RTL passes the twelve runs (``tb/run_bench.sh``), all twelve
at ``ROB_DEPTH`` 8 and 24 (``make bench-depths``, workload 777 and 965), and
the ``overflow`` run at seeds 2 to 10. The copy with the mutant fails the
``overflow`` run alone, at depths 8, 12 and 24 and at seeds 1 to 10::

    +test=overflow    FAIL    3.19 s  BENCH FAIL port 2: frame ended 57 bytes
    short after a lane gap behind six words in the deskew (PORT_STATUS 00000403)

At six of the seeds the port ends the frame early instead, with the 12
bytes before the six words as its last beat, so the check of the beats
fails first (seed 4)::

    BENCH FAIL port 2: bench-built frame, 41 bytes to go: expected
    4fb8940d979a7edd6c36b74dd0220587 be ffff, got
    00000000979a7edd6c36b74dd0220587 be 0fff

Sign-off catches the drawn mutant in the same run::

    100,control,caught,test=overflow,"rtl/cad_deskew.sv:281: 'count_q == '0'
    inverted, in the logic of u_deskew.abort_fits"

The counts before and after are listed in the following table. The bars are
26 of 30 and 14 of 20. The top's figures before are those of run r21.

=========  =======  ===========  ===========  ===============  ==========
Level      Draw     Before       After        Survivors after  Time after
=========  =======  ===========  ===========  ===============  ==========
cad_port   all      28 of 30     28 of 30     10, 29           514 s
cad_port   control  19 of 20     20 of 20     none
cad_top    all      29 of 30     29 of 30     10               1,232 s
cad_top    control  17 of 20     17 of 20     90, 93, 100
=========  =======  ===========  ===========  ===============  ==========

Partition survivor 29 is survivor 28 of run r20 under a new number. The
top's survivor 93 sticks the same compare at 0, so a second abort waits one
cycle longer behind the same words. The parser drops it, because the first
abort has closed the frame and no row is taken while an abort is pending,
so the reason of run r20 still holds for it.

``--only bench`` passes at both levels (20 of 20 items in 159 s at
``cad_port``, 33 of 33 in 95 s at ``cad_top``). The ``overflow`` run grows
from 14,070 to 18,690 core cycles, 1.96 s of the 24.9 s that sign-off's
twelve runs take at ``cad_port``. ``--only coverage`` passes at both levels,
as the following table shows.

=========  ======================  ======================  ======
Level      Lines                   Branches                Time
=========  ======================  ======================  ======
cad_port   100 % (705 of 705)      99.68 % (314 of 315)    102 s
cad_top    100 % (1627 of 1627)    99.66 % (592 of 594)    119 s
=========  ======================  ======================  ======

5. Not checked
==============

* The frames check the target output and the port registers, not the AXI
  pins.
* The top's survivor 93 was not applied by hand, and its reason rests on
  the argument above.
