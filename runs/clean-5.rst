clean-5: the queue entries' reset and the top placed at 0.45, from one make signoff
==================================================================================

clean-5 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 4c18665 with an empty build folder, not stopped or
restarted. It builds clean-4's design with the queue entries' reset and the
bench's read_reset resets inside the core_reset run (commit e832be8), the
clock trim's fix and the top's placement at a target density of 0.45
(commits 0583e81 and 4c18665, record read-reset-1). The bank's RTL and flow
are unchanged. It renewed runs/signoff.csv.

The run ended with status 2: the project's flat timing of the base failed
(below), so make stopped before the revision's own checks, after the
revision's sign-off had ended. Those checks then ran in the same checkout
with ``make -k`` and the targets that ``make eco-checks`` names, together
with the rest of the base's project checks.

Timeline
--------

Times are those of the stage outputs and the sign-off reports in the run's
build folder.

=============================================  =============  ===========
step                                           from           took
=============================================  =============  ===========
bank: synthesis to GDS and views               10:22          2 min
bank sign-off, whole (-j 8)                    10:24          17 min
top: synthesis to GDS and views (4 threads)    10:24          9 min
later revision: ECO edit to GDS                10:33          6 min
top sign-off, whole (-j 8)                     10:41          36 min
later revision's sign-off, whole (-j 8)        11:17          37 min
project checks of the base                     11:17          stopped at flat timing
whole run                                      10:22          1 h 32 min
the other project checks, make -k              12:33          8 min
=============================================  =============  ===========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_top (not signed off): 26 passed; open: mutants, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN acq_top-eco (not signed off): 27 passed; open: mutants, rtl; not applicable: lock, antenna, rebuilt, faults, record

The open items are the rows of signoff/pending. The mutant draw and its
five survivors are clean-4's (25 of 30 at the top and in the revision), and
the rtl check failed with the same two errors (marked tool:). The bench
group passed on the twelve runs with read_reset inside core_reset (16 of 16
items at both levels), and so did the gate-level runs (24 of 24). The lock
check had no locked copies to compare inside the clone; ``signoff lock``
in the working checkout passed.

Figures
-------

The bank's figures are clean-4's. The pictures are runs/clean-5-top.png
and runs/clean-5-eco.png.

=====================================  ================  ================  ================
figure                                 acq_bank          acq_top           acq_top-eco
=====================================  ================  ================  ================
power on the workload, TT              26.683 mW         225.47 mW         225.89 mW
setup slack, SS                        +20.8 ps          +19.1 ps          +1.3 ps
hold slack, FF                         +6.1 ps           +8.2 ps           +1.7 ps
rpt_ready at 441 ps, setup / hold                                          +1.3 / +1.7 ps
clock latency / skew (sign-off, SS)    180.1 / 18.0 ps   443.0 / 39.1 ps   443.2 / 39.1 ps
clock slew at the registers, TT        38.8 ps           28.0 ps           28.0 ps
static drop, worst rail                0.47%             0.57%             0.57%
ECO cells added or moved                                                   857 of 43,712 (1.96%)
cells synthesized / placed             36,814 / 39,334   32,854 / 43,712   33,260 / 44,359
=====================================  ================  ================  ================

The top's setup slack rose from +5.5 ps (clean-4) to +19.1 ps, now at
u_merge.read_count[2], and its hold from +4.5 ps to +8.2 ps. The revision's
worst paths are both rpt_ready into its report registers, with +1.3 ps of
setup at SS and +1.7 ps of hold at FF (clean-4: +8.2 and +0.9 ps); its ECO
is smaller (857 cells against 1,163).

Project checks
--------------

Every project check passed but the flat timing of both revisions:

.. code-block:: text

   FAIL flat func fast hold: worst slack -14.2 ps at rpt_data[27] (extracted parasitics, propagated clocks)
   FAIL flat shift fast hold: worst slack -14.2 ps at rpt_data[27] (extracted parasitics, propagated clocks)
   PASS flat func slow setup: worst slack 17.1 ps at u_control.u_merge.read_count[2]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS flat func slow engine spread: 71.4 ps within 120 ps over 89460 clock pins
   (the revision)
   FAIL flat func slow setup: worst slack -19.0 ps at u_report_pins.rpt_valid$_DFF_P_/D (extracted parasitics, propagated clocks)
   FAIL flat func fast hold: worst slack -7.4 ps at rpt_data[96] (extracted parasitics, propagated clocks)
   PASS eco count: added and moved 857 of 43712, 1.96% against 3.00%
   PASS pins: 9 sample pins on the north edge west of x = 317.79 um, 271 others where the base has them
   equiv-top-final and equiv-eco-final: EQUIVALENT (exit 0)

The reset and scan checks, the gates on the flow's results, the gating
measures, the record queue's, queue_reset's and read_reset's failing
cases, the sample latency on the RTL and the routed netlists (4 cycles in
the base, 5 in the revision) and the clock reports passed.

The flat check counts the port budgets from a bank register near the
engine-wide mean clock arrival, and the sign-off from the top's register
nearest its mean (443.0 ps at SS here), which the sign-off's hold and setup
meet at every port. In this layout the flow's clock trim found the banks'
registers at 474.4 ps and the top's at 411.4 ps at SS and added two
buffers ahead of the top's tree (clean-4: 453.2 and 447.4 ps, no buffer),
which brought the top's registers to 442.3 ps. The flat check's own
report of rpt_data[27] at FF shows the rest: its reference is
g_bank[4]'s drain_q[765], clocked at 333.4 ps, and the report register
at 267.1 ps. The top's registers span 273.4 to 310.2 ps at FF (mean
289.6 ps; clean-4: 288.4 ps), and g_bank[4]'s registers average 319.4 ps
(clean-4: 301.9 ps), so the banks' registers now stand about 30 ps after
the top's at FF, against 13.5 ps in clean-4. On the path to g_bank[4] a
pad buffer on the banks' trunk, clock_pad4999, drives 81.7 fF ahead of
clock_h_01, which takes 85.5 ps; why the tree stage placed it so was not
traced. Where the base met flat output hold by +1.9 ps in clean-4, its
report registers now stand 66 ps ahead of the flat reference at FF. The revision's ECO pads the report
outputs against the flat reference (record output-hold-1), by 25 ps at
most, which no longer covers its outputs (-7.4 ps), and rpt_ready's setup,
+1.3 ps against the sign-off's reference, misses by 19.0 ps against the
flat one.

What was not run
----------------

* ``signoff run --release`` was not run. At the top and in the revision
  it cannot pass while signoff/pending holds rows.
* ``make handoff`` was not run on this build.
* No layout change for the flat misses was tried. Of the placement trials
  of record read-reset-1, the revision's ECO on the 0.50 and 0.55 layouts
  gave rpt_ready +6.4 / +1.4 ps and +1.9 / +3.6 ps of setup and hold in
  the flow's timing on the sign-off's extraction (0.45: +0.1 / +1.5 ps);
  their flat timing was not run.
