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

The top's timing groups (slack, clocks, electrical) ran on its final database,
with the banks as their routed views. A first run failed the electrical and
clocks groups: the spare flops in the north-west reserve had their scan
enable unbuffered (2.83 ns of slew), 27 ports had no port buffer, and the
sample port registers spread 35.1 ps about their mean against 33.9 ps. The
flow then buffered the reserve's scan enable and the ports and evened the
sample registers' clock, and the second run gave:

====================  ==================  ===========================
figure                route-1             limit
====================  ==================  ===========================
setup slack, SS       +33.5 ps            0
hold slack, FF        +7.2 ps             0
clocks group          16 of 16 passed
router violations     0                   0
static IR drop        1.20% (estimate)    2.5%
====================  ==================  ===========================

One item of the electrical group still fails, and stands in signoff/pending:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst g_bank[6].u_bank/scan_en 0.2897 ns (at most 0.2818)

The drop figure is the place-and-route tool's estimate at the bumps of
build/acq_top/power_sources.toml; the sign-off's IR group has not run on the
top.

Flat timing
-----------

``make check-flat`` linked the routed top with the eight routed bank
netlists, with parasitics estimated from the databases and clocks propagated:

==============  ==========  =========  =====================================
mode, corner    setup       hold       core_clk insertion, skew
==============  ==========  =========  =====================================
func, slow      +3.6 ps     +21.5 ps   359.6 to 493.0 ps, 157.0 ps
func, fast      +126.3 ps   +5.5 ps    234.3 to 319.0 ps, 109.6 ps
shift, slow     +177.0 ps   +21.5 ps   359.6 to 493.0 ps, 212.0 ps
shift, fast     +345.6 ps   +5.5 ps    234.3 to 319.0 ps, 164.6 ps
==============  ==========  =========  =====================================

Setup and hold hold across the hierarchy, but the clock spreads 133 ps
between the earliest and latest register at the slow corner, against 120 ps
across the engine. The top's trunk holds its own registers back to meet the
banks' flops, and the banks' own tree adds about 165 to 190 ps inside them,
so the next step is to balance the hub against the banks' registers rather
than their clock pins. This stands in signoff/pending as engine_clock_skew.
The parasitics are estimates until a whole sign-off run writes the extracted
ones.
