clean-4: the revision's output hold padding and the saturation run's new dwells from one make signoff
=====================================================================================================

clean-4 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit a1a1223 with an empty build folder, not stopped or
restarted. It builds clean-3's design with two changes: the later
revision's ECO hold stage pads the report outputs against the flat check's
reference (record output-hold-1, commit 023eb08), and the bench's
saturation run gives every bank a dwell of one interval (commit f224930).
It renewed runs/signoff.csv.

A first run of the same command, from commit 023eb08, was stopped during
the top's sign-off so that the bench change could go into the same run.
Until then it had given SIGNOFF PASS at acq_bank and passed every check of
the top that had finished.

Timeline
--------

Times are those of the stage outputs and the sign-off reports in the run's
build folder.

=============================================  =============  ===========
step                                           from           took
=============================================  =============  ===========
bank: synthesis to GDS and views               05:14          3 min
bank sign-off, whole (-j 8)                    05:17          18 min
top: synthesis to GDS and views (4 threads)    05:16          14 min
later revision: ECO edit to GDS                05:31          5 min
top sign-off, whole (-j 8)                     05:35          47 min
later revision's sign-off, whole (-j 8)        06:22          47 min
project checks of the base                     06:22          11 min
the revision's own checks                      07:10          2 min
whole run                                      05:14          1 h 58 min
=============================================  =============  ===========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_top (not signed off): 26 passed; open: mutants, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN acq_top-eco (not signed off): 27 passed; open: mutants, rtl; not applicable: lock, antenna, rebuilt, faults, record

The open items are the rows of signoff/pending. The bench catches 25 of 30
mutants at the top and in the revision (clean-3: 24), since the saturation
run now catches the inverted saturation flag clear in bank 4:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2120 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

The sign-off's prover stops at the same $mem_v2 cells as its rtl check
("Cannot find the model for subcircuit $mem_v2"), so none of the five
survivors was tried for equivalence. The rtl check failed with the same two
errors as before (marked tool:), and the routed proofs stand in. The bank's
mutants passed (2 of 2). The lock check had no locked copies to compare
inside the clone; ``signoff lock`` in the working checkout passed. The
record check is not applicable under ``--record``, which wrote the figures
to runs/signoff.csv.

Figures
-------

The bank's and the base top's layouts are the same as clean-3's, byte for
byte (final DEF files), and so are their sign-off figures. The revision's
final DEF is the same as that of record output-hold-1's third trial; its
picture is runs/clean-4-eco.png.

=====================================  ================  ================  ================
figure                                 acq_bank          acq_top           acq_top-eco
=====================================  ================  ================  ================
power on the workload, TT              26.683 mW         225.64 mW         226.11 mW
setup slack, SS                        +20.8 ps          +5.5 ps           +6.4 ps
hold slack, FF                         +6.1 ps           +4.5 ps           +0.9 ps
rpt_ready at 441 ps, setup / hold                                          +8.2 / +0.9 ps
ECO cells added or moved                                                   1,163 of 41,702 (2.79%)
placed cells                           39,334            41,702            42,499
=====================================  ================  ================  ================

Project checks
--------------

The base's checks gave the same results as in clean-3, flat timing
included (setup +5.4 ps at column_search[26], hold +1.9 ps at
rpt_data[90], engine spread 86.6 ps, 57.3 ps within each bank). The
revision's checks (``make eco-checks``):

.. code-block:: text

   PASS eco count: 1163 of 41702 cells added or moved, 2.79% against 3.00%
   PASS pins: 9 sample pins on the north edge west of x = 317.79 um, 271 others where the base has them
   PASS scan acq_top trace: 12228 scan flops on 10 chains, 0 spares with a tied scan input, 0 others off the chains
   equiv-eco-final: the routed revision proved equal to the patched RTL with scan_en at 0 (eqcheck, EQUIVALENT, exit 0)
   PASS flat func slow setup: worst slack 4.7 ps at rpt_data[21] (extracted parasitics, propagated clocks)
   PASS flat func fast hold: worst slack 5.9 ps at g_bank[0].u_bank/u_back.u_noncoherent.power[1]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS flat shift fast hold: worst slack 6.2 ps at g_bank[0].u_bank/u_front.u_wipeoff.lane_wq[4]$_DFF_P_/SI (extracted parasitics, propagated clocks)
   PASS flat func slow engine spread: 86.6 ps within 120 ps over 89590 clock pins
   PASS sample latency rtl test=samples: every bank 983 samples, 5 to 5 cycles
   PASS sample latency top test=samples: every bank 983 samples, 5 to 5 cycles

Every step of ``make signoff`` passed and it ended with status 0. The
revision's flat check, which failed in clean-3 with -1.2 ps of output hold
at rpt_data[92], now passes: the report outputs meet hold there by at least
+6.5 ps, and their worst setup, +4.7 ps at rpt_data[21], is the revision's
worst flat setup path (record output-hold-1). The ECO takes 73 more cells
than in clean-3 (1,090), 2.79% of the 3% limit.

What was not run
----------------

* ``signoff run --release`` was not run. At the top and in the revision
  it cannot pass while signoff/pending holds rows.
* ``make handoff`` is not part of ``make signoff``; it ran in the same
  checkout once the run had ended (2 min 39 s), and the written constraints
  of each level and mode read back alike with every port's slacks in both
  revisions (bank 558 and 552 lines, top 878 and 858, the same counts as
  clean-3).
* The lock check was not applicable inside the clone, as above.
