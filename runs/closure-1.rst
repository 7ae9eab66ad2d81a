closure-1: the top's hold, drop, grid and clock balance
=======================================================

Route-2 left the bank signed off and the top with three classes of miss:
hold into the banks' inputs at FF, the static drop, and three DRC rules of
the top's power grid. The engine's clock spread met its limit by 2.5 ps. For
closure-1 the top's power grid was rebuilt from its power stage, and the
routed top gained a clock trim and a last hold repair, both timed on
parasitics extracted as the sign-off extracts them. The RTL is that of
commit 51452a2, unchanged. Both levels were then rebuilt in a fresh
checkout with an empty build folder by ``make -j2 signoff
SIGNOFF_FLAGS=--record``, which ran the sign-off command on the bank and
then on the top, whole, and the project's own checks after them.

.. image:: closure-1-top.png
   :alt: acq_top after routing, closure-1

Hold into the banks
-------------------

Route-2's sign-off failed hold at FF on 11 bank inputs in both modes:

.. code-block:: text

   fail hold/func/FF: -3.9 ps at g_bank[5].u_bank/ld_coh_shift[1]
        from u_slot_control.ld_coh_shift[16]

The flow saw +7.9 ps on the same layout. Two things stood behind the miss.

The flow timed on its router's own extraction, which reads the clock H to
the banks about 16 ps faster than OpenROAD's extraction, which the sign-off
uses. Resistance and capacitance of each net agree within a few percent,
but the router's tree of resistors has three times as many nodes, and the
buffers driving the long H nets see a different load. The flow now writes
the filled top as DEF, extracts it in OpenROAD with the kit's rules and cut
resistances (``scripts/extract_parasitics.tcl``, whose output equals the
sign-off's file byte for byte apart from its date), and times the last
steps on that file. The file must be read for every scene of every mode.
Read once per corner, it left the shift mode's scenes unannotated.

The top's registers were also clocked ahead of the banks' registers. Flat
timing on route-2's sign-off parasitics, without derates, put them at a mean
of 428.9 ps at SS against 435 to 453 ps for the banks' registers, and 268.4
ps against 293 to 309 ps at FF. The placement's estimate had balanced them
to the banks' latest flops, and the extracted tree over the spine came out
about 20 ps faster than estimated. So every path from the top into a bank
was held only by padding. After fill, ``flow/top/eco_hold.tcl`` counts the
banks' registers' mean from each bank pin's arrival and the bank view's
latest insertion, less 10 ps (the banks' own spread, 9.9 ps in route-2), and
puts trim buffers ahead of the hub's chain until the top's registers meet
it. Then hold is repaired at FF in both modes with a 6 ps margin for the
new nets, which are timed on estimates until they are routed.

=====================================  ===========  ===========
closure-1, top at SS (ps)              before trim  after trim
=====================================  ===========  ===========
banks' registers' mean                 435.3        435.3
top's registers' mean                  414.6        431.7
setup into the banks                   +113.0       +92.2
setup out of the banks                 +67.6        +89.0
hold into the banks (FF)               +1.8         +16.6
hold out of the banks (FF)             +44.1        +30.5
=====================================  ===========  ===========

One trim buffer (16.4 ps) did it, and the hold repair then added its cells
where the fast corner still asked for them. The router left no marker.

Correlation
~~~~~~~~~~~

The residual between the flow's last timing and the sign-off's, on the same
layout:

=======  ======================  ============  =============  ==========
level    figure (ps)             router's      OpenROAD's     sign-off
                                 extraction    extraction
=======  ======================  ============  =============  ==========
bank     setup, SS               +22.7         +28.0          +28.9
bank     hold, FF                +5.3          +4.0           +4.0
top      setup, SS               +26.5         +44.3          +44.4
top      hold, FF                +9.1          +9.0           +9.0
=======  ======================  ============  =============  ==========

With the sign-off's extraction the flow's figures lie within 1 ps of the
sign-off's at both levels, so the 6 ps hold margin covers the residual. The
flow does not time TT, where the sign-off reads +13.3 ps of hold at the top.
On the router's own extraction the top's setup reads 18 ps short of the
sign-off's, which is why every decision after routing now takes OpenROAD's.

Static drop
-----------

Route-2's sign-off read:

.. code-block:: text

   fail drop/VDD: 2.78% (19.5 mV at g_bank[4]) against 2.5%
   fail drop/VSS: 3.04% (21.3 mV at g_bank[3]) against 2.5%

The analysis draws each bank's current at the middle of each of its M6
supply pins. The current map of route-2 showed 2.1 mA on every VDD pin of
g_bank[4] running 6.4 um along the pin from the nearest stack at
x = 79.18 um to the bank's centre at x = 85.54 um. That is 8.4 ohm of
0.288 um M6, and 17.8 mV of the 19.5 mV. The drop followed the phase of the
8 um M9 straps against each bank's centre, which is why the west banks were
worst on VDD and the east ones on VSS.

The grid is now derived from that (plan, Power grid and IR drop). M7 and M9
pairs stand on every bank's centre line, at 1/15 and 1/20 of the bank
columns' pitch, and M8 pairs lie over the banks' VDD pins at half their
pitch. The candidates were tried in OpenROAD's analysis on route-2's
layout, with every instance at the powers of route-2's sign-off:

======================================  ======  ======
M8 straps                               VDD     VSS
======================================  ======  ======
0.85 um every 2.7 um (breaks M8.S.8)    0.80%   0.97%
0.34 um every 2.7 um                    1.35%   1.42%
1.6 um every 5.4 um, VDD on its pins    0.92%   2.91%
1.6 um every 5.4 um, VSS on its pins    0.79%   1.07%
======================================  ======  ======

The last is the grid of the signed-off layout. We did not find why VSS
suffers so much more than VDD when its strap lies 2.7 um off its pins; the
analysis of the chosen grid is what counts, and the sign-off's is below.

Grid DRC
--------

Route-2's sign-off found 893 markers of M6.W.2, 1,133 of M7.W.2 and 12,095
of V6.S.1-2-3, all in the stacked vias from the M5 and M6 straps up to the
M8 and M9 straps. Those stacks left pads 1.6 um wide on M6 and M7, and their
V6 arrays were laid as bars at a 0.114 um pitch. Now each layer joins only
the next, the widest M7 strap is 0.544 um, and the V6 cuts are single cuts
at a 78 nm pitch (46 nm apart).

The first layout of closure-1 had M8 pairs of 0.85 um every 2.7 um, 0.5 um
apart, which the technology LEF allows. A sign-off DRC run on it (``--only
drc``, stopped after 171 of its 410 windows) found none of route-2's three
rules but a new one, on every M8 strap:

.. code-block:: text

   M8.S.8 : Min. spacing between two M8' edges, when one of the edges is >= 1000 nm : 1000nm

So the M8 pairs went to 1.6 um every 5.4 um, 1.1 um apart, and the top was
laid out again from its power stage. The whole run below judged that
second layout.

Clock spread
------------

The plan now states the measure: the spread of core_clk's propagated
arrival at SS, without derates, over every register and memory clock pin of
the flat engine, and within each bank. The 117.5 ps in route-2's record was
the timer's latency range with derates. Flat timing on the sign-off's
parasitics (``make check-flat``) reads:

=============================  ==================  ==================
at SS, without derates         route-2             closure-1
=============================  ==================  ==================
across the engine              65.5 ps             71.9 ps
within each bank               47.5 ps             47.5 ps
the top's registers            422.7 to 443.2 ps   433.3 to 453.5 ps
the top's registers' mean      428.9 ps            438.3 ps
banks' registers' means        435.0 to 453.0 ps   425.0 to 449.4 ps
timer's setup skew, derated    142.1 ps            142.1 ps
=============================  ==================  ==================

The memories' lead, which their hold needs, sets the early end (387.4 ps at
g_bank[2]'s noncoherent memory). The trim is judged at SS, and at FF the
top's registers still arrive 11 to 31 ps before the banks' (273.5 ps against
284.5 to 304.4 ps), because the trunk to the hub and the H to the banks scale
differently between the corners. The hold repair covers that.

Sample latency
--------------

A monitor in the testbench follows every sample from the pins into each
bank's segment buffer and checks the entry, the value and the count of
cycles (``make check-latency``, ``make check-latency-gates``). It reads 4
cycles in every bank on the RTL, in the simulator and in Verilator, and on
the routed netlists of the bank and the top. With one more register stage in
a copy of the intake it fails with its own message (``make latency-broken``).
It is not part of the sign-off's bench or gate-level runs: the sign-off's
design check rejects a bench that reaches inside the design, and its
gate-level runs rename the netlist's instances. So it runs as one of the
project's own checks, from ``make signoff``.

Whole runs
----------

``make -j2 signoff SIGNOFF_FLAGS=--record`` in the fresh checkout built the
bank, ran its whole sign-off beside the top's layout, and gave:

.. code-block:: text

   SIGNOFF PASS acq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt had stopped at the top's floorplan check, which still held
the supply straps to route-2's layers; the check now admits M7, and the
checkout was laid anew. In the second, the top's layout was the one whose
M8 spacing failed, as above, so its whole run was stopped and the top rebuilt
from its power stage in the same checkout. The whole run of that layout
failed one group:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_control.u_scheduler.read_table_word[27]$_DFFE_PP_/SE 0.3413 ns (at most 0.32)

The scan enable's leaves are grouped at the first placement, and the final
placement spread one leaf's 24 flops over 150 um of the spine. The flow's
repairs never saw it, because case analysis holds scan_en in both modes and
the timer then computes no slew on its tree, while the sign-off does. The
last repair now lifts that case analysis and mends slew on the sign-off's
extraction to 90% of the cells' 320 ps limit (one buffer here, 218 ps
after). The top was then rebuilt from its last repair in the same checkout,
and its whole run made with the command that ``make signoff`` runs:

.. code-block:: text

   SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==================  ==================  ==========
top figure             route-2             closure-1           limit
=====================  ==================  ==================  ==========
setup, SS              +40.1 ps            +44.4 ps            0
hold, FF               -3.9 ps             +9.0 ps             0
hold, TT                                   +13.3 ps            0
drop, VDD              2.78%               0.74%               2.5%
drop, VSS              3.04%               1.05%               2.5%
DRC markers            14,121 in 3 rules   0                   0
mean clock arrival     (not recorded)      430.1 ps            640 ps
port register skew     (passed)            12.0 ps             30 ps
power                  427.5 mW            426.8 mW
cell area              8,965.9 um2         8,818.8 um2
=====================  ==================  ==================  ==========

The project's checks ran in the same checkout on the same databases and all
passed: the flow gates of both levels (0 findings), the four-state reset
simulation, the scan shift through all 12 chains, flat timing at SS and FF
in both modes (setup +28.0 ps, hold +4.0 ps, both inside a bank; spread
71.9 ps), the floorplan and clock checks of both levels, and the sample
latency on the RTL and on both routed netlists. ``runs/signoff.csv`` was
renewed by the top's run.

Not run
-------

The flow does not time the typical corner. CI, run on a fresh clone with
CI=true and an empty HOME after these changes, passed every step in about
24 minutes: 22.6 minutes of layout lane (bank 5.7, top placement 1.5, top
routing to the final timing 13.1, gates, equivalence and the reset and scan
checks 2.3) beside 23.3 minutes of function lane (the top's mutants 21.2). The later revision was not rebuilt
on this base (runs eco-1 and eco-2 use an earlier base layout, with the M8
pairs that the deck rejects). The clean checkout's first ``make signoff``
did not run to its end: the top was redone twice in it, as above, with the
same commands.
