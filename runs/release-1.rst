release-1: the release runs on clean-1's build
==============================================

Release 1.0 is made by ``signoff run --release`` on each level, one after
another, on the databases that one clean ``make signoff`` built (run
clean-1). The release runs were started in a fresh clone of commit 888da16,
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

acq_top and acq_top-eco
-----------------------

``signoff run signoff/acq_top.toml --release -j 12`` was started at 05:03
and stopped at 05:32, 29 minutes in, when its DRC deck had just begun: the
run needs about another hour, and it could not end inside the session. The
groups that had passed by then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  rtl          6 of 6 items passed, 899 s
    PASS  electrical   13 of 13 items passed, 1058 s
    PASS  slack        48 of 48 items passed, 1074 s
    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  power        4 of 4 items passed, 1538 s
    PASS  lvs          7 of 7 items passed, 1609 s

with design, size, structure, crossings, coverage, placement, parasitics,
grid, corners and macros as well. A stopped run gives no verdict, so
acq_top has no release run. Every run empties its folder first, so clean-1's
sign-off results of the top are no longer in the build folder; the copy
that ``make handoff-base`` took of them stands in the hand-off views.
acq_top-eco's release run was not started.

What stands
-----------

Release 1.0 is not made. acq_bank has passed its release run. acq_top
and acq_top-eco each need one whole ``signoff run --release`` on the same
build (about 70 and 90 minutes at 12 jobs, one after the other), and then
the README and the release note name the release and its commit. Nothing
is open in signoff/pending, and every figure of the three levels passed
the sign-off's bars in clean-1.
