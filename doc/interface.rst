Choiseul-ACQ interface
======================

This page gives what is seen at the ports of acq_top and acq_bank, and the
registers behind the AHB-Lite slave. The datapath arithmetic and the frame
schedule are in the Choiseul-ACQ plan. Cycles are core_clk cycles unless hclk
is named. L is the lane count (64).

Top-level ports
---------------

==================  =====  =========  ===========================================
port                dir    clock      function
==================  =====  =========  ===========================================
core_clk            in                core clock, 1474.56 MHz
hclk                in                AHB-Lite clock, 400 MHz
core_rst_n          in     async      core reset, asserted low
hresetn             in     hclk       AHB reset, asserted low, released on a
                                      rising hclk edge by the system
smp_valid           in     core_clk   sample strobe, once in 24 cycles
smp_i[3:0]          in     core_clk   in-phase sample, two's complement
smp_q[3:0]          in     core_clk   quadrature sample, two's complement
rpt_valid           out    core_clk   report valid
rpt_ready           in     core_clk   report taken
rpt_data[127:0]     out    core_clk   report word
hsel                in     hclk       AHB-Lite slave select
haddr[31:0]         in     hclk       address, bits 11:0 decoded
htrans[1:0]         in     hclk       transfer type
hwrite              in     hclk       write
hsize[2:0]          in     hclk       transfer size, 3'b010 (word) only
hburst[2:0]         in     hclk       burst type, not used
hprot[3:0]          in     hclk       protection, not used
hwdata[31:0]        in     hclk       write data
hready              in     hclk       previous transfer done
hreadyout           out    hclk       this slave ready
hresp               out    hclk       error response
hrdata[31:0]        out    hclk       read data
scan_en             in     both       scan shift enable, 0 in func
test_mode           in     both       test mode, 0 in func
scan_in[9:0]        in     both       scan chain inputs
scan_out[9:0]       out    both       scan chain outputs
==================  =====  =========  ===========================================

hburst and hprot are accepted and ignored.

Sample port
-----------

A sample is taken in each cycle in which smp_valid is 1 at the port, so the
front end must hold smp_valid to a single cycle per sample. The nominal
cadence is one sample every 24 cycles, and the engine accepts any spacing.

Samples are counted from the end of a core reset. The first sample after reset
is number 0, and samples 24m to 24m+23 form segment m. When the last sample of
a segment is taken, the segment completes. A segment that completes at least
576 cycles after the last segment that started a frame, or while the engine is
idle, starts a frame. A segment that completes sooner is dropped and sets the
sticky overrun flag (STATUS bit 0). At the nominal cadence every segment starts
a frame and frames run back to back.

A sample reaches its bank's segment buffer 4 cycles after it is at the pin. A
sample at the pin in cycle c is taken at the rising edge that ends cycle c,
passes the port register, the top's distribution register and the bank's port
register, and is written into its entry at the edge that ends cycle c+3, so the
entry holds it from cycle c+4. The entry is number n mod 24 of the half that
is filling, where n is the sample's number. The later revision may add up to
two register stages, and 6 cycles is the bound that measurement epochs rest on.
After a core reset, the first sample taken is the first one at the pin in a
cycle in which the core is out of reset (see Resets).

Report port
-----------

rpt_valid and rpt_data leave from registers. A report is taken in a cycle in
which rpt_valid and rpt_ready are both 1. The data registers load only while
rpt_valid is 0, so rpt_valid is 0 for at least one cycle after each report is
taken. rpt_data holds its value while rpt_valid is 1. No report is lost or
repeated whatever rpt_ready does. The report queue holds four reports behind
the one in its output registers (rpt_valid and rpt_data), and the later
revision's port registers hold one more. When the queue is full, finished
reports wait in the merge and their searches' restarts wait with them, while
the banks never wait. With rpt_ready held at 0, a repeating one-frame search
therefore runs six rounds in the base (one report at the port, four queued
and one waiting in the merge) and seven in the later revision.

rpt_valid falls within 3 cycles of core_rst_n falling, stays 0 during the core
reset and in the cycle after it ends, and a report not taken before it falls
is lost.

Report word:

=========  =====================================================================
bits       field
=========  =====================================================================
127:96     epoch: the number of the first sample of the dwell's first segment
95:64      noise: the sum of the peak context's noncoherent sums over all lanes,
           divided by 2^ceil(log2 L) and rounded down (the lane mean at L = 64)
63:32      peak: the largest noncoherent sum of the search
31:19      code phase, in half-chips, of the peak's lane at the epoch
18:16      bank of the peak's context
15:11      slot (context number in its bank) of the peak's context
10:6       search number
5          start generation, bit 1
4          start generation, bit 0
3          repeat: the search is a repeating one
2          noncoherent saturation in the peak's context during the dwell
1          coherent saturation in the peak's context during the dwell
0          overrun: a segment was dropped whose number lies between those of
           the dwell's first and last frames (a segment dropped while the last
           frame plays does not count)
=========  =====================================================================

The peak is the largest noncoherent sum over every lane of every context of the
search. Equal sums are decided for the lower bank, then the lower slot, then the
lower lane, whatever order the records reach the merge in. Reports of
different searches may come in any order, and the reports of one search come
in the order of its dwells.

AHB-Lite slave
--------------

The slave takes word transfers only. A transfer is taken in the address phase
when hsel, hready and htrans[1] are 1, so SEQ and NONSEQ are taken alike. Only
haddr[11:0] is decoded, and the map repeats every 4 KB. Writes are posted into
a command queue of eight entries to the core domain. A read goes through the
same queue and waits for the core's reply, so it sees every earlier write
applied. Commands are applied in the order they are taken.

===================================================================  ===================================
case                                                                 response
===================================================================  ===================================
write, queue has room                                                OKAY, no wait state
write, queue full                                                    wait states until there is room,
                                                                     then OKAY
read                                                                 wait states until the reply, OKAY
hsize not word, or haddr[1:0] not 0                                  two-cycle ERROR, no effect
offset not in the map                                                two-cycle ERROR, no effect
core in reset, as the slave sees it                                  two-cycle ERROR, no effect
command or reply queue still in reset                                wait states until it leaves reset
read waiting when the core is reset, as the slave sees it            two-cycle ERROR
write waiting for room when the core is reset, as the slave sees it  wait states until the queues
                                                                     return, then OKAY, and the write
                                                                     is applied after the reset
===================================================================  ===================================

An ERROR response is hresp 1 with hreadyout 0 for one cycle, then hresp 1 with
hreadyout 1. hrdata is 0 except in the data phase of an OKAY read.

Register map
~~~~~~~~~~~~

Offsets are haddr[11:0].

===============  ===========  ======  ============================================
offset           name         access  content
===============  ===========  ======  ============================================
0x000            ID           R       {16'hAC01, L[7:0], 8'd8}
0x004            STATUS       R/W1C   bit 0 overrun, bit 1 command error (sticky,
                                      write 1 to clear), bit 2 a frame is running,
                                      bit 3 engine idle (read only)
0x008            SAMPLES      R       samples taken since the core reset ended,
                                      modulo 2^32 like the report's epoch
0x00C            COMMAND      W       bits 4:0 search, bits 9:8 operation
                                      (1 start, 2 stop, while 0 and 3 set the
                                      command error flag), other bits ignored
0x040 to 0x05C   CTX_A[0:7]   R/W     staging for context word A, bits
                                      32i+31:32i in CTX_A[i]
0x060 to 0x07C   CTX_B[0:7]   R/W     staging for context word B
0x080            CTX_LOAD     W       bits 4:0 slot, bits 10:8 bank, other bits
                                      ignored: writes both staged words to that
                                      context
0x0C0 to 0x0CC   CODE[0:3]    R/W     staging for a 128-chip code word
0x0D0            CODE_LOAD    W       bits 7:0 word address, bits 10:8 bank,
                                      other bits ignored
0x100 + 4n       SEARCH[n]    R/W     set-up of search n (n = 0 to 31)
0x180 + 4n       STATE[n]     R       state of search n
===============  ===========  ======  ============================================

Write-only registers read as 0, and a write to a read-only register has no
effect. Every other offset below 0x1000 is outside the map. A sticky flag that
is set in the same cycle as a write of 1 to it stays set.

SEARCH[n]:

=====  ==========================================================================
bits   field
=====  ==========================================================================
15:0   coherent length in segments, minus 1
23:16  noncoherent count (coherent intervals in a dwell), minus 1
26:24  coherent shift (right shift of segment sums, 0 to 7)
30:27  noncoherent shift (right shift of squared sums, 0 to 15)
31     repeat
=====  ==========================================================================

STATE[n]:

=====  ==========================================================================
bits   field
=====  ==========================================================================
1:0    0 idle, 1 running, 2 waiting: a repeating search between the end of a
       dwell and the start of its next round
3:2    start generation
4      start pending: a start has been applied and has not yet taken effect,
       also a start that restarts a running search (a stop clears it)
=====  ==========================================================================

Context words
~~~~~~~~~~~~~

Each context has two 256-bit words. Word A is its running state, which the bank
rewrites at the end of each slot in which the context runs. Word B is its set-up,
which only a load writes. Bits not listed are written as given and have no
effect.

========  ==================================================================
word A    field
========  ==================================================================
31:0      carrier phase, 2^32 to a cycle
63:32     code phase fraction, 2^32 to a half-chip
76:64     position: the half-chip, within the code period, in window bit 0
87:77     generator 1 state for the chip at the position (stage 1 in bit 77)
98:88     generator 2 state for the chip at the position
111:99    dwell position: the position at the dwell's first sample (bank)
128+L-1   window: bit 128+k holds the replica half-chip of lane k
:128
========  ==================================================================

========  ==================================================================
word B    field
========  ==================================================================
31:0      carrier rate per sample, signed, 2^32 to a cycle
63:32     code rate per sample, unsigned, 2^32 to a half-chip, below 2^32/12
65:64     system: 0 GPS L1 C/A, 1 Galileo E1-C, 2 BeiDou B1I (3 acts as 0)
76:66     generator 2 state at the start of the code period
79:77     memory code slot (E1-C)
84:80     search number
85        member: the context belongs to its search
========  ==================================================================

Code memory
~~~~~~~~~~~

Each bank holds eight 4,092-chip memory codes, slot p in word addresses 32p to
32p+31. Chip c of slot p is bit c mod 128 of word 32p + c/128. A chip value 1
is a replica value of -1. CODE_LOAD writes the staged 128 bits to one word of
one bank's code memory. Code loads are not checked against running contexts.
An E1-C context reads the code memory only for the first half of a chip, at
most once in a slot, and a load write takes a cycle with no read. A chip that
enters the window in the slot of the write may come from the old word or the
new one, and a chip that enters from the next slot on comes from the new
word. The second half of a chip always repeats its first half, inverted by the
subcarrier, so a chip that entered before the load keeps the old value in both
halves (see Code and window in the Choiseul-ACQ plan). Software should stop
the searches that use a code slot before it loads that slot.

Commands
~~~~~~~~

The search is the unit of start and stop. A search's members are the contexts
whose word B names it with the member bit set, in any bank.

========================  ==================================================
command                   effect
========================  ==================================================
start n                   the search's members start together at the next
                          latch, with the start generation incremented, and
                          a running search is restarted. The generation
                          counts once, when the start takes effect, and
                          until then STATE shows the old one with bit 4
                          set. Two starts that wait for one latch count
                          once, and a start then a stop that wait for one
                          latch leave the generation unchanged. A start
                          that takes effect at once in an idle engine, or
                          as the engine goes idle, counts then, so a start,
                          a stop and a start there count twice.
stop n                    the members stop at the next latch, and no report
                          is made for the dwell under way
SEARCH[n] write           taken only while the search is idle (STATE 0) with
                          no start pending
CTX_LOAD                  taken only for slots 0 to 23, and only if the
                          context's present search and the staged search are
                          both idle with no start pending (a search counts
                          only where the member bit is set)
CODE_LOAD                 always taken
========================  ==================================================

A command that is not taken is dropped and sets the command error flag. A start
of a search with no members is dropped the same way. For one search, the last
start or stop before a latch decides: stop then start restarts it, start then
stop stops it. A stop of an idle search has no effect.

Starts and stops are latched once per frame, in the cycle in which the segment
that starts the frame completes, 20 cycles before the frame's first cycle at the
banks (the cycle of smp_start at the bank ports), and apply from that frame. A
start or stop applied in the latch cycle or earlier takes effect at that latch,
and one applied later waits for the next latch. A start or stop that waits for
the next latch takes effect when the engine goes idle, if that comes first.
While the engine is idle, a start or stop takes effect as soon as it is
applied. The engine is idle from 96 cycles after a frame ends, when every
write-back and record of that frame is done, until a segment starts a frame.
For example, with one segment every 1,200 cycles, a stop applied 300 cycles
after a latch takes effect when the engine goes idle, about 700 cycles after
that latch and 500 before the next. The slot control of every slot of a frame
is read from the search table after that frame's latch, so a start or stop
reaches every member in every bank in the same frame.

A start of a search that is not running, and whose last report has not yet
entered the report queue, stays pending (STATE bit 4) until the report has
entered it, and then takes the next latch. A start of a repeating search that
waits for its report joins the search's next round, which starts with one new
generation, and bit 4 stays set until that round starts. A start of a running
search restarts it at the next latch, and the dwell under way is not reported.
A dwell is complete when its search leaves STATE 1 (see Searches), at the
latch that follows its last frame at the latest, so a start or stop that takes
effect then or later leaves its report to come.

A context load changes the context's membership when it is taken. A load with
the member bit 0 takes the context out of its search, and every later start
counts the members as the loads have left them.

After a latch, context loads are held until frame cycle 16, so that the last
write-back of a context stopped there is done first. A context load is complete
before the next command is applied.

Searches
~~~~~~~~

A started search runs for its dwell: the coherent length times the noncoherent
count, in frames. When it ends, each member's record goes to the peak merge,
which sends the report once every member's record is in. A repeating search
then waits (STATE 2) and restarts with a new epoch and start generation at the
first latch after its report has entered the report queue. It never restarts
by itself at the latch that follows its dwell's last frame, so at least one
frame lies between two rounds. For example, a dwell whose last frame has epoch
24m starts its next round at epoch 24(m+2) at the earliest. A search that does
not repeat becomes idle when its dwell ends. A member keeps its NCO and window
advancing in every frame from its start to its stop, also while its search
waits.

A search leaves STATE 1 when its report leaves the merge for the report queue,
at the latch that follows its last frame, or when the engine goes idle,
whichever comes first. A search whose members sit in early slots therefore
reads idle (or waiting) within its last frame, and set-up writes, context
loads and starts then go by that state, as for a search that is not running.

Resets
------

=================  ====================================================================
reset              effect
=================  ====================================================================
core_rst_n alone   every search and context stops, queued reports are dropped,
                   rpt_valid goes to 0, samples are ignored and the sample count
                   restarts at 0. AHB transfers get ERROR while the core is in
                   reset, a read still waiting for its reply when the slave sees
                   the reset ends with ERROR (see below), and both queues reset.
hresetn alone      the slave and both queues reset, dropping the commands still in
                   the queues and a read reply in flight. A command that the core
                   has already taken is completed, a context load among them.
                   Searches keep running, reports keep coming, and the staging
                   registers and search table keep their contents.
=================  ====================================================================

core_rst_n is asserted asynchronously, and each clock domain sees it through
its own synchronizer:

==========================  ==============================  ==============================
seen by                     after core_rst_n falls          after core_rst_n rises
==========================  ==============================  ==============================
core logic                  after 2 cycles                  leaves reset after 4 cycles
rpt_valid                   0 within 3 cycles               0 until a cycle after the core
                                                            leaves reset
AHB slave                   after 2 hclk cycles             after 4 hclk cycles
==========================  ==============================  ==============================

Because of the slave's lag, a write whose data phase ends at the first or
second hclk edge after core_rst_n falls can complete OKAY and be lost with the
queue, whether it waited for room or not. A read taken at either edge ends with
ERROR. A read taken earlier whose reply the slave takes by its second edge
after the fall ends OKAY with that reply, at the third edge at the latest.
ERROR starts with the first transfer taken once the slave sees the reset. A
write still in its data phase when the slave sees the reset, one taken at the
second edge included, waits until the queues return and is applied to the core
after its reset.

hresetn is the slave's synchronous reset, and a transfer in the first hclk
cycle after hresetn rises is taken. Either pin resets both halves of both
queues for any pulse width, as long as hclk runs at 280 MHz or faster from the
fall of core_rst_n until the queues have returned after its rise, and at other
times hclk may run slower than 400 MHz, or stop while the bus is idle. Each
half leaves reset only after the other half has left it, and a transfer that
needs a queue still in reset waits. At the nominal clocks the queues return
about 10 hclk cycles after the later of the two pins rises.

The hclk condition comes from the queues' settle times. After its reset, each
queue half counts a fixed number of its own cycles before it clears its
pointer and goes on, and that count must cover three cycles of the other
clock, so that the other half has taken the reset first. The core half counts
16 cycles (10.8 ns), which covers three hclk cycles down to 277 MHz, rounded
to 280 MHz above, and the hclk half counts 2 cycles, which covers three core
cycles down to a core_clk of 600 MHz. With hclk slower, or stopped, during a short core_rst_n pulse, the
core half clears its pointer and goes on while the hclk half still holds its
old one. The core then takes the command queue's old entries again, and from
then on each read returns the reply of another read, with no ERROR. For
example, with hclk at 6 ns and a core_rst_n pulse of 678 ps, a read of ID can
return 0x00000003 and a later read of SAMPLES the ID.

After a core reset every search is idle with its set-up at 0, no context is a
member of any search, and the staging registers read 0, so software loads
searches and contexts again. The memories keep their contents, and stale
accumulator contents have no effect, since the first segment of a dwell writes
its sums without adding.

Bank ports
----------

acq_bank is placed eight times. Its ports are driven and read by registers at
the top level, so every bank input is registered by the top and every bank
output leaves from a bank register.

==================  =====  ===================================================
port                dir    function
==================  =====  ===================================================
core_clk            in     core clock
rst_n               in     synchronous reset, asserted low
smp_valid           in     sample strobe
smp_i[3:0]          in     in-phase sample
smp_q[3:0]          in     quadrature sample
smp_last            in     with smp_valid: the sample completes a segment
smp_start           in     with smp_last: the segment starts a frame
ld_valid            in     load beat
ld_code             in     beat targets the code memory (else the context)
ld_addr[7:0]        in     code word address, or {2'b0, slot, word} for a
                           context word (word 0 is A, 1 is B)
ld_index[2:0]       in     32-bit slice of the staged word
ld_data[31:0]       in     slice value
ld_commit           in     with ld_valid: write the staged word after this beat
ld_run              in     slot control: the context runs this frame
ld_acc              in     slot control: the context accumulates this frame
ld_coh_first        in     slot control: first segment of a coherent interval
ld_coh_last         in     slot control: last segment of a coherent interval
ld_nc_first         in     slot control: first coherent interval of the dwell
ld_nc_last          in     slot control: last coherent interval of the dwell
ld_coh_shift[2:0]   in     slot control: coherent shift
ld_nc_shift[4:0]    in     slot control: noncoherent shift
ld_search[4:0]      in     slot control: search number
ld_tag[1:0]         in     slot control: start generation
rec_valid           out    record valid
rec_ready           in     record taken
rec_slot[4:0]       out    slot of the context
rec_search[4:0]     out    search number
rec_tag[1:0]        out    start generation
rec_peak[31:0]      out    the context's largest noncoherent sum (lowest
                           lane on equal sums)
rec_phase[12:0]     out    the code phase of that lane at the dwell's first
                           sample
rec_noise[31:0]     out    lane sum of noncoherent sums >> ceil(log2 L)
rec_flags[1:0]      out    bit 0 coherent, bit 1 noncoherent saturation
                           during the dwell
scan_en             in     scan shift enable, opens the clock gates
test_mode           in     test mode, opens the clock gates
scan_in[1:0]        in     scan chain inputs
scan_out[1:0]       out    scan chain outputs
==================  =====  ===================================================

rst_n is a synchronous reset. The bank registers it once more into local
copies, so the top sends no smp_valid and no ld_valid in the first cycle in
which rst_n is 1.

Cycle numbers here count at the bank's ports. If smp_start is 1 in cycle t, the
bank's frame cycle 0 is cycle t+20 (FRAME_LEAD). A frame lasts 576 cycles and
slot s takes frame cycles 24s to 24s+23. The bank plays out a frame only when
smp_start announced it, and completes every pipeline of its last slot within
96 cycles of the frame's end.

The slot control (ld_run to ld_tag) for slot s is sampled by the bank at frame
cycle 24s-10. The top holds it stable from frame cycle 24s-14 to 24s-6. ld_acc,
ld_coh_*, ld_nc_* and ld_*_shift matter only with ld_run and ld_acc.

A load is a run of beats to one word, the last with ld_commit. Each beat stores
ld_data in slice ld_index of the bank's staging register. After the commit beat
the bank writes the staged word within 8 cycles (LOAD_GAP), and the top sends
no beat to that bank in those cycles. At the context memory the bank's state
reads go first, then a waiting write-back, then the load write. At the code
memory the chip read goes first, then the load write. A context word write
therefore lands in a cycle that no datapath access uses, and the datapath reads
the new word at the context's next slot. The top loads only contexts that do
not run, so a load never meets an access to the same context.

A record is taken in a cycle with rec_valid and rec_ready, and the record
outputs hold while rec_valid is 1 and the record is not taken. The bank holds at least
two records, and the top takes one from each bank at least once in every 8
cycles, so no record waits longer.

Later revision
--------------

The later revision (acq_top-eco) is built as an ECO on the routed base top,
for a chip floorplan with the RF front end to the north and a tracking
processor that needs the report stream earlier in the cycle. It has the ports,
registers and protocols described above. The sample pins move to the west half
of the north edge, and the report stream's budgets go from 339 to 441 ps in and
out. Each port group gets one more register stage to suit:

* The sample pins are registered in the north-west corner of the top, ahead of
  the intake's port registers. Only the strobe is reset there, so a sample at
  the pin in a cycle of the core reset is still dropped, and the first sample
  after a reset is the same one as in the base.
* rpt_valid and rpt_data leave from registers at the east pins. These take a
  report from the queue's output registers only while rpt_valid is 0, and
  rpt_ready still decides only whether rpt_valid falls. Because the queue side
  moves a report only into an empty stage, no report can be in flight when the
  port stalls, and no skid register is needed. All that Report port says holds
  as before, with reports at most one in two cycles.

Each stage adds one cycle:

==============================================  ====  =====
latency, cycles                                 base  later
==============================================  ====  =====
sample at the pin to its bank's segment buffer  4     5
report into an empty queue to rpt_valid         2     3
==============================================  ====  =====

A sample at the pin in cycle c is therefore held by its entry from cycle c+5
in the later revision. The report latency counts from the cycle in which the
merge hands the report to an empty queue while rpt_valid is 0. The testbench's
latency monitor is given the revision's sample figure as +sample_latency=N.
