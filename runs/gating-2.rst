gating-2: both levels at the frozen outline, and the bank's whole sign-off
===========================================================================

gating-2 is the build of release 1.1's RTL with the flow as record gating-1
left it, and the bank's core held at release 1.0's width (146.664 um), so
that both dies keep the outline frozen for release 1.0. The bank ran a
whole sign-off. The top ran the sign-off's electrical, slack, power,
clocks and ir groups, and the later revision was started on it.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL acq_bank: 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
     fail power_mw: 26.683, recorded as 49.133 (within 0.983)
     fail wire_length_um: 2.7827e+05, recorded as 2.8447e+05 (within 5.69e+03)
   SIGNOFF FAIL acq_top (--only electrical,slack,power,clocks,ir,goals,levels)
     PASS slack 48 of 48, power 4 of 4, clocks 16 of 16, ir 2 of 2
     fail slew/func/SS: 24 pins over; worst scan_enable_tree_1_0/A 1.884 ns (at most 0.32)
     fail acq_bank: build/signoff/acq_bank/report.json says FAIL

The bank's record check compares with runs/signoff.csv, which still holds
release 1.0's figures; it passes once a clean run renews the file with
``--record``. The top's levels check follows the bank's verdict, and its
goals check had no area or throughput figure in a partial run.

The top's electrical miss came from the port nets that the flow now holds
so that no repair takes a port's buffer out (core_rst_n had lost its buffer
in gating-1). Held, scan_en's port net kept the first buffers of the scan
enable's tree 1.9 ns slow. The flow now holds every port net but the scan
enable's and test mode's, whose trees the repairs build. The top built with
that change has not yet been judged by the sign-off's electrical group.

Before and after
----------------

Release 1.0's figures are clean-1's sign-off, or the rebuild of record
power-1 where a row says so.

====================================  ================  ================
acq_bank                              release 1.0       gating-2
====================================  ================  ================
register bits behind a gate           9,237 of 9,812    9,496 of 9,720
clock gates                           102               116
memories with a gated clock           0 of 6            6 of 6
power, workload, TT                   49.133 mW         26.683 mW
  memories, from their view           24.631 mW         3.115 mW
  clock tree and gates                2.408 mW          2.202 mW
  registers                           4.014 mW          3.330 mW
  combinational                       1.580 mW          1.536 mW
  memories, analysis power            16.500 mW         16.500 mW
setup slack, SS                       +28.9 ps          +20.8 ps
hold slack, FF                        +4.0 ps           +6.1 ps
clock skew (sign-off)                 18 ps             18.0 ps
insertion (sign-off)                  175 ps            180.1 ps
clock slew at the registers, TT       39.6 ps           38.8 ps
worst memory lead at FF               0.4 ps (power-1)  10.6 ps
static drop                           0.21%             0.47%
cells filling the rows                64.9%             61.3% at the floorplan
mutants, all and control              30 of 30, 16/20   29 of 30, 17 of 20
====================================  ================  ================

====================================  ================  ================
acq_top                               release 1.0       gating-2
====================================  ================  ================
register bits behind a gate           0 of 12,114       10,886 of 12,114
clock gates                           0                 429
synthesized cells                     48,270            32,897
placed cells                          55,366            44,532
power, workload, TT, eight banks      426.768 mW        224.51 mW
  the top's own                       33.704 mW         11.05 mW
  clock tree and gates                10.175 mW         6.430 mW
  registers                           21.905 mW         3.108 mW
  combinational                       1.624 mW          1.513 mW
setup slack, SS                       +44.4 ps          +4.5 ps
hold slack, FF                        +9.0 ps           +8.8 ps
clock latency (sign-off)              430.1 ps          435.0 ps
clock skew (sign-off)                 not recorded      48.4 ps
port register skew (sign-off)         12.0 ps           27.5 ps
static drop, worst rail               1.05%             0.57%
====================================  ================  ================

The top's own registers fell from 21.9 to 3.1 mW and its tree from 10.2 to
6.4 mW. Both power goals are met with room: 26.7 of 30.0 mW a bank and
224.5 of 260.0 mW at the top. Of the top's figure, 132 mW is the memories'
analysis power, which no design change moves.

The price is timing at the top. Its setup slack fell from +44.4 to +4.5 ps:
the gated trees spread the top's registers over 39 ps at SS (21 ps in
release 1.0), and the worst path, from the command queue's read data into
the scheduler's column lookup (u_control.u_scheduler.column_search), now
meets with 4.5 ps; in gating-1 the search table's epoch capture was the
worst at global route. The port registers' skew rose to 27.5 ps,
inside the 33.9 ps that the port budgets leave.

The bank's static drop rose from 0.21% to 0.47% of its 0.5% share, worst at
a leaf buffer of the tree (clkbuf_leaf_0_core_clk), where the gated
memories' feeds and the trees behind the new gates draw on the same rows.
That is a thin margin and the first thing to watch in the next build.

CI
--

.ci/run on a fresh clone of commit 995e560 (the flow of gating-2 with the
scan enable left free), with CI=true and an empty HOME, passed every step in
27 minutes: the bank's layout (6 min) and the top's (placement 1 min,
routing 14 min), the gating measure of both levels and its broken cases,
the record queue's failing case, the gates on the flow's results,
equivalence of both levels' synthesized and routed netlists, the early
sign-off of both levels, the reset and scan checks, and the function lane
(bank 2 min; top 10 min, mutants open on the row in signoff/pending). The
clone's top came out at setup +4.2 ps and hold +8.6 ps on the sign-off's
extraction.

Flat timing across the hierarchy
--------------------------------

``make check-flat`` on gating-2's layouts and the sign-off's parasitics of
both levels passes every item:

.. code-block:: text

   PASS flat func slow setup: worst slack 4.2 ps at u_control.u_scheduler.column_search[30]$_DFF_P_/D
   PASS flat func fast hold: worst slack 5.9 ps at g_bank[0].u_bank/u_back.u_noncoherent.power[1]$_DFF_P_/D
   PASS flat func slow bank spread g_bank[0]: 57.3 ps within 60 ps
   PASS flat func slow engine spread: 77.1 ps within 120 ps over 89460 clock pins

The engine spread rose from 71.9 ps (clean-1) to 77.1 ps, inside the aim
of 100 ps that leaves the later revision room. The spread within a bank
rose from 47.5 to 57.3 ps, because the memory pins now stand about 40 ps
ahead of their registers; it is the thinnest clock figure of the release.

The top's electrical group again
--------------------------------

The CI build of commit 995e560 left scan_en free and its tree passed, but
one repeater of test_mode's net to the banks read 361 ps at SS against the
cells' 320 ps. The top's last repair now lifts the case analysis on
test_mode as it does on scan_en before it mends slew. On the CI clone
rebuilt with that (commit 5a6190f), the sign-off's electrical group passes
13 of 13, the top meets setup by +4.4 ps and hold by +8.6 ps on the
sign-off's extraction, and the gate on the flow's results, both
equivalence proofs of the top and the reset and scan checks pass.

The later revision
------------------

The revision's ECO was run three times on the CI clone's top. Every run
places the sample pins as planned and shifts every scan chain through:

======================================  ============  ============  ============
later revision on the gated base        first         second        third
======================================  ============  ============  ============
new registers' leaves                   some gated    free, 4 each  free, report
                                                                    leaves 16
leaves that took new registers          not kept      33            9
cells added or moved (3% allowed)       2.37%         7.49%         2.29%
rpt_ready into the report registers     -42.2 ps      -187.7 ps     -29.9 ps
report outputs                          +20.7 ps      -172.8 ps     -3.7 ps
hold at FF                              +6.0 ps       -17.7 ps      +5.4 ps
======================================  ============  ============  ============

Slacks are the flow's on the sign-off's extraction, at the 441 ps budgets.
The first run hung the new report registers on leaves behind the merge's
clock gates, since its leaf test looked at the leaf buffer alone; those
registers would take the clock only when a merge entry loads. The test now
walks up to the gate. With free leaves alone and four new registers a leaf,
the revision found too few leaves by the east pins, since the base report
registers' are the only free ones there, and spread the 138 new registers
over 33 leaves farther off; a repair round then put in 746 buffers and the
global route overflowed by 476 edges. The report output registers' leaves
now take up to 16 new registers each, which brings the count back to
2.29%.

rpt_ready still misses by 29.9 ps. The report leaves arrive 8 to 9 ps
after the registers' mean, and hold at FF from the port then takes eight
hold buffers ahead of rpt_valid's new register, about 120 ps at SS. In
release 1.0 the same path met with +4.3 ps. The base must give the
revision an earlier free leaf by the east pins, or the revision's report
register an earlier clock, and that is the next change. The third run was
made again on commit e9de9b9, whose edit leaves the scan enable's and test
mode's port nets free as the base does: it gave the same figures, and its
routed netlist was proved equal to the patched RTL. The revision's sign-off
was not run.

What was not run
----------------

The top's whole sign-off (bench, gate-level simulation, mutants,
equivalence, DRC and LVS among its groups) and the later revision's
sign-off were not run on gating-2. The revision's routed proof was run on
the third ECO only.
