queue-1: the queues' reset gating, its test, and the report registers' clock
============================================================================

queue-1 is the RTL change that gates each queue half's room, data and
pointer moves by its own reset (commit a63aeaa), the bench run that shows
the fault it mends, and three layout trials of the top and the later
revision on the new netlist. The bank's RTL is unchanged. The trials ran
with the bank and the top rebuilt from an empty build folder, each later
trial from a copy of the one before it, and were judged on the flow's
timing on the sign-off's extraction and on the sign-off's slack group.

The fault
---------

A write that waited for room behind a full command queue could complete
OKAY at the third hclk edge after core_rst_n fell and be lost. write_ready
was write_active and not full, and write_active is a register that clears
one edge after the half's synchronized reset falls. In the cycle between the
second and third edge the slave already saw the reset, but a read pointer
arriving then raised write_ready, and the push went into a half whose
pointer is cleared as it leaves reset. The read half had the same lag on
its pointer. write_ready, the read half's stored term and its read_valid
output are now gated by the half's own reset.

The bench's new run, queue_reset, drops core_rst_n 24 times at swept phases
around the hclk edge at which the queue's room comes back:

==========================  =================================================
queue                       queue_reset, seeds 1 to 8
==========================  =================================================
before the change           BENCH FAIL with every seed, 7 to 14 of 24 resets
                            lost, the first at reset 1 to 3 (seed 1: "CTX_A[2]
                            write waiting at core reset 3 ended OKAY at hclk
                            edge 3 after core_rst_n fell, before the queues
                            returned", then CTX_A[2] reads 00000000)
after the change            BENCH PASS with every seed, 15 to 19 writes still
                            waiting at the slave's second edge in each run;
                            the later revision's RTL passes too
==========================  =================================================

make queue-reset-broken keeps the first row as a project check, on the queue
from before the change in tests/cases/queue_reset.

Layout trials
-------------

======  ================================  ===================  ====================  ======================
trial   flow                              top, setup / hold    revision rpt_ready,   revision, sign-off
                                          (flow, ps)           setup / hold (flow)   slack group
======  ================================  ===================  ====================  ======================
1       as committed before (60 um        +34.9 / +7.9         +3.6 / -1.5 ps        46 of 48: hold -2.9 ps
        report chain, the tree                                                       at FF, setup +3.7 ps
        builder's leaves)
2       report leaves straight on the     +6.0 / +8.4          +2.7 / +1.1 ps        not run
        report root
3       and a report chain buffer every   +5.4 / +4.6          +7.6 / +1.6 ps        48 of 48: setup +4.2
        30 um                                                                        ps, hold +3.8 ps
======  ================================  ===================  ====================  ======================

In trial 1 the revision's hold repair stopped at -1.6 ps on rpt_ready into
its rpt_valid register ("Unable to repair all hold violations"), since each
further buffer cost more setup than the path had. The sign-off's paths show
why. The port budgets count from a register near the mean arrival, behind a
clock gate (entry_epoch, ld_index and setup registers of the control unit),
and the rpt_valid register's clock reached it 51.5 ps before that register
at SS and 51.4 ps after it at FF, derates included. From the hub the report
path was five BUFx12f 60 um apart, the report root and the tree builder's
three levels of lightly loaded buffers: about 1.4 times slower at SS than
at FF, where the reference register's tree of loaded cells and gates is
about 1.8 times slower. Each 60 um stage held about 10 ps of wire delay.

Trial 2 builds the report leaves by hand, each on a run of up to 8
registers of the columns, straight on the report root, which removed two
levels of the report tree. Trial 3 also halves the report chain's pitch.
The chain then has ten buffers, is moved up to the hub's own net and takes
one pad. The revision's path in the sign-off's reports of trial 3:

::

    FF hold:   reference register clock 263.1 ps, rpt_valid clock 302.8 ps,
               data 56.3 ps after the budget, slack +3.8 ps
    SS setup:  reference register clock 479.7 ps, rpt_valid clock 415.3 ps,
               slack +4.2 ps

The top's setup slack in the flow moved from +34.9 ps to +5.4 ps between
trials 1 and 3, on paths from the command queue's output registers into the
scheduler's column_search registers that the trials did not touch. Those
paths carry hold padding, because their capture registers sit about 47 ps
ahead of their launch registers at SS, and they vary with the placement;
trial 2 gave +6.0 ps on the same paths.

What was not checked
--------------------

The trials ran the sign-off's slack group only, on the revision. The whole
sign-off of the chosen flow is record clean-3. The sign-off's rtl check was
run again on the top of trial 1 with the sign-off's version 1.6d and failed
with the same two errors as before (signoff/pending). The sign-off's
mutants on the bench with queue_reset caught 24 of 30, the same six
survivors as before.
