survivors-1: the mutants that survive the bench
===============================================

The sign-off's mutation check passes at both levels (bank 30 of 30 and 16 of
20, top 28 of 30 and 16 of 20, against 26 and 14), but ten mutants survive
every bench run: four of the bank's control draw and six of the top's. Each
was run again on the sign-off's own mutant model (the Verilator build of the
release runs, selected by ``+signoff_mutant``), on the bench of commit
b0d24f4, and studied for a check that would catch it. With no mutant
selected every one of the twelve runs passes on that model, and the
project's simulator passes them too (``make sim``), with the workload from
11,076 ns to 16,852 ns as recorded.

Bank
----

=======  ====================================================  ===============================
mutant   change (in bank 0)                                    outcome
=======  ====================================================  ===============================
91, 108  a segment buffer entry's clock gate held shut during  not seen at the ports; caught
         core reset (``~rst_n`` stuck at 0 in its enable)      by the sample latency check
93       the noncoherent stage's shift register loaded in      not seen at the ports
         every cycle but the dump start, not only at it
103      carrier_first left without its reset                  not seen at the ports
=======  ====================================================  ===============================

An entry of the segment buffer has no reset. With its gate open during
reset it takes the pin noise held in the port register, and with the gate
shut (91, 108) it keeps what it held before. After a reset the write index
and both halves start at 0, and a half is played only once a whole segment
has been written into it, so nothing held through the reset is ever read.
A probe over all twelve runs found no entry read before it was written
after any reset. The project's sample latency check (``make
check-latency``) watches the gate enables inside the bank and expects all
48 open during reset: on RTL copies with each mutation applied by hand it
fails ``core_reset`` and ``samples`` (for 91, ``bank 0 write enables are
1111111111011...``), and it passes on the unchanged RTL. The sign-off's
bench may not reach inside the design, so its mutation check cannot use
that monitor.

Mutant 93 loads the shift one cycle behind the back's copy, which changes
only with the last sample of an accumulating slot. The last rounding of
slot s that uses it comes about two cycles after its last noncoherent read
(frame cycle 24s + 44), and the next slot's value reaches the mutated
register only at about 24s + 48, so at every use the two agree. A core
reset clears the pipeline, so the first dump after it follows its own
slot's capture. The probe counted no mismatch in 1,336 uses, with resets
landing in the middle of dumps.

Mutant 103 can change carrier_first for one cycle inside a reset, and only
when the reset lands on play_start. The bank's reset lasts at least two
cycles, so the code NCO is untouched, and the carrier phase and the
cos/sin table registers that it reaches are loaded again before any use.
The probe saw eight such differences inside resets, one a bank, and no use
of a differing value afterwards.

These arguments rest on reasoning and a probe, not on a proof. A bounded
equivalence proof from a state after reset would settle them. The probe
also ran a sweep of 24 core resets across every cycle of a slot with bank 0
at work; it caught none of the four and was not added to the bench. It
showed that the bench's core_reset run puts traffic on banks 3 and 5 only,
while the mutation check plants the bank's mutants in bank 0.

Top
---

=======  ====================================================  ===============================
mutant   change                                                outcome
=======  ====================================================  ===============================
3        bank 0: dump_start without sum_valid                  not seen at the ports
13       bank 3: the load address taken on beats that do not   not seen at the ports
         commit
90       slot control: bank 7's nc_shift bit 1 written by the  not seen at the ports
         lookups of the lower banks
95       search 30: the coherent-last flag stuck at 1 at the   not seen at the ports
         dwell's end
110      reply queue: write_active high as soon as its core    not seen at the ports
         half leaves reset
111      search 31: the noncoherent-last flag inverted on a    not seen at the ports
         set-up write
=======  ====================================================  ===============================

Each fault was seen to act inside the design, by a build that traced the
nets beside each fault point, and none changed the ports. A wrapper kept in
the build folder logged every change of rpt_valid, rpt_ready and rpt_data on
core_clk and of hreadyout, hresp and hrdata on hclk. The twelve runs on the
unmutated model and on each of the six mutants (84 runs) all passed, and
every mutant's trace equals the unmutated one byte for byte. A scratch run
aimed at the six faults (repeating dwells of several segments on search 30,
a stop, set-up rewrite and restart of search 31, loads into bank 3, dumps in
bank 0, different shifts on banks 0 and 7 in one slot) also left the ports
unchanged on all seven models. It was not added to the bench.

* 3: the extra dump_start pulses (580 against 289 in the workload) re-latch
  slot, word base, flags and shift from back-end registers that change only
  with the next slot's last sample, so the same values are taken again.
* 13: the top's loader always sends a whole run of beats to one address,
  and a commit beat always follows a beat of the same address, so the
  register loads earlier with the same values. A one-beat load is legal at
  the bank's port, but the top never makes one.
* 90: the lower lookups overwrite the bit at frame cycles 24s - 17 to
  24s - 15, and the upper write puts it right before the bank samples it at
  24s - 10, inside the window in which the control must be stable.
* 95, 111: the wrong flag exists only while the search is idle or waiting;
  every restart computes both flags again from the set-up, and while idle
  they reach the banks only with ld_acc at 0.
* 110: the reply queue's write_active and the command queue's read_active
  have the same resets, synchronizers and settle counts, so the queue reset
  that both form is unchanged, and a push needs reply_valid, which already
  implies the original write_active.

What stands
-----------

No bench change came of this: by the reasoning above, none of the ten
survivors can be caught by a check at the ports, which is all that the
sign-off's bench may read, and
the design and the draw stay as they are. Two of them (91, 108) are caught
by the project's sample latency check. The others rest on the reasoning
above and the runs behind it, with no formal proof. The probe runs showed
that the bench exercises bank 0 little across core resets and uses searches
30 and 31 only as one-segment fillers; those runs are not in the bench.
The redundant logic behind the survivors (dump_start's sum_valid term, the
load address register, the flags computed again at each set-up write and
dwell end, the reply queue's copy of write_active and its unused room
count) will give equivalent mutants again in later draws.
