Runs
====

Every run of the flow so far, newest last. Slacks are setup slacks against the
678 ps core clock at the SS corner. Synthesis slacks are the fan-out-only view
(ideal clocks, wires by fan-out, no buffering or sizing). Placement slacks are
the placed design with placement parasitics and ideal clocks. Routed slacks and hold are the sign-off command's, on extracted parasitics
with propagated clocks. Overflow is the global route's, after its extra passes,
with the first pass in parentheses. Areas are standard cells only, macros and
banks left out, unless a die is named.

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 9 10 7 13 7 20

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synthesis-count
     - bank
     - synthesis, L = 40 to 80
     - -24 ps (L = 64)
     - not kept
     - not timed
     - none
     - none
     - 36,606 cells at L = 64
   * - synthesis-count
     - top
     - synthesis
     - -141 ps
     - -101 ns
     - not timed
     - none
     - none
     - 40,576 cells
   * - early-1
     - bank
     - early sign-off of an earlier placed DEF
     - none
     - none
     - none
     - none
     - none
     - partial verdict, every check that ran passed
   * - early-1
     - top
     - early sign-off of an earlier synthesized netlist
     - none
     - none
     - none
     - none
     - none
     - failed: see below
   * - bank-operand-register, before
     - bank
     - synthesis
     - -24.2 ps
     - -705.7 ps
     - not timed
     - none
     - none
     - 5,817 um2, 36,612 cells
   * - bank-operand-register, after
     - bank
     - synthesis
     - -24.7 ps
     - -310.1 ps
     - not timed
     - none
     - none
     - 5,915 um2, 37,247 cells
   * - placement-1
     - top
     - synthesis of the present top RTL
     - -156.8 ps
     - -153.5 ns
     - not timed
     - none
     - none
     - 6,699 um2, 44,427 cells
   * - placement-1
     - bank
     - placement, global route
     - +39.4 ps
     - 0
     - not timed
     - 0 (6,673 tracks)
     - not routed
     - die 158.22 x 133.11 um, cells 6,868 um2 (63.4% of rows)
   * - placement-1
     - top
     - placement, global route
     - +5.7 ps
     - 0
     - not timed
     - 0 (22,701 tracks)
     - not routed
     - die 678.46 x 297.54 um, cells 8,439 um2 (29.2% of rows)
   * - placement-2
     - bank
     - placement, global route, with 9.67 um pin channels
     - +40.9 ps
     - 0
     - not timed
     - 0 (5,125 tracks)
     - not routed
     - die 158.22 x 133.11 um, cells 6,854 um2 (63.3% of rows)
   * - route-1
     - bank
     - GDS, layout sign-off groups
     - +19.3 ps
     - 0
     - +5.2 ps (FF)
     - 0
     - 0
     - die 158.22 x 133.11 um, cells 6,972 um2 (65.1% of rows)
   * - route-1
     - top
     - GDS, timing sign-off groups
     - +33.5 ps
     - 0
     - +7.2 ps (FF)
     - 0
     - 0
     - die 678.46 x 297.54 um, 55,452 cells
   * - route-2
     - bank
     - GDS, whole sign-off: SIGNOFF PASS
     - +28.9 ps
     - 0
     - +4.0 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, cells 7,022 um2 (64.9% of rows)
   * - route-2
     - top
     - GDS, whole sign-off: hold and IR listed as pending
     - +40.1 ps
     - 0
     - -3.9 ps (FF)
     - 0 (8,135 tracks over the adjusted capacity, none over the full)
     - 0
     - die 635.58 x 316.98 um, 55,768 cells
   * - closure-1
     - bank
     - GDS, whole sign-off from a fresh checkout: SIGNOFF PASS
     - +28.9 ps
     - 0
     - +4.0 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, cells 7,022 um2 (64.9% of rows)
   * - closure-1
     - top
     - GDS, whole sign-off: SIGNOFF PASS
     - +44.4 ps
     - 0
     - +9.0 ps (FF)
     - 0 (3,838 tracks over the adjusted capacity, none over the full)
     - 0
     - die 635.58 x 316.98 um, 55,366 cells
   * - eco-1
     - top-eco
     - ECO on an older base top, sign-off groups: setup missed
     - -1.2 ps
     - not kept
     - +8.3 ps (FF)
     - 0
     - not run
     - 1,350 of 55,836 cells added or moved (2.42%)
   * - eco-2
     - top-eco
     - the same, shift hold and slew repaired: slack and electrical pass
     - +9.4 ps
     - 0
     - +5.1 ps (FF)
     - 0
     - not run
     - 1,229 of 55,836 cells added or moved (2.20%)
   * - eco-3
     - top-eco
     - ECO on the signed-off base: GDS, sign-off groups
     - +4.3 ps
     - 0
     - +9.0 ps (FF)
     - 0
     - 0
     - 1,060 of 55,366 cells added or moved (1.91%), 56,269 cells
   * - clean-1
     - bank
     - one make signoff from a fresh clone: SIGNOFF PASS
     - +28.9 ps
     - 0
     - +4.0 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, cells 7,022 um2 (64.9% of rows)
   * - clean-1
     - top
     - the same run: SIGNOFF PASS
     - +44.4 ps
     - 0
     - +9.0 ps (FF)
     - 0 (3,838 tracks over the adjusted capacity, none over the full)
     - 0
     - die 635.58 x 316.98 um, 55,366 cells
   * - clean-1
     - top-eco
     - the same run: SIGNOFF PASS
     - +4.3 ps
     - 0
     - +9.0 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 56,269 cells
   * - release-1
     - bank
     - signoff run --release on clean-1's build: SIGNOFF PASS
     - +28.9 ps
     - 0
     - +4.0 ps (FF)
     - as clean-1
     - 0
     - as clean-1
   * - release-1
     - top
     - signoff run --release on clean-1's build: SIGNOFF PASS
     - +44.4 ps
     - 0
     - +9.0 ps (FF)
     - as clean-1
     - 0
     - as clean-1
   * - release-1
     - top-eco
     - signoff run --release on clean-1's build: SIGNOFF PASS
     - +4.3 ps
     - 0
     - +9.0 ps (FF)
     - as clean-1
     - 0
     - as clean-1
   * - power-1
     - bank
     - rebuild of release 1.0 (d8ca91a), sign-off power group only
     - not timed
     - not timed
     - not timed
     - as clean-1
     - not checked
     - power 49.133 mW, as clean-1
   * - power-1
     - top
     - the same rebuild, sign-off power group only
     - not timed
     - not timed
     - not timed
     - as clean-1
     - not checked
     - the top's own power 33.704 mW
   * - func-1
     - bank
     - release 1.1 RTL: lock, design, bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - none
     - none
     - bench 15 of 15, coverage 100%, mutants passed
   * - func-1
     - top
     - the same: mutants fail (all 24 of 30, at least 85%)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - bench 16 of 16, coverage 100%
   * - gating-1
     - bank
     - release 1.1 RTL to GDS, outline from the netlist; sign-off power,
       slack, clocks, electrical
     - +26.8 ps
     - 0
     - +3.2 ps (FF)
     - 0
     - 0
     - die 146.83 x 142.83 um (under the frozen area), power 26.348 mW
   * - gating-1
     - top
     - through routing; sign-off power, slack, clocks, electrical
     - +2.5 ps
     - 0
     - +8.3 ps (FF)
     - 0
     - 0
     - die 632.07 x 316.98 um (under the frozen area), 222.09 mW with
       eight banks; electrical fails on core_rst_n's port buffer
   * - gating-2
     - bank
     - release 1.1 at the frozen outline: whole sign-off, 28 passed, record
       fails (release 1.0's figures in runs/signoff.csv)
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, cells 6,850 um2, power 26.683 mW
   * - gating-2
     - top
     - through routing; sign-off electrical, slack, power, clocks, ir:
       electrical fails on the scan enable's tree (24 pins)
     - +4.5 ps
     - 0
     - +8.8 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 44,532 cells, 224.51 mW with eight banks
   * - gating-2
     - top-eco
     - the ECO on the gated base, three times; the last meets the count and
       misses rpt_ready; no sign-off run
     - -29.9 ps
     - not kept
     - +5.4 ps (FF)
     - 0
     - 0
     - 1,003 of 43,802 cells added or moved (2.29%)
   * - gating-3
     - top
     - seven layout trials on the CI clone (report registers by their pins,
       fed clock chains, held scan trees); the last: sign-off electrical,
       slack, clocks pass
     - +6.7 ps
     - 0
     - +2.7 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um
   * - gating-3
     - top-eco
     - the ECO on trial 5's base; function groups on the locked bench:
       mutants 24 of 30
     - +5.5 ps
     - 0
     - +6.2 ps (FF)
     - 0
     - 0
     - 910 of 41,437 cells added or moved (2.20%); rpt_ready +5.5 ps setup,
       +9.6 ps hold
   * - clean-2
     - bank
     - make signoff from a fresh clone of d102601: SIGNOFF PASS, 27 checks
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, 39,334 cells, 26.683 mW
   * - clean-2
     - top
     - the same run: SIGNOFF OPEN, 26 passed, open mutants and rtl (tool)
     - +6.7 ps
     - 0
     - +2.7 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 42,293 cells, 224.962 mW with eight banks
   * - clean-2
     - top-eco
     - the same run: SIGNOFF OPEN, 27 passed, open mutants and rtl (tool)
     - +4.9 ps
     - 0
     - +1.0 ps (FF)
     - 0
     - 0
     - 939 of 42,293 cells added or moved (2.22%), 225.401 mW
   * - queue-1
     - top
     - layout trials on the queues' reset gating, to the routed and filled top
     - +5.4 ps
     - 0
     - +4.6 ps (FF)
     - 0
     - 0
     - trial 3: report leaves on their root, report chain every 30 um
   * - queue-1
     - top-eco
     - the revision's ECO on each trial's base, sign-off slack group
     - +4.2 ps
     - 0
     - +3.8 ps (FF)
     - 0
     - 0
     - trial 1 missed hold by 2.9 ps on rpt_ready
   * - clean-3
     - bank
     - make signoff from a fresh clone of 1e8d60e: SIGNOFF PASS, 27 checks
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, 39,334 cells, 26.683 mW
   * - clean-3
     - top
     - the same run: SIGNOFF OPEN, 26 passed, open mutants and rtl (tool)
     - +5.5 ps
     - 0
     - +4.5 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 41,702 cells, 225.639 mW with eight banks
   * - clean-3
     - top-eco
     - the same run: SIGNOFF OPEN, 27 passed, open mutants and rtl (tool); make check-flat-eco fails (hold -1.2 ps)
     - +6.4 ps
     - 0
     - +0.9 ps (FF)
     - 0
     - 0
     - 1,090 of 41,702 cells added or moved (2.61%), 226.092 mW
   * - output-hold-1
     - top-eco
     - the ECO's hold stage pads the report outputs against the flat check's reference, on clean-3's base; whole sign-off: SIGNOFF OPEN, 29 passed, open mutants and rtl (tool); make check-flat-eco passes
     - +6.4 ps
     - 0
     - +0.9 ps (FF)
     - 0
     - 0
     - 1,163 of 41,702 cells added or moved (2.79%), 226.11 mW
   * - clean-4
     - bank
     - make signoff from a fresh clone of a1a1223: SIGNOFF PASS, 27 checks
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, 39,334 cells, 26.683 mW
   * - clean-4
     - top
     - the same run: SIGNOFF OPEN, 26 passed, open mutants (25 of 30) and rtl (tool)
     - +5.5 ps
     - 0
     - +4.5 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 41,702 cells, 225.64 mW with eight banks
   * - clean-4
     - top-eco
     - the same run: SIGNOFF OPEN, 27 passed, open mutants (25 of 30) and rtl (tool); every project check passes
     - +6.4 ps
     - 0
     - +0.9 ps (FF)
     - 0
     - 0
     - 1,163 of 41,702 cells added or moved (2.79%), 226.107 mW
   * - read-reset-1
     - top
     - placement trials on the netlist with the queue entries' reset: at density 0.60 detailed routing left 2,113 violations; 0.55, 0.50 and 0.45 routed clean
     - +9.9, +14.5 and +17.1 ps (flow, on the sign-off's extraction)
     - not kept
     - +6.9, +9.0 and +8.2 ps (FF)
     - 54,897 tracks at 0.60; 30,603, 20,828 and 18,715 tracks
     - 2,113 at 0.60; 0 at the others
     - die 635.58 x 316.98 um, 32,862 cells synthesized
   * - clean-5
     - bank
     - make signoff from a fresh clone of 4c18665: SIGNOFF PASS, 27 checks
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, 39,334 cells, 26.683 mW
   * - clean-5
     - top
     - the same run: SIGNOFF OPEN, 26 passed, open mutants (25 of 30) and rtl (tool); make check-flat fails (output hold -14.2 ps at rpt_data[27])
     - +19.1 ps
     - 0
     - +8.2 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 43,712 cells, 225.47 mW with eight banks
   * - clean-5
     - top-eco
     - the same run: SIGNOFF OPEN, 27 passed, open mutants (25 of 30) and rtl (tool); make check-flat-eco fails (rpt_ready setup -19.0 ps, output hold -7.4 ps)
     - +1.3 ps
     - 0
     - +1.7 ps (FF)
     - 0
     - 0
     - 857 of 43,712 cells added or moved (1.96%), 225.885 mW
   * - clock-balance-1
     - top, top-eco
     - five trial layouts of the top and the revision (the hub's balance and clock trim mended, the report outputs padded against the banks' lag at FF, SL cells on rpt_ready's paths); sign-off slack check and make check-flat on each
     - top +18.4 to +18.5 ps, revision +6.3 to +10.6 ps
     - 0
     - top +7.7 to +9.0 ps, revision -2.9 to +3.1 ps (FF)
     - not kept
     - 0
     - the last trial: make check-flat passes in both revisions
   * - clean-6
     - bank
     - make signoff from a fresh clone of 0c75b81: SIGNOFF PASS, 27 checks
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, 39,334 cells, 26.683 mW
   * - clean-6
     - top
     - the same run: SIGNOFF OPEN, 26 passed, open mutants (25 of 30) and rtl (tool); every project check of the base passes, make check-flat included
     - +18.4 ps
     - 0
     - +9.0 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 44,105 cells, 225.26 mW with eight banks
   * - clean-6
     - top-eco
     - the same run failed frozen (a report leaf moved one site); rebuilt at 63e2a13 in the same checkout: SIGNOFF OPEN, 27 passed, open only on the rows of signoff/pending
     - +4.1 ps
     - 0
     - +5.6 ps (FF)
     - 0
     - 0
     - 862 of 44,105 (1.95%), 225.67 mW
   * - clean-7
     - bank
     - make signoff from a fresh clone of e7f8cdf (the queues' entries as registers, signoff/pending empty): SIGNOFF PASS, 28 checks, lock included
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - 0
     - 0
     - die 147.74 x 142.83 um, 39,334 cells, 26.683 mW
   * - clean-7
     - top
     - the same run: SIGNOFF PASS, 29 checks (mutants 28 of 30, rtl passes); every project check of the base passes, make check-flat included
     - +8.1 ps
     - 0
     - +8.2 ps (FF)
     - 0
     - 0
     - die 635.58 x 316.98 um, 42,571 cells, 225.38 mW with eight banks
   * - clean-7
     - top-eco
     - the same run: SIGNOFF PASS, 30 checks; every revision check passes
     - +8.5 ps
     - 0
     - +3.8 ps (FF)
     - 0
     - 0
     - 741 of 42,571 (1.74%), 225.77 mW
   * - release-2
     - bank
     - signoff run --release on clean-7's build: SIGNOFF PASS, 29 checks
     - +20.8 ps
     - 0
     - +6.1 ps (FF)
     - as clean-7
     - 0
     - as clean-7
   * - release-2
     - top
     - signoff run --release on clean-7's build: SIGNOFF PASS, 30 checks
     - +8.1 ps
     - 0
     - +8.2 ps (FF)
     - as clean-7
     - 0
     - as clean-7
   * - release-2
     - top-eco
     - signoff run --release on clean-7's build: SIGNOFF PASS, 31 checks
     - +8.5 ps
     - 0
     - +3.8 ps (FF)
     - as clean-7
     - 0
     - as clean-7

The records of the runs that decided something are synthesis-count (the lane
count), bank-operand-register (the noncoherent operand register and the bank's
local resets) and placement-1 (the first floorplan and placement of both
levels). placement-2 placed the bank again with pin channels sized from their
cells, and the placement-1 record compares the two.

early-1 ran the sign-off command's early checks on netlists older than
placement-1: the bank on a placed DEF from before the operand register, and
the top on a synthesized netlist from before the present control RTL. The
bank's taps, constraints and exceptions passed. The top failed three items.
The banks had only a typical timing view and got the common 5% derate instead
of 10%. Eight scan_in ports had an input delay in the constraints that no port
budget of the configuration names. One false path of the functional
constraints matched no path. The bank now has views at three corners and the
constraints have changed, so the top must be checked again on the placement-1
DEF before any of this is taken as current.

route-1 took both levels through clock trees, routing, fill and the GDS
merge, and ran the sign-off command's layout and timing groups on them (record
route-1). Not run yet: a whole sign-off run of either level (the function and
logic groups with gate-level simulation, equivalence of the routed netlists
and crossings), the top's layout groups, and any run of the later revision.

route-2 made the bank 525 rows tall so that the top comes out 2:1, rebuilt
both levels from the frozen RTL, and made the first whole sign-off runs
(record route-2). The bank passes every check. The top's runs found four
faults, of which two were mended (a scan net that kept a port's name, and
scan_in into the banks, listed as static) and two stand in signoff/pending:
hold into eleven bank inputs, by up to 3.9 ps at FF, and the static drop.

closure-1 rebuilt the top's power grid so that each layer joins only the
next, with straps of each net on every bank's centre line, added a clock
trim and the last hold repair on parasitics extracted as the sign-off
extracts them, and ran both levels from a fresh checkout (record
closure-1). Both levels pass every check of
the sign-off command, with the top's drop at 0.74% (VDD) and 1.05% (VSS),
its grid clean in the DRC deck, hold +9.0 ps at FF and setup +44.4 ps at SS.

eco-1 and eco-2 built the later revision as an ECO on a base top whose M8
grid the DRC deck later refused (records eco-1, eco-2). eco-3 built it on
the signed-off base with the same scripts (record eco-3): 1.91% of the
cells added or moved, the clock tree unchanged, setup +4.3 ps and hold
+9.0 ps at sign-off.

clean-1 is one uninterrupted ``make -j2 signoff`` from a fresh clone with an
empty build folder (record clean-1). It rebuilt both levels and the later
revision and gave SIGNOFF PASS at acq_bank, acq_top and acq_top-eco, with
every project check passing; the base's figures and DEF files equal
closure-1's.

release-1 ran ``signoff run --release`` on clean-1's build, one level at a
time (record release-1): SIGNOFF PASS at acq_bank (29 checks), acq_top (30)
and acq_top-eco (31), with the lock and record checks included. A first
top run, stopped before its DRC at the end of a session, was made again
whole. Release 1.0 is made (doc/release-1.0.rst).

survivors-1 ran the ten mutants that survive the bench again on the
sign-off's own mutant model (record survivors-1). Each acts inside the
design, none changed the ports in traced runs, and reasoning finds no
allowed stimulus under which one would, so the bench is unchanged; two are caught by the sample latency
check.

power-1 rebuilt release 1.0 from its landing commit and ran the sign-off's
power group at both levels, to break its power down by group and unit
(record power-1). The memories take 24.6 mW of the bank's 49.1 mW whatever
their use, and the top's free registers and tree 32 mW of its own 33.7 mW.

func-1 ran the function groups on release 1.1's RTL. The bank passes. At
the top the locked bench of release 1.0 catches 24 of 30 mutants in the
draw of the new RTL, under the 85% bar; the survivors stand in
signoff/pending.

gating-1 laid both levels out from release 1.1's RTL (record gating-1). It
settled how a gated memory's clock is hung, and found the top's gated trees
unbalanced and its scan chains mixing gates, both mended in the flow. Its
bank came out 0.9 um narrower than the frozen outline, which gating-2
fixes.

gating-2 built both levels again at the frozen outline (record gating-2).
The bank passes every check of its whole sign-off but the record, which
still compares with release 1.0's figures, at 26.7 mW. The top meets its
power goal at 224.5 mW with eight banks and its slack at +4.5 ps; its
electrical group failed on the scan enable's tree, which the held port nets
had left unbuffered, and the flow was changed for it.

gating-3 tried seven changes to the top's layout flow and the revision's
ECO on the CI clone of gating-2 (record gating-3). The report registers now
stand by their pins on a tree of their own, the report tree and the
reserve's leaf are fed from the hub by chains of buffers, the trees of the
ports held by case analysis are held against timing repair, and the last
stage repairs setup on the sign-off's extraction. The revision then meets
rpt_ready with +5.5 ps setup and +9.6 ps hold at 441 ps.

clean-2 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit d102601 (record clean-2), after a first run from 1990d9b
was stopped on the top's gate-level runs, which the record queue's
assertion stopped in their first cycles. It gave SIGNOFF PASS at acq_bank
and SIGNOFF OPEN at acq_top and acq_top-eco, open only on the rows of
signoff/pending, with both power goals met (26.7 mW a bank, 225.0 mW at the
top) and every project check passing, and renewed runs/signoff.csv.

queue-1 is the queues' reset gating (a write that waits for room through a
core reset is no longer lost) and three layout trials of the top and the
later revision on the new netlist (record queue-1). On the committed flow
the revision missed hold on rpt_ready by 2.9 ps; with the report leaves on
their root and the report chain's buffers every 30 um it met it with +4.2
ps of setup and +3.8 ps of hold.

clean-3 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 1e8d60e (record clean-3), after a first run from 34fca23
failed the top's sign-off on a thirteenth bench run and on report leaf nets
named like their buffers. It gave SIGNOFF PASS at acq_bank and SIGNOFF OPEN
at acq_top and acq_top-eco, open only on the rows of signoff/pending, and
renewed runs/signoff.csv.

output-hold-1 pads the later revision's report outputs in its ECO hold stage
against the reference of the project's flat timing, a bank register near the
engine-wide mean that stands 21.4 ps later at FF than the sign-off's (record
output-hold-1). The flat check of the revision then passes, with +6.5 ps of
output hold and +4.7 ps of output setup, at the cost of 101 hold buffers.

clean-4 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit a1a1223 (record clean-4), with that padding and the
saturation run's new dwells, which catch one more mutant (25 of 30). It
gave SIGNOFF PASS at acq_bank and SIGNOFF OPEN at acq_top and acq_top-eco,
open only on the rows of signoff/pending, ended with status 0 after every
project check, and renewed runs/signoff.csv.

read-reset-1 is the queue entries' reset (a read whose reply the slave takes
in its lag at a core reset no longer ends OKAY with 0), its bench run, and
the placement trials that the new netlist needed: at the target density of
0.60 the top no longer routed, and 0.45 gave the least congestion and the
most setup slack (record read-reset-1).

clean-5 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 4c18665 (record clean-5), with that change and the top
placed at 0.45. It gave SIGNOFF PASS at acq_bank and SIGNOFF OPEN at
acq_top and acq_top-eco, open only on the rows of signoff/pending, and
renewed runs/signoff.csv. The project's flat timing failed at the report
port in both revisions, so the run ended with status 2.

clock-balance-1 mends the top's clock balance, whose tree stage had kept a
buffer ahead of the banks' H that overshot, and whose clock trim counted
its buffers from the wrong delay, and pads the report outputs of both
revisions against the banks' lag behind the sign-off's reference at FF.
In its last trial the project's flat check passes in both revisions
(record clock-balance-1).

clean-6 is one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 0c75b81 (record clean-6), with those changes. It gave
SIGNOFF PASS at acq_bank and SIGNOFF OPEN at acq_top, open only on the rows
of signoff/pending, and every project check of the base passed. The
revision failed the frozen check, since its ECO had moved a report leaf by
one site; at commit 63e2a13, which holds the clock cells through the ECO,
it was rebuilt and signed off again in the same checkout (SIGNOFF OPEN, 27 passed, open only on the rows of signoff/pending).
runs/signoff.csv was renewed.

clean-7 is one uninterrupted ``make -j2 signoff SIGNOFF_FLAGS=--record``
from a fresh clone of commit e7f8cdf (record clean-7), whose RTL describes
the entries of the two queues and the report queue as a packed vector of
registers. With that, the sign-off's rtl check and its mutant proofs read
the stores, the rtl check passes, and the mutants reach 28 of 30, so
signoff/pending is empty. It gave SIGNOFF PASS at acq_bank, acq_top and
acq_top-eco, every project check passed, and runs/signoff.csv was renewed.

release-2 ran ``signoff run --release`` on clean-7's build, one level at a
time (record release-2): SIGNOFF PASS at acq_bank (29 checks), acq_top (30)
and acq_top-eco (31), with the lock, record and levels checks included,
and ``make handoff`` then built the hand-off views. Release 1.1 is made
(doc/release-1.1.rst).
