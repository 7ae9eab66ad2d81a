Choiseul-ACQ release 1.0
========================

Release 1.0 is the acquisition correlator engine in both revisions of its
top level, as one clean ``make signoff`` built them and ``signoff run
--release`` judged them.

What is released
----------------

=================  ===========================================================
item               what it is
=================  ===========================================================
design             the RTL frozen at commit 51452a2, with the later
                   revision's patch in eco/
build              run clean-1: one uninterrupted ``make -j2 signoff
                   SIGNOFF_FLAGS=--record`` from a fresh clone of commit
                   02f6c59 with an empty build folder (4 h 01 min)
release runs       run release-1: ``signoff run --release -j 12`` on
                   acq_bank, acq_top and acq_top-eco, one after another, on
                   clean-1's build, in a clone of commit 38e1674, whose
                   design, constraints, flow and sign-off configuration are
                   those of 02f6c59 (the commits between add records and
                   two report targets of the later revision)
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

Every check of the three levels passed, the lock check (the project's
limits equal the locked ones) and the record check (every main figure
within 2% of runs/signoff.csv) among them. signoff/pending is empty: no
miss is carried into the release. The project's own checks (four-state
reset, scan shift through every chain, flat timing across the hierarchy,
sample latency on RTL and routed netlists, the gate on the flow's results,
equivalence of the routed netlists, the later revision's cell count, pins
and clock report) passed in clean-1 on the same databases.

Main figures
------------

From clean-1's sign-off reports; the release runs gave them again.

==========================  ===============  ===============  ===============
figure                      acq_bank         acq_top          acq_top-eco
==========================  ===============  ===============  ===============
setup slack, SS             +28.9 ps         +44.4 ps         +4.3 ps
hold slack, FF              +4.0 ps          +9.0 ps          +9.0 ps
flat setup, hold            (in the top)     +28.0, +4.0 ps   +5.1, +4.0 ps
core_clk spread, flat SS    47.5 ps a bank   71.9 ps          74.4 ps
static drop, worst rail     0.21%            1.05%            1.05%
power, TT, workload         49.1 mW          426.8 mW         427.4 mW
DRC, LVS                    clean            clean            clean
sample pin to buffer        4 cycles         4 cycles         5 cycles
==========================  ===============  ===============  ===============

The README's table holds every target against these results, and
doc/integration.rst the notes for the chip.

What is not covered, and the weak points
----------------------------------------

Release 1.0 misses one target of the specification that the sign-off does
not judge: clock gating throughout. The top has no clock gate at all. Its
synthesis keeps 12,114 registers on the free core and fabric clocks, 10,602
of them in the control unit (merge 5,402, scheduler 5,200), mostly tables
that load a few times in a 24-cycle slot or less. The bank gates most of
its groups, but the record queue and a few other groups still hold through
multiplexers on the free clock, and every memory's clock pin sees every
edge. On the workload the sign-off gives 49.1 mW a bank and 426.8 mW at
the top, and the six memories of a bank take 24.6 mW whatever their use
(run power-1). Release 1.1 takes this up.

These also stand beside the release:

* The kit's memories have a typical view only. The power, the static drop
  of both levels and the slack of every path into or out of a memory at SS
  and FF rest on that view, derated by 10%, and are estimates.
* The thinnest margins: the later revision's setup slack of +4.3 ps on
  rpt_ready into the report registers (the 441 ps budget leaves the block
  237 ps of the cycle); hold of +4.0 ps at FF inside a bank, the same in
  the bank alone and in flat timing across the hierarchy; the later
  revision's clock slew of 54.7 ps at TT against 60 ps, on the report
  registers' leaves by the east pins.
* Mutants: the bench catches 28 of 30 and 16 of 20 at the top and 30 of 30
  and 16 of 20 in the bank, above the specification's 26 and 14. None of
  the ten survivors changed the ports in traced runs of every bench run
  and of runs aimed at each fault, and reasoning finds no stimulus allowed
  by the specification under which one would. Two of them are caught by
  the sample latency check. There is no formal proof of the rest (record
  survivors-1).
* The sample latency (6 cycles at most) is measured by the project's own
  check on the RTL and on the routed netlists, not inside the sign-off's
  bench or gate-level runs, whose design check refuses a bench that reaches
  inside the design.
* Scan is checked by shift simulation through every chain. No test pattern
  generation was run, so there is no stuck-at coverage figure; the kit's
  scan flop inverts, and the pattern tool must take the inversions from the
  netlist.
* By design, code loads over the bus are not checked against running
  contexts: software stops the searches that use a code slot before it
  loads that slot (doc/interface.rst).
* In clean-1 the lock check was not applicable, since its clone could not
  reach the locked copies; the release runs, in a clone that could,
  passed it.

Hand-off
--------

``make handoff`` builds the views of both revisions and both levels in
build/handoff/ (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the
stand-alone SDC of each mode, pin orders and the sign-off results);
doc/integration.rst says how they are made. They are built, not committed.
