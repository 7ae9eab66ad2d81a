clean-3: the queues' reset gating from one make signoff in a fresh clone
========================================================================

clean-3 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 1e8d60e with an empty build folder, not stopped or
restarted. It builds release 1.1's design with the queues' reset gating
(commit a63aeaa), the bench whose core_reset run goes on with the
queue_reset run's resets, and the report registers' clock of record
queue-1: both levels and the later revision's ECO to GDS, the sign-off of
all three, and the project's checks. It renewed runs/signoff.csv.

A first run of the same command, from commit 34fca23, failed the top's
sign-off and stopped there. Its design check refused 13 bench runs, where
the sign-off admits 12, so queue_reset now runs inside core_reset
(commit 8c7bec1). Its netlist readers refused the report leaves, whose nets
bore their buffers' names (clock_report_leaf_0), so that power, ir,
gatesim, equiv, structure, crossings and parasitics all failed; the nets
are now named apart (commit 1e8d60e). Every other check of the top passed
in that run, the drc (37 min) and lvs among them.

Timeline
--------

Times are those of the stage stamps and the sign-off reports in the run's
build folder.

=============================================  =============  ===========
step                                           from           took
=============================================  =============  ===========
bank: synthesis to GDS and views               00:36          3 min
bank sign-off, whole (-j 8)                    00:39          17 min
top: synthesis to GDS and views (4 threads)    00:39          13 min
later revision: ECO edit to GDS                00:52          5 min
top sign-off, whole (-j 8)                     00:56          39 min
later revision's sign-off, whole (-j 8)        01:35          41 min
project checks of the base                     01:35          10 min
the revision's own checks                      02:16  2 min
whole run                                      00:36          1 h 42 min
=============================================  =============  ===========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_top (not signed off): 26 passed; open: mutants, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN acq_top-eco (not signed off): 27 passed; open: mutants, rtl; not applicable: lock, antenna, rebuilt, faults, record

The open items are the rows of signoff/pending: the bench catches 24 of 30
mutants at the top and in the revision (the same six survivors as in
clean-2), and the rtl check cannot build its model of the RTL (marked
tool:), where the routed proofs stand in. The lock check had no locked
copies to compare inside the clone; ``signoff lock`` in the working
checkout passed. The record check is not applicable under ``--record``,
which wrote the figures to runs/signoff.csv.

Figures
-------

=====================================  ================  ================  ================
figure                                 acq_bank          acq_top           acq_top-eco
=====================================  ================  ================  ================
power on the workload, TT              26.683 mW         225.639 mW        226.09 mW
  the level's own clock tree           2.202 mW          7.467 mW
  the level's own registers            3.330 mW          3.151 mW
  the level's own combinational        1.536 mW          1.559 mW
  memories and banks                   19.615 mW         213.461 mW
setup slack, SS                        +20.8 ps          +5.5 ps           +6.4 ps
hold slack, FF                         +6.1 ps           +4.5 ps           +0.9 ps
clock latency (sign-off)               180.1 ps          447.4 ps
clock skew (sign-off)                  18.0 ps           45.6 ps
port registers' spread (sign-off)      6.5 ps            13.1 ps
clock slew at the registers, TT        38.8 ps           31.5 ps
static drop, worst rail                0.47% (VSS)       0.57% (VSS)
placed cells                           39,334            41,702            42,391
register bits behind a gate            9,496 of 9,720    10,886 of 12,114
=====================================  ================  ================  ================

The bank's figures equal clean-2's: its logic and flow did not change (its
sources gained only acq_reset_sync's corrected comment). The top's power
rose by 0.68 mW over clean-2, 0.55 mW of it in the clock tree, where the
report chain now has ten buffers and the report leaves drive their
registers from one level.

In the later revision rpt_ready meets its 441 ps budget with +6.9 ps of
setup at SS and +0.9 ps of hold at FF (clean-2: +4.9 ps and +1.0 ps), both
into u_report_pins.rpt_valid, and the sign-off's frozen check finds no
change in the clock tree, ports or outline. Trial 3 of record queue-1 gave
+4.2 ps and +3.8 ps on a layout that differed from this one only in the
report leaf nets' names; here the sign-off counted the hold check from
another register near the mean, and the window of about 9 ps between
setup and hold came out toward setup.

The top's worst setup paths run from the command queue's output registers
into the scheduler's column_search registers (+5.5 ps). Their capture clock
comes about 47 ps ahead of their launch clock at SS, so they carry hold
padding (record queue-1).

Project checks
--------------

The base's checks (``make own-checks gate-bank gate-top gating-bank
gating-top gating-broken record-queue-broken queue-reset-broken
check-latency check-latency-gates equiv-top-final``):

.. code-block:: text

   PASS reset_x: 11 control outputs known over 223 core_clk and 59 hclk samples
   PASS scan acq_top trace: 12098 scan flops on 10 chains, 0 spares with a tied scan input, 0 others off the chains
   PASS flat func slow setup: worst slack 5.4 ps at u_control.u_scheduler.column_search[26]$_DFF_P_/D
   PASS flat func fast hold: worst slack 1.9 ps at rpt_data[90]
   PASS flat func slow engine spread: 86.6 ps within 120 ps over 89460 clock pins
   PASS flat func slow bank spread: 57.3 ps within 60 ps in each bank
   GATING PASS acq_bank, GATING PASS acq_top
   PASS the queue_reset run rejects the unmended queue
   PASS sample latency rtl, bank and top test=samples: every bank 983 samples, 4 to 4 cycles
   gate: 0 findings, 0 not in signoff/pending, 0 other faults        (bank, then top)
   equiv-top-final: the routed top proved equal to the RTL with scan_en at 0 (eqcheck, EQUIVALENT, exit 0)

The revision's checks (``make eco-checks``):

.. code-block:: text

   PASS eco count: 1090 of 41702 cells added or moved, 2.61% against 3.00%
   PASS pins: 9 sample pins on the north edge west of x = 317.79 um, 271 others where the base has them
   PASS scan acq_top trace: 12228 scan flops on 10 chains, every chain shifts through
   equiv-eco-final: the routed revision proved equal to the patched RTL with scan_en at 0 (eqcheck, EQUIVALENT, exit 0)
   PASS flat func slow setup: worst slack 6.3 ps at u_control.u_scheduler.column_search[26]$_DFF_P_/D
   FAIL flat func fast hold: worst slack -1.2 ps at rpt_data[92] (extracted parasitics, propagated clocks)
   PASS flat func slow engine spread: 86.6 ps within 120 ps over 89590 clock pins

make stopped on the flat check, so the revision's remaining checks were run
by hand in the same checkout once the run had ended (``make
check-latency-eco check-latency-eco-gates clock-eco picture-eco``), and
passed:

.. code-block:: text

   PASS sample latency rtl test=samples: every bank 983 samples, 5 to 5 cycles
   PASS sample latency top test=samples: every bank 983 samples, 5 to 5 cycles
   pass: core_clk insertion at slow (ps) 507.1 within 640.0
   pass: core_clk skew at slow (ps) 51.2 within 120.0

The flat check's miss is an output hold path, from the revision's
rpt_data[92] register to its pin with the output's minimum delay of 0.
The flat check counts port budgets from a register near the mean of every
clock pin of the engine, which at FF is a bank register (321.7 ps, late),
while the sign-off counts from one of the top's registers (262.8 ps). The
report registers' clock comes a few ps earlier at FF than in clean-2, where
the same check gave +4.1 ps at rpt_data[46], since the report leaves and
chain of record queue-1 scale nearer as the gated trees do. The sign-off's
slack group passes on the same path, and the revision's ECO does not pad
output paths against the flat check's reference. This check stays failing
and is listed in the README.

What was not run
----------------

* ``signoff run --release`` was not run. At the top and in the revision
  it cannot pass while signoff/pending holds rows.
* ``make handoff`` is not part of ``make signoff``; it ran in the same
  checkout once the run had ended, and the written constraints of each
  level and mode read back alike with every port's slacks (bank 558 and 552
  lines, top 878 and 858, the same counts as clean-2).
* The lock check was not applicable inside the clone, as above.
