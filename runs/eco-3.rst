eco-3: the later revision on the signed-off base
================================================

eco-1 and eco-2 built the later revision (acq_top-eco) on a base top whose
M8 grid the DRC deck later refused. eco-3 is the same ECO, with the same
scripts, on the signed-off base top of closure-1. It was built twice from
that base, with the same results: once in the working build by ``make
pnr-eco`` (the edit took 8 minutes on two threads, the second repair 3,
each extraction under 2, the GDS merge 3), and once inside the clean run
clean-1, where ``make -j2 signoff`` built it beside the top's sign-off and
then signed it off whole. The cells, slacks and clock figures below are the
same in both builds.

.. image:: eco-3-top.png
   :alt: acq_top-eco after the ECO, eco-3

Cells
-----

``scripts/eco_count.py`` against the base's final DEF, fill and taps left
out (``make eco-count``):

========================  =========================
cells                     eco-3
========================  =========================
base standard cells       55,366
ECO standard cells        56,269
added                     1,045
moved                     15
added and moved           1,060 (1.91% of 3%)
removed                   142
spares renamed in place   8
resized in place          18
========================  =========================

The edit copies 406 gates and 130 new registers from the revised synthesis
and takes over the 8 spare flops of the reserve for the sample registers;
142 cells of the base's cones then drive nothing and are swept. The 129
report registers stand by their output buffers and 392 gates beside their
registers, and three gates were copied for loads more than 150 um away.
The rest of the added cells are hold and slew buffers of the two repairs.
eco-2 counted 1,229 (2.20%) on the old base: this base's final hold repair
left the ports' neighbourhood with more margin, so the second repair padded
fewer ends.

Port paths before and after
---------------------------

Before is the routed base top under the revision's constraints, after is
the ECO, both timed by the flow on the parasitics that OpenROAD extracts
from the DEF, which equal the sign-off's (worst setup at SS, worst hold at
FF, func mode):

==================================  ===================  ===================
path                                base layout          eco-3
==================================  ===================  ===================
smp_* to the sample registers       +76.4, +35.3 ps      +79.4, +21.3 ps
sample registers to the intake      (none)               +152.2, +32.0 ps
rpt_ready to the report registers   -14.3, +26.5 ps      +4.2, +8.1 ps
rpt_valid and rpt_data out          -41.3, +45.4 ps      +9.7, +33.2 ps
func setup at SS, hold at FF        +44.4, +9.0 ps       +4.2, +8.1 ps
shift hold at SS and FF             +23.9, +9.0 ps       +24.1, +8.1 ps
==================================  ===================  ===================

The base's figures in the last two rows are its sign-off's. The revision's
worst setup is rpt_ready into the report registers, at 441 ps of the
678 ps period outside the block.

Clock tree
----------

No clock cell was added, removed, resized or moved. The new registers are
new sinks of existing leaves: the report registers on leaves by the east
pins and the sample registers on the reserve's leaf. The clock report of
each routed top (``make clock-top``, ``make clock-eco``), banks at their
views:

==============================  ====================  ====================
core_clk                        base                  eco-3
==============================  ====================  ====================
clock pins, SS                  11,652 and 8 macros   11,782 and 8 macros
insertion at SS                 367.1 to 476.2 ps     367.1 to 480.6 ps
skew at SS (registers alone)    38.1 (21.1) ps        39.5 (23.1) ps
insertion at FF                 246.6 to 325.9 ps     246.7 to 329.0 ps
skew at FF (registers alone)    32.1 (18.7) ps        34.9 (19.5) ps
hclk insertion at SS            98.6 to 123.3 ps      98.6 to 123.3 ps
SLVT share                      12.7%                 12.5%
==============================  ====================  ====================

The limits are 640 ps of insertion and 120 ps of skew at the top.

Checks
------

* The router leaves 0 markers after the last mends.
* Pins (``make check-pins-eco``): the 9 sample pins on the north edge west
  of x = 317.79 um (x 1.50 to 9.52 um, M5, smp_valid first from the west),
  the 271 others where the base has them. The check refuses the base's own
  pins (``make check-pins-eco-broken``).
* Scan shift (``make check-scan-eco``): all 10 chains of the revision and
  both chains of the bank; chain 3 carries the report registers (10,145
  flops) and chain 8 the ninth sample register (10,009).
* The cell count refuses the over-limit case and takes the one within it
  (``make eco-count-broken``).
* The sample latency monitor (``make check-latency-eco``,
  ``make check-latency-eco-gates``): 5 cycles in every bank on the patched
  RTL and on the revision's routed netlist.
* Sign-off groups in the working build, before the whole run, each with
  ``signoff run signoff/acq_top-eco.toml --only frozen,drc,lvs,slack,electrical,clocks -j 3``:
  frozen 4 of 4 (the exceptions allow 146 changes to the tree's sinks: the
  130 new registers, and the eight spares under their old and new names),
  electrical 13 of 13, slack 48 of 48 (setup +4.3 ps, hold +9.0 ps), LVS
  7 of 7, clocks 16 of 16, and the DRC deck 3 of 3 (3 hours beside the
  clean run's own DRC).

Whole sign-off
--------------

clean-1 signed off the revision whole, after the base (``signoff run
signoff/acq_top-eco.toml -j 8 --record``, 96 minutes)::

    SIGNOFF PASS acq_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The worst setup path is the one that the flow named, at SS in the func
mode::

    Startpoint: rpt_ready (input port clocked by core_clk)
    Endpoint: u_report_pins.rpt_valid$_DFF_P_
                                            0.0043   slack (MET)

===================================  ==================  ==================
figure, sign-off                     base (clean-1)      acq_top-eco
===================================  ==================  ==================
setup at SS (func)                   +44.4 ps            +4.3 ps
hold at FF (func and shift)          +9.0 ps             +9.0 ps
mean clock arrival at the port       430.1 ps            431.1 ps
registers, SS
port register skew                   12.0 ps             17.8 ps (30 ps)
clock slew at the registers, TT      23.8 ps             54.7 ps (60 ps)
static drop VDD, VSS                 0.74%, 1.05%        0.74%, 1.05%
power, TT, workload                  426.8 mW            427.4 mW
placed cells at the top              55,366              56,269
wire length                                              666,969 um
mutants caught                       28 of 30, 16 of 20  28 of 30, 16 of 20
lines and branches covered           100%, 100%          100%, 100%
===================================  ==================  ==================

The frozen check passed its 4 items against the base's final DEF (clock
tree, ports, outline, with the 146 listed sink changes), and the levels
check found the bank's whole run on the same GDS and RTL. The flat check
across the hierarchy passed in both modes: setup +5.1 ps at SS (rpt_ready
into rpt_valid's register), hold +4.0 ps at FF (inside a bank, as in the
base), engine spread 74.4 ps at SS (base 71.9 ps), 47.5 ps within each
bank.

What failed or went unchecked
-----------------------------

* Nothing failed. The revision's setup margin is 4.3 ps, on the report
  input, whose budget of 441 ps leaves the block 237 ps of the cycle from
  the pin to the register; the flow's own timing of the same path, on the
  same extraction, read 4.2 ps.
* The clock slew at the registers rose from 23.8 to 54.7 ps at TT, within
  the 60 ps limit, because the report registers add up to four sinks to
  leaves by the east pins; the sign-off's clocks group passed.
* The lock check was not applicable in the clone (see clean-1).
* The power and drop figures rest on typical-only memory views, as for the
  base.
