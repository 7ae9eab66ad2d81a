read-reset-1: the queue entries' reset, its test, and the top's placement density
================================================================================

read-reset-1 is the RTL change that keeps each queue entry unchanged while
the other half may still read it (commit e832be8), the bench run that shows
the fault it mends, and the layout trials that the new netlist needed at the
top (commits 0583e81 and 4c18665). The bank's RTL and flow are unchanged.

The fault
---------

A read waiting for its reply when core_rst_n fell could end OKAY with 0.
Each entry's clock gate was enabled by its push and by the write half's own
reset, so while the reply queue's writing half (the core's) was in reset,
every entry loaded the scheduler's reply word at every core_clk edge. That
half enters its reset at the second core_clk edge after the fall, and the
scheduler clears its reply word a cycle later, so from the fifth core_clk
edge every entry held 0. The hclk half goes on loading its head entry until
its own reset at the second hclk edge after the fall, and the slave takes a
reply while it still sees the core running. A reply loaded at the first
hclk edge after the fall, once the entries held 0, was taken at the second
and answered OKAY at the third. That needs the first hclk edge after the
fall to come later than the fifth core_clk edge, which hclk periods above
about 2.71 ns allow: between 280 and 368 MHz, all allowed through a core
reset.

The entries' reset is now the writing half's once that half has seen the
reading half's released flag fall through its synchronizer. The flag falls
at the reading half's first edge in reset, after its last possible load, so
no entry changes while the other half may still take it, in both queues.
The gates stay open while the entries' reset is asserted.

The bench's new run, read_reset, which the core_reset run goes on with,
makes 24 reads at each of three hclk periods (2.5, 2.94 and 3.57 ns), of ID
and of a staging word written just before, with core_rst_n falling in the
hclk cycle before the reply's expected load or in the one before that, at a
swept phase or aimed just ahead of a core_clk edge, and pulses of 150 ps to
30 ns. Runs of read_reset alone in the simulator, seeds 1 to 8:

==========================  =================================================
queue                       read_reset, seeds 1 to 8
==========================  =================================================
before the change           BENCH FAIL with every seed, 18 or 19 faults; the
                            first at the first read at 2.94 ns in every seed
                            ("ID read waiting at read reset 0 (hclk 2.94 ns)
                            ended OKAY at hclk edge 3 after core_rst_n fell
                            with 00000000, expected ac014008"); seeds 1 and
                            2: 17 and 18 reads at 2.94 and 3.57 ns ended OKAY
                            with 00000000
after the change            BENCH PASS with every seed; of the reads that
                            ended OKAY at the third edge, 0 at 2.5 ns, 7 or 8
                            at 2.94 ns and 9 or 10 at 3.57 ns came with the
                            first hclk edge after the fifth core_clk edge;
                            8 of 24 at each period ended with ERROR
==========================  =================================================

The later revision's RTL passes read_reset and core_reset too, and fails
read_reset with the queue from before the change (the same first fault).
The other bench runs' logs are the same as before, line for line, for the
runs compared (systems, ahb_reset, queue_reset, workload). make
read-reset-broken keeps the first row as a project check, with the queue
patched back in tests/cases/read_reset; with the mended queue in place of the
patched one, the check itself fails ("FAIL the read_reset run on the queue
whose entries load in reset ended with status 0").

In the sign-off's Verilator build the twelve runs passed (bench group, 16 of
16 items) on the RTL of commit e832be8.

Layout trials
-------------

The new netlist (32,862 cells synthesized, 32,945 before) did not route at
the top with the committed flow. Placement at the target density of 0.60
gathered the scheduler into the spine over bank column 1: the middle 80% of
its registers stood between x = 144 and 343 um, against 128 and 351 um in
clean-4. The global placer's routability loop took its swelling back
("the routes are longer and hardly less full than at an earlier look") and
raised its target to 0.64. Global route after the tree exceeded the
adjusted capacity by 54,897 tracks, with its tightest gcell at 135% and 3.0%
of the die above 100%, against 30,404 tracks, 124% and 2.9% in clean-4.
Detailed routing left 2,113 violations, most of them end-of-line and short
on M2 and M4 in the spine around x = 220 to 240 um, where it reported more
nets than tracks, and stopped, so extraction refused the layout.

In the congestion maps of both runs the excess lies in the spine between
x = 170 and 330 um, with a little around x = 340, 460 and 600 um; the spine
over bank column 0 is free of it, while the top's cells fill about a quarter
of its rows. Three trials from the same netlist and database lowered the
target density, each through routing and the final stages:

=======  ====================  ========  ==========  ==========  =================  =================
density  global route excess   tightest  die above   detailed    final setup /      core_clk skew,
         after the tree                  100%        routing     hold (ps)          insertion (SS)
=======  ====================  ========  ==========  ==========  =================  =================
0.60     54,897 tracks         135%      3.0%        2,113 left  not reached
0.55     30,603 tracks         119%      2.7%        clean       +9.9 / +6.9        38.2 / 504.7 ps
0.50     20,828 tracks         119%      2.0%        clean       +14.5 / +9.0       63.8 / 545.5 ps
0.45     18,715 tracks         125%      1.7%        clean       +17.1 / +8.2       34.1 / 512.0 ps
=======  ====================  ========  ==========  ==========  =================  =================

Final timing is the flow's, on the parasitics extracted as at sign-off (SS
setup, FF hold); skew and insertion are the clock report's. At 0.50 and 0.45
the last hold stage stopped at first: its clock trim needed two buffers,
and each was made dont_touch as it went in, so the second insertion, on the
first buffer's input, was refused (RSZ-3017). The trim now holds its
buffers once the chain is complete (commit 0583e81); the committed layouts
had needed one trim buffer or none. The flow now places the top at 0.45
(commit 4c18665), which gave the least congestion and the most setup slack.
Run clean-5 builds and signs off that layout from a fresh clone.
