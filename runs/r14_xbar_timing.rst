=========================================
r14 Request stage issue path at 1 GHz
=========================================

1. Run
======

``cad_top`` was synthesized with ``flow/lib/synth.tcl`` into a folder of its
own, at commit ``b6df0ea`` before the change and at ``5e7a2a1`` after it,
and each netlist was timed without placement in OpenSTA at SS with
``constraints/cad_top/func.sdc`` and ideal clocks. The placed figures come
from ``flow/cad_top/floorplan.tcl`` and copies of the global placement and
placement stages, in which the check on unconstrained endpoints is reported
and not enforced, because the partition has no timing view yet. The placed
figures before the change are those of the first trial placement of the
top, which ran on the same RTL with 4 threads and the flow's setup margin of
0 ps. After the change, placement ran with 2 threads and setup repair with a
margin of 100 ps, so that the slack left after repair shows what the paths
can reach.

2. Cause
========

Every failing endpoint of the first trial placement lay in the request
stage or the tag stage behind it. The worst path ran from ``queue_count``
through the empty test, the eight-place head multiplexer, the two 34-bit
line compares for reuse and follow, the request conditions, the serial grant
over four ports with its bank and tag-copy conflicts, and the pop back into
``queue_count``, about 40 cell levels. The tag macros' address and enable,
the tag stage registers and the gates of the queue places and of the lead
line hung on the same grant. The placed report gave these lines::

    u_req_xbar.queue_count[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  933.62 1240.63 -307.01 (VIOLATED)
    u_tags.g_copy[0].g_way[0].u_tag.u_macro/addr_in[0] (fakeram7_256x32)  920.00 1218.81 -298.81 (VIOLATED)

3. Fix
======

The candidate of each port, which is the queue head or the top request
while the queue is empty, is held in a register of its own (``cand_entry``).
It is loaded one cycle ahead from the partition's request pins, the second
queue place, the rejected request or the top register. Registered flags for
a queue with one and with two or more entries replace the compares on the
count. The reuse and follow compares are made in the cycle before, against
every line that the next candidate and the next lead line can be, and are
registered (``reuse_match`` and ``lead_match``).

The grant of each port is looked up in a table over the requests of the
other three ports. The table is built from registered values only (the
compares, the candidates' banks and the priority). Only the requests arrive
late, because they depend on the waiting fill beat and on a tag write from
the miss table. They are formed for a free and for a busy tag copy, and the
tag write picks one grant at the end. The next candidate, the next compare
results, the write place and the count are formed for a granted and for an
idle port, and the grant picks one of each. The top request is written into
its queue place even when it issues at once, which keeps the grant off the
gate enables of the places. That place then lies beyond the tail.

In the tag stage, a way matches when its tag bits equal the request's, its
valid bit is set and its parity bit differs from the parity of the request's
own tag. This is the parity check of the entry, restated for a matching tag,
and it leaves the 28-bit parity tree of the macro output out of the hit path.
The macro address is an AND-OR of the write, walk and two lookup sources,
which never meet.

Each early form is compared with its direct form by an immediate assertion
that the testbench runs: the grant with the serial grant, the candidate with
the queue head, the flags with the count, both compare registers with their
compares, the lookup grant, the way match with the checked entry and the
macro address with its selected source. No behaviour at the pins changes.

4. Results
==========

The worst setup slack of each endpoint group is listed in the following
table, in ps. The placed figures after the change stop near 100 ps because
repair ends at its margin.

==========================================  =========  =========  =========  =========
Endpoint group                              Unplaced   Unplaced   Placed     Placed
                                            before     after      before     after
==========================================  =========  =========  =========  =========
Queue count and its flags                   -327.5     +65.7      -307.0     +113.7
Queue write places                          -315.9     +6.2       -295.8     +99.9
Queue read places                           -262.1     +44.5      -239.5     +102.9
Gate enables of the queue places            -336.8     +491.9     -273.2     +236.7
Lead age and lead line gates                -236.5     +113.2     -236.8     +153.2
Candidate register                          none       +45.5      none       +100.7
Compare registers                           none       +48.5      none       +100.3
Tag macro address and enable                -408.2     +16.9      -298.8     +110.3
Tag stage (set, lookup, valid, follow)      -280.7     +38.0      -236.9     +101.7
Hit stage (hit and way)                     +322.9     +364.5     -81.4      +120.3
==========================================  =========  =========  =========  =========

The figures of the whole top are listed in the next table.

==========================================  =============  =============
Figure                                      Before         After
==========================================  =============  =============
Setup WNS before setup repair (ps)          -554.5         -68.6
Setup WNS after placement (ps)              -307.0         +99.0
Setup TNS after placement (ns)              -45.9          0.0
Failing endpoints after placement           193            0
Placed cells                                43,041         44,550
Synthesized cells                           38,791         41,886
Logic cells, buffers and ties aside         35,821         38,318
Cells of ``cad_req_xbar``                   9,404          12,407
Cells of ``cad_tags``                       4,740          4,924
==========================================  =============  =============

After the change the worst placed endpoint of the top lies in the miss table
(``decide_victim``, +99.0 ps), and the request and tag stages have at least
+99.9 ps.

The unplaced figures are worse than the placed ones, because synthesis
leaves the nets of large fanout on small buffers, which placement resizes.
After the change the worst unplaced paths start in the miss table, at the
read pointer of the fill FIFO (the waiting fill beat) and at the tag write,
and reach the request stage at about 340 ps. The request stage adds about
620 ps in the synthesized netlist. The slack of +300 ps without placement
that was aimed for was not reached, and placement leaves about 100 ps on
these paths. The request stage grew by 3,003 cells, most of them in the
seven 34-bit compares of each port and the candidate registers.

5. Checks
=========

``tb/run_bench.sh`` passed all twelve runs at ``5e7a2a1`` with
``hit_beats_per_kcycle`` 967. ``signoff run --only lock,design,bench``
passed (the bench with 33 of 33 items). The size check could not run,
because the shared build held no SS Liberty of ``cad_port`` at the time::

    ERROR size         0 of 1 items passed, 4 s
            error run: corner SS: there is no file build/cad_port/cad_port_SS.lib

``flow/lib/cells.py`` counted 38,318 logic cells instead, against the bar of
42,000. ``signoff run --only mutants`` at ``5e7a2a1`` passed both draws, 27
of 30 over all modules and 16 of 20 in control logic, with the testbench as
it stood then. The four mutants drawn in the request and tag stages were
all caught.

In a copy of the RTL, three changes were each seen to fail an assertion in
the bench: a grant table without the tag-copy conflict of the first two
ports, a parity test of the wrong sense and a macro address without the
write and walk source. The old and the new request stage were also run side by side
on the same random inputs for six runs of 300,000 cycles, with every output
equal in every cycle. The same comparison found 5,601 differing cycles in
20,000 with the grant table fault. This comparison and a Yosys proof of the
restated parity check are not kept in the repository.

Not checked: hold, timing with clock trees or routing, and the extra power of
the place writes for requests that issue at once from the top register.
