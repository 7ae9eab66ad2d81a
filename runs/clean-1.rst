clean-1: one uninterrupted make signoff from a fresh clone
==========================================================

closure-1 signed off both levels, but its top was laid out and signed off
again twice in its checkout after the faults that its run found. clean-1 is
the run that closure-1 left open: one command, from a fresh clone of commit
02f6c59 with an empty build folder, not stopped or restarted::

    make -j2 signoff SIGNOFF_FLAGS=--record

Since commit 02f6c59 ``make signoff`` also builds the later revision's ECO
on the routed base top and signs it off after the base, so the run covers
both revisions. Nothing in the base's RTL, constraints or flow changed
after closure-1.

Timeline
--------

Times are those of the stage stamps and the sign-off reports in the run's
build folder.

=============================================  =============  ===========
step                                           from           took
=============================================  =============  ===========
bank: synthesis to GDS, views and checks       00:30          6 min
bank sign-off, whole (-j 8)                    00:36          37 min
top: synthesis to GDS and views (4 threads)    00:36          20 min
later revision: ECO edit to GDS                00:57          17 min
top sign-off, whole (-j 8)                     01:13          95 min
later revision's sign-off, whole (-j 8)        02:48          96 min
project checks of the base                     02:48          27 min
the revision's own checks                      04:24          7 min
whole run                                      00:30          4 h 01 min
=============================================  =============  ===========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS acq_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare: the clone stood where the locked
copies that it compares against could not be reached (``there is no
.../lock, so nothing was compared``). ``signoff lock`` in the working
checkout, whose limits files are the same as the clone's, passed::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS

The record check is not applicable under ``--record``, which wrote the
figures of all three runs to runs/signoff.csv instead of comparing them.

Every figure of the bank's and the top's reports equals closure-1's but
the simulator's run time, and the final DEF files of both levels are the
same byte for byte: the flow repeats exactly at its fixed thread counts.
The later revision's final DEF is likewise the same as that of the ECO
built in the working build (eco-3).

Project checks
--------------

The base's checks (``make own-checks gate-bank gate-top check-latency
check-latency-gates``):

.. code-block:: text

   PASS reset_x: 11 control outputs known over 223 core_clk and 59 hclk samples
   PASS scan acq_top trace: 12098 scan flops on 10 chains, 0 spares with a tied scan input, 0 others off the chains
   PASS flat func slow setup: worst slack 28.0 ps at g_bank[2].u_bank/u_back.u_noncoherent.cross_q[15]$_DFF_P_/D
   PASS flat func fast hold: worst slack 4.0 ps at g_bank[0].u_bank/u_front.u_code_mem.u_macro/wd_in[116]
   PASS flat func slow engine spread: 71.9 ps within 120 ps over 90196 clock pins
   PASS sample latency rtl test=samples: every bank 983 samples, 4 to 4 cycles
   PASS sample latency bank test=samples: every bank 983 samples, 4 to 4 cycles
   PASS sample latency top test=samples: every bank 983 samples, 4 to 4 cycles
   gate: 0 findings, 0 not in signoff/pending, 0 other faults        (bank, then top)

The revision's checks (``make eco-checks``):

.. code-block:: text

   FAIL eco count: over the limit                                    (the over-limit case, as it must)
   PASS the count rejects over.def and accepts within.def
   PASS eco count
   PASS pins: 9 sample pins on the north edge west of x = 317.79 um, 271 others where the base has them
   PASS scan acq_top trace: 12228 scan flops on 10 chains, 0 spares with a tied scan input, 0 others off the chains
   (equivalence: the routed netlist was proved equal to the patched RTL, exit status 0)
   PASS flat func slow setup: worst slack 5.1 ps at u_report_pins.rpt_valid$_DFF_P_/D
   PASS flat func fast hold: worst slack 4.0 ps at g_bank[0].u_bank/u_front.u_code_mem.u_macro/wd_in[116]
   PASS flat func slow engine spread: 74.4 ps within 120 ps over 90326 clock pins
   PASS sample latency rtl test=samples: every bank 983 samples, 5 to 5 cycles
   PASS sample latency top test=samples: every bank 983 samples, 5 to 5 cycles

Hand-off views
--------------

``make handoff-base`` ran in the same checkout once the top's sign-off had
passed, and ``make handoff-eco`` once the revision's had (about 4 minutes each).
The written constraints of each level and mode were read back alone and
gave every port's slacks again:

.. code-block:: text

   handoff: PASS build/handoff/acq_top/acq_bank/acq_bank_func.sdc: 558 lines and 352 port delays read back alike, and the slacks of 181 ports
   handoff: PASS build/handoff/acq_top/acq_bank/acq_bank_shift.sdc: 552 lines and 352 port delays read back alike, and the slacks of 181 ports
   handoff: PASS build/handoff/acq_top/acq_top/acq_top_func.sdc: 878 lines and 546 port delays read back alike, and the slacks of 280 ports
   handoff: PASS build/handoff/acq_top/acq_top/acq_top_shift.sdc: 858 lines and 548 port delays read back alike, and the slacks of 280 ports
   handoff: PASS build/handoff/acq_top-eco/acq_top/acq_top_func.sdc: 878 lines and 546 port delays read back alike, and the slacks of 280 ports
   handoff: PASS build/handoff/acq_top-eco/acq_top/acq_top_shift.sdc: 858 lines and 548 port delays read back alike, and the slacks of 280 ports

Each Liberty view was written in a session of its own. The clock-to-output
of rpt_valid in the base top's views, at the smallest load and slew,
is 605.8 ps at SS, 456.9 ps at TT and 372.1 ps at FF, so the fast view
carries the fast corner's delay.

What was not run
----------------

* ``signoff run --release`` was not part of clean-1. It ran afterwards on
  clean-1's build (record release-1): the bank passed, the top's run was
  stopped before its DRC, and the revision's was not started, so release
  1.0 is not made.
* The revision's clock report and picture (``make clock-eco``,
  ``make picture-eco``) joined its checks after commit 02f6c59 and ran in
  the working build on the same ECO layout, not in the clone.
* The lock check was not applicable inside the clone, as above.
