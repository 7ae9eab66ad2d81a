Choiseul-ACQ integration notes
==============================

Choiseul-ACQ is delivered as one hard block, acq_top, with eight copies of the
hardened correlator bank (acq_bank) inside it. The chip sees one rectangle
with a core clock, a fabric clock, two resets, a sample input, a report
stream, an AHB-Lite slave and scan ports. The Choiseul-ACQ interface
specification gives the behaviour at these ports and the register map, and
the Choiseul-ACQ plan derives the floorplan and the budgets.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/``
after a sign-off run. The bank's views matter to the chip team only for flat
analysis across the hierarchy.

===========  ====================================  ====================================
view         acq_top                               acq_bank
===========  ====================================  ====================================
GDS          routed layout, banks merged in        routed layout
LEF          abstract with pins and M9 straps      abstract, pins on M5, supply on M6
Liberty      slow, typical and fast                slow, typical and fast, written
                                                   from the layout one corner a run
netlist      routed Verilog                        routed Verilog
SPEF         from the sign-off extraction          from the sign-off extraction
SDC          acq_top_func.sdc, acq_top_shift.sdc,  acq_bank_func.sdc,
             acq_top_crossings.sdc,                acq_bank_shift.sdc,
             acq_derates.sdc                       acq_derates.sdc
===========  ====================================  ====================================

Both levels are routed to GDS. The top's LEF and Liberty are written from
its routed database, one corner a run, with both clock trees propagated and
the banks timed through their own views. The SPEF of each level comes from
the sign-off command's extraction, so ``make handoff`` runs the sign-off first.

The SDC files source each other by relative path, and the port budgets use a
procedure that the sign-off installation provides, so they are read from the
repository's root with that installation present.

Outline and pins
----------------

The die is 635.58 by 316.98 um (0.2015 mm2), an aspect of 2.005, and this
outline is fixed from RTL freeze on. The pins stand on three edges:

* West, at the spine between the bank rows: smp_valid, smp_i and smp_q.
* East, at the spine: rpt_valid, rpt_ready and rpt_data.
* South, in the 8.6 um of the central channel: the AHB-Lite ports, both clocks,
  both resets, scan_en, test_mode, scan_in and scan_out.

The plan's top floorplan gives the coordinates and layers. The later revision
moves the sample pins to the west half of the north edge and keeps every
other pin where it is.

Clocks and resets
-----------------

=============  ==========================================================================
pin            what the chip must provide
=============  ==========================================================================
core_clk       1474.56 MHz, exactly 24 times the sample rate. The block builds its own
               tree, at most 640 ps of insertion from this pin to any register, with
               60 ps of skew within a bank and 120 ps across the block.
hclk           400 MHz, asynchronous to core_clk. The block builds its own small tree.
core_rst_n     asserted low at any time and for any width. It is synchronized inside,
               and the core leaves reset 4 core_clk cycles after it rises.
hresetn        asserted low, released on a rising edge of hclk, as AMBA requires. It is
               timed as an input of the hclk domain.
=============  ==========================================================================

Each reset may be given alone, in the middle of traffic, and the interface
specification states what each does. Both resets reset the queues between the
domains, so the bus can be reset without stopping the searches.

Every port budget counts from the clock at the block's port registers, so the
chip's own budgets must add the block's insertion delay, which the Liberty
views carry. The smp inputs have an input delay of 305 ps of the 678 ps
cycle, because the front end sits next to the west edge. The report stream gets 339 ps each
way in the base revision and 441 ps after the later revision, because the
tracking processor sits across the die. The AHB ports get 1.0 ns each way.

Sample latency
--------------

A sample reaches its bank's segment buffer 4 core_clk cycles after it is at
the smp pins in the base revision. The later revision may add up to two
register stages on its longer route from the north edge, so measurement
epochs must be stamped against a bound of 6 cycles, which both revisions
meet. The report's epoch counts samples from the end of the last core reset.

Power
-----

VDD and VSS reach the block on its M9 straps, 1.6 um wide and 8 um apart on
each net. The bumps must stand over these straps at a pitch of 50 um or less
on each rail, and each bump feeds the straps under its pad. The block's
static drop limit of 3% per rail is spent inside it, 2.5% from the bumps to
the bank pins and 0.5% inside each bank, so the chip must deliver the supply
at the bumps.

The first placement's estimate is about 1.16 W for the block at the typical
corner (about 0.14 W a bank and 0.073 W for the top's own logic), at the
default activity of the power analysis and with each SRAM macro counted at its Liberty power plus
3 mW (1.5 mW for the context macro). It is an estimate on typical-only macro
views, and the activity of the sustained workload will replace it.

Scan
----

In the func mode scan_en and test_mode are 0. In the shift mode both are 1 and
both clocks run at 100 MHz from the tester. The block has ten chains between
scan_in[k] and scan_out[k]. Chains 0 to 7 pass through both chains of bank k
and then through about a hundred of the top's flops, chain 8 holds the rest
of the core_clk flops, and chain 9 holds the hclk flops, so no chain crosses
between the clocks. The longest chain has 9,911 flops, about 99 us a load.
The 24 flops of the six reset synchronizers are on no chain. The kit's scan
flop has only an inverting output, so every stage of a chain inverts, and the
pattern tool must take the inversions from the netlist. The sign-off times
func and shift only, and no capture mode is constrained apart from func.

Not signed off yet
------------------

Nothing is signed off. No level has a clock tree, routing or a GDS, and
neither ``signoff/pending`` nor ``tb/pending`` exists yet to list the misses.
As the runs record them, these are open:

* Setup is met at both levels at placement with ideal clocks. Hold,
  insertion and skew are not measured.
* The static drop estimates exceed the shares at both levels (bank 1.23% on
  VDD against 0.5%, top 5.85% on VSS against 2.5%).
* The testbench does not pass every test on the present RTL.
* The top's synthesized netlist of the present RTL has not been proved
  equal to it.
* DRC, LVS, antennas, parasitic timing at every corner and the later
  revision have not run.

The README keeps the current table of targets against results.
