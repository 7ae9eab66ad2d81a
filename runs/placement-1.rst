placement-1: first placement of both levels
===========================================

This run took both levels from their netlists through floorplan, power grid,
scan swap and stitching, timing-driven placement with repair against ideal
clocks, and a global route that is reported and not kept (``make pnr-bank``
and ``make pnr-top``). The bank's netlist is the one of bank-operand-register
(37,247 cells), with the pin channels still 18.04 um wide. The top's is the first synthesis of the present top RTL,
44,427 cells and the eight banks, against the bank's slow view from this
placement. The floorplan check passed every target at both levels.

.. image:: placement-1-bank.png
   :alt: placed acq_bank

.. image:: placement-1-top.png
   :alt: placed acq_top

The pictures are the flow's layout pictures of this run's placed DEFs,
scaled down. In the bank the accumulator macros stand on the south edge, the
context macro in the north-east corner above the code macro, and the cells
fill the band under the pins and the channels. The top shows the banks
around the spine.

Results
-------

=================================  ====================  ====================
figure                             acq_bank              acq_top
=================================  ====================  ====================
die                                158.22 x 133.11 um    678.46 x 297.54 um
row area                           10,833 um2            28,934 um2
cells on rows, floorplan           6,711 um2 (61.9%)     7,791 um2 (26.9%)
cells on rows, placed              6,868 um2 (63.4%)     8,439 um2 (29.2%)
placed cells, taps left out        38,896                50,621
SLVT share                         5.4%                  20.7%
placement overflow                 0.099                 0.099
global route overflow              0 (6,673 first pass)  0 (22,701 first pass)
tightest routing area              119%                  118%
worst setup slack, ideal clocks    +39.4 ps              +5.7 ps
total negative slack               0                     0
static drop, VDD (estimate)        1.23% (8.61 mV)       3.41% (23.86 mV)
static drop, VSS (estimate)        0.92% (6.43 mV)       5.85% (40.98 mV)
limit for the drop                 0.5%                  2.5%
=================================  ====================  ====================

Some lines of the reports::

    channel: 138 inputs and 128 outputs a macro, 295 um2 of cells, 5.66 um of rows, 18.036 um wide
    core: 157.140 x 132.030 um, 6731 um2 of cells with scan and taps, 9890 um2 blocked by macros and halos
    utilization: 6868 um2 of cells on 10833 um2 of rows, 63.4%
    die: 678.456 x 297.540 um, banks 158.220 x 133.110 um, spine 30.24 um, channels 11.12 um
    threshold mix: L 40141 (79.3%) SL 10480 (20.7%)
    ir: VDD worst drop 23.86 mV, 3.41% of 0.70 V against 2.5%, at g_bank\[0\].u_bank (90.7800, 66.7770)
    ir: VSS worst drop 40.98 mV, 5.85% of 0.70 V against 2.5%, at g_bank\[7\].u_bank (598.8060, 231.1470)

Utilization and routing
-----------------------

Counting utilization on the row area, as the plan does, held: the bank's rows
are 61.9% full at the floorplan and 63.4% after repair, well under the 70%
that the floorplan check allows. The global routes cleared their overflow in
two passes in the bank and seven at the top. The bank's tightest spot is at
(59.3, 1.1) um on the south end of noncoherent A, and the top's at (329.5,
142.5) um in the spine, just west of the central channel. M3 in the bank
(28%) and M4 at the top (32%) carry the most wire. The top crosses the banks
on M7, which is 1% used.

The pin channels came out 18.04 um wide, from a rule that every row piece
be 14 um long to get a tap. Their cells need only 5.66 um of rows, and the end
cap at each row end is a tap itself, so the flow now sizes a channel from its
cells. The bank's run placement-2 has 9.67 um channels and the same die,
since the core width follows the row area:

=================================  ====================  ====================
bank figure                        placement-1           placement-2
=================================  ====================  ====================
pin channels                       18.04 um              9.67 um
cells on rows, floorplan, placed   61.9%, 63.4%          62.0%, 63.3%
SLVT share                         5.4%                  6.7%
worst setup slack, ideal clocks    +39.4 ps              +40.9 ps
global route, first pass overflow  6,673 tracks          5,125 tracks
die above 100% of routing          1.3%                  2.5%
=================================  ====================  ====================

With the narrower channels the tightest spot moves onto noncoherent B, at
(74.1, 22.8) um beside its channel. The top has not been placed again
against placement-2.

Worst paths
-----------

In the bank the worst path is still the noncoherent stage's cross product,
now from the operand register, and it meets with 39 ps to spare::

    Startpoint: u_back.u_noncoherent.operand_q[8]$_DFF_P_
    Endpoint: u_back.u_noncoherent.cross_q[15]$_DFF_P_
        11    7.6   64.2   85.0   85.0 ^ u_back.u_noncoherent.operand_q[8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
                   18.8    0.0  599.9 v u_back.u_noncoherent.cross_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                                 39.4   slack (MET)

At the top the worst path meets by only 5.7 ps. It runs from bit 0 of a
search's coherent count through 13 OR gates in a row to the register that
captures the epoch at a search's start::

    Startpoint: u_control.u_scheduler.g_search[7].u_search.coherent_count[0]$_SDFF_PP0_
    Endpoint: u_control.u_scheduler.g_search[7].u_search.epoch_capture$_SDFF_PP0_
         7    4.5   59.0   78.9   78.9 v u_control.u_scheduler.g_search[7].u_search.coherent_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                   18.0    0.0  623.5 ^ u_control.u_scheduler.g_search[7].u_search.epoch_capture$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                  5.7   slack (MET)

Before repair the top started at -284.7 ps on the scan input of a spare flop
in the north-west reserve, whose chain neighbour stands far away, and then at
the merge's entry registers (-137.8 ps at entry_peak[625]). Repair inserted
1,045 buffers, removed 919 and resized 20,460 cells, 9,697 of them to another
threshold, which is most of the top's 20.7% SLVT. The clock crossings (479 ps
of slack against 678 ps), core_rst_n into the queues' synchronizers (559 ps)
and the hclk paths (954 ps) are far from their limits.

Static drop
-----------

Both levels exceed their shares by the estimate, the bank 2.5 times on VDD
and the top 2.3 times on VSS. The estimates are pessimistic in known ways.
They use the default activity of the power analysis, which gives 0.121 W a
bank and 1.16 W for the block, about 5.7 W/mm2, rather than the activity of
the sustained workload. They count each macro at its typical Liberty power,
24.7 mW a bank at that activity, and add the 3 mW or 1.5 mW of the
specification on top, where the specification gives that figure as the
macro's power.
The macros' views are typical only, so every figure here is an estimate.

Two findings stand apart from the activity. The bank's worst VDD point lies
in the logic east of noncoherent B and its worst VSS point in the channel
between noncoherent A and B, which fits rows fed from one side at the macro
halos. At the top VSS is fed at 896 points and VDD at 1,088, and the worst
VSS drop is 1.7 times the worst VDD drop. The VSS bumps, offset by half a
pitch, find fewer straps of their net under their pads, and why is not yet
found.

What this run decided
---------------------

* The bank is 158.22 by 133.11 um and the top 678.46 by 297.54 um (2.28:1)
  for the present netlists, and the plan takes these sizes.
* Row-area utilization is kept as the sizing rule, at 62% for the bank.
* The pin channels are sized from their cells, not from a tap rule.
* The top's coherent count compare is the first path to rework in the RTL,
  since 5.7 ps leaves no room for the clock tree and routed wires.
* Before the first sign-off, the drop analysis counts each macro at the
  specification's figure alone and reads the workload's activity, and the
  VSS feed at the top is explained.

Not checked
-----------

Hold, insertion and skew (no clock tree), routing and DRC, timing at the fast
and typical corners, the shift mode in the layout, and each port's own slack
beyond the worst path of each clock. The drop figures are estimates on
typical-only macro views at the default activity.
