output-hold-1: the later revision's report outputs against the flat check's reference
=====================================================================================

output-hold-1 mends the one project check that failed in run clean-3: the
later revision's flat timing (``make check-flat-eco``) missed output hold
at FF by 1.2 ps at rpt_data[92]. Three trials of the revision's ECO hold
stage ran on a copy of clean-3's build folder, the bank's and the base
top's databases unchanged; the third was signed off whole and timed flat.

The cause
---------

Both the sign-off and the flat check read the same constraints, whose port
budgets count from the register nearest the mean clock arrival. At the
sign-off the banks are timed through their views, so that register is one
of the top's own; the flat check times the banks' 88,000 registers as well,
and its register is a bank register near the engine-wide mean. A probe
session of the flat check on clean-3's sign-off netlists and extraction,
with the output budgets set once against the sign-off's own register
(u_control.u_scheduler.context_b[42] at FF, u_control.u_merge.entry_peak[800]
at SS), gave:

=====================  ======================  ======================
report outputs         sign-off's reference    flat check's reference
=====================  ======================  ======================
worst hold, FF         +20.2 ps rpt_data[92]   -1.2 ps rpt_data[92]
worst setup, SS        +23.9 ps rpt_valid      +17.8 ps rpt_valid
=====================  ======================  ======================

The difference is the same at every output: 21.4 ps at FF and 6.0 ps at
SS. Five outputs missed hold in the flat check and 24 more met it by less
than 2 ps; the fifteen with the least hold had 37 to 46 ps of setup there.

Trials
------

Each trial adds one hold repair to the ECO's hold stage (flow/eco/hold.tcl):
the report outputs' minimum output delay is set eco_output_hold_extra
later, against the register that the stage itself picks, the hold repair
runs, and the constraints and the extraction are read again.

======  ==========================  ============  ==========  ===================  ================
trial   repair                      ends missing  buffers     outputs after, in    ECO cells added
                                                              the stage            or moved
======  ==========================  ============  ==========  ===================  ================
1       24 ps later, margin 0,      not kept      126         setup +6.3 ps,       1,206 (2.89%)
        6 ps past                                             hold +5.6 ps
2       25 ps later, margin 0,      48            126         setup +6.3 ps,       1,204 (2.89%)
        2 ps past                                             hold +4.6 ps
3       25 ps later, margin just    48            101         setup +11.6 ps,      1,163 (2.79%)
        under 0, 2 ps past                                    hold +4.0 ps
======  ==========================  ============  ==========  ===================  ================

At a margin of 0 the repair also pads every end that meets hold narrowly
(its own note: "endpoints meet hold too narrowly for coupling and
variation"), here nearly every report output, which cost 19 ps of their
setup at SS. A margin just under zero leaves that out. In the stage the
outputs' setup is against its own register at SS and their hold against
the later reference at FF. Trial 3 is the committed flow (commit 023eb08).

Trial 3, signed off
-------------------

``signoff run signoff/acq_top-eco.toml -j 8`` on trial 3's build:

.. code-block:: text

   SIGNOFF OPEN acq_top-eco (not signed off): 29 passed; open: mutants, rtl; not applicable: antenna, rebuilt, faults
   figures: ... power_mw=226.11 ... setup_slack_ns=0.006405 hold_slack_ns=0.000876 ...

The open items are the two rows of signoff/pending, unchanged. The
revision's own checks on the same build, run by hand:
``make check-flat-eco`` passed every item (func: setup +4.7 ps at
rpt_data[21] at SS, hold +5.9 ps at a bank register at FF; shift: setup
+156.6 ps, hold +6.2 ps), as did the ECO count (1,163 of 41,702, 2.79%),
the pin check, the scan shift of all chains, the routed proof
(EQUIVALENT), and the sample latency on the patched RTL and on the routed
netlist (5 cycles at every bank).

The same probe on trial 3's sign-off extraction, against the sign-off's
registers of that run (u_report_out.storage[2][63] at FF,
u_control.u_merge.entry_epoch[946] at SS):

=====================  ======================  ======================
report outputs         sign-off's reference    flat check's reference
=====================  ======================  ======================
worst hold, FF         +28.0 ps rpt_data[71]   +6.5 ps rpt_data[71]
worst setup, SS        +12.2 ps rpt_data[21]   +4.7 ps rpt_data[21]
=====================  ======================  ======================

The cost is setup at SS: a padded output's hold buffer (BUFx2) takes about
10 ps at FF and 27 ps at SS, and the smaller delay cells are kept out of
the repairs (flow/common/platform.tcl). rpt_data[21], which met hold by
6.5 ps in the flat check of clean-3, was padded too, since the stage's own
reference register differs from the sign-off's; its setup in the flat
check went from +27.4 ps to +4.7 ps.

What was not checked
--------------------

The base top's flat timing is unchanged by this stage; it met output hold
by +1.9 ps at rpt_data[90] in clean-3. The whole sign-off of all three
levels from a fresh clone of the committed flow is record clean-4.
