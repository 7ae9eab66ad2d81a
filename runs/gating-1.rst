gating-1: the bank and the top laid out with clock gating throughout
=====================================================================

Release 1.1's RTL gates every memory's clock by its chip enable and every
register group of 8 bits or more by its load condition (doc/plan.rst,
Clock gating and power). This record covers the first layouts of both
levels from that RTL and what they changed in the flow. Figures are at SS
for setup and FF for hold, from the flow's own extraction unless a row says
the sign-off's.

The bank
--------

With the memory gates in the wrappers, the tree could no longer take a
memory's clock pin off the tree and hang it ahead of the interface
registers, since a gate now drives it. The first layout hung the gate
behind a buffer of its own, as the pin had been in release 1.0. The gate's
delay came on top, and the context memory's pin came 16 ps after its
registers instead of 30 ps ahead. From then on the gate itself is the pin's
only cell: it is taken off the tree, placed beside the pin and fed straight
from an ungated tree net, sized among four gate strengths for the lead.

The lead that hold into a memory rests on is a relative figure at FF: the
earliest launching register against the pin's latest arrival, with the
derates. The clock report now prints it for every memory and fails below
release 1.0's figure. These trials led to the settings that keep it:

=======================================  ===========================================
trial                                    worst lead at FF against release 1.0's
=======================================  ===========================================
buffer ahead of the gate, 30 ps at SS    not routed: the context pin came 16 ps
                                         after its registers at the tree
gate alone, 30 ps at SS, 40 um           five memories under, by up to 8.8 ps
gate alone, 40 ps at SS, two passes      coherent Q under, 1.2 ps against 3.1 ps
40 ps at SS, three passes, 40 um         context memory under, -9.1 ps
26 ps at FF, three passes, 40 um         four memories under
40 ps at SS, three passes, 60 um         none under
=======================================  ===========================================

The routed feed of a gate hung from a net near the root came out about
9 ps later than the tree's estimate, so the aim is 10 ps above release
1.0's 30 ps. Within 40 um of the context memory's pin no tree net was early
enough, so the nets are sought within 60 um. The passes are there because
each gate loads the nets that the registers hang from too.

==============================  ==================  ==================
memory, worst lead at FF        release 1.0         release 1.1
==============================  ==================  ==================
coherent I                      2.6 ps              5.2 ps
coherent Q                      3.1 ps              5.7 ps
noncoherent A                   5.5 ps              6.3 ps
noncoherent B                   10.2 ps             20.0 ps
code                            1.2 ps              9.8 ps
context                         0.4 ps              3.1 ps
==============================  ==================  ==================

Release 1.0's figures come from the rebuild of record power-1, with the same
clock report. The mean leads went from 3.9 to 11.7 ps to 6.7 to 25.5 ps.

The sign-off's power, slack, clocks and electrical groups on this bank
(``signoff run signoff/acq_bank.toml --only power,slack,clocks,electrical``)
all pass. Its outline is not the frozen one, though: the floorplan sized the
core from the netlist, which is 0.5% smaller than release 1.0's, and the
bank came out 0.9 um narrower (run gating-2 fixes the width).

==============================  ==================  ==================
bank                            release 1.0         release 1.1
==============================  ==================  ==================
synthesized cells               37,241              36,820
registers (bits)                9,812               9,720
behind a clock gate             9,237               9,496
clock gates                     102                 116
setup slack, SS (sign-off)      +28.9 ps            +26.8 ps
hold slack, FF (sign-off)       +4.0 ps             +3.2 ps
clock skew with memories, SS    44.4 ps             57.7 ps
insertion, SS                   201.6 ps            202.8 ps
cell area, share of rows        64.9%               64.5%
power, workload, TT (sign-off)  49.133 mW           26.348 mW
==============================  ==================  ==================

The skew of the clock report counts the memory pins, which now stand about
40 ps ahead at the tree, so it is 2.3 ps inside the specification's 60 ps.
The sign-off's own skew counts registers only.

Power by group, from the sign-off's per-instance table
(``scripts/power_breakdown.py``):

================================  ===========  ===========
group (mW)                        release 1.0  release 1.1
================================  ===========  ===========
memories, from their view         24.631       3.119
memories, analysis power          16.500       16.500
clock tree and gates              2.408        1.831
registers                         4.014        3.353
combinational logic               1.580        1.546
total                             49.133       26.348
================================  ===========  ===========

The six memories now take 0.15 mW (code) to 0.87 mW (coherent I and Q),
in line with their enables' duty. The record queue's registers fell from
0.34 to 0.003 mW with the spare entry gone and the head gated.

The top
-------

The top's 429 gates brought two faults that the bank had not shown, both
at the clock tree.

The top builds its trees with a list of nets below its own trunk, and the
tree builder grows a tree behind a gate only where the gate's net is
listed. With the gates' nets in the same list as the hub's, each gated tree
was built on its own and not balanced against the rest: the command
registers behind one gate came 200 ps after the other registers, and setup
after the tree was -169 ps. Built first, each gate's tree counts as time
behind a sink when the hub's tree is built after it, and the gate is
clocked that much earlier. Setup after the tree became +32.7 ps.

Hold repair then took 5,098 buffers after the tree and 7,970 more at
global route (release 1.0: 131 and 457), for 3,333 endpoints, nearly all
scan inputs, and the global route overflowed by 13,904 edges. The chains
were stitched along the die alone, so consecutive flops sat behind
different gates whose trees differ by up to 51 ps. The top now orders its
chains gate group by gate group, as the bank does:

==============================  ====================  ====================
top, before routing             chains along the die  chains by gate group
==============================  ====================  ====================
hold buffers after the tree     5,098                 415
hold buffers at global route    7,970                 1,697
setup after the tree, SS        +32.7 ps              +6.5 ps
setup at global route, SS       -14.6 ps              -17.7 ps
==============================  ====================  ====================

Two further faults came out of the sign-off's electrical group and the
floorplan check. A repair took core_rst_n's port buffer out and left the
port on a gate, so the port nets are now held once their buffers are in.
With the bank at its frozen width again, smp_valid's pin overhung the
bottom bank row by 10 nm, since the pin placer holds only a pin's centre
to its region, so the regions now stand in by the bank halo.
