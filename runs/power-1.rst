power-1: where release 1.0's power goes
=========================================

Release 1.0 reads 49.1 mW a bank and 426.8 mW at the top on the bench's
workload, at TT and 678 ps. Release 1.1 is held to goals of 30.0 mW a bank
and 260.0 mW at the top, so we need the figure broken down before we touch
the RTL. This record is the baseline that later power figures are compared
with.

How it was made
---------------

A checkout of commit d8ca91a, the landing of release 1.0, was built from an
empty build folder with the project's make rules (bank and top to GDS, 4
threads, about 35 minutes), and the sign-off's power group alone was run on
each level::

    signoff run signoff/acq_bank.toml -j 4 --only power
    signoff run signoff/acq_top.toml -j 4 --only power

Both run the bench's workload (``+test=workload``) on the routed netlist
with its parasitics. The bank read 49.133 mW, the same as run clean-1, the
build of release 1.0, to the last digit, so the rebuild stands for the
release. The top's own figure is 33.704 mW. In a whole sign-off the top's
power adds each bank copy's own run, so release 1.0's 426.8 mW is
33.7 + 8 x 49.1 mW.

``scripts/power_breakdown.py`` sums the sign-off's per-instance table
(power/instances.tsv of each run) by group and by unit. Its clock tree,
register and combinational sums equal the sign-off's own clock, sequential
and combinational figures at both levels, and it fails if the groups do not
add up to the sign-off's total.

By group
--------

========================================  =========  =========
group                                     acq_bank   acq_top
========================================  =========  =========
memories, from their Liberty view         24.631     (in banks)
memories, analysis power of the limits    16.500     (in banks)
clock tree (buffers and clock gates)      2.408      10.175
registers                                 4.014      21.905
combinational logic                       1.580      1.624
level's own total                         49.133     33.704
with eight banks                                     426.768
========================================  =========  =========

The analysis power is the 3 mW for each of the five 256x128 macros and
1.5 mW for the context macro that the specification gives for the drop
analysis. The sign-off adds it as it stands, whatever the design does, so
16.5 mW of every bank and 132 mW of the top's total is the part that no
design change moves. With it, the top's goal leaves 128 mW for the eight
banks' own logic and memories and the top's logic together.

Memories
--------

Each macro takes about 4.1 mW from its view, whether or not it is used,
because its clock pin sees every edge and the view charges each one. The
memory enables (ce_in) are high in a small share of the workload's cycles,
from the activity that the same run recorded:

====================  ===========  ==========
memory                power (mW)   enable
====================  ===========  ==========
coherent I            4.113        18.0%
coherent Q            4.114        18.0%
noncoherent A         4.100        8.3%
noncoherent B         4.102        8.3%
code                  4.097        0.6%
context               4.106        4.3%
====================  ===========  ==========

With each macro clocked only when enabled, the six memories would draw
about 2.4 mW instead of 24.6 mW, and a bank about 27 mW.

Registers by unit
-----------------

In the bank, registers take 4.0 mW. The lane groups (eight, 0.18 mW each)
and the drain and accumulator pipelines are gated already; the record
queue (0.34 mW, its spare entry 0.17 mW) runs free.

=============================  ==========
bank unit                      mW
=============================  ==========
lane groups (8)                1.459
u_back.u_coherent              0.453
u_back.u_drain                 0.452
u_back.u_noncoherent           0.403
u_back.u_record_queue          0.337
u_front.u_segment_buffer       0.220
u_back.u_peak_detector         0.108
u_front.u_load_port            0.106
others                         0.476
=============================  ==========

At the top every register runs free, and the control unit's tables take
nearly all of it:

=============================  ==========
top unit                       mW
=============================  ==========
u_control.u_merge              9.951
u_control.u_scheduler          9.641
u_report_out                   1.184
u_sample_intake                0.538
u_command_queue                0.296
u_reply_queue                  0.178
others                         0.117
=============================  ==========

The top's clock tree (10.2 mW) drives 12,114 free registers every cycle, so
gating the tables saves on the tree as well as in the registers.

What was not covered
--------------------

The memories have a typical view only, so their figures are estimates, as
the sign-off notes. The activity comes from a run without cell delays, so
glitch power is left out. The later revision was not rebuilt for this
record; its release 1.0 figure is 427.4 mW (run clean-1).
