Choiseul-ACQ plan
=================

Choiseul-ACQ is the acquisition correlator engine of a GNSS receiver. It
searches GPS L1 C/A, Galileo E1-C and BeiDou B1I in one complex baseband stream
of 4-bit samples at 61.44 Msps. Eight identical correlator banks each
time-slice one datapath over 24 contexts, and each context correlates L = 64
code offsets at half-chip spacing, so the engine tests 8 x 24 x 64 = 12,288
hypotheses in real time. The bank is hardened once as acq_bank and placed eight
times under acq_top. The core clock runs at 1474.56 MHz (678 ps), exactly 24
times the sample rate.

The ports and registers are specified in the Choiseul-ACQ interface
specification.

Frame and slots
---------------

A segment is 24 consecutive samples. The segment buffer of each bank has two
halves of 24 samples. While one half fills with the next segment, the other is
played out 24 times in one 576-cycle frame: slot s (frame cycles 24s to
24s+23) plays sample j of the segment in frame cycle 24s+j to context s of the
bank. A context that runs in a frame therefore sees all 24 samples of the
segment, in order, in its slot.

The frame that plays segment m is called the frame of segment m, and its
epoch is 24m, the number of the segment's first sample. A frame begins 20
cycles after its segment completes at the bank. At the nominal cadence the next
segment completes exactly as the frame ends.

Datapath arithmetic
-------------------

This section defines what a context computes in one frame. The reference model
follows it to the bit, except in the two E1-C cases that Code and window
names, where the model takes both halves of a chip from the code memory as
h(p) states. All values are two's complement unless called unsigned.

Carrier wipe-off
~~~~~~~~~~~~~~~~

For sample j (j = 0 to 23) of its slot, a running context uses carrier phase
P_j, where P_0 is word A's carrier phase at the slot start and
P_{j+1} = P_j + R mod 2^32 with R the carrier rate of word B. After the slot,
P_24 is written back. The table index is k = P_j[31:28], and the table holds
round(7 cos(2 pi (k + 0.5) / 16)) and round(7 sin(...)):

===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====
k    cos   sin   k    cos   sin   k    cos   sin   k    cos   sin
===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====
0    7     1     4    -1    7     8    -7    -1    12   1     -7
1    6     4     5    -4    6     9    -6    -4    13   4     -6
2    4     6     6    -6    4     10   -4    -6    14   6     -4
3    1     7     7    -7    1     11   -1    -7    15   7     -1
===  ====  ====  ===  ====  ====  ===  ====  ====  ===  ====  ====

With sample I + jQ, the wiped-off sample is (I + jQ)(cos - j sin):

    WI = I cos + Q sin
    WQ = Q cos - I sin

Both lie within -112 to 112 and are kept in 8 bits.

Code and window
~~~~~~~~~~~~~~~

The window is L bits; bit k is the replica half-chip of lane k, and a bit value
1 stands for -1. Position p is the index, within the code period, of the
half-chip in window bit 0, so lane k holds half-chip p - k. The periods are
2,046 half-chips for C/A, 4,092 for B1I and 8,184 for E1-C.

After sample j has been correlated, the code phase fraction F advances:
{carry, F} = F + code rate (33 bits). On a carry the window shifts by one
half-chip: p becomes p + 1, or 0 at the end of the period, every window bit k
moves to k + 1, and bit 0 takes the new half-chip h(p):

    h(p) = chip(p / 2) XOR (system is E1-C AND p is odd)

The XOR is the E1-C BOC(1,1) subcarrier: each chip goes out as +c, -c. The code
rate is below 2^32 / 12, so the window shifts at most twice in a slot and at
most one new chip enters.

For E1-C the window builds the subcarrier from its own bit 0. Only a move to
an even position reads the code memory, and a move to an odd position takes
the inverse of window bit 0, so both halves of a chip come from one read and
every replica chip is a proper +c, -c pair. This is h(p) while the window
holds the replica and the code stays. It differs in two cases. A code word
loaded under a running search reaches only the chips that enter after the
load, and the odd half of a chip that entered before it is the inverse of the
old chip. A loaded window whose bit 0 is not chip(p / 2) at an even position p
is followed by the inverse of that bit.

For the Gold codes, generators 1 and 2 hold the state of the chip at p / 2.
When p moves to an even value the chip changes: at p = 0 the generators load
their start states (generator 1 the system's, generator 2 word B's), and
otherwise each steps once. The chip value is the XOR of both generators' last
stages. Stage 1 is bit 0 of each state field; a step moves stage i to stage
i+1 and puts the feedback into stage 1.

======  ======  ==========================================  ============
system  gen.    feedback (stages)                           start
======  ======  ==========================================  ============
C/A     1       3, 10                                       all ones
C/A     2       2, 3, 6, 8, 9, 10                           word B
B1I     1       1, 7, 8, 9, 10, 11                          01010101010
B1I     2       1, 2, 3, 4, 5, 8, 9, 11                     word B
======  ======  ==========================================  ============

C/A uses stages 1 to 10 and its last stage is 10; B1I uses 1 to 11. The
B1I start state 01010101010 lists stages 1 to 11 from the left. A satellite's
generator 2 start state is the state whose output sequence equals its
published phase-selected output, which software computes once per satellite.

E1-C chips come from the code memory: chip c of code slot q is bit c mod 128 of
word 32q + c / 128.

Lanes
~~~~~

Lane k adds the wiped-off sample, negated when window bit k is 1, over the 24
samples of the slot:

    SI_k = sum over j of (1 - 2 W_j[k]) WI_j
    SQ_k = sum over j of (1 - 2 W_j[k]) WQ_j

W_j is the window in use for sample j. The sums fit in 13 bits.

Coherent accumulate
~~~~~~~~~~~~~~~~~~~

In a frame with ld_acc, each lane's segment sums are shifted right by the
search's coherent shift s_c with rounding half to even, then added to the
coherent sums, saturating at -32768 and 32767. On the first segment of a
coherent interval the shifted sums are written without adding the old sums.

    T = round_half_even(S / 2^s_c)
    C = T                 (first segment)
    C = sat16(C + T)      (other segments)

Noncoherent sums
~~~~~~~~~~~~~~~~

On the last segment of a coherent interval, the new coherent sums are squared
and added (unsigned, at most 2^31), shifted right by the noncoherent shift s_n
with rounding half to even, and added to the noncoherent sum, saturating at
2^32 - 1. The first interval of a dwell writes without adding.

    U = round_half_even((CI^2 + CQ^2) / 2^s_n)
    N = U                 (first interval)
    N = satu32(N + U)     (other intervals)

Rounding half to even: q = floor(x / 2^s), r = x - q 2^s; q + 1 if r > 2^(s-1),
or if r = 2^(s-1) and q is odd; else q.

A saturation flag is kept for each context: the coherent flag is set when a
coherent add clips, the noncoherent flag when a noncoherent add clips. Both
are cleared at the dwell's first segment.

Peak and record
~~~~~~~~~~~~~~~

On the last segment of the dwell, the context's record holds the largest
noncoherent sum over its lanes (the lowest lane on equal sums), the code phase
of that lane at the dwell's first sample, (p0 - lane) mod period, where p0 is
the position at the start of the dwell's first slot, the sum of all its lanes'
noncoherent sums shifted right by ceil(log2 L), and its saturation flags.

Peak merge
~~~~~~~~~~

For each search the merge keeps the best record, the number of records still
due, the epoch, the start generation and an overrun flag. At each start it
clears the best record and loads the count with the number of members. A record
whose start generation is not the search's current one is discarded. When the
count reaches zero the report is queued (the interface specification gives its
format).
The overrun flag is set by a dropped segment whose number lies between those of
the dwell's first and last frames, and not by one dropped while the last frame
plays.

Scaling
~~~~~~~

The shifts keep noise and a strong signal inside the 16-bit coherent and
32-bit noncoherent sums. We size them for input noise of 3 LSB rms on I and Q.
The table entries have a magnitude of about 7.1, so each wiped-off component
carries about 21 LSB rms, and a segment sum of 24 samples about 104. Over n
segments the coherent noise grows to 104 sqrt(n) before the shift. We choose
the smallest coherent shift that brings it to 1,024 or less:

    s_c = max(0, ceil(log2(104 sqrt(n) / 1024)))

That leaves room for a signal 30 times the noise (a coherent SNR of about
29 dB) before the sums clip. For example, a 1 ms C/A or B1I interval is 2,560
segments and takes s_c = 3, and a 4 ms E1-C interval (10,240 segments) takes
s_c = 4.

A square is at most 2^31, so m noncoherent intervals fit in 32 bits with

    s_n = max(0, ceil(log2(m)) - 1)

A search with a shift below these values still works, and a clipped sum sets
the report's saturation flag.

Memories
--------

Every SRAM sits behind a wrapper in rtl/lib. We model both macros ourselves
(models/), because the kit ships no model of the context macro and its model of
the 256x128 macro ORs each write into the old word. Neither macro has a write
mask, so context and code words are staged in a register and written whole.

==================  ================  ====  ============================  =========================
memory              macro             bank  word                          per slot (L = 64)
==================  ================  ====  ============================  =========================
coherent I, Q       fakeram_256x128   2     8 lanes x 16 bits             8 reads, 8 writes
noncoherent A, B    fakeram_256x128   2     4 lanes x 32 bits             8 reads, 8 writes, last
                                                                          segment of an interval
code                fakeram_256x128   1     128 chips                     1 read (E1-C), loads
context             fakeram7_64x256   1     256 bits, 2 per context       2 reads, 1 write-back,
                                                                          loads
==================  ================  ====  ============================  =========================

The accumulator word of lane group g of slot s is at address s L/8 + g, so L = 64
uses 192 of the 256 words. Lane 8g+i sits in bits 16i+15:16i of a coherent word,
and in bits 32(i mod 4)+31:32(i mod 4) of noncoherent word A (i < 4) or B.

A read-modify-write of a single-port macro takes the read, three registered
stages (read data, add, write data) and the write, so an accumulator macro
needs L/4 accesses and a few cycles of pipeline in each 24-cycle slot. That is
why 80 lanes is the upper bound. Every macro output goes straight into a
register, and every macro input comes from a register, because the read data
is 218 ps after the clock (240 ps with the 10% derate of a typical-only view).

Memory schedule
---------------

The bank runs its schedule in frame cycles counted at its own ports. The top
announces a frame with smp_start 20 cycles ahead of frame cycle 0
(FRAME_LEAD). Those 20 cycles hold the top's work after its latch (up to 6
cycles to write slot 0's control) and the bank's head start on slot 0 (its
control is sampled 10 cycles before the slot), with 4 cycles to spare.
Sample j of slot s reaches the lanes in frame cycle 24s+j. The carrier NCO
takes it two cycles earlier and the code NCO one cycle earlier, so each stage
switches context when sample 0 of the new context reaches it.

Every macro access of the datapath has a fixed cycle in the slot. The table
gives, for the context of slot s, the cycle in which the access is at the
macro's input registers, and the same cycle as k, the frame cycle modulo 24.

================  =====================================  ====================  ============
memory            access                                 frame cycle           k
================  =====================================  ====================  ============
(port)            slot control sampled from the top      24s-10                14
context           word A read                            24s-8                 16
context           word B read                            24s-7                 17
code              next chip read (E1-C only)             24s-4                 20
context           word A written back                    24s+25                1
coherent I, Q     groups 0-3 read, then written          24s+27 to 24s+34      3-6, 7-10
coherent I, Q     groups 4-7 read, then written          24s+35 to 24s+42      11-14, 15-18
noncoherent A, B  groups 0-3 read, then written          24s+33 to 24s+40      9-12, 13-16
noncoherent A, B  groups 4-7 read, then written          24s+41 to 24s+48      17-20, 21-23, 0
================  =====================================  ====================  ============

For example, slot 5 plays its samples in frame cycles 120 to 143. Its words
are read at 112 and 113, an E1-C context reads its next chip at 116, and word
A goes back at 145. Its lane sums are complete in cycle 145 and the drain
takes them at the end of that cycle. The coherent macros read them at 147 to
150 and 155 to 158 and write them at 151 to 154 and 159 to 162. On the last
segment of a coherent interval the noncoherent macros follow at 153 to 168.

Word A is in its register at 24s-6 and word B at 24s-5, in time for the chip
read, which needs the code slot from word B and the position from word A. The
chip is in its register two cycles later, before the window loads at 24s-1.

Each accumulator write comes four cycles after its read (read data, add,
write data, write). Reads and writes take turns in blocks of four groups, so
no macro is asked for a read and a write in one cycle. The noncoherent stage
takes the coherent write data into operand registers beside its own macros,
which puts each noncoherent read six cycles after the coherent read of the
same group.

At L = 64 each accumulator pair is busy in 16 of the 24 cycles of a slot, the
noncoherent pair only in dump slots. At L = 80, groups 8 and 9 read at k = 19
and 20 and write at k = 23 and 0, which takes 22 cycles and is the upper
bound. The context macro has three fixed accesses a slot, and the code macro
one.

Loads take the free cycles. At the context port the reads go first, then a
waiting write-back, then a load. At the code port the read goes first, then a
load. A load that meets a fixed access waits a cycle, so every load is written
within LOAD_GAP (8 cycles) of its commit beat. The write-back of slot s lands
543 cycles before the context's next word A read, so it never races its own
reload.

The other schedule constants follow from the table:

* The top writes slot s's control 3 to 6 cycles after its latch plus 24s (frame
  cycles 24s-17 to 24s-14) and holds it until it writes slot s+1, so the
  control is stable from 24s-14 to 24s+6. The interface requires 24s-14 to
  24s-6, which is the sampling cycle 24s-10 with 4 cycles each side
  (CONTROL_HOLD).
* Slot 23's write-back lands at frame cycle 577, which is frame cycle 1 of the
  next frame when frames run back to back. The top holds context loads after
  a latch until frame cycle 16 (WRITEBACK_DONE), so a load to a context
  stopped at that latch always follows its last write-back.
* Slot 23's noncoherent writes end at frame cycle 600 and its record enters the
  record queue at about 605. The bank promises every pipeline of its last slot
  done within 96 cycles of the frame's end (TAIL_CYCLES, frame cycle 672),
  which leaves more than 60 cycles of margin.

Clocks, resets and modes
------------------------

=========  =========  ==========  ====================  ===================================
clock      port       period      uncertainty setup,    logic
                                  hold
=========  =========  ==========  ====================  ===================================
core_clk   core_clk   678 ps      20 ps, 8 ps           banks, sample intake, scheduler,
                                                        merge, report output
hclk       hclk       2.5 ns      75 ps, 8 ps           AHB-Lite slave, hclk half of both
                                                        queues
=========  =========  ==========  ====================  ===================================

The clocks are asynchronous. The command queue carries AHB transfers into the
core and the reply queue carries read data back, both with Gray-coded
pointers and two-flop synchronizers. The constraints bound every crossing with
set_max_delay and set_false_path -hold, never with clock groups.

ASAP7's scan flops have no asynchronous reset, so every register takes a
synchronous reset. core_rst_n is asserted asynchronously into a reset
synchronizer, which releases on core_clk and is followed by two plain flops, so
the core leaves reset four cycles after the pin rises and no synchronous reset
ever sees an edge inside the cycle. The banks get the reset one register later,
and each bank registers it once more into local copies for its front and back
halves, so that the port's late arrival never reaches a clock-gate enable.
hresetn is released synchronously to hclk by the system, as AMBA requires, so
it is the slave's own synchronous reset and is timed as an input. Both queues
are reset from both pins, as the interface specification describes under
Resets. Every clock gate is open while its reset is asserted, so gated
registers see the reset too.

A queue's entries have no reset value, and their reset is the writing half's
once that half has seen, through its synchronizer, the reading half's
released flag fall. Each half enters its reset at its own synchronizer, so
the reading half may go on loading its head entry for a few of its cycles
after the writing half has entered its reset. The released flag falls at the
reading half's first edge in reset, after its last load, and the writing half
sees it two of its own edges later, so no entry changes while the reading half
may still take it. After a pulse short enough that the writing half has left
its reset by then, the entries keep their contents through the reset; no read
takes an entry before it is written again.

There are two modes. In func, scan_en and test_mode are 0. In shift both are 1
and both clocks run at 10 ns. Every flop except the reset synchronizers' is on
a scan chain. Every clock gate (an ICG cell behind a wrapper) takes the test
enable, scan_en or test_mode, so that it is open in shift.

Clock gating and power
----------------------

From release 1.1 on, clock gating is used throughout, at both levels. The
rule is simple: every register group of 8 bits or more that holds its value
in some cycles is clocked through a gate whose enable is the group's load
condition, and the hold multiplexer goes away. A group that stays on the
free clock is listed with its reason in designs/acq_bank.free.tsv or
designs/acq_top.free.tsv, and the gating measure (make gating-bank,
make gating-top) fails on a free group of 8 bits or more that has no row
there, and on a row that matches no free group. A group here is one RTL
register, a vector or an array, in each generate instance.

Three cautions shape the gates:

* A gate's enable is checked at the gate's own clock pin, which is earlier
  than its registers' by the tree below the gate (40 to 60 ps in layout).
  Enables therefore come from registers or through a few gates, and an
  enable that arrives late in the cycle stays on a multiplexer, with that
  as its reason.
* rpt_valid, and every register that rpt_ready reaches, stays on the free
  clock. rpt_ready met its register by only +4.3 ps at the later revision's
  441 ps budget in release 1.0, and a gate's enable would lose that. The
  report output registers (rpt_valid and rpt_data) stand by the east pins
  on free leaves of their own, which the later revision's report registers
  join on its frozen tree, and the sample port registers stay free because
  that revision feeds them from new pin registers. The reserve in the
  north-west corner keeps its own free leaf for the spare flops (clock tree
  below).
* Every gate is open while its reset is asserted, so a gated register takes
  its reset value, or its input, during a reset and never keeps stale state
  through one. Registers with no reset value therefore load during a reset
  where release 1.0 held them; nothing reads them before their next load. A
  queue's entries, which the other clock domain reads, are the exception:
  they load only in their own reset, described above, and keep their
  contents through a pulse too short to reach it.

Tables gate by entry: the scheduler's context table, the merge's entries,
the queues' words and the staging words each have a gate per entry, so
only the written entry is clocked. The record queue of a bank is one entry:
the merge serves each bank in one cycle of every 8, from a fixed rotation,
and a bank finishes at most one record in a 24-cycle slot, so no record is
ever pushed while the head waits. An assertion in the queue checks this in
every simulation.

Each memory's clock is gated by its own chip enable, in its wrapper, with the
gate standing next to the macro as the last cell before its clock pin
(Clock tree below). The macro draws its clock power on every edge, so this is
where most of the power goes: in release 1.0 each of the six memories of a
bank took about 4.1 mW whatever its use, 24.6 mW of the bank's 49.1 mW
(record power-1), while the enables are high in 18% of the workload's cycles
(coherent I and Q), 8.3% (noncoherent A and B), 4.3% (context) and 0.6%
(code).

The power goals are 30.0 mW a bank and 260.0 mW at the top (eight banks
included), on the testbench's workload at TT. The sign-off adds the
analysis power of the six memories (16.5 mW a bank, 132 mW in all) whatever
the design does, so 128 mW is left for the banks' own logic and memories and
the top's logic together.

Sample latency check
--------------------

The interface specification promises that a sample is in its bank's segment
buffer 4 cycles after it is at the pins, and measurement epochs rest on that
figure. Nothing at the ports shows it. One more register stage on the whole
sample path (strobe, values, segment end and frame start) delays every bank's
frame by a cycle, and every report and every check of the bench stay the same.
The sign-off's testbench runs at the ports only, and its rules fail a bench that
reaches inside the design. So we measure the latency with a monitor of our own
(tb/acq_sample_latency.sv). acq_tb instantiates it only when SAMPLE_LATENCY is
defined, and the sign-off's builds never define it.

The monitor watches, in each bank, the enable pin of every entry's clock gate
and the entry's eight flops. Both keep the RTL's names through synthesis and
layout, because the clock gate is a kit cell that the RTL instantiates and
synthesis records which flop holds each register bit, with its output pin and
polarity. For a netlist, tb/sample_latency.py writes the monitor's references
from that record and checks every one against the routed netlist, so a name
that the layout changed stops the run rather than leaving the monitor
unconnected.

Every sample taken at the pins is expected once in every bank. The k-th write
after a core reset must load entry k mod 24 of the half that is filling, the
entry must hold the sample's value in the next cycle, and the count of cycles
must equal the expected figure (+sample_latency=N, 4 by default). A write with
no sample on the way, two entries written at once, a sample not written within
6 cycles and a figure above 6 all fail the run. A core reset drops the samples
in flight, and a cycle in which all 48 enables are open is the bank's own reset
and is skipped. A revision that adds stages sets SAMPLE_LATENCY in make.

========================  ============================================  ====================
target                    runs                                          result
========================  ============================================  ====================
make check-latency        systems, samples and core_reset on the RTL,   4 cycles in every
                          in the simulator and in Verilator             bank
make check-latency-gates  samples on the routed bank under the top's    4 cycles in every
                          RTL, and on the routed top                    bank
make latency-broken       samples on two broken copies of the RTL       both rejected
                          (tests/cases/sample_latency)
========================  ============================================  ====================

With one stage added the monitor reads 5 cycles in every bank while the bench
passes everything else, and with the values one stage behind their strobe it
finds each entry holding the pins' value of the cycle before.

Physical plan
-------------

Size
~~~~

The first synthesis kept L = 64, the smallest lane count that gives 12,288
hypotheses. The present netlists hold 37,247 cells in a bank and 48,270 at
the top, which is 346,246 for the engine and 8.9% over the planned 318,000.
The layout adds the clock trees, the scan-enable trees and the repair and
hold buffers, for 39,802 placed cells in a bank and 55,768 at the top, taps
and fill left out, or 374,184 for the engine (route-2). Scan flops replace
plain flops one for one, so the synthesized counts already hold with scan.

RTL freeze
~~~~~~~~~~

The RTL is frozen from route-2 on, as it stood at the last RTL change
(commit 51452a2), with the outline that the Top floorplan section derives:
635.58 by 316.98 um, 2.005:1, a die of 0.2015 mm2. Both levels reached GDS
from this RTL and ran a whole sign-off. After the freeze an RTL change needs
a reason from a report, a review or a failing test, and its commit names that
reason. The later revision's change to the sample intake and the report
output goes in a patch of its own, so that the frozen RTL still builds the
base revision.

Release 1.1 freezes the RTL again at commit e6c0000, with clock gating
throughout as its reason (the design review's findings P1 to P5 and record
power-1). The outline stays as it was frozen for release 1.0: the bank's
core keeps its width of 146.664 um although the smaller netlist now fills
61.3% of the rows, so the top stays 635.58 by 316.98 um. The new RTL is
not equal to release 1.0's in the equivalence checker's sense, and was not
proved so: a gate that is open during a reset lets registers with no reset
value load there, where release 1.0 held them, and the record queue lost an
entry that no input can fill. Module by module, the changed bank modules
were proved equal to release 1.0's while reset is released and the test
enable is low (load port, coherent and noncoherent stages, peak detector,
saturation flags), and the back end as a whole was not decided. The locked
testbench of release 1.0, coverage and mutants carry the function.

Four RTL changes followed the freeze, each for a failing test or check:

* The record queue's assertion (push only while the head is free) stopped
  every gate-level run of the top in its first cycles, since the banks' reset
  registers at the top power up high there and the assertion saw the queue's
  power-up state. It is now armed from the bank's first reset on (record
  clean-2). The flag that arms it drives nothing else and synthesis drops it.
* A queue half reports no room or data, and moves no pointer, while its own
  reset is asserted (bench run queue_reset, record clean-3).
* A queue's entries take their reset only once the writing half has seen the
  reading half stop, as described under Clocks, resets and modes (bench run
  read_reset, record clean-5).
* The entries of both queues and of the report queue are a packed vector of
  registers rather than an array. Each entry has a clock gate of its own, so
  the store has one write clock an entry, and a reader that infers a memory
  from an array then keeps it as a memory cell with several write clocks,
  which the sign-off's rtl check and its mutant proofs could not map (record
  clean-7). The synthesized top holds the same 12,114 registers and 429
  clock gates, and the sign-off counts the same 32,854 synthesized cells.

Bank floorplan
~~~~~~~~~~~~~~

Every signal pin of the bank is on its north edge, which faces the top's
spine. The four accumulator macros stand on the south edge in two mirrored
pairs around a pin channel each: coherent I (MY) and Q (R0), then
noncoherent A (MY) and B (R0). Their pins are all on one side, so each pair
faces its channel and Q stands back to back with A. The code macro stands on
the east edge with the context macro above it, both R0 with their pins facing
west toward the NCOs and the chip window. The lanes fill the band between the
macro row and the north edge, the drain runs down toward the coherent pair,
and the noncoherent stage and the peak detector sit at their own pair.

Every macro edge is flush with a core edge, because a short row beside a
macro would get no tap. Macros keep a 2 um halo toward the rows. The short
rows in the pin channels are tapped by their own end caps, which are taps
too, so every cell there is within 3 um of one. A band of at least 14 um of
logic is kept between the noncoherent pair and the code macro.

The bank's height is set by the top's outline and its width by the
netlist, at 62% of the row area:

======================  ================  ===============================================
quantity                value             derivation
======================  ================  ===============================================
256x128 macro           16.72 x 84.0 um   kit view
64x256 macro            33.25 x 46.8 um   kit view
core height             141.75 um         525 rows of 0.27 um, the height at which the
                                          top comes out 2:1 (Top floorplan)
pin channel cells       295 um2           two macros of 138 inputs and 128 outputs, each
                                          pin with a scan flop and each input with up to
                                          five BUFx2 of hold padding
pin channel width       9.67 um           5.66 um of rows at 62% over the macros' 84 um
                                          and two 2 um halos, on the 0.054 um site grid
standard cells          6,723 um2         37,247 cells, flops at their scan size, taps
row area                10,843 um2        6,723 um2 at 62%
macros and halos        9,942 um2         union of the outlines grown by 2 um
core width              146.66 um         (10,843 + 9,942) um2 over 141.75 um
die                     147.74 x 142.83   core and a 0.54 um margin, which keeps rails
                        um                and straps off the die edge
======================  ================  ===============================================

The code macro stands in the south-east corner and the context macro in the
north-east corner, with 11 um of full rows between them. The floorplan holds
62.1% of its 10,820 um2 of rows, and placement with its repairs 63.6%
(route-2). The first floorplans stacked the two macros without a gap, 489
rows tall, which made the bank 158.22 by 133.11 um and the top 2.28:1
(route-1).

The 179 pins share the north edge from 1.0 um to the context macro's
halo at 111.9 um, one pin for every 0.62 um against an M5 pitch of 0.048 um.
core_clk is fixed at the middle of that span (56.0 um), so the bank's tree
starts near its centre.

The hold padding is budgeted in the channels because the macro inputs need
50 ps of hold at every corner, against about 33 ps of clock-to-output from a
scan flop at the fast corner. With the macro clock pins about 30 ps early and
8 ps of hold uncertainty, about 5 ps remain, so the channels keep room for
buffers wherever the tree's spread takes that away.

Top floorplan
~~~~~~~~~~~~~

The eight banks stand in two rows of four, bank b in column b mod 4. The
bottom row (banks 0 to 3) is placed R0 and the top row (banks 4 to 7) MX, so
every bank's pin edge faces the spine between the rows. The spine holds the
top's logic: the sample intake toward its west end, the report output toward
its east end, and the AHB slave, queues, scheduler and merge near the middle,
where the bus comes up the central channel. The three channels between bank
columns are plain channels for wires and repeaters. A column of 10.8 um west
of the banks takes the sample pins' wiring and, at its north end, the reserve
for the later revision.

======================  ================  ===============================================
quantity                value             derivation
======================  ================  ===============================================
channel                 10.80 um          10.8 um set (12 um at most), each bank origin
                                          snapped to 0.432 um, where the top's M5 tracks
                                          meet the bank's and the sites line up
bank pitch              158.54 um         147.74 um bank and 10.80 um channel
die width               635.58 um         11.66 um west column and margin, four banks,
                                          three channels, 0.54 um margin
spine                   30.24 um          about 30 um on the 0.27 um row grid
die height              316.98 um         two banks, the spine and two 0.54 um margins
outline                 2.005:1           0.2015 mm2
rows of the top         28,168 um2        spine, channels and west column, less 1.08 um
                                          halos around the banks
top cells               8,810 um2         31.3% of those rows (route-2)
======================  ================  ===============================================

The bank's height comes from this table. With a bank W wide and H tall, the
top is 44.6 + 4 W wide and 31.3 + 2 H tall, so 2:1 needs W = H + 4.5. The
bank's core area is fixed by the netlist at about 20,785 um2, and with the
0.54 um margins that gives a core 141.8 um tall, or 525 rows.

The busiest cross-section of the spine, just west or east of the centre,
carries the ports of four banks, about 680 nets at about 170 signal pins a
bank. M2, M4 and M6 give about 1,870 horizontal tracks across 30 um, so the
spine starts at under 40% of its tracks.

The scheduler and the merge gather where they connect, in the spine over
bank columns 1 and 2, and fill the horizontal tracks there long before the
spine's rows are full. The top is therefore placed at a target density of
0.45, which spreads them along the spine (record read-reset-1).

=============================================  ======  ================================
ports                                          edge    place
=============================================  ======  ================================
smp_valid, smp_i, smp_q                        west    at the spine (y 143.4 to
                                                       173.6 um), M4 and M6
rpt_valid, rpt_ready, rpt_data                 east    at the spine, M4 and M6
hsel to hrdata, core_rst_n, hresetn, scan_en,  south   central channel (x 319.0 to
test_mode, scan_in, scan_out                           327.7 um), M5 and M7
core_clk, hclk                                 south   fixed at x = 323.3 and 324.4 um,
                                                       M5
=============================================  ======  ================================

Besides the clocks, the south group is 137 pins in the 8.64 um between the
halos of banks 1 and 2. At two tracks apart, M5 and M7 give 157 places there.

The reserve in the north-west corner is 10 um wide and 40 um tall (148 row
pieces). A soft blockage keeps the placer out of it. It holds 8 spare scan
flops on core_clk, so that the clock tree keeps a leaf there, and 32 spare
gates (NAND2, NOR2, INV and BUF, 8 of each) with their inputs tied low. The
later revision moves the sample pins to the west half of the north edge. Its
new intake registers go into the reserve, and the sample may then take up to
6 cycles from the pin to the segment buffer, 2 more than the base revision's
4.

Routing layers
~~~~~~~~~~~~~~

=====  ===========  ========  ==========================  ======================
level  signals      clock     supply                      pins
=====  ===========  ========  ==========================  ======================
bank   M2 to M6     M4 to M6  M1 and M2 rails, M5 and M6  signals M5, supply M6
                              straps
top    M2 to M7     M4 to M7  as the bank in spine and    signals M4 to M7,
                              channels, M7, M8 and M9     supply M9
                              straps
=====  ===========  ========  ==========================  ======================

M1 carries only the cells' own pins and the rails. The top crosses the banks
on M7 only, between its supply straps, since the banks route up to M6 and M8
and M9 carry power.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The bank's grid has M1 rails doubled on M2, M5 straps every 2.7 um and M6
straps every 5.4 um over the whole bank, macros included. The M5 straps also
cross the macros' M4 rails and join them. The M6 straps are the bank's supply
pins, so the top can reach them from above anywhere. The M5 pitch is tight
because the bank's share of the drop is only 3.5 mV and rows that end at a
macro halo are fed from one side.

The top repeats the bank's rails and M5 and M6 straps in the spine and
channels, and lays M7, M8 and M9 straps over the whole die, banks included.
Each layer joins only the next, so no stacked via leaves a pad on M6 or M7,
and the V6 cuts stand 78 nm apart (46 nm between cuts, against the deck's 45).
The grid is sized from the banks' current and from the way the drop analysis
draws it.

A bank takes 49 mW on the workload (the bank's sign-off, route-2), which is
70 mA at 0.70 V, and the eight draw 393 mW of the top's 428 mW. The analysis
draws a bank's current at the middle of each of its M6 supply pins, 26 a net
across the bank, about 2.7 mA each. In route-2 the nearest M9 stack stood
6.4 um from that point, and 0.288 um of M6 over that length (8.4 ohm) lost
17.8 mV of the 19.5 mV at g_bank[4]. So the new grid puts a strap of each
net on every bank's centre line, on M7 and on M9, and M8 straps over the
banks' M6 pins:

=====  =========  ==========================  ====================================
layer  width      pitch (each net)            placed
=====  =========  ==========================  ====================================
M7     0.544 um   10.57 um, 1/15 of the       a VDD and a VSS strap 0.35 um either
                  158.54 um column pitch      side of each bank's centre line
M8     1.6 um     5.4 um, the banks' pin      VSS on the mean phase of both bank
                  pitch                       rows' VSS pins, VDD 2.7 um away
M9     1.6 um     7.93 um, 1/20 of the        a pair 1.4 um either side of each
                  column pitch                bank's centre line
=====  =========  ==========================  ====================================

Each M7 strap meets every M6 pin of its net that it crosses through 28 V6
cuts (0.29 ohm, 0.8 mV at 2.7 mA), and each M7 to M8 and M8 to M9 crossing
has 70 and 196 cuts. Long M8 and M9 edges must stand 1 um apart, so an M8
pair at half the pins' pitch (2.7 um) would leave straps of 0.35 um, which
read 1.35% and 1.42% in the analysis. At the full pitch one net's strap can
lie over its pins and the other's lies 2.7 um away. VDD loses little on that
way up its M7 strap (0.79% with VSS on its pins) and VSS much more (2.91%
with VDD on its pins), so VSS takes the pins' phase. An M7 pair blocks about 22 of the 165 M7 tracks in each
10.57 um, which the spine's vertical wiring can spare.

The bumps stay at 40 um on each rail, with 16 um pads and VSS offset by half
a pitch in both directions, so each rail has about 13 bumps over a bank's
0.0211 mm2 and one within 20 um of every point of the die. A pad covers two
M9 straps of its net, and each bump is modelled as four source points on
each of them across the pad, not as one point.

The drops of the two levels add, so the 3% allowed on each rail is split:

=====================  =======  ==============  ====================================
part                   share    at 0.70 V       path
=====================  =======  ==============  ====================================
top                    2.5%     17.5 mV         bumps to the bank pins and the top's
                                                cells
bank                   0.5%     3.5 mV          M6 pins to the bank's cells
=====================  =======  ==============  ====================================

The bumps' pitch may be 50 um or less. For the flow's own estimate, each
256x128 macro counts 3 mW and the context macro 1.5 mW, which is 16.5 mW a
bank. The sign-off's analysis runs at the workload's activity on
typical-only macro views, so its figures are estimates too.

=========  ============  ============  ============  =======================
rail       top           bank          sum           run
=========  ============  ============  ============  =======================
VDD        2.78%         0.21%         2.99%         route-2, the old grid
VSS        3.04%         0.21%         3.25%         route-2, the old grid
VDD        0.74%         0.21%         0.95%         closure-1
VSS        1.05%         0.21%         1.26%         closure-1
=========  ============  ============  ============  =======================

Clock tree
~~~~~~~~~~

Each bank builds its own tree from its core_clk pin, through the bank's
clock gates, with the trunk on M5 at twice the normal width and spacing. The
registers are held within 25 ps of each other. The six memories' clock gates
come off that tree, and each gate is hung from an ungated tree net within
60 um of its macro's clock pin, sized among four gate strengths, and placed
beside the pin, so that the pin arrives ahead of its interface registers.
The macro inputs thereby get most of their hold time.

The lead that matters is the relative one at FF with the derates: how much
earlier the pin's latest arrival is than the earliest arrival of the
registers that launch into it. The clock report (make clock-bank) prints
it for every memory at both corners, and fails where it is below release
1.0's figure for that memory (0.4 ps for the context memory to 10.2 ps for
noncoherent B, from the rebuild of record power-1). A gate is slower than the
buffer it replaces and hangs from a net nearer the root, whose longer feed
routed about 9 ps later than the tree's estimate, so the hang aims at 40 ps
ahead at SS, where release 1.0 aimed at 30 ps. The gates are hung in three
passes, since each one loads the tree nets that the others and the
registers hang from.

At the top, core_clk enters at the south edge in the central channel and
climbs the channel to the middle of the spine (about 150 um). There it
splits. An H of buffers along the spine takes it to the eight bank clock
pins, up to 272 um east or west. A hub takes it to a tree over the spine's own
registers, held to 40 ps of skew. The banks' flops are their own insertion
later than their clock pins, so a chain of buffers holds the hub back until
the spine's registers meet the banks' flops. The chain is common to every
register path, so it costs no skew. Where the spine's registers come later
than the banks' flops, a buffer goes ahead of the H instead, and it stays
only if it leaves the gap smaller: one such buffer moves the two sides
about 50 ps apart at SS.

The top's clock gates each get a tree of their own first, and the hub's tree
is built after them, so that it sees the time behind each gate and clocks
the gate that much earlier. Built in one pass, the trees behind the gates
were not balanced against the rest, and some gated registers came 200 ps
after the others. The scan chains run gate group by gate group, as the
bank's do, because flops behind different gates differ by up to 50 ps and
every change of gate along a chain needs hold padding in shift.

Two groups of free registers stand far from the hub: the report output
registers, which stand in columns by their pins at the spine's east end,
and the spare flops of the north-west reserve. Each gets a root of its own
there, fed from the hub by a chain of buffers (west along the spine and
north up the west column for the reserve, one every 60 um), and each chain
is padded, or moved up the tree, until its registers meet the mean arrival
at SS. The report chain has a BUFx12f every 30 um, and the report
registers' 17 leaves hang from their root directly, each a BUFx12f on a run
of at most 8 registers of the columns, so that the later revision's report
registers join them within the clock slew limit.

The chains and the report leaves are there because the corners scale wire
and cells differently. The port budgets count from the register nearest
the mean at every corner, which on the gated top sits behind a gate at the
end of a tree of loaded cells, about 1.8 times slower at SS than at FF.
Long wires and lightly loaded buffers scale less, so a register at the end
of them comes ahead of the reference at SS and after it at FF, and the
later revision's rpt_ready, with 237 ps between its budget and the period,
then needs hold padding at FF that setup at SS cannot pay. Hung from the
tree builder's long wires east, its rpt_valid register came 23 ps before
the reference at SS and 80 ps after it at FF (record gating-2, -29.9 ps).
With a chain every 60 um and the tree builder's three levels of leaves
below the report root, it came 52 ps ahead at SS and 51 ps after at FF,
derates included, and hold missed by 2.9 ps (record queue-1). The reserve's
leaf, once hung by one long wire, came 337 ps after the hub at FF in a
trial of record gating-3.

The placement's estimate of that balance is not good enough. In route-2 the
extracted tree over the spine came out about 20 ps faster than estimated,
and the balance aims at the banks' latest flops, which arrive about 10 ps
after the mean of the banks' registers. The top's registers were thus 15 ps
(SS) to 30 ps (FF) ahead of the banks' registers, so every path from the top
into a bank held only by padding. After fill, the routed top is timed on
the sign-off's extraction, and trim buffers go in ahead of the hub's chain
one at a time, each timed as placed, until the top's registers meet the
banks' registers' mean at SS; a last buffer that carries the gap past zero
to more than it was comes out again. The last hold repair follows on the
same parasitics.

================================  ==========  =======================================
limit                             value       how we meet it
================================  ==========  =======================================
insertion                         640 ps      trunk and H of about 420 um at 0.6
                                              ps/um of repeated wire is about 250 ps,
                                              which leaves about 390 ps for the
                                              bank's tree
skew within a bank                60 ps       25 ps among registers, memory pins
                                              about 40 ps early at SS
skew across the engine            120 ps      the spine's registers balanced to the
                                              banks' flops through the hub's chain
top register to bank register     25 ps       assumed by the bank's port budgets
================================  ==========  =======================================

The skew across the engine is measured as the spread of core_clk's
propagated arrival at SS, without the 5% derates, over every register and
memory clock pin of the flat engine (the top's 11,652 registers and each
bank's 9,812 registers and 6 memories), and the same spread within each
bank. The derates are left out because the slack checks already carry them.
Flat timing (make check-flat) judges it on the sign-off's parasitics and
prints the timer's derated setup skew beside it. Closure-1 gives 71.9 ps
across the engine, 47.5 ps within each bank and 20.2 ps over the top's
registers, against a derated 142.1 ps. After the trim the top's registers
arrive at a mean of 438.3 ps, among the banks' registers' means of 425.0 to
449.4 ps, and the memories' 30 ps lead sets the early end.

hclk has a small tree of its own for its 458 flops, in the AHB slave and the
hclk halves of the queues. It is not balanced against core_clk, since the
clocks are asynchronous. Neither level has run its clock tree yet, so
insertion and skew are not measured.

Port budgets
~~~~~~~~~~~~

All delays count from the clock at the port registers. The sample and
report ports are registered at their edges, and rpt_ready reaches rpt_valid's
register through one gate.

=====================  ==================  ==========================================
top port               budget              what is left inside, after the setup
                                           uncertainty
=====================  ==================  ==========================================
smp_*                  305 ps in           353 ps to the west-edge port registers
rpt_valid, rpt_data    339 ps out (441     319 ps (217 ps) for clock-to-output and
                       ps after the ECO)   the wire to the east edge
rpt_ready              339 ps in (441 ps)  319 ps (217 ps) through one gate
AHB and hresetn        1.0 ns in and out   1.4 ns of the 2.5 ns hclk period
core_rst_n             678 ps to the       none, release is synchronized
                       synchronizers
scan_in, scan_out      2.0 ns in shift     shift at 10 ns
=====================  ==================  ==========================================

The sign-off counts these budgets from the top's register nearest the mean
clock arrival, with the banks at their views. The project's flat check
counts them from a register near the mean of every register, which is a
bank register, and the banks' registers arrive later than the top's at FF
than at SS: in record clock-balance-1, 4.4 ps after the top's at SS and
about 26 ps after at FF. The last hold stage of each revision therefore pads
the report outputs for hold against a reference later by the banks' lag at
FF, which it takes from the banks' views, so that both checks meet them.
In the later revision rpt_ready's window between setup at SS and hold at
FF is about 12 ps in the flow, and its gate and rpt_valid's register take SL cells
before the last repairs to keep it that wide.

The bank's own budgets are derived in constraints/acq_bank_func.sdc. Each bank
input leaves a top register (about 65 ps of clock-to-output at SS), crosses up
to 300 um of repeated spine wire (about 180 ps on M4 and M5) and meets a clock
that may differ by 25 ps, which makes 270 ps. Each output crosses the same
180 ps of wire to a top register with about 25 ps of setup and the same 25 ps
of skew, which makes 230 ps. That leaves 388 ps from a bank input pin to its
first register and 428 ps from a register to an output pin, before setup
and clock-to-output. Every bank input is driven by a BUFx4 and every output
sees 10 fF.

Scan
~~~~

Every flop is on a chain, except the 24 flops of the top's six reset
synchronizers. Each chain stays in one clock domain, because both modes time
core_clk and hclk as unrelated and a chain that crossed between them would
have no hold check. A two-flop synchronizer stays whole on a chain and never
ends one.

========  ======  ========  ========  ==================================================
chain     level   clock     flops     content
========  ======  ========  ========  ==================================================
0, 1      bank    core_clk  4,906     the bank's flops, cut in two by location
0 to 7    top     core_clk  9,911     bank b's two chains, then 99 top flops nearest
                                      bank b's scan_out[1]
8         top     core_clk  9,903     the remaining core_clk flops
9         top     hclk      458       the AHB slave and the hclk halves of the queues
========  ======  ========  ========  ==================================================

In shift mode both clocks run at 10 ns, so a load of the longest chain takes
99 us. scan_en reaches the flops through a buffer tree of at most 24 loads a
net, built after stitching. The clock gates' test enable is scan_en or
test_mode, so both hold them open. Both are held by case analysis in both
modes, so the timing repairs see no path through their trees; one such
repair put a lone inverter into a branch of the scan enable's tree and
turned bank 1's scan enable over (record gating-3). The trees are therefore
let go only for the slew repairs and held against the timing repairs, and
a stage that finds an inverter in them stops.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

Synthesis maps the design to LVT cells and takes SLVT only where LVT cannot
make the clock, and the layout's repairs may swap to SLVT. SLVT must stay at
25% of the standard cells or less, taps left out. In route-2 the routed
bank has 4.7% SLVT and the routed top 14.7%. The top's share comes almost all
from its repairs after global routing, so it is the level to watch.
