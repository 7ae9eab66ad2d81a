route-1: both levels to GDS
===========================

Both levels went from the present RTL through clock trees, routing, fill and
the GDS merge with ``make pnr-bank`` and ``make pnr-top-routed`` (4 threads a
level). The bank's stages after placement take about 4 minutes in all. The
sign-off command then ran on each level's final database with its layout and
timing groups (``--only``), not as a whole run, so this is no sign-off.

.. image:: route-1-bank.png
   :alt: acq_bank after routing

.. image:: route-1-top.png
   :alt: acq_top after routing

Bank
----

All sixteen layout and timing groups passed on the final bank: placement,
grid, macros, routing, DRC, LVS, parasitics, corners, slack, clocks,
electrical, SDC, constrained, exceptions, power and IR.

====================  ==================  ===========================
figure                route-1             limit
====================  ==================  ===========================
setup slack, SS       +19.3 ps            0
hold slack, FF        +5.2 ps             0
clock latency         163 ps              640 ps with the top's trunk
clock skew            26 ps               60 ps
router violations     0                   0
static IR drop        0.34%               0.5%
power                 49.3 mW             (workload activity)
SLVT share            3.3%                25%
die                   158.22 x 133.11 um  about 146 x 132 um planned
====================  ==================  ===========================

Three sign-off misses of earlier attempts were fixed in the flow before this
run. Hold from scan_in missed by 40 ps, so hold is now repaired in the shift
mode too. The scan-enable tree and the clock gates' test-enable net broke the
320 ps slew limit, because the first was built from a rough placement and the
second is constant in every mode and was never buffered; both trees are now
built from the real placement. A large memory clock buffer in the
noncoherent channel pushed VSS to 0.538%, so those buffers now sit in the full
rows past the macro corners and are at most BUFx8. Stitching the chains clock
gate by clock gate and padding only the ends that miss hold cut the hold
buffers from over 4,500 to about 600.

The bank stays 158.22 um wide. At 62% of row area its cells need that width,
and the narrower pin channels (9.67 um, from 295 um2 of cells per channel)
only moved row area into the logic band. At 146 um the rows would be about
71.5% full. The top is therefore 678.46 x 297.54 um (2.28:1) instead of about
630 x 300 um.

Top
---

The top's timing groups ran on its final database, with the banks as their
routed views. Setup and hold passed at every corner and mode.

====================  ==================  ===========================
figure                route-1             limit
====================  ==================  ===========================
setup slack, SS       +17.9 ps            0
hold slack, FF        +6.1 ps             0
router violations     0                   0
static IR drop        1.20% (estimate)    2.5%
====================  ==================  ===========================

The electrical and clocks groups failed, and stand in signoff/pending:

.. code-block:: text

   fail slew/func/SS: 123 pins over; worst spare_flop_6/SE 2.831 ns (at most 0.32)
   fail port_buffers: 27 ports meet logic with no buffer or pad between: haddr[0], ...
   fail port_skew/func/SS/core_clk: 0.035141 ns (at most 0.0339), u_sample_intake.port_q[3]$_DFF_P_/CLK at 0.4557, mean 0.4206

The spare flops in the north-west reserve have their scan enable unbuffered,
27 AHB and other ports lack a port buffer, and the sample port registers
spread 1.2 ps wider than 5% of the period about their mean. The drop figure
is the place-and-route tool's estimate at the bumps of
build/acq_top/power_sources.toml; the sign-off's IR group has not run on the
top.

The top's own clock report (scripts/clock_report.tcl on an earlier top
database) reads 337 to 475 ps of insertion at SS and 62 ps of skew among its
sinks, counting each bank's clock pin as a sink. A bank adds about 165 to
190 ps inside, so the bank registers are clocked up to about 100 ps after
the top's and the spread across the engine is near the 120 ps limit. Only the
flat timing check (scripts/flat_timing.tcl) measures it, and it has not run on
the routed databases yet.
