Choiseul-ACQ release 1.1
========================

Release 1.1 is the acquisition correlator engine with clock gating
throughout, in both revisions of its top level, as one clean ``make
signoff`` built them and ``signoff run --release`` judged them.

What is released
----------------

=================  ===========================================================
item               what it is
=================  ===========================================================
design             the RTL of commit e7f8cdf (plan, RTL freeze: release
                   1.1's freeze and the four changes after it), with the
                   later revision's patch in eco/
build              run clean-7: one uninterrupted ``make -j2 signoff
                   SIGNOFF_FLAGS=--record`` from a fresh clone of commit
                   e7f8cdf with an empty build folder (2 h 08 min)
release runs       run release-2: ``signoff run --release -j 13`` on
                   acq_bank, acq_top and acq_top-eco, one after another, on
                   clean-7's build, in that checkout fast-forwarded to a
                   commit that adds clean-7's runs/signoff.csv and pictures
sign-off command   signoff 1.6d
levels             acq_bank (hardened once, placed eight times), acq_top
                   (the base top), acq_top-eco (the later revision: sample
                   pins on the west half of the north edge, report budgets
                   of 441 ps)
=================  ===========================================================

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acq_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every check of the three levels passed (run release-2), the lock check
(the project's limits equal the locked ones), the record check (every main
figure within 2% of runs/signoff.csv) and the levels check among them.
signoff/pending is empty: no miss is carried into the release. The project's own checks
(four-state reset, scan shift through every chain, flat timing across the
hierarchy, sample latency on RTL and routed netlists, the gate on the
flow's results, the clock gating measure, equivalence of the routed
netlists, the later revision's cell count, pins and clock report) passed
in clean-7 on the same databases.

Main figures
------------

From clean-7's sign-off reports and project checks.

==========================  ===============  ===============  ===============
figure                      acq_bank         acq_top          acq_top-eco
==========================  ===============  ===============  ===============
setup slack, SS             +20.8 ps         +8.1 ps          +8.5 ps
hold slack, FF              +6.1 ps          +8.2 ps          +3.8 ps
flat setup, hold            (in the top)     +8.3, +5.9 ps    +2.2, +5.9 ps
core_clk spread, flat SS    57.3 ps a bank   81.2 ps          81.1 ps
static drop, worst rail     0.47%            0.57%            0.57%
power, TT, workload         26.683 mW        225.38 mW        225.77 mW
power goal                  30.0 mW          260.0 mW         260.0 mW
register bits gated         9,496 of 9,720   10,886 of        gating measure
                                             12,114           passes
DRC, LVS                    clean            clean            clean
mutants, all / control      29 of 30, 17/20  28 of 30, 17/20  28 of 30, 17/20
sample pin to buffer        4 cycles         4 cycles         5 cycles
==========================  ===============  ===============  ===============

Release 1.0 took 49.1 mW a bank and 426.8 mW at the top (run power-1). The
README's table holds every target against these results, and
doc/integration.rst the notes for the chip.

What is not covered, and the weak points
----------------------------------------

* The kit's memories have a typical view only. The power, the static drop
  of both levels and the slack of every path into or out of a memory at SS
  and FF rest on that view, derated by 10%, and are estimates.
* The thinnest margins: the later revision's rpt_ready hold of +3.8 ps at
  FF; the top's setup of +8.1 ps (+8.5 ps in the revision) on the merge's
  paths from its search pick to the report words; the revision's flat
  output setup of +2.2 ps at rpt_data[101], counted from a bank register's
  clock; hold of +5.9 ps inside a bank in flat timing; the bank's static
  drop of 0.47% against 0.5%; the spread within a bank of 57.3 ps against
  60 ps.
* Two mutants of the draw over all modules survive the bench: a coherent
  dump started without a valid sum, and a context load that ends one beat
  early. Reading the RTL against the interface specification finds no
  allowed stimulus under which either changes the ports, and copies of the
  RTL carrying each passed the twelve bench runs; the sign-off's own proof
  gave no verdict on either. No run held a core reset at the coherent
  step counts where the first one repeats its dumps while the bank is
  idle.
* A core reset needs hclk at 280 MHz or faster until the queues return;
  no run covers a slower or stopped hclk during a core reset. The command
  queue's side of the entries' reset has no failing case at the rated
  clocks and rests on the same logic as the reply queue's.
* The reference model differs from the design in two E1-C cases (plan,
  Code and window), which no bench run checks.
* Release 1.1's RTL is not proved equal to release 1.0's: gates open during
  a reset let registers with no reset value load there, and the record
  queue's spare entry is gone (plan, RTL freeze). The bench, coverage and
  mutants carry the function.
* Scan is checked by shift simulation through every chain. No test pattern
  generation was run, so there is no stuck-at coverage figure.
* By design, code loads over the bus are not checked against running
  contexts: software stops the searches that use a code slot before it
  loads that slot (doc/interface.rst).

The README's Open list gives each of these with its figure and cause.

Hand-off
--------

``make handoff`` builds the views of both revisions and both levels in
build/handoff/ (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the
stand-alone SDC of each mode, pin orders and the sign-off results); it
ran on clean-7's build after the release runs and passed (run release-2).
doc/integration.rst says how they are made. They are built, not
committed.
