release-1: the release runs on clean-1's build
==============================================

Release 1.0 is made by ``signoff run --release`` on each level, one after
another, on the databases that one clean ``make signoff`` built (run
clean-1). The release runs ran in a fresh clone of commit 888da16 (fast-forwarded
to 38e1674, records only, before the top's whole run),
whose design, constraints and flow files are those of clean-1's commit
02f6c59 (the commits between add records, the revision's clock report and
picture targets), with its build folder pointing at clean-1's build. In
that clone the lock check has the locked copies to compare, and the record
check compares each figure with runs/signoff.csv as clean-1 renewed it.

acq_bank
--------

``signoff run signoff/acq_bank.toml --release -j 12``, 04:34 to 05:01
(26.5 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  drc          3 of 3 items passed, 1190 s
    PASS  mutants      2 of 2 items passed, 1508 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report carries the release mark. The figures equal clean-1's: setup
+28.9 ps, hold +4.0 ps, drop 0.21%, 49.1 mW.

acq_top
-------

A first ``signoff run signoff/acq_top.toml --release -j 12`` was started at
05:03 and stopped at 05:32, 29 minutes in, when its DRC deck had just
begun, because it could not end inside that session. A stopped run gives
no verdict, and every run empties its folder first, so the top's release
run was made again whole, in the same clone after a fast-forward to commit
38e1674 (records only), from 06:28 to 07:42 (74 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  rtl          6 of 6 items passed, 936 s
    PASS  gatesim      24 of 24 items passed, 964 s
    PASS  slack        48 of 48 items passed, 1153 s
    PASS  lvs          7 of 7 items passed, 1555 s
    PASS  clocks       16 of 16 items passed, 1888 s
    PASS  ir           2 of 2 items passed, 2004 s
    PASS  routing      6 of 6 items passed, 2493 s
    PASS  mutants      2 of 2 items passed, 2692 s
    PASS  drc          3 of 3 items passed, 4421 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(13 of the 30 passing groups shown.) Its figures equal clean-1's: setup
+44.4 ps, hold +9.0 ps, 426.8 mW, 50,058 timed endpoints. The mutants
group caught 28 of 30 and 16 of 20 again, and named the same six
survivors.

acq_top-eco
-----------

``signoff run signoff/acq_top-eco.toml --release -j 12`` followed in the
same clone, from 07:43 to 08:49 (66 minutes)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  frozen       4 of 4 items passed, 623 s
    PASS  rtl          6 of 6 items passed, 855 s
    PASS  gatesim      24 of 24 items passed, 1015 s
    PASS  slack        48 of 48 items passed, 1021 s
    PASS  lvs          7 of 7 items passed, 1624 s
    PASS  clocks       16 of 16 items passed, 1710 s
    PASS  routing      6 of 6 items passed, 2169 s
    PASS  mutants      2 of 2 items passed, 2214 s
    PASS  ir           2 of 2 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 3940 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

(14 of the 31 passing groups shown.) The lock check has one item here:
the revision's configuration includes the locked limits of acq_top behind
its own targets file, which is not locked. The figures equal clean-1's:
setup +4.3 ps, hold +9.0 ps, 427.4 mW, 50,594 timed endpoints; the frozen
check allowed the 146 listed sink changes, as in eco-3.

Hand-off after the release
--------------------------

``make handoff-base`` and ``make handoff-eco`` ran again in clean-1's
checkout once each release run had passed (4 and 3 minutes), so that the sign-off results in
the hand-off are the release runs' (each summary reads ``PASS (release)``).
Every layout stage was skipped, its inputs unchanged; the views were written again from the same
databases and the release runs' extraction, and each written SDC read back
alone with every port's slacks equal, as in clean-1.

What stands
-----------

Release 1.0 is made: ``signoff run --release`` gave SIGNOFF PASS on
acq_bank, acq_top and acq_top-eco, each whole, on the databases of one
clean ``make signoff`` (clean-1), with the lock and record checks
included. signoff/pending is empty. The release note is
doc/release-1.0.rst.
