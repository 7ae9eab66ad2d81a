clean-6: the top's clock balance and the report port, from one make signoff and the revision again
==================================================================================================

clean-6 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 0c75b81 with an empty build folder, and then the later
revision rebuilt and signed off again in the same checkout at commit
63e2a13. It builds clean-5's design with the top's clock balance and trim
mended, the report outputs of both revisions padded against the banks' lag
at FF, and SL cells on rpt_ready's paths in the revision (record
clock-balance-1). The RTL, the constraints and the bank are unchanged. It
renewed runs/signoff.csv.

The make run ended with status 2: the revision's sign-off failed its frozen
check, since the ECO's edit stage had moved one report leaf of the base's
clock tree by one site (clock_report_leaf_15, 0.054 um) to make room for
new cells by the east pins. The layout trials had run the slack checks
only, which do not see this. Commit 63e2a13 holds every cell that drives a
clock through the revision's legalizations. In the same checkout, ``make
pnr-eco`` then redid the revision from its edit stage on (the bank's and
the base top's stages were unchanged and skipped), ``signoff run
signoff/acq_top-eco.toml -j 8 --record`` signed it off whole, and the
revision's own checks ran with ``make -k`` and the targets that ``make
eco-checks`` names.

Timeline
--------

=============================================  =============  ===========
step                                           from           took
=============================================  =============  ===========
bank: synthesis to GDS and views               15:51          2 min
bank sign-off, whole (-j 8)                    15:53          20 min
top: synthesis to GDS and views (4 threads)    15:53          11 min
top sign-off, whole (-j 8)                     16:13          37 min
later revision's sign-off, whole (-j 8)        16:50          37 min, failed frozen
project checks of the base                     16:50          passed
make run                                       15:51          1 h 37 min
revision: ECO edit to GDS at 63e2a13           17:45          8 min
revision's sign-off again, whole (-j 8)        17:53          47 min
revision's own checks, make -k                 18:43   3 min
=============================================  =============  ===========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_top (not signed off): 26 passed; open: mutants, rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record
   (the revision at 0c75b81)
   SIGNOFF FAIL acq_top-eco (not signed off): 26 passed; failed: frozen; open: mutants, rtl; not applicable: lock, antenna, rebuilt, faults, record
     fail clock_tree: 1 changes: clock_report_leaf_15 (was BUFx12f_ASAP7_75t_L on clock_report_root.Y at 625.968 171.99 MX, is BUFx12f_ASAP7_75t_L on clock_report_root.Y at 625.914 171.99 MX)
   (the revision at 63e2a13)
   SIGNOFF OPEN acq_top-eco (not signed off): 27 passed; open: mutants, rtl; not applicable: lock, antenna, rebuilt, faults, record

The open items are the rows of signoff/pending: the mutant draw and its five
survivors are clean-4's (25 of 30 at the top and in the revision), and the
rtl check failed with the same two errors (marked tool:). The lock check had
no locked copies to compare inside the clone; ``signoff lock`` in the
working checkout passed.

Figures
-------

The bank's figures are clean-4's and clean-5's. The picture of the top is
runs/clean-6-top.png, and of the revision runs/clean-6-eco.png.

=====================================  ================  ================  ================
figure                                 acq_bank          acq_top           acq_top-eco
=====================================  ================  ================  ================
power on the workload, TT              26.683 mW         225.26 mW         225.67 mW
setup slack, SS                        +20.8 ps          +18.4 ps          +4.1 ps
hold slack, FF                         +6.1 ps           +9.0 ps           +5.6 ps
clock latency / skew (sign-off, SS)    180.1 / 18.0 ps   438.1 / 35.8 ps   439.2 / 35.8 ps
clock slew at the registers, TT        38.8 ps           30.3 ps           30.3 ps
static drop, worst rail                0.47%             0.57%             0.57%
ECO cells added or moved                                                   862 of 44,105 (1.95%)
cells synthesized / placed             36,814 / 39,334   32,854 / 44,105   33,260 / 44,681
=====================================  ================  ================  ================

The top's setup slack is +18.4 ps (clean-5: +19.1 ps) and its hold +9.0 ps
(+8.2 ps). It has 393 more placed cells than in clean-5. With the fillers
out of the way, the last hold stage's first repair added 173 hold buffers
and the report outputs' repair 96; the rest were not counted.

Project checks
--------------

The base's project checks all passed in the make run, its flat timing
included:

.. code-block:: text

   PASS flat func slow setup: worst slack 18.7 ps at u_control.u_scheduler.u_loader.ld_data[127]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS flat func fast hold: worst slack 5.9 ps at g_bank[0].u_bank/u_back.u_noncoherent.power[1]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS flat func slow engine spread: 75.3 ps within 120 ps over 89460 clock pins
   equiv-top-final: EQUIVALENT (exit 0)

The revision's own checks, on its layout at 63e2a13:

.. code-block:: text

   PASS eco count: added and moved 862 of 44105, 1.95% against 3.00%
   PASS pins: 9 sample pins on the north edge west of x = 317.79 um, 271 others where the base has them
   PASS flat func slow setup: worst slack 4.6 ps at u_sample_pins.pin_valid$_SDFF_PP0_/D (extracted parasitics, propagated clocks)
   PASS flat func fast hold: worst slack 5.9 ps at g_bank[0].u_bank/u_back.u_noncoherent.power[1]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS sample latency rtl test=systems: every bank 1655 samples, 5 to 5 cycles
   equiv-eco-final: EQUIVALENT (exit 0)

The scan shift through all chains, the count's failing case, the sample
latency on the routed netlist, the clock report and the picture passed or
were made. rpt_ready into rpt_valid's register is the revision's worst path
at both corners: +4.1 ps of setup at SS and +5.6 ps of hold at FF.
``make handoff`` was not run on this build.

What was not run
----------------

* ``signoff run --release`` was not run. At the top and in the revision
  it cannot pass while signoff/pending holds rows.
* The whole run was not repeated from a fresh clone of 63e2a13; its bank
  and base top are those of 0c75b81, whose flow files for them 63e2a13
  does not change.
