release-2: the release runs on clean-7's build
==============================================

Release 1.1 is made by ``signoff run --release`` on each level, one after
another, on the databases that one clean ``make signoff`` built (run
clean-7). The release runs ran in clean-7's own checkout, which stands
beside the locked limits, after a fast-forward from e7f8cdf to commit
838944c, which adds only clean-7's runs/signoff.csv and its two pictures.
The design, constraints, flow and sign-off configuration are those of
e7f8cdf, and no build stage ran again. The record check compares each
figure with runs/signoff.csv as clean-7 renewed it. Each run empties its
level's sign-off folder first and writes it again.

acq_bank
--------

``signoff run signoff/acq_bank.toml --release -j 13``, 00:23 to 00:36
(12.7 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 109 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  rtl          7 of 7 items passed, 278 s
    PASS  drc          3 of 3 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 622 s
    PASS  mutants      2 of 2 items passed, 743 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(8 of the 29 passing groups shown.) Its report carries the release mark.

acq_top
-------

``signoff run signoff/acq_top.toml --release -j 13`` followed, 00:37 to
01:07 (30 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  rtl          6 of 6 items passed, 201 s
    PASS  slack        48 of 48 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 563 s
    PASS  clocks       16 of 16 items passed, 664 s
    PASS  gatesim      24 of 24 items passed, 665 s
    PASS  routing      6 of 6 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(14 of the 30 passing groups shown.) The levels check found the bank's
release run on the same GDS and RTL. The mutants group caught 28 of 30 and
17 of 20 again and named the same survivors as clean-7 (2 and 27 over all
modules; 94, 105 and 107 in control logic).

acq_top-eco
-----------

``signoff run signoff/acq_top-eco.toml --release -j 13`` followed, 01:13 to
01:45 (32 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  rtl          6 of 6 items passed, 221 s
    PASS  frozen       4 of 4 items passed, 279 s
    PASS  slack        48 of 48 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 682 s
    PASS  clocks       16 of 16 items passed, 707 s
    PASS  gatesim      24 of 24 items passed, 801 s
    PASS  routing      6 of 6 items passed, 1049 s
    PASS  ir           2 of 2 items passed, 1198 s
    PASS  mutants      2 of 2 items passed, 1775 s
    PASS  drc          3 of 3 items passed, 1919 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

(15 of the 31 passing groups shown.) The record check held every main
figure to clean-7's within 2%: setup +8.5 ps, hold +3.8 ps, 225.77 mW.

Hand-off after the release
--------------------------

``make handoff-base`` ran in the same checkout once the top's release run
had passed (01:13 to 01:15, beside the revision's run, on two threads),
and ``make handoff`` once the revision's had (01:50, the base's views
skipped as unchanged). Every layout stage was skipped, its inputs
unchanged. Each summary reads the level's sign-off PASS from the release
runs' results, and each written SDC of both modes read back alone with
every port's slacks equal.

What stands
-----------

Release 1.1 is made: ``signoff run --release`` gave SIGNOFF PASS on
acq_bank (29 checks), acq_top (30) and acq_top-eco (31), each whole, on the
databases of one clean ``make signoff`` (clean-7), with the lock, record
and levels checks included. signoff/pending is empty. The release note is
doc/release-1.1.rst.
