clean-2: release 1.1 from one make signoff in a fresh clone
============================================================

clean-2 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit d102601 with an empty build folder, not stopped or
restarted. It builds release 1.1's RTL (the freeze of doc/plan.rst, with
the record queue's assertion armed from the first reset) with the flow of
record gating-3: both levels and the later revision's ECO to GDS, the
sign-off of all three, and the project's checks. It renewed
runs/signoff.csv.

A first run of the same command, from commit 1990d9b, was stopped in its
top sign-off: the top's gate-level runs all stopped on the record queue's
assertion in their first cycles, and the rtl check could not build its own
model of the RTL. The assertion was mended (commit d102601, doc/plan.rst
RTL freeze), the rtl check stands in signoff/pending with the routed proof
in its place, and the run was started again from scratch.

Timeline
--------

Times are those of the stage stamps and the sign-off reports in the run's
build folder.

=============================================  =============  ===========
step                                           from           took
=============================================  =============  ===========
bank: synthesis to GDS and views               22:50          3 min
bank sign-off, whole (-j 8)                    22:53          15 min
top: synthesis to GDS and views (4 threads)    22:53          15 min
later revision: ECO edit to GDS                23:08          6 min
top sign-off, whole (-j 8)                     23:08          39 min
later revision's sign-off, whole (-j 8)        23:47          39 min
project checks of the base                     23:47          8 min
the revision's own checks                      00:26          2 min
whole run                                      22:50          1 h 38 min
=============================================  =============  ===========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_top (not signed off): 26 passed; open: mutants, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN acq_top-eco (not signed off): 27 passed; open: mutants, rtl; not applicable: lock, antenna, rebuilt, faults, record

The open items are the rows of signoff/pending: the locked bench of
release 1.0 catches 24 of 30 mutants at the top and in the revision
(the same six survivors), and the rtl check cannot build its model of the
RTL (marked tool:), where the routed proofs stand in. The lock check had
no locked copies to compare inside the clone; ``signoff lock`` in the
working checkout passed (0 of 9 locked files missing or changed). The
record check is not applicable under ``--record``, which wrote the figures
to runs/signoff.csv.

Figures
-------

=====================================  ================  ================  ================
figure                                 acq_bank          acq_top           acq_top-eco
=====================================  ================  ================  ================
power on the workload, TT              26.683 mW         224.962 mW        225.401 mW
  the level's own clock tree           2.202 mW          6.918 mW
  the level's own registers            3.330 mW          3.092 mW
  the level's own combinational        1.536 mW          1.491 mW
  memories and banks                   19.615 mW         213.461 mW
setup slack, SS                        +20.8 ps          +6.7 ps           +4.9 ps
hold slack, FF                         +6.1 ps           +2.7 ps           +1.0 ps
clock latency (sign-off)               180.1 ps          429.5 ps
clock skew (sign-off)                  18.0 ps           56.0 ps
port registers' spread (sign-off)      6.5 ps            16.6 ps
clock slew at the registers, TT        38.8 ps           36.9 ps
static drop, worst rail                0.47% (VSS)       0.57% (VSS)
placed cells                           39,334            42,293            43,038
register bits behind a gate            9,496 of 9,720    10,886 of 12,114
bench runtime in the sign-off          31.6 s            28.8 s
=====================================  ================  ================  ================

The bank's figures equal gating-2's: nothing in the bank's RTL that
synthesis keeps, or in its flow, changed. Against release 1.0 (record
power-1): the bank's power fell from 49.133 to 26.683 mW and the top's
from 426.8 to 224.96 mW, the top's own from 33.7 to 11.5 mW.

In the later revision rpt_ready meets its 441 ps budget with +4.9 ps of
setup at SS and +1.0 ps of hold at FF (release 1.0: +4.3 ps setup), both
into u_report_pins.rpt_valid, and the sign-off's frozen check finds no
change in the clock tree, ports or outline. The flow's figures for the same
path were +5.5 ps and +9.6 ps on the CI clone's base of gating-3, whose
tree differs: the window between setup at SS and hold at FF is only about
6 ps here, and the flow placed it toward setup.

The top's worst setup path is rpt_ready into the base's rpt_valid register
(+6.7 ps at its 339 ps budget): the report registers' clock now comes
through the feed chain, and the path carries hold padding.

Project checks
--------------

The base's checks (``make own-checks gate-bank gate-top gating-bank
gating-top gating-broken record-queue-broken check-latency
check-latency-gates equiv-top-final``):

.. code-block:: text

   PASS reset_x: 11 control outputs known over 223 core_clk and 59 hclk samples
   PASS scan acq_top trace: 12098 scan flops on 10 chains, 0 spares with a tied scan input, 0 others off the chains
   PASS flat func slow setup: worst slack 5.9 ps at u_report_out.rpt_valid$_DFF_P_/D
   PASS flat func fast hold: worst slack 1.3 ps at rpt_data[84]
   PASS flat func slow engine spread: 79.2 ps within 120 ps over 89460 clock pins
   PASS flat func slow bank spread: 57.3 ps within 60 ps in each bank
   GATING PASS acq_bank, GATING PASS acq_top
   PASS sample latency rtl, bank and top test=samples: every bank 983 samples, 4 to 4 cycles
   gate: 0 findings, 0 not in signoff/pending, 0 other faults        (bank, then top)
   equiv-top-final: the routed top proved equal to the RTL with scan_en at 0 (eqcheck, EQUIVALENT, exit 0)

The revision's checks (``make eco-checks``):

.. code-block:: text

   PASS eco count: 939 of 42,293 cells added or moved, 2.22% against 3.00%
   PASS pins: 9 sample pins on the north edge west of x = 317.79 um, 271 others where the base has them
   PASS scan acq_top trace: 12228 scan flops on 10 chains, every chain shifts through
   PASS flat func slow setup: worst slack 4.3 ps at u_report_pins.rpt_valid$_DFF_P_/D
   PASS flat func fast hold: worst slack 4.1 ps at rpt_data[46]
   PASS flat func slow engine spread: 79.3 ps within 120 ps over 89590 clock pins
   PASS sample latency rtl and top test=samples: every bank 983 samples, 5 to 5 cycles
   GATING PASS acq_top-eco
   equiv-eco-final: the routed revision proved equal to the patched RTL with scan_en at 0 (eqcheck, EQUIVALENT, exit 0)

What was not run
----------------

* ``signoff run --release`` was not run. At the top and in the revision
  it cannot pass while signoff/pending holds rows, and the mutants row
  stands as long as the bench is locked; release 1.1 is not made.
* ``make handoff`` is not part of ``make signoff``; it ran in the same
  checkout once the run had ended, and the written constraints of each
  level, mode and revision read back alike with every port's slacks
  (bank 558 and 552 lines, top 878 and 858, the same counts as clean-1).
* The lock check was not applicable inside the clone, as above.
