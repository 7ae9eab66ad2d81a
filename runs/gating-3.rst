gating-3: the report registers by their pins, fed clock chains, and the later revision's timing
===============================================================================================

gating-3 is a series of layout trials of the top on the CI clone of record
gating-2 (same netlists, same bank), each a change to the top's flow or the
revision's ECO, judged at the tree, after the last repair on the sign-off's
extraction, and by the sign-off's electrical, slack and clocks groups. It
ends in the flow of commit 1990d9b, which the clean run of record clean-2
builds from scratch. The bank was not laid out again in these trials.

Why
---

On gating-2's base the revision's rpt_ready path missed its 441 ps budget
by 29.9 ps. The port budgets count from the register nearest the mean
clock arrival at every corner, which on the gated top sits behind a clock
gate at the end of a tree of cells. The revision's rpt_valid register sat
on a free leaf by the east pins, reached by the tree builder's long wires,
with 25 sinks on a BUFx6f and 103 ps of slew at its pin. Its clock came
23 ps before the reference register at SS and 80 ps after it at FF, since
wire delay scales less between the corners than cell delay does. Hold at FF
then needed about 120 ps of padding at SS, more than setup could pay.

Trials
------

Slacks are the flow's, timed on the sign-off's extraction after the last
repair, unless a row names the sign-off.

=====  ===========================================  =========================================================
trial  change                                       outcome
=====  ===========================================  =========================================================
1      report registers in three columns by their   the split leaves came 23 to 45 ps after the mean; moving
       pins, held through global placement; the     each up a level loaded their parent and the rest came
       builder's leaves split to 8 registers        later; dropped at the tree
2      the report registers' own root and tree      base: setup -31.5 ps, since the last stage's slew repair
       (at most 8 a leaf, BUFx12f), the root        carried an inverter 91 um down the spine; with cells
       moved up the tree once                       moved back over 10 um, setup +17.1 ps, hold +9.2 ps;
                                                    sign-off clocks 16 of 16. Revision: the reset reached the
                                                    report stage through a copied gate placed half way to the
                                                    north-west pins (-180 ps); with a copy per group of far
                                                    loads, rpt_ready +5.1 ps setup, -5.4 ps hold
3      the report root fed from the hub by a chain  base +6.9 ps, hold +10.4 ps; revision rpt_ready +3.6 ps
       of BUFx12f every 40 um                       and +1.5 ps, but the sample pins missed hold by 40.3 ps:
                                                    the reserve's leaf hung from the hub's net by one 440 um
                                                    wire, 337 ps at FF
4      the reserve's leaf fed too, west along the   base +7.9 ps, hold +5.6 ps; sign-off slack 48 of 48,
       spine and up the west column; chains every   clocks 16 of 16, electrical 11 of 13 (one net 324 ps of
       60 um                                        320). Revision: 556 hold buffers on base ends under its
                                                    6 ps margin, 3.23% of the cells; padding only ends that
                                                    miss, 2.58%, but scan chains 1 and 8 did not shift
5      the scan enable and test mode trees held     a setup repair had put a lone inverter in a branch of
       against the timing repairs                   the scan enable's tree, which turned bank 1's scan enable
                                                    over. Held: all chains shift; base -9.0 ps (routed repair
                                                    left -14.1 ps). Revision: 910 cells (2.20%), setup +5.5
                                                    ps, hold +6.2 ps, rpt_ready +5.5 ps setup and +9.6 ps hold,
                                                    all chains shift
6      the last stage repairs setup on the          base +6.7 ps, hold +5.9 ps; sign-off slack 48 of 48 (setup
       sign-off's extraction, and slew to 75% of    +1.5 ps, hold +5.8 ps), electrical 7 of 13: held from the
       the cells' limit                             tree on, the scan enable's port net was never buffered and
                                                    its first buffers read 1.8 ns of slew
7      the trees let go for global route's slew     see below
       repair, held again for its timing repairs
=====  ===========================================  =========================================================

The revision's function groups were run on the CI clone's patched RTL: the
locked bench passes 16 of 16 runs, coverage passes, and mutants catch 24 of
30, the same six survivors as the base (signoff/pending).

What the trials settled
-----------------------

- The report registers stand by their pins on a tree of their own whose
  leaves have room for the revision, and both far groups, the report
  registers and the reserve's spare flops, are fed from the hub by chains
  of buffers padded to the mean arrival. The chains scale between corners
  nearer as the gated trees do: rpt_ready's window between setup at SS and
  hold at FF grew from about 0 to about 15 ps.
- Cells that the last slew repair moves farther than 10 um go back.
- The trees of ports held by case analysis are held against timing repair.
- The revision pads only hold misses, and copies a far gate for each group
  of far loads.

Trial 7
-------

Trial 7 is the flow of commit 1990d9b but for one line: in the trial the
trees were held after the tree stage's slew repair, where the commit holds
them right after their own repair, one step earlier. On the CI clone its base top ends
the last stage at setup +8.2 ps and hold +2.7 ps on the sign-off's
extraction, and the sign-off's groups pass: electrical 13 of 13, slack 48
of 48 (setup +6.7 ps, hold +2.7 ps), clocks 16 of 16. The same flow built
from scratch is record clean-2.
