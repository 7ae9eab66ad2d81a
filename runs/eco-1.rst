eco-1: the later revision as an ECO on the routed top
=====================================================

The later revision (acq_top-eco) moves the sample pins to the north edge
over the reserve and registers them there, and registers the report port at
the east pins under 441 ps budgets. We built it with ``make timing-eco`` on
the routed base top of build/acq_top/final (the base flow's run of 19:39),
on two cores. The edit took about 6 minutes, the second repair 2.5, and each
extraction about 2.

How the stage works
-------------------

flow/eco/cones.py compares the base and revised syntheses and lists every
register input and output port whose cone reads a new register or no longer
reads a port. For this patch that is 277 endpoints: the 138 new registers,
the nine intake registers, u_report_out's rpt_valid and the 129 report
outputs. Their cones (406 gates) are copied from the revised netlist into
the database under new names, and the 129 base cells that then drive
nothing are swept. Eight of the nine sample registers take over the spare
flops in place, renamed, and the ninth is added beside them on the
reserve's leaf. The report registers stand by the output buffers, on the
earliest of the nearest ungated leaves within 20 ps of the mean arrival, at
most four new sinks a leaf. Each new flop enters the nearest chain after
the flop it is nearest to. Placement, routing and the first repairs run in
the router's incremental session. A second repair then times on the
parasitics that OpenROAD extracts from the edited DEF, as the sign-off does.

Results
-------

The port paths before are the base layout under the revised constraints,
both on the sign-off's extraction.

================================  ===================  ===================
path (worst setup, hold)          base layout          eco-1
================================  ===================  ===================
smp_* to the sample registers     +83.1, -8.5 ps       +48.1, +32.1 ps
sample registers to the intake    (none)               +81.0, +3.5 ps
rpt_ready to rpt_valid            -27.2, -15.0 ps      +3.9, +4.4 ps
rpt_valid and rpt_data out        -31.4, +26.4 ps      +6.3, +24.6 ps
func setup at SS, hold at FF      +56.2, +8.9 ps       +3.9, +4.4 ps
shift hold at SS and FF           +24.6, +8.9 ps       -1.5, -5.9 ps
================================  ===================  ===================

The cell count (scripts/eco_count.py against the base's DEF):

========================  =======
cells                     count
========================  =======
base standard cells       55,836
added                     1,342
moved                     8
added and moved           1,350 (2.42% of 3%)
removed                   129
spares renamed in place   8
resized in place          65
========================  =======

Of the added cells, 406 are the copied cones, 130 new registers, 9 port
buffers, 3 copies of far-reaching gates, and the rest hold and repair
buffers (485 from the second repair alone, which pads every end within its
6 ps margin). The eight moved cells are four hold buffers, three gates and
one output buffer of the base that the legalizer shifted beside new ones.

The router leaves 0 markers, 0 wiring faults and 0 antenna violations. The
sample pins stand on the north edge from x = 1.5 to 9.5 um and every other
pin where the base has it (``make check-pins-eco``). No clock cell was added,
moved or resized, and the report registers add 3 or 4 sinks to each of 33
leaves. The clock measures of the flow's report:

==========================  ====================  ====================
clock, SS (FF)              base                  eco-1
==========================  ====================  ====================
registers' arrival          441.1 to 465.0 ps     442.2 to 466.4 ps
engine insertion            472.2 (328.8) ps      478.3 (333.5) ps
engine skew                 72.5 (54.1) ps        76.3 (57.2) ps
==========================  ====================  ====================

The sign-off's frozen check passes its 4 items against the base's DEF,
with 146 changes to the clock tree's sinks allowed by the exceptions (130
new registers, and the eight spares under their old and new names)::

    PASS  frozen       4 of 4 items passed, 302 s
            note: clock_tree: frozen.except allows 146 changes

The routed netlist is proved equal to the patched RTL with scan_en held at
0 (``make equiv-eco-final``, under a minute)::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

The scan shift (``make check-scan-eco``) passes every chain of the
revision: chain 3 carries the 129 report registers after its bank
(10,145 flops) and chain 8 the ninth sample register (10,009).

What failed or went unchecked
-----------------------------

* Shift-mode hold misses by 1.5 ps (scan_in[9]) and 5.9 ps (core_rst_n into
  the command queue's reset synchronizer) on the flow's timing, on paths of
  the base that the ECO did not edit. The second repair did not reach them.
* The sign-off's equivalence against the revised synthesis passes its 6
  items (scan_en held at 0, the scan outputs left out), and its placement
  check passes its 4. Its macros and routing checks had not finished when
  this record was written. Power, drop, the DRC and LVS decks and the
  sign-off's timing were not run, and the GDS was not merged.
* The frozen check keeps the clock tree, the ports and the outline only.
  Placement is not kept, since the sweep removes 129 cells of the base.
