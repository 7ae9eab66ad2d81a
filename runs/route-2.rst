route-2: the 2:1 outline and whole sign-off runs
==================================================

route-1 left the top 2.28:1, because the bank came out 158.22 um wide with
its code and context macros stacked on the east edge (489 rows). For route-2
the bank is 525 rows tall, the height at which the top comes out 2:1 (plan,
Top floorplan), with 11 um of rows between the two macros. Both levels were
then rebuilt from the RTL of commit 51452a2 with ``make pnr-bank`` and
``make pnr-top-routed`` at 4 threads, and the sign-off command made a whole
run on each level, the bank first. The bank took about 12 minutes from
synthesis to its views, and the top about 20.

.. image:: route-2-bank.png
   :alt: acq_bank after routing

.. image:: route-2-top.png
   :alt: acq_top after routing

=======================  ===================  ===================
figure                   route-1              route-2
=======================  ===================  ===================
bank die                 158.22 x 133.11 um   147.74 x 142.83 um
bank rows at floorplan   62.0%                62.1%
bank rows, final         65.1%                64.9%
top die                  678.46 x 297.54 um   635.58 x 316.98 um
outline                  2.28:1, 0.2019 mm2   2.005:1, 0.2015 mm2
bank setup, SS           +19.3 ps             +28.9 ps
bank hold, FF            +5.2 ps              +4.0 ps
top setup, SS (flow)     +37.6 ps             +42.6 ps
top hold, FF (flow)      +5.2 ps              +7.9 ps
=======================  ===================  ===================

The bank and sign-off figures of route-2 are the sign-off command's, on its
own extraction. The top's are the flow's, on its own extraction, because the
sign-off reads its hold differently (below).

Bank
----

The first whole run failed only the gate-level simulations: every run, from
every random start, took a report at cycles 1 to 4.

.. code-block:: text

   fail synth/test=systems: fails from seed1, seed2, ones: BENCH FAIL 2 faults, the first:
   report at cycle 1 has an epoch that starts no played frame: epoch 4042992254 ...

The testbench took rpt_valid and rpt_data as a report before the core
reset had gone through its synchronizer, while the report register still held
its random start. The bench now counts power-up as a core reset from cycle 0
and reads the report port from cycle 5, and checks that rpt_valid is 0 until
then. The second run passed every check:

.. code-block:: text

   SIGNOFF PASS acq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

====================  ==================  ===========================
figure                route-2             limit
====================  ==================  ===========================
setup slack, SS       +28.9 ps            0
hold slack, FF        +4.0 ps             0
clock latency, SS     175 ps              640 ps with the top's trunk
clock skew            18 ps               60 ps
port skew             7.8 ps              5% of the period
static IR drop        0.21%               0.5%
power                 49.1 mW             (workload activity)
DRC, LVS              0, clean            0
coverage              100% lines and      90%
                      branches
mutants               27 of 30, 15 of 20  26 of 30, 14 of 20
====================  ==================  ===========================

The kit's DRC deck ran on 45 of the die's 225 windows and found 29,408
markers in 11 rules that stock blocks break too, which the command does not
judge. The bench changes for the surviving mutants came after this run; the
mutant runs alone gave 30 of 30 and 16 of 20 with them.

Top
---

The first whole run of the top failed four groups. It was stopped after
65 minutes, before the DRC deck and the mutants had finished, to run the
second on the mended layout.

.. code-block:: text

   FAIL  structure  fail drivers: 8 nets with drivers that can fight: scan_out[0], scan_out[1], ...
   FAIL  crossings  fail unlisted/func: 8 crossings with no [[crossing]] entry:
                    scan_in[7] (asynchronous) to g_bank[7].u_bank.scan_in[0] (core_clk)
   FAIL  slack      fail hold/func/FF: -0.003877 ns, u_control.u_scheduler.u_slot_control.ld_coh_shift[16]
                    to g_bank[5].u_bank/ld_coh_shift[1]; 11 of 24828 endpoints miss
   FAIL  ir         fail drop/VDD: 2.7794 % (at most 2.5), 19.5 mV at g_bank[4].u_bank
                    fail drop/VSS: 3.0416 % (at most 2.5), 21.3 mV at g_bank[3].u_bank

Structure: the top's scan stitching starts each bank chain on the net that
the bank's scan_out pin drove in the netlist, which carried the top port's
name, and moves the port to the chain's end. A netlist written from the DEF
then joins the two nets of one name. The stitching now renames the bank's
net. The layout is otherwise the same, with the same slacks.

Crossings: scan_in has a false path in the functional mode, so the command
takes it as asynchronous where it enters a bank. It carries no data in that
mode, and the configuration lists it as static, with that reason.

Hold: all 11 misses end at bank inputs, by 20.3 ps in all. The flow sees
+14.8 ps on the worst of them, and reading the sign-off's SPEF into the
flow's own session gives -3.8 ps, so the difference is in the extraction of
the clock trunk: the H buffer that feeds bank 5 takes 84.9 ps on the
sign-off's parasitics and 68.5 ps on the flow's, though both give the net
about 30 fF and 2.2 kohm in all. The via resistances are the kit's in both.
This stands in signoff/pending (top_bank_input_hold). The next step is a
scripted hold repair on the routed top against parasitics extracted as the
sign-off extracts them.

IR: the worst nodes are the banks' centres, where the analysis draws each
bank's 49 mW, and VDD is worst in the west banks while VSS is worst in the
east ones, following the two rails' bump columns. The top's cells alone drop
at most 15.2 mV (2.2%), at the clock root on the south edge. This stands in
signoff/pending (top_ir_drop).

The second whole run, on the top rebuilt with the renamed net and with the
crossing listed, passed structure and crossings and 26 groups in all, among
them bench and gate-level simulation, coverage, mutants (28 of 30 and 16 of
20), equivalence, LVS, routing, clocks and the bank's whole run (levels). It
gave setup +40.1 ps at SS and the same hold and drop misses, and the kit's
DRC deck, which the first run never reached, failed three rules of the top's
power grid:

.. code-block:: text

   SIGNOFF FAIL acq_top (not signed off): 26 passed; failed: ir, drc, slack
   fail rule/M6.W.2: 893 of 'Max. vertical width of M6 : 640nm' at (219.73, 150.54) ...
   fail rule/M7.W.2: 1133 of 'Max. horizontal width of M7 : 640nm' at (418.54, 141.99) ...
   fail rule/V6.S.1-2-3: 12095 of 'Min. spacing between V6 : 45nm' at (427.02, 142.11) ...

The stacked vias that join the M5 and M6 straps to the M8 and M9 straps
leave pads as wide as the upper strap on M6 and M7, and their V6 arrays use
the 0.114 um cut pitch of the M8 and M9 joins. The grid must be built again
with narrower stacks and a wider V6 pitch, which means the top from its
power stage on. The three rules stand in signoff/pending. The deck ran on
410 of the die's 2,048 windows, and 326,054 markers in 16 rules that stock
blocks also break were not judged. The whole run took 106 minutes, of which
the deck took 67.

Congestion
----------

.. image:: route-2-congestion.png
   :alt: acq_top global-route congestion

The picture shows the gcell edges of the top's global route that exceed
their capacity less the quarter kept back for the detailed router, by excess
(light blue one track, red six or more), over the banks' outlines. They
gather in the spine from the west channel to the central one, where the
AHB slave, the queues, the scheduler and the merge sit among the ports of
four banks. Every edge still had free tracks, and the detailed router
finished with no marker.

.. code-block:: text

   congestion: gcell edges by excess tracks 1: 2074, 2: 1138, 3: 660, 4: 369, 6+: 18
   [INFO GRT-9011] Tightest area (213.2, 141.4) (215.5, 143.6) um: 113% of what detailed routing can fill

Flat timing
-----------

``make check-flat`` linked the routed top with the eight routed banks, each
with the sign-off's netlist and its extracted parasitics (SS and FF), and
clocks propagated. Before route-2 it had always fallen back to estimated
parasitics, because it looked for the parasitics under other names.

==============  ==========  =========  ================================================
mode, corner    setup       hold       core_clk insertion, timer's setup skew
==============  ==========  =========  ================================================
func, slow      +27.0 ps    +20.0 ps   368.5 to 486.0 ps, 142.1 ps
func, fast      +138.7 ps   -2.7 ps    239.4 to 333.8 ps, 98.6 ps
shift, slow     +149.0 ps   +20.0 ps   368.5 to 486.0 ps, 197.1 ps
shift, fast     +325.7 ps   -2.7 ps    239.4 to 333.8 ps, 153.6 ps
==============  ==========  =========  ================================================

.. code-block:: text

   FAIL flat func fast hold: worst slack -2.7 ps at g_bank[5].u_bank/u_front.u_slot_sequencer.coh_shift[1]$_DFF_P_/D

The hold miss is the top's bank-input miss seen through the bank, at the
bank's first register, and stands in signoff/pending as flat_hold. The clock
reaches the registers of the engine within 117.5 ps of each other at SS,
against 120 ps, where route-1's estimate gave 119.2 ps. The timer's setup
skew adds the 5% derates of both clock paths and reads 142.1 ps, so
engine_clock_skew stays in signoff/pending with both figures.

Own checks
----------

The project's own checks ran on the route-2 databases and final netlists.

================================  =======================================================
check                             result
================================  =======================================================
floorplan (``check-bank``,        every target met on the floorplan and the placement of
``check-top``)                    both levels
clock measures, bank, SS          insertion 132.7 to 201.6 ps, skew 44.4 ps (19.9 ps among
                                  the registers, 68.9 ps with derates), SLVT 4.7%
clock measures, top, SS           insertion 363.1 to 453.2 ps, skew 20.6 ps (90.1 ps with
                                  derates), the banks at their views, SLVT 14.7%
scan shift (``check-scan``)       all 12 chains flush a known pattern: bank 2 x 4,906
                                  flops, top 8 x 10,016, 10,008 and 458
four-state reset                  11 control outputs known over 223 core_clk and 59 hclk
(``check-reset-x``)               samples after reset
gate on the flow's results        0 findings at both levels; 2 bank and 10 top endpoints
                                  untimed only by written false paths, and 28 unread AHB
                                  inputs, are counted apart
equivalence                       synthesized and routed netlists of both levels equal to
                                  the RTL (routed bank 1,358 points in 38 s, top 843 in
                                  34 s)
================================  =======================================================

CI
--

The last CI run on record failed the top's routing: at 8 threads the router
left 5 markers, and extraction then refused the shorts. Every recorded run
uses 4 threads, so CI now keeps the flow's own thread count and runs the
function checks beside the layout on cores of their own. A run of
``.ci/run`` on a fresh clone, with CI=true and an empty HOME, passed all 11
steps in about 45 minutes beside a sign-off run, and its routed bank and top
gave the same slacks as the recorded ones (top +42.6 ps setup, +7.9 ps hold
at FF). The longest steps were the top's mutants (1,365 s) and the top's
layout (1,070 s).

Not run or unchecked
--------------------

The later revision, a hold repair on the routed top, and the rebuilt top
grid for the DRC rules and the drop. The bank's routed extraction has the same
difference from the sign-off's as the top's, and its sign-off hold of
+4.0 ps against the flow's +5.3 ps shows it is smaller there.
