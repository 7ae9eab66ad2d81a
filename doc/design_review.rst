Design review
=============

The plan was reviewed by reading only, against the requirements, before any
design work. Release 1.1's change to the plan (clock gating throughout, and
power) was read the same way, and its findings are P1 to P5. Each finding below came with a failing case, and each is fixed in
the plan and in doc/plan.rst and doc/interface.rst as they stand. A second
reading of the plan added the cases R1 to R6. The last column names the bench
run (tb/acq_tb.sv, selected by +test=NAME) or the layout run that covers the
finding; runs that do not pass yet are listed in tb/pending and signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - O1
     - A load applied after context 0's state read, with a start at the
       frame boundary, runs the dwell on the old state; the write-back then
       overwrites the new value (context 23 shows the same with a stop).
     - high
     - Starts and stops are latched once per frame, before context 0's state
       read. A load is taken only for a context whose search is idle with no
       start pending, is written before the next command, and is held after a
       latch until the last write-back is done.
     - boundary
   * - O2
     - Two repeating contexts of one search in slots 0 and 23 restart in
       different frames, so the search's count never reaches zero.
     - high
     - The search is the unit of start, stop and repeat. All its contexts share
       the dwell, and a repeating search restarts all of them together after
       its report has entered the report queue.
     - repeat
   * - O3
     - The chip window switches two cycles before the samples, so each segment
       sum holds two products of the previous context.
     - high
     - The switch travels down the pipeline with the data, and each stage
       changes context when the new context's first sample reaches it.
     - systems (neighbouring slots on different satellites, compared with the
       model)
   * - O4
     - A context waiting for its record to be taken stops its NCOs, so after a
       stall it lags its neighbours and the search's code tiling has a gap.
     - high
     - A running context's NCOs and window advance in every frame from its
       start to its stop, also while its search waits.
     - repeat (rpt_ready held low for many frames, code phase of the next
       round's peak checked)
   * - O5
     - The report cannot hold search, peak, phase, carrier rate, noise and
       epoch in 128 bits (152 are needed).
     - medium
     - The report names the bank and slot of the peak's context (8 bits)
       instead of its carrier rate.
     - every run: all 128 bits compared with the model
   * - L1
     - Accumulator memories keep stale sums after a stop, a reset or
       power-up, and the kit's model ORs each write into the old word.
     - high
     - The first segment of a coherent interval and the first interval of a
       dwell write without adding. The project's own macro models replace
       the word on a write.
     - restart (stop mid-interval on a strong signal, restart on an absent
       satellite, no detection); gate-level runs of the sign-off from random
       memory contents
   * - L2
     - Per-context dwells and repeats make a search report early, twice or
       never, and stopping one context hangs its search.
     - high
     - As O2 and O4, with stop per search.
     - repeat, restart
   * - L3
     - A short core reset clears the command queue's core half while the hclk
       half keeps its pointer, so old commands are applied again.
     - high
     - Each queue half has an asynchronous-assert synchronizer fed by both
       reset pins and leaves reset only after the other half. A read still
       waiting for its reply when the slave sees the core reset ends with
       ERROR; one whose reply the slave has taken ends OKAY with that reply,
       since no queue entry changes while the other half may still read it.
       This holds while hclk runs at 280 MHz or faster from the fall of
       core_rst_n until the queues have returned, since the core half's
       settle time of 16 cycles must cover three hclk cycles.
     - core_reset (pulses of 1, 3 and 10 core cycles with commands and a read
       in flight, hclk at 400 MHz), and the read_reset resets that the same
       run goes on with (reads of ID and of a staging word at hclk 400, 340
       and 280 MHz, pulses of 150 ps to 30 ns); make read-reset-broken
   * - L4
     - The first AHB transfer after hresetn rises meets a slave still in reset
       and completes OKAY with no effect.
     - high
     - hresetn is the slave's own synchronous reset, timed as an input. A
       transfer that needs a queue still in reset waits.
     - ahb_reset (a write and a read in the first hclk cycle after hresetn
       rises)
   * - L5
     - Clock gates close during reset, so gated registers keep a half-finished
       record that reaches the merge after the next start.
     - medium
     - Every clock gate is open while its reset is asserted.
     - core_reset; the four-state simulation after reset
   * - B1
     - The bank's 62% ignored the macro halos: the rows left hold the cells at
       72%, and 80% after routing.
     - high
     - Utilization is counted on row area, and the bank grows to about
       146 by 132 um (the top to about 630 by 300 um).
     - first placement of both levels (row-area utilization and overflow in
       runs/)
   * - B2
     - A valid/ready sender loading its data registers on rpt_ready fans
       rpt_ready out to 129 loads, about 231 ps against 217 ps at the
       later 65% budget.
     - high
     - The data registers load only while rpt_valid is 0, so rpt_ready reaches
       one register through one gate, at the cost of an idle cycle after each
       report.
     - backpressure (random rpt_ready, no report lost or repeated); rpt_ready
       port timing from the first placement
   * - B3
     - With one source point per bump at 50 um, the top's static drop alone
       reads 2.0 to 3.2%.
     - medium
     - Bumps at 50 um or less per rail, each modelled as points across its pad
       on the M9 straps; the drop is shared as 0.5% in the bank and 2.5% at the
       top. The code memory is counted at 3 mW like the accumulators.
     - first sign-off's ir figures at both levels
   * - B4
     - The macros' inputs need 50 ps of hold against about 33 ps of
       clock-to-output from a scan flop at the fast corner; the NCO and lane
       loops miss 678 ps with ripple adders.
     - high
     - The macros' clock pins are clocked about 30 ps ahead of their interface
       registers, and hold padding is budgeted in the pin channels. The loops
       use prefix adders.
     - hold slack at the fast corner and the worst loop paths from the first
       placement
   * - R1
     - E1-C is sent with a BOC(1,1) subcarrier (+c, -c in each chip). With one
       bit per chip and no subcarrier in the replica, the aligned lane sums to
       about zero and the peak moves half a chip.
     - high
     - The window inverts the second half-chip of each E1-C chip (the parity
       of the position), so the replica carries the subcarrier.
     - systems (E1-C sent with the subcarrier, peak at the placed phase)
   * - R2
     - With no scaling, 16-bit coherent sums clip on noise within one E1-C
       code period, and the noncoherent sums clip on the third pass.
     - high
     - Each search sets a coherent shift and a noncoherent shift, with
       rounding half to even, chosen from its coherent length and
       noncoherent count (doc/plan.rst "Scaling"). Saturation is flagged in
       the report.
     - systems and workload (shifts exercised, saturation flags compared
       with the model)
   * - R3
     - With no samples, starts and stops are never latched, so a load waiting
       for a stop, and every command behind it, hold HREADYOUT low for good.
     - high
     - While the engine is idle, starts and stops are latched when they are
       applied and loads are taken at once.
     - idle
   * - R4
     - After a repeat delayed by a stall, the reported code phase is the
       stored window start plus lane, while the epoch is the new dwell's.
     - high
     - The bank saves the position at each dwell's first sample, and the
       reported phase is the winning lane's phase at the reported epoch.
     - repeat
   * - R5
     - An asynchronously asserted reset synchronizer output drives
       synchronous resets in a running domain, so some FIFO pointer bits
       clear and others do not.
     - high
     - Two plain flops follow every asynchronous-assert synchronizer, and only
       their output is used as a synchronous reset.
     - ahb_reset and core_reset; the crossings check of the sign-off
   * - R6
     - A record still in the bank pipeline at a stop is counted by the next
       start of the same search and reported as its result.
     - high
     - Each start increments a 2-bit start generation carried with each
       record; the merge discards records of an older generation.
     - restart (stop and new start close to a dwell's end)
   * - P1
     - Release 1.1's plan named only the bank's lane groups, drain and
       accumulator pipelines as gated, so the segment buffer, chip window,
       peak detector and staging registers could stay free and the gating
       rule fail in the bank.
     - medium
     - Every register group of 8 bits or more with a load condition is
       gated by it at both levels, or listed with its reason. An enable too
       late for its gate's check (the chip window's half-chip step, which
       carries the code NCO's carry) stays on a multiplexer.
     - the gating measure at both levels (``make gating-bank``,
       ``make gating-top``)
   * - P2
     - With the report staging and queue words gated, no register at the
       east edge clocks in every cycle, so the later revision's report stage
       finds no leaf to join on a frozen tree, and rpt_valid's hold term
       turns rpt_ready into a gate enable checked at the gate's earlier
       clock pin, where release 1.0 met the 441 ps budget by +4.3 ps.
     - high
     - rpt_valid and every register that rpt_ready reaches stay on the free
       clock, and the report output registers are the free leaf by the east
       pins that the revision's report registers join.
     - rpt_ready's slack at 441 ps in the later revision's sign-off (run
       clean-7: +3.8 ps hold at FF, and setup at SS above the revision's
       worst path of +8.5 ps, with the report registers by their pins, their
       leaves on a root of their own fed by a chain of buffers every 30 um,
       records gating-3 and queue-1, and SL cells on rpt_ready's gate and
       rpt_valid's register, record clock-balance-1; the project's flat
       timing, which counts from a bank register, passes in clean-7); the
       gating measure's list of free groups
   * - P3
     - The plan's counts of the top's gated groups summed to 8,587 of
       10,602 registers, part of the top is on hclk, and its goals were
       given as shares of release 1.0's figures.
     - low
     - The plan gives the counts by unit and clock, and the goals as plain
       figures: 30.0 mW a bank and 260.0 mW at the top.
     - the gating measure lists every group of both levels; the power run
       of each level (record power-1 for release 1.0)
   * - P4
     - Hold into the code memory at FF rests on the macro pin's lead over
       its launching registers. A tree that keeps the pin's absolute arrival
       but clocks the staging registers 5 ps earlier fails hold by 1 ps.
     - medium
     - Each memory's gate is the last cell before its pin, hung ahead of the
       interface registers, and the lead is kept as a relative figure at FF
       with the derates: at least release 1.0's, memory by memory. Read
       data's setup is checked against the same arrivals.
     - the clock report's memory lead table, which fails under release
       1.0's lead; hold into every memory input and setup from every memory
       output in the bank's sign-off at SS and FF
   * - P5
     - The slot counter was called free because it "loads in every cycle",
       but it holds while a late segment keeps the engine idle.
     - low
     - No free group is named by example. Each free group is listed with
       its true reason in designs/acq_bank.free.tsv and
       designs/acq_top.free.tsv.
     - the gating measure's list of free groups with their reasons

