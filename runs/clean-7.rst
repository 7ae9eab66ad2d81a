clean-7: the queues' entries as registers, from one make signoff
=================================================================

clean-7 is one uninterrupted ``make -j2 signoff SIGNOFF_FLAGS=--record``
from a fresh clone of commit e7f8cdf with an empty build folder, in a
checkout beside the locked limits, so that the lock check ran. It builds
clean-6's design with one RTL change: the entries of the two clock-domain
queues and of the report queue are a packed vector of registers, not an
unpacked array (doc/plan.rst, RTL freeze). The bank's RTL, the constraints
and the flow are unchanged. signoff/pending is empty. It renewed
runs/signoff.csv.

Why the change
--------------

Each entry of these three stores is written under a clock gate of its own.
Read as an array, the store is a memory with one write clock an entry, and
Yosys's memory_map keeps such a memory as a $mem_v2 cell ("write clock 1 is
incompatible with other clocks", seen on acq_report_out alone). The
sign-off builds its model of the RTL that way, so its rtl check refused
the three cells, and its mutant proofs stopped at them. As a packed vector
the store is plain registers: a Yosys reading of the whole top (read_slang,
proc, flatten, memory, memory_map) kept no memory cell of its own, and the
synthesized top holds the same 12,114 registers, 429 clock gates and
32,854 cells as before.

Before the full run, on this checkout's own build of the new RTL:

* ``--only mutants`` at the top: 28 of 30 and 17 of 20 (10 min), where the
  earlier RTL gave 25 of 30. The sign-off proved survivor 26 (the
  wipe-off gate's reset term) equivalent and set aside survivors 16 (the
  carrier NCO gate's reset term) and 29 (an address bit of the context
  memory) by its rule, and drew others in their place; survivors 2 and 27
  stand. In the revision 16 and 26 were proved equivalent and 29 set
  aside, with the same result.
* ``--only rtl,equiv,crossings,structure`` at the top and
  ``--only rtl,equiv,crossings,frozen`` in the revision: all passed, the
  rtl check in 88 s and 129 s, and it noted that nothing failed under the
  pending rows, which were then removed.
* ``--only slack,electrical`` on both: top +8.1 ps setup and +8.2 ps hold,
  revision +8.5 ps and +3.8 ps.

Timeline
--------

=============================================  =============  ===========
step                                           from           took
=============================================  =============  ===========
bank: synthesis to GDS and views               22:10          3 min
bank sign-off, whole (-j 8)                    22:13          24 min
top: synthesis to GDS and views (4 threads)    22:13          19 min
revision: ECO edit to GDS                      22:32          8 min
top sign-off, whole (-j 8)                     22:38          51 min
project checks of the base                     23:29          passed
later revision's sign-off, whole (-j 8)        23:29          48 min
revision's own checks                          00:17          passed
make run, status 0                             22:10          2 h 08 min
=============================================  =============  ===========

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS acq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS acq_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed at each level. The record check is not applicable
with ``--record``, which writes runs/signoff.csv rather than comparing with
it. At the top and in the revision the mutants group caught 28 of 30 and
17 of 20, and the rtl group passed 6 of 6 items.

Figures
-------

The bank's figures are clean-6's. The picture of the top is
runs/clean-7-top.png, and of the revision runs/clean-7-eco.png.

=====================================  ================  ================  ================
figure                                 acq_bank          acq_top           acq_top-eco
=====================================  ================  ================  ================
power on the workload, TT              26.683 mW         225.38 mW         225.77 mW
setup slack, SS                        +20.8 ps          +8.1 ps           +8.5 ps
hold slack, FF                         +6.1 ps           +8.2 ps           +3.8 ps
clock latency / skew (sign-off, SS)    180.1 / 18.0 ps   440.4 / 42.3 ps   440.6 / 41.9 ps
clock slew at the registers, TT        38.8 ps           27.6 ps           27.6 ps
static drop, worst rail                0.47%             0.57%             0.57%
ECO cells added or moved                                                   741 of 42,571 (1.74%)
cells synthesized / placed             36,814 / 39,334   32,854 / 42,571   33,260 / 43,115
mutants, all / control                 29 of 30 / 17     28 of 30 / 17     28 of 30 / 17
=====================================  ================  ================  ================

The top's worst setup path runs from the merge's search pick to a report
word register (u_control.u_merge.pick_search[1] to report_data[91], +8.1
ps; clean-6: +18.4 ps on another layout of the same logic). Its worst hold
is a scan-in path between two search entries (+8.2 ps). The revision's
worst setup is the same kind of merge path (+8.5 ps), and its worst hold
is rpt_ready into rpt_valid's register at FF (+3.8 ps; the flow's own
report on the sign-off's extraction gives that path +10.8 ps of setup at
SS and +3.9 ps of hold). The top has 1,534 fewer placed cells than in
clean-6.

Project checks
--------------

Every project check passed in the make run:

.. code-block:: text

   PASS flat func slow setup: worst slack 8.3 ps at u_control.u_merge.report_data[91]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS flat func fast hold: worst slack 5.9 ps at g_bank[6].u_bank/u_back.u_noncoherent.power[1]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS flat func slow engine spread: 81.2 ps within 120 ps over 89460 clock pins
   equiv-top-final: EQUIVALENT (exit 0)

The revision's own checks:

.. code-block:: text

   PASS eco count: added and moved 741 of 42571, 1.74% against 3.00%
   PASS pins: 9 sample pins on the north edge west of x = 317.79 um, 271 others where the base has them
   PASS flat func slow setup: worst slack 2.2 ps at rpt_data[101] (extracted parasitics, propagated clocks)
   PASS flat func fast hold: worst slack 5.9 ps at g_bank[6].u_bank/u_back.u_noncoherent.power[1]$_DFF_P_/D (extracted parasitics, propagated clocks)
   PASS sample latency top test=samples: every bank 983 samples, 5 to 5 cycles
   equiv-eco-final: EQUIVALENT (exit 0)

The scan shift through all chains, the count's failing case, the sample
latency on the RTL and the routed netlist, the clock report and the
picture passed or were made. The revision's flat output setup of +2.2 ps
at rpt_data[101] counts from a bank register's clock; the sign-off, which
counts from the top's register nearest the mean arrival, gives that port
+61.1 ps.
