Choiseul-ACQ interface
======================

This page gives what is seen at the ports of acq_top and acq_bank, and the
registers behind the AHB-Lite slave. The datapath arithmetic and the frame
schedule are in the plan (doc/plan.rst). Cycles are core_clk cycles unless
hclk is named. L is the lane count (64).

Top-level ports
---------------

==================  =====  =========  ===========================================
port                dir    clock      function
==================  =====  =========  ===========================================
core_clk            in               core clock, 1474.56 MHz
hclk                in               AHB-Lite clock, 400 MHz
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
haddr[31:0]         in     hclk       address; bits 11:0 are decoded
htrans[1:0]         in     hclk       transfer type
hwrite              in     hclk       write
hsize[2:0]          in     hclk       transfer size; only 3'b010 (word)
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
cadence is one sample every 24 cycles; the engine accepts any spacing.

Samples are counted from the end of a core reset. The first sample after reset
is number 0, and samples 24m to 24m+23 form segment m. When the last sample of
a segment is taken, the segment completes. A segment that completes at least
576 cycles after the last segment that started a frame, or while the engine is
idle, starts a frame. A segment that completes sooner is dropped and sets the
sticky overrun flag (STATUS bit 0). At the nominal cadence every segment starts
a frame and frames run back to back.

A sample reaches its bank's segment buffer 4 cycles after it is at the pin.

Report port
-----------

rpt_valid and rpt_data leave from registers. A report is taken in a cycle in
which rpt_valid and rpt_ready are both 1. The data registers load only while
rpt_valid is 0, so rpt_valid is 0 for at least one cycle after each report is
taken. rpt_data holds its value while rpt_valid is 1. No report is lost or
repeated whatever rpt_ready does. rpt_valid is 0 during a core reset and in the
cycle after it ends.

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
0          overrun: a segment was dropped between the dwell's first frame and
           its last
=========  =====================================================================

The peak is the largest noncoherent sum over every lane of every context of the
search. Equal sums are decided for the lower bank, then the lower slot, then the
lower lane. Reports of different searches may come in any order; the reports
of one search come in the order of its dwells.

AHB-Lite slave
--------------

The slave takes word transfers only. A transfer is taken in the address phase
when hsel, hready and htrans[1] are 1. Writes are posted into a command queue
to the core domain; reads wait for the core's reply. Commands are applied in
the order they are taken.

=========================================  ===================================
case                                       response
=========================================  ===================================
write, queue has room                      OKAY, no wait state
write, queue full                          wait states until there is room
read                                       wait states until the reply, OKAY
hsize not word, or haddr[1:0] not 0        two-cycle ERROR, no effect
offset not in the map                      two-cycle ERROR, no effect
core in reset                              two-cycle ERROR, no effect
command or reply queue still in reset      wait states until it leaves reset
read waiting when the core is reset        two-cycle ERROR
=========================================  ===================================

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
                                      write 1 to clear); bit 2 a frame is running,
                                      bit 3 engine idle (read only)
0x008            SAMPLES      R       samples taken since the core reset ended
0x00C            COMMAND      W       bits 4:0 search, bits 9:8 operation
                                      (1 start, 2 stop; 0 and 3 set the command
                                      error flag)
0x040 to 0x05C   CTX_A[0:7]   R/W     staging for context word A, bits
                                      32i+31:32i in CTX_A[i]
0x060 to 0x07C   CTX_B[0:7]   R/W     staging for context word B
0x080            CTX_LOAD     W       bits 4:0 slot, bits 10:8 bank: writes both
                                      staged words to that context
0x0C0 to 0x0CC   CODE[0:3]    R/W     staging for a 128-chip code word
0x0D0            CODE_LOAD    W       bits 7:0 word address, bits 10:8 bank
0x100 + 4n       SEARCH[n]    R/W     set-up of search n (n = 0 to 31)
0x180 + 4n       STATE[n]     R       state of search n
===============  ===========  ======  ============================================

Write-only registers read as 0, and a write to a read-only register has no
effect. Every other offset below 0x1000 is outside the map.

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
1:0    0 idle, 1 running, 2 waiting for its report to enter the report queue
3:2    start generation
4      start pending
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
63:32     code rate per sample, unsigned, 2^32 to a half-chip; below 2^32/12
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
one bank's code memory. Code words are not checked against running contexts: a
context that reads the word after the write sees the new chips.

Commands
~~~~~~~~

The search is the unit of start and stop. A search's members are the contexts
whose word B names it with the member bit set, in any bank.

========================  ==================================================
command                   effect
========================  ==================================================
start n                   the search's members start together at the next
                          latch, with the start generation incremented; a
                          running search is restarted
stop n                    the members stop at the next latch; no report is
                          made for the dwell under way
SEARCH[n] write           taken only while the search is idle with no start
                          pending
CTX_LOAD                  taken only if the context's present search and the
                          staged search are both idle with no start pending
CODE_LOAD                 always taken
========================  ==================================================

A command that is not taken is dropped and sets the command error flag. A start
of a search with no members is dropped the same way. For one search, the last
start or stop before a latch decides: stop then start restarts it, start then
stop stops it. A stop of an idle search has no effect.

Starts and stops are latched once per frame, in the cycle in which the segment
that starts the frame completes, 20 cycles before the frame's first cycle at the
banks, and apply from that frame. While the engine is idle, a start or stop is
latched in the cycle in which it is applied. A command applied in the same cycle
as a latch waits for the next latch. The engine is idle from 96 cycles after a
frame ends, when every write-back and record of that frame is done, until a
segment starts a frame.

After a latch, context loads are held until frame cycle 16, so that the last
write-back of a context stopped there is done first. A context load is complete
before the next command is applied.

Searches
~~~~~~~~

A started search runs for its dwell: the coherent length times the noncoherent
count, in frames. When it ends, each member's record goes to the peak merge,
which issues the report once every member's record is in. A repeating search
waits until its report has entered the report queue and then restarts at the
next latch, with a new epoch and start generation. A search that does not repeat
becomes idle when its dwell ends. A member keeps its NCO and window advancing in
every frame from its start to its stop, also while its search waits.

Resets
------

=================  ====================================================================
reset              effect
=================  ====================================================================
core_rst_n alone   every search and context stops, queued reports are dropped,
                   rpt_valid goes to 0, samples are ignored, the sample count
                   restarts at 0; AHB transfers get ERROR while the core is in reset;
                   a read waiting for its reply ends with ERROR; both queues reset
hresetn alone      the slave and both queues reset, dropping the commands in flight;
                   searches keep running and reports keep coming
=================  ====================================================================

core_rst_n is asserted asynchronously. The core leaves reset 4 cycles after
core_rst_n rises. hresetn is the slave's synchronous reset: a transfer in the
first hclk cycle after hresetn rises is taken. Either pin resets both halves of
both queues for any pulse width. Each half leaves reset only after the other
half has left it, and a transfer that needs a queue still in reset waits.
After a core reset every search is idle with its set-up at 0, and no context
is a member of any search, so software loads searches and contexts again. The
memories keep their contents, and stale accumulator contents have no effect,
since the first segment of a dwell writes its sums without adding.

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
scan_en             in     scan shift enable; opens the clock gates
test_mode           in     test mode; opens the clock gates
scan_in[1:0]        in     scan chain inputs
scan_out[1:0]       out    scan chain outputs
==================  =====  ===================================================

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
no beat to that bank in those cycles. A context word write lands in a cycle that
no datapath access uses, so the datapath reads the new word at the context's
next slot.

A record is taken in a cycle with rec_valid and rec_ready. The bank holds at
least two records; the top takes one from each bank at least once in every 8
cycles, so no record waits longer.
