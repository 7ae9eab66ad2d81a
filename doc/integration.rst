Choiseul-ACQ integration notes
==============================

Choiseul-ACQ is delivered as one hard block, acq_top, 635.58 by 316.98 um,
with eight copies of the hardened correlator bank (acq_bank, 147.74 by
142.83 um) placed inside it. The chip sees one rectangle with a core clock,
a fabric clock, two resets, a sample input, a report stream, an AHB-Lite
slave and scan ports. The Choiseul-ACQ interface specification gives the
behaviour at these ports and the register map, and the Choiseul-ACQ plan
derives the floorplan and the budgets.

There are two revisions of the block. The base revision is acq_top. The
later revision, acq_top-eco, is an ECO on the routed base top for a chip
with the RF front end to the north. It keeps the base's outline, clock tree
and every pin except the sample pins, which move to the north edge, and it
gives the report stream a wider budget. Both revisions hold the same bank.

Views
-----

``make handoff`` writes the views of both revisions, each level in its own
folder, ``build/handoff/REVISION/LEVEL/`` (for example
``build/handoff/acq_top-eco/acq_top/``). It does not run the sign-off. It
brings the layouts up to date and then copies the results of the last
sign-off of each level, and it stops if those results are missing or older
than the layout that they judged. ``make handoff-base`` builds the base
alone. ``make handoff-eco`` builds the later revision and fails until the
revision's routed layout exists.

=================================  ================================================
file                               content
=================================  ================================================
LEVEL.gds                          routed layout, the top with the banks merged in
LEVEL.lef                          abstract with the signal pins and supply straps
LEVEL_SS.lib, _TT.lib, _FF.lib     timing model of each corner
LEVEL.v, LEVEL.pg.v                routed netlist, and the same with supply pins
                                   and physical cells
LEVEL_SS.spef, _TT.spef, _FF.spef  parasitics of the sign-off's extraction
LEVEL_func.sdc, LEVEL_shift.sdc    constraints of each mode, standing alone
LEVEL.pins.tsv                     every pin with its edge, order, position and
                                   layer
LEVEL.pin_groups.tsv               the same by bus
signoff/report.json                the sign-off's results
signoff/summary.txt                its checks, main figures and worst paths
=================================  ================================================

The top's Liberty files are written from its final database on the
sign-off's parasitics, one corner a session, because with several corners
loaded every model gets the slow clock-to-output. The models are written
from the constraints without their driving cells, which would otherwise be
counted into every arc, and with both clocks propagated, so they carry the
block's clock insertion. The bank's LEF and Liberty are the views that the
top was built and signed off with. The kit has one set of extraction rules,
so the sign-off extracts each level once. The three SPEF files of a level
are that one extraction under each corner's name. Netlists and parasitics
come from the sign-off's own export of the layout that it judged.

Constraints
-----------

The project's constraints set the port budgets from the mean clock arrival
at the port registers, through a procedure of the sign-off installation. The
hand-off files do not need it. Each is written by the timer after it has
read the final database, the sign-off's SPEF at SS, TT and FF, and the
project's constraints of that mode with the clock tree marked as built and
the clocks propagated. Every budget then names a reference pin, the clock
pin of the register nearest the mean arrival at all three corners at once:

.. code-block:: tcl

   set_input_delay 305.0000 -clock [get_clocks {core_clk}] -max -add_delay \
     -reference_pin [get_pins {u_control.u_scheduler.u_slot_control.upper_search[1]$_DFFE_PP_/CLK}] \
     [get_ports {smp_i[0]}]

The sign-off picks the reference pin in each corner's session, so its pin
may differ from the one in the hand-off file. Both stand near the mean, and
the sign-off holds every port register within 5% of the period (33.9 ps) of
it (13.1 ps in clean-3).

Each written file is read again in a fresh session that never sources the
sign-off's procedure, and the check fails if the file reads any other file,
if the timer writes it back differently, or if any port's setup or hold
slack differs from the slack under the project's constraints. In run
clean-3 the bank's files passed (func 558 lines and 352 port delays, shift
552 and 352, the slacks of all 181 ports alike) and so did the base top's
(func 878 lines and 546 port delays, shift 858 and 548, the slacks of all
280 ports alike), each read with the sign-off's own extraction. The check
refused a copy with one port budget moved by 10 ps and a copy that sources
the procedure again (``make handoff-sdc-broken``).

Outline and pins
----------------

The pin table of each level (LEVEL.pins.tsv) is read from its final DEF and
has one row a pin, with its direction, edge (N, E, S or W, and face for the
supply straps), order on the edge, position along the edge, layer and
centre. Orders count from 1, west to east on the north and south edges and
south to north on the east and west edges. Positions are in um from the
south-west corner of the die. The table below sums up the base revision's
routed top, and the later revision has the same pins except the nine sample
pins.

=================  =====  =====  ================  ======  =========================
pins               edge   bits   position, um      layer   order on the edge
=================  =====  =====  ================  ======  =========================
smp_q, smp_i,      W      9      y 145.0 to 147.3  M4, M6  1 to 9, smp_valid last
smp_valid
rpt_data           E      128    y 148.5 to 173.6  M4, M6  1 to 130, bits interleaved
rpt_valid          E      1      y 158.700         M4      58
rpt_ready          E      1      y 158.736         M6      59
AHB-Lite, resets,  S      137    x 319.1 to 327.7  M5, M7  1 to 139
scan, test_mode
core_clk           S      1      x 323.340         M5      66
hclk               S      1      x 324.348         M5      83
VDD, VSS           face          80 straps each    M9
=================  =====  =====  ================  ======  =========================

In the later revision (eco-3) smp_valid, smp_i[3:0] and smp_q[3:0] stand
on the north edge at x 1.50 to 9.52 um on M5, orders 1 to 9, in that order
from the west (smp_i[3] first of its bus), and the west edge has no pins.
The bank's 179 signal pins stand on its north edge on M5, x 1.07 to
110.51 um, and its supply pins are 27 M6 straps a net.
The bottom row of banks is placed R0 and the top row MX, so every bank's
pins face the spine.

Clocks
------

The block builds its own trees from its core_clk and hclk pins on the south
edge. The chip's spine must deliver core_clk to the pin, and the block adds
its own insertion. The chip should take the mean arrival at the port
registers as the block's insertion, because every port budget counts from
it. The Liberty views carry it in each arc.

==========================================  ==============  ==============  ==============
core_clk, from the pin                      base, SS        base, FF        later, SS
==========================================  ==============  ==============  ==============
mean arrival at the port registers          440.4 ps        274.5 ps        440.6 ps
insertion to registers and bank pins        365.9 to        239.2 to        365.9 to
                                            492.0 ps        324.3 ps        492.0 ps
skew over the top's registers alone         35.2 ps         42.2 ps         36.3 ps
spread across the engine, no derates        81.2 ps         58.0 ps         81.1 ps
spread within each bank, no derates         57.3 ps         50.2 ps         57.3 ps
==========================================  ==============  ==============  ==============

The figures are run clean-7's. The mean arrival at the port registers is
the sign-off's. Insertion and the top's own skew come
from the flow's clock report of each routed top (``make clock-top``,
``make clock-eco``), with the banks at their views. The spreads are the
flat check's (``make check-flat``, ``make check-flat-eco``), over every
register and memory clock pin of the engine at SS, without the 5% derates,
which the slack checks already carry, and the same within each bank; the FF
spread is reported beside it and not judged. Within a bank the memories'
clock pins stand about 40 ps ahead of their registers, since each memory's
clock gate hangs from the tree for the memory's hold (release 1.1).

The limits are 640 ps of insertion, 60 ps of skew within a bank and 120 ps
across the engine. hclk reaches its 470 registers in 134.2 to 164.3 ps at SS
and 76.6 to 99.7 ps at FF in the base (clock report), and its port
registers at a mean of 149.1 ps at SS and 90.0 ps at FF (sign-off).
The later revision adds no clock cell: its 138 new registers are new sinks
of existing leaves.

Port budgets
------------

=====================  ========================  ========================
port                   base                      later revision
=====================  ========================  ========================
smp_*                  305 ps in                 305 ps in
rpt_ready              339 ps in                 441 ps in
rpt_valid, rpt_data    339 ps out                441 ps out
AHB-Lite and hresetn   1.0 ns in and out, hclk   the same
core_rst_n             678 ps to the             the same
                       synchronizers
scan_in, scan_out      2.0 ns in shift mode      the same
=====================  ========================  ========================

Each budget is the part of the cycle that the chip may use outside the
block, measured from the clock at the block's port registers. Inputs are
driven by a BUFx2 and outputs see 4 fF in both modes.

The sign-off counts each budget from the top's register nearest the mean
clock arrival, with the banks at their views, and every port meets it. The
project's flat timing of the whole engine counts from a bank register near
the mean of every register, and at FF the banks' registers arrive about
26 ps after the top's (about 4 ps after at SS). The last hold stage of each
revision pads the report outputs against a reference that much later, so
both checks meet every port (record clock-balance-1). A chip that times
the block flat, or from a bank register's clock, takes the flat check's
figures: in run clean-7, no hold under +5.9 ps in either revision (at a
bank register) and, in the revision, worst setup +2.2 ps at rpt_data[101].

Latency
-------

==============================================  ====  =====
latency, core_clk cycles                        base  later
==============================================  ====  =====
sample at the pin to its bank's segment buffer  4     5
report into an empty queue to rpt_valid         2     3
==============================================  ====  =====

Measurement epochs must rest on the bound of 6 cycles from pin to segment
buffer, which both revisions meet. The interface specification, section
Later revision, counts these cycles edge by edge.

Power
-----

VDD and VSS reach the block on M9 straps, 1.6 um wide, in pairs either side
of each bank's centre line at 7.93 um a net. The bumps stand at 40 um on each
rail with 16 um pads, and VSS is offset by half a pitch both ways, so the two
rails form a checkerboard. The pitch may grow to 50 um on each rail. Each
pad covers two M9 straps of its net. The feed points that the drop analysis uses stand
in ``signoff/acq_top.bumps.toml``, four points on each strap under a pad
(1,332 on VDD and 1,152 on VSS).

The static drop allowed on each rail is 3% of 0.70 V, and it is all spent
inside the block, so the chip must deliver the supply at the bumps:

===========  =======  ========  ==============================  =======
part         share    at 0.70   measured, both revisions        run
===========  =======  ========  ==============================  =======
top          2.5%     17.5 mV   VDD 0.40%, VSS 0.57%            clean-7
bank         0.5%     3.5 mV    VDD 0.42%, VSS 0.47%            clean-3
sum          3.0%     21.0 mV   VDD 0.82%, VSS 1.04%            clean-7
===========  =======  ========  ==============================  =======

The sign-off's static analysis feeds the top at the bumps' points and draws
each bank's current at its supply pins. In clean-7 the worst VDD drop
stands in g_bank[1] and the worst VSS drop in g_bank[2].
The grid is derived in the Choiseul-ACQ plan, section Power grid and IR
drop. The block takes 225.38 mW at the typical corner on the workload
(225.77 mW in the later revision), of which each bank takes 26.68 mW and
the top's own cells 11.9 mW (clean-7). Release 1.0 took 426.8 mW, 49.1 mW
a bank: release 1.1 gates the registers' and the memories' clocks.

Typical-only memories
---------------------

The kit's memories have a typical Liberty view only. The constraints derate
them by 10% instead of 5%, and the slow and fast views of both levels carry
the memories' paths on those derated typical figures. Every figure that
rests on the memories is therefore an estimate: the power, the static drop
of both levels, and the slack of every path into or out of a memory at SS
and FF.

Scan
----

In the func mode scan_en and test_mode are 0. In the shift mode both are 1
and both clocks run at 100 MHz from the tester. The block has ten chains
between scan_in[k] and scan_out[k]. Chains 0 to 7 pass through both chains
of bank k and then about a hundred of the top's flops, chain 8 holds the
rest of the core_clk flops and chain 9 the hclk flops, so no chain crosses
between the clocks. In the base the longest chain has 10,016 flops, about
100 us a load at 100 MHz. The later revision puts its 129 report registers
on chain 3 (10,145 flops) and its ninth sample register on chain 8 (10,009),
and its eight other sample registers take the spare flops' places on the
chains.
The 24 flops of the six reset synchronizers are on no chain. The kit's scan
flop has only an inverting output, so every stage of a chain inverts, and
the pattern tool must take the inversions from the netlist.

Resets
------

=============  ==========================================================================
pin            what the chip must provide
=============  ==========================================================================
core_rst_n     asserted low at any time and for any width, with hclk at 280 MHz or
               faster from its fall until the queues between the domains have
               returned after its rise, while at other times hclk may run slower
               than 400 MHz, or stop while the bus is idle. It is synchronized
               inside, and the core leaves reset 4 core_clk cycles after it rises.
hresetn        asserted low, released on a rising edge of hclk, as AMBA requires. It is
               timed as an input of the hclk domain.
=============  ==========================================================================

Each reset may be given alone, in the middle of traffic. Both resets reset
the queues between the domains, so the bus can be reset without stopping
the searches.

Sign-off state
--------------

Run clean-7, one uninterrupted ``make -j2 signoff`` from a fresh clone of
this design's commit with an empty build folder, gave SIGNOFF PASS at
acq_bank, acq_top and acq_top-eco, with signoff/pending empty, and every
project check passed on the same databases, the flat timing of both
revisions included. The README keeps the table of targets against results,
and runs/clean-7.rst the record. Release 1.1 is made from that build by
``signoff run --release`` at each level (runs/release-2.rst,
doc/release-1.1.rst), and ``make handoff`` built the hand-off views from it.
Release 1.0 is made from run clean-1 (runs/release-1.rst,
doc/release-1.0.rst).
