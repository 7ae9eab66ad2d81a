# Choiseul-ACQ

Choiseul-ACQ is the acquisition correlator engine of a GNSS receiver SoC. It
searches GPS L1 C/A, Galileo E1-C and BeiDou B1I in one 4-bit complex sample
stream at 61.44 Msps, with eight identical correlator banks of 24 contexts
and 64 lanes each (12,288 code and Doppler hypotheses in real time). It is
built on the ASAP7 kit at 1474.56 MHz, with the bank hardened once
(`acq_bank`) and placed eight times under the top level (`acq_top`).

![acq_top after routing (run clean-7)](runs/clean-7-top.png)

![acq_top-eco after the ECO (run clean-7)](runs/clean-7-eco.png)

## Targets and results

Release 1.1 is made. It has clock gating throughout and meets the power
goals, and it holds the two-clock queues mended twice: a queue half reports
no room or data, and moves no pointer, while its own reset is asserted, so
a write that waits for room when the core resets is applied after the
reset; and a queue's entries change in a reset only once the writing half
has seen the reading half stop, so a read whose reply the slave takes in
its lag after core_rst_n falls ends OKAY with the register's value (run at
hclk 280, 340 and 400 MHz). The testbench's core_reset run goes on with
the queue_reset and read_reset runs' resets, each of which fails on the
queue from before its change. The top is placed at a target density of
0.45 (record read-reset-1). The top's clock tree balances its registers
against the banks' without overshoot, and both revisions pad the report
outputs against the banks' lag at FF, so that the project's flat timing
meets the report port as the sign-off does (record clock-balance-1). The
entries of the queues and of the report queue are described as registers,
which lets the sign-off's rtl check and mutant proofs read them (plan, RTL
freeze).

One uninterrupted `make -j2 signoff SIGNOFF_FLAGS=--record` from a fresh
clone of commit e7f8cdf with an empty `build/` (run clean-7, 2 h 08 min)
built both levels and the later revision to GDS and signed them off:
SIGNOFF PASS at acq_bank (28 checks), acq_top (29) and acq_top-eco (30),
with `signoff/pending` empty, and every project check passed on the same
databases. `signoff run --release` then passed at each level on that build
(run release-2), and `make handoff` built the hand-off views from it.
Both power goals are met. `doc/release-1.1.rst` is the release note.

| target | limit | release 1.0 | first build of 1.1 (run clean-2) | release 1.1 (run clean-7) |
|---|---|---|---|---|
| power on the workload, TT | 30.0 mW a bank, 260.0 mW at the top | 49.1 mW, 426.8 mW | 26.683 mW, 224.96 mW; revision 225.40 mW | 26.683 mW, 225.38 mW (the top's own 11.9 mW); revision 225.77 mW |
| clock gating throughout | every group of 8 bits or more gated, or listed with its reason | bank 9,237 of 9,812 register bits gated, top none | bank 9,496 of 9,720 (116 gates), top 10,886 of 12,114 (429 gates) | the same; gating measure passes at both levels and in the revision |
| memory clocks | gated by each macro's enable | every edge | gated; the six memories take 3.1 mW a bank (24.6 mW before) | the same bank |
| memory lead at FF | at least release 1.0's, memory by memory | 0.4 to 10.2 ps | 10.6 to 21.7 ps (run gating-2) | the same bank |
| core clock at SS | 678 ps | bank +28.9 ps, top +44.4 ps, revision +4.3 ps | bank +20.8 ps, top +6.7 ps, revision +4.9 ps | bank +20.8 ps, top +8.1 ps, revision +8.5 ps; flat +8.3 ps, revision +2.2 ps (at rpt_data[101], counted from a bank register) |
| hold at FF | 0 ps slack | bank +4.0 ps, top +9.0 ps, revision +9.0 ps | bank +6.1 ps, top +2.7 ps, revision +1.0 ps | bank +6.1 ps, top +8.2 ps, revision +3.8 ps; flat +5.9 ps, revision +5.9 ps |
| later revision's rpt_ready at 441 ps | 0 ps slack | +4.3 ps | +4.9 ps setup, +1.0 ps hold | +3.8 ps hold at FF; setup at SS above the revision's worst +8.5 ps (+10.8 ps in the flow's report on the sign-off's extraction) |
| clock skew | 60 ps in a bank, 120 ps across the engine | bank 18 ps; engine spread 71.9 ps, 47.5 ps within each bank | bank 18.0 ps, top 56.0 ps; engine spread 79.2 ps, 57.3 ps within each bank | bank 18.0 ps, top 42.3 ps (sign-off); engine spread 81.2 ps, 57.3 ps within each bank (make check-flat, SS) |
| insertion | 640 ps | bank 175 ps, top 430.1 ps (sign-off) | bank 180.1 ps, top 429.5 ps | bank 180.1 ps, top 440.4 ps (sign-off); 492.0 ps at the engine's latest clock pin (make check-flat, SS) |
| clock slew at the registers, TT | 60 ps | bank 39.6 ps, top 23.8 ps | bank 38.8 ps, top 36.9 ps | bank 38.8 ps, top 27.6 ps |
| static drop | 0.5% bank, 2.5% top | 0.21%, 1.05% | 0.47%, 0.57% | 0.47%, 0.57% |
| later revision's size | 3% of the top's cells added or moved | 1.91% | 939 of 42,293 (2.22%) | 741 of 42,571 (1.74%) |
| cells | about 318,000 | 346,198 synthesized | 8 x 36,814 + 32,825 = 327,337 synthesized | 8 x 36,814 + 32,854 = 327,366 synthesized; 42,571 placed at the top |

The figures are the sign-off's in run clean-7 (`runs/clean-7.rst`), or
the project check that the row names. The bank's RTL and flow did not
change after the first build of release 1.1, and its figures equal that
build's. At the top the report registers' leaves hang from their root
directly and the chain that feeds them has a buffer every 30 um (record
queue-1), and both revisions pad the report outputs against the flat
check's reference (record clock-balance-1). The IR and power figures rest
on macro views that are typical only, and are estimates. `runs/runs.rst`
has every run.

### Release 1.0

Both levels and the later revision are signed off. One
`make -j2 signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit
02f6c59 with an empty `build/` ran uninterrupted (run clean-1, 4 hours),
rebuilt both levels and the later revision's ECO to GDS, and gave SIGNOFF
PASS at acq_bank (27 checks), acq_top (28) and acq_top-eco (29),
and every project check passed on the same databases. The sign-off's lock
check had no locked copies to compare in that clone and was not applicable
there; `signoff lock` in the working checkout passed. The RTL is frozen at
commit 51452a2 (the later revision adds its patch in `eco/`) and the
outline fixed at 635.58 x 316.98 um. `signoff/pending` is empty.

**Release 1.0** is made from clean-1's build: `signoff run --release` gave
SIGNOFF PASS at acq_bank (29 checks), acq_top (30) and acq_top-eco (31),
each run whole, with the lock check and the record check against
`runs/signoff.csv` included (run release-1). The release is the design of
commit 02f6c59, which clean-1 built; the release runs ran in a clone of
commit 38e1674, whose design, constraints, flow and sign-off configuration
are the same. What is signed off, and the weak points that stand beside it,
are in `doc/release-1.0.rst` and under Open below.

| target | limit | base (acq_bank, acq_top) | later revision (acq_top-eco) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | bank +28.9 ps, top +44.4 ps setup slack; flat +28.0 ps | +4.3 ps setup slack (rpt_ready into the report registers); flat +5.1 ps |
| hold at FF | 0 ps slack, 8 ps uncertainty | bank +4.0 ps, top +9.0 ps; flat +4.0 ps | +9.0 ps; flat +4.0 ps |
| fabric clock | 2.5 ns | met (top slack group) | met (slack group) |
| sample port budget | 305 ps in | met | met, pins on the north edge west of x = 317.79 um |
| report port budgets | 339 ps (base), 441 ps (later) in and out | met | rpt_ready in +4.2 ps setup, +8.1 ps hold, rpt_valid and rpt_data out +9.7 ps and +33.2 ps (flow, on the sign-off's extraction) |
| clock insertion | 640 ps | bank 175 ps, top 430.1 ps (the sign-off's clock latency); 476.2 ps at the top's latest register, 482.2 ps across the engine (clock report, flat check, SS) | 431.1 ps (sign-off); 480.6 ps at the top's latest register (clock report) |
| clock skew | 60 ps in a bank, 120 ps across the engine | bank 18 ps; engine spread 71.9 ps at SS without derates, 47.5 ps within each bank | the same bank; engine spread 74.4 ps at SS without derates, 47.5 ps within each bank |
| clock slew at the registers, TT | 60 ps | bank 39.6 ps, top 23.8 ps | 54.7 ps (report registers on leaves by the east pins) |
| port budgets at the port registers | 5% of the period or 30 ps | bank 7.8 ps, top 12.0 ps | 17.8 ps |
| SLVT share | 25% of cells | bank 4.7%, top 12.7% | 12.5% |
| static IR drop, bank | 0.5% per rail | 0.21% | the same bank |
| static IR drop, top | 2.5% per rail | VDD 0.74%, VSS 1.05% (with the bank's 0.21%, 0.95% and 1.26% of the 3% budget) | VDD 0.74%, VSS 1.05%, as the base |
| router DRC, kit DRC, LVS | clean | router 0 markers, kit DRC and LVS clean, at both levels | router 0 markers, kit DRC and LVS clean |
| ECO size | 3% of the base top's cells added or moved | | 1,060 of 55,366 (1.91%) |
| frozen clock tree, ports, outline | unchanged but the listed sinks | | frozen 4 of 4, 146 sink changes listed |
| bank utilization | 62% of row area at the start | 62.1% floorplan, 64.9% final | the same bank |
| outline | about 2:1 | 635.58 x 316.98 um (2.005:1, 0.2015 mm2); bank 147.74 x 142.83 um | the same |
| cells | about 318,000 | 8 x 37,241 + 48,270 synthesized = 346,198; 55,366 placed at the top | 56,269 placed at the top |
| hypotheses in real time | 12,288 | 12,288 | 12,288 |
| sample pin to segment buffer | 6 cycles | 4 cycles in every bank, RTL and routed netlists | 5 cycles in every bank, RTL and routed netlist |
| netlist equal to RTL | proved | synthesized and routed netlists of both levels proved | ECO netlist proved equal to the patched RTL |
| testbench, coverage and mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs at RTL and gate level; 100% lines and branches; top 28 of 30 and 16 of 20, bank 30 of 30 and 16 of 20 | every bench and gate-level run passes (bench 16 items, gate level 24); 100% lines and branches; 28 of 30 and 16 of 20 |

The figures are those of run clean-1 (`runs/clean-1.rst`, and
`runs/eco-3.rst` for the later revision): the sign-off's, or the project
check or flow report that the row names. The base layouts' DEF files are the same,
byte for byte, as those of run closure-1, which built them first. The IR
and power figures rest on macro views that are typical only, and are
estimates. `runs/runs.rst` has every run.

![acq_top-eco after the ECO (run eco-3)](runs/eco-3-top.png)

## Releases

| release | commit | what it is |
|---|---|---|
| 1.0 | 02f6c59 (design), landed as d8ca91a | both revisions signed off with `signoff run --release` (run release-1); misses clock gating throughout (run power-1) |
| 1.1 | e7f8cdf (design, run clean-7) | clock gating throughout and the power goals of 30.0 mW a bank and 260.0 mW at the top, the queues' reset gating and the queue entries' reset, the interface documents completed, the bench's saturation dwells and read_reset resets, the top placed at 0.45 with its clock balance mended and both revisions' report outputs padded for flat timing, and the queues' entries described as registers; both revisions signed off with `signoff run --release` (run release-2). A first build from d102601 (run clean-2) was signed off with two open items and not released |

A release is rebuilt from its commit in a fresh clone with an empty
`build/`, with the same commands as the current design:

    git clone REPOSITORY acq && cd acq && git checkout e7f8cdf
    make -j2 signoff

(d8ca91a for release 1.0).

Release 1.0 was rebuilt this way for run power-1: both levels reached GDS
from d8ca91a and the bank's sign-off power came out at 49.133 mW, the same
figure as the release build. The sign-off's lock check compares a checkout's
limits with the current locked ones, which gained the power goals after
release 1.0, so in a checkout of d8ca91a that one check fails and `make`
stops after the level where it fails; every other check is as released.

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
openroad and KLayout for the pictures and the GDS merge, Verilator 5,
Python 3, the sign-off command `signoff`, and four installed tools for
synthesis, layout, simulation and equivalence. `tools/README.rst` names
those four, with their versions and the steps each one runs. Everything is
written under `build/`.

| command | what it does |
|---|---|
| `make synth` | synthesizes the bank, then the top against the slow view of the routed bank |
| `make pnr-bank` | the bank from floorplan to GDS: power grid, scan, placement, clock tree, routing, fill, GDS merge, views for the top, floorplan check, clock report, picture |
| `make pnr-top`, `make pnr-top-routed` | the top through placement with its checks, then clock trunk, routing, fill, the clock trim and last hold repair on parasitics extracted as the sign-off extracts them, clock report, drop estimate, congestion and layout pictures |
| `make gds-top`, `make views-top` | the top's GDS with the banks merged in, and its LEF and Liberty for the chip |
| `make gate-bank`, `make gate-top` | the flow's own results of each level held to `signoff/pending`: router markers, slack, unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets |
| `make equiv-bank`, `make equiv-top` | proves each synthesized netlist equal to the RTL |
| `make equiv-bank-final`, `make equiv-top-final` | proves each routed netlist equal to the RTL, with scan held off |
| `make own-checks` | the project's own checks: four-state reset simulation, scan shift through all 12 chains, flat timing across the hierarchy |
| `make gating-bank`, `make gating-top` | the clock gating of each synthesized netlist: registers behind a clock gate and free ones by unit and clock, the memories' clocks, and every free register group of 8 bits or more held to its reason in `designs/LEVEL.free.tsv` (report in `synth/gating.txt`) |
| `make gating-eco` | the same for the later revision, with the top's reasons and its own (`designs/acq_top-eco.free.tsv`) |
| `make gating-broken` | the gating measure on small hand-written netlists (`tests/cases/gating`): it must reject a free byte without a reason together with a stale reason, a clock through logic, behavioural code and a missing record, and pass a level whose free groups all have reasons |
| `make check-tools` | checks that the four installed tools are on the path and start; `make ci` runs it first |
| `make record-queue-broken` | the record queue's own bench in the simulator and in Verilator: its assertion must stay quiet while records are taken and stop the run when a record is pushed while the head waits |
| `make queue-reset-broken` | the bench's queue_reset run on the RTL with the queue from before its reset gating (`tests/cases/queue_reset`): it must fail on a write that waited through a core reset and completed OKAY at the third hclk edge after core_rst_n fell |
| `make read-reset-broken` | the bench's read_reset run on the RTL with the queue patched back to entries that load at every edge of their write half's reset (`tests/cases/read_reset`): it must fail on a read that waited through a core reset and ended OKAY with 0 at the third hclk edge after core_rst_n fell |
| `make check-latency`, `make check-latency-gates` | the sample latency from the pins to each bank's segment buffer, on the RTL in the simulator and in Verilator, then on the routed netlists of the bank and the top |
| `make sim TEST=name` | one testbench run on the RTL (`systems`, `boundary`, `repeat`, `restart`, `saturation`, `backpressure`, `errors`, `samples`, `core_reset`, `ahb_reset`, `idle`, `workload`, `queue_reset`, `read_reset`) |
| `make early` | the sign-off command's early checks on the placed designs |
| `make ci` | what CI runs (`.ci/run` calls it): lock, design, bench, coverage and mutants beside the flow through routing at both levels, the clock gating and the gates, equivalence of both netlists of each level, the early checks, and the reset and scan checks |
| `make signoff` | rebuilds both levels and the later revision and runs the sign-off command on each, whole: the bank first (beside the top's layout with `make -j2`), then the top (beside the revision's ECO), then the revision; then the project's checks on each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of both revisions and both levels in `build/handoff/`, from the layouts and the last sign-off results (`doc/integration.rst`) |
| `make eco-top`, `make synth-top-eco`, `make pnr-eco` | the later revision: its RTL patch applied to a copy, its synthesis, and its layout ECO on the routed base top (with the cell count, the pin check and the scan shift) |
| `make eco-checks` | the revision's own checks after its sign-off: cell count (and its failing case), pins, scan shift, routed proof, flat timing, sample latency on RTL and routed netlist, clock report, picture |

The sign-off command is the project's sign-off and is not part of this
repository. The checks that it does not make are the project's own: the
scan shift, the four-state reset simulation, flat timing, the clock measures
(`scripts/clock_report.tcl`), the floorplan check, the gate on the flow's
results, the sample latency, the record queue's assertion and the clock
gating measure (`scripts/gating_report.py`). Each has a target that shows
it failing on a broken input (`make own-checks-broken`, `make gate-broken`,
`make gate-checks-broken`, `make equiv-final-broken`, `make latency-broken`,
`make gating-broken`, `make record-queue-broken`,
`make queue-reset-broken`, `make read-reset-broken`). The clock report's
memory lead check was seen failing on the first gated bank (record
gating-1).

## Documents

- `doc/plan.rst`: the specification of the datapath, schedule, floorplan, power grid and clocking, with the RTL freeze
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the faults found in the plan and what covers each
- `doc/release-1.0.rst`: the release note of release 1.0: what is signed off and what stands beside it
- `doc/release-1.1.rst`: the release note of release 1.1
- `runs/`: the table of runs, a record of each run that decided something, and `signoff.csv`, the figures of the last recorded sign-off runs

## Open

Nothing is open in `signoff/pending`. What stands beside release 1.1,
each with its figure (run clean-7 unless named):

- Mutants: the bench catches 28 of 30 at the top and in the revision, and
  17 of 20 in control logic, above the specification's 26 and 14. The
  sign-off proved three of the earlier draw's survivors equivalent or set
  them aside by its rule (a clock gate's reset term in the carrier NCO and
  in the wipe-off, an address bit of the context memory) and drew others in
  their place. Two survivors stand in the draw over all modules: a coherent
  dump started without a valid sum, which reloads the noncoherent stage
  with the values it already holds, and a context load that ends one beat
  early, which leaves unwritten the last 32 bits of each context word, bits
  that have no effect. Both rest on reading the RTL against the interface
  specification, with copies of the RTL carrying each change run through
  the twelve bench runs with no change at the ports. The sign-off's own
  equivalence proof ran on each and gave no verdict within its limit, and
  no other proof was tried. No run placed a core reset to hold the coherent stage's
  step count at 0 or 4, where the dump-start survivor repeats its dumps
  while the bank is idle.
- Thin margins: the later revision's rpt_ready has +3.8 ps of hold at FF
  at the sign-off; the top's setup is +8.1 ps (+8.5 ps in the revision) on
  the merge's paths from its search pick to the report words; the
  revision's flat output setup is +2.2 ps at rpt_data[101], counted from a
  bank register's clock (+61.1 ps at the sign-off, which counts from the
  top's register nearest the mean arrival); the flat check's worst hold is
  +5.9 ps in both revisions; the
  bank's static drop is 0.47% of 0.5%; the spread within a bank is 57.3 ps
  of 60 ps, with the memories' clock pins about 40 ps ahead of their
  registers.
- A core reset of any width needs hclk at 280 MHz or faster from the fall
  of core_rst_n until the queues return (doc/interface.rst, Resets). With
  hclk slower or stopped during a short core_rst_n pulse the queues' halves
  lose step, and later reads return the replies of other reads, with no
  ERROR. The read_reset resets run hclk at 340 and 280 MHz as well as 400
  MHz; no testbench run covers hclk below 280 MHz, or stopped, during a
  core reset.
- The read_reset resets aim at the reply queue, whose writing half (the
  core's) enters its reset first at the rated clocks. In the command queue
  the reading half enters its reset first, so no run shows that queue's
  entries kept while they could still be read; the mend there rests on the
  same logic and on the reasoning in the plan (Clocks, resets and modes),
  not on a failing case. The reply's load edge is measured once for each
  hclk period, from one read with no reset, and the falls are placed from
  the bench's own count of core_clk edges.
- The reference model takes both halves of an E1-C chip from the code
  memory, where the design repeats the first half inverted, so the two
  differ for a code word loaded under a running E1-C search and for a
  loaded window whose bit 0 is not the chip at an even position (plan,
  Code and window). The bench's reports match the model, so no bench run
  checks the design's rule in these two cases.
- The queue_reset resets aim at the command queue's write half. They find
  the queue's room from the context loads' completions, not from the bus,
  so a reset's phase against the room is predicted, and a write's OKAY is
  held only to come after the fourth hclk edge following the rise, which
  is earlier than the queues return (the read-back catches a lost write
  either way). A COMMAND write is checked through the command error flag,
  not through STATE. The read half's gating and the hresetn side have no
  run aimed at them.
- Release 1.1's RTL is not proved equal to release 1.0's: gates open during
  a reset let registers with no reset value load there, and the record
  queue's spare entry is gone (doc/plan.rst, RTL freeze).
- The CI clone of gating-2 measured the bench at 49 s (bank) and 54 s (top)
  in the sign-off's Verilator build, over the 40 s guidance; clean-2
  measured 31.6 s and 28.8 s on the same RTL. The difference was not
  traced.

Release 1.0 misses one target of the specification that the sign-off
does not judge: clock gating throughout. Its top has no clock gate, and
its synthesis keeps 12,114 registers on the free core and fabric clocks
(10,602 in the control unit); in the bank the record queue and a few other
groups run free, and every memory's clock pin sees every edge, so the six
memories of a bank take 24.6 mW of its 49.1 mW on the workload whatever
their use (run power-1). Release 1.1 is the work on this. These also stand
beside release 1.0, each with its figure and cause (`doc/release-1.0.rst`):

- Memory figures are estimates: the kit's memories have a typical view
  only, so the power (426.8 mW, 427.4 mW in the later revision), the static
  drop (1.05% worst rail at the top) and the slack of every memory path at
  SS and FF rest on that view, derated by 10%.
- Thin margins: the later revision's setup slack is +4.3 ps on rpt_ready
  into the report registers (the 441 ps budget leaves the block 237 ps);
  hold is +4.0 ps at FF inside a bank, alone and in flat timing; the later
  revision's clock slew is 54.7 ps of 60 ps at TT, on the report registers'
  leaves.
- Mutants that survive the bench: 2 of 30 and 4 of 20 at the top, 4 of 20
  in the bank, within the specification's bars. None of the ten changed
  the ports in traced runs, and reasoning finds no stimulus allowed by the
  specification under which one would, so no bench check at the ports can
  catch them; two are caught by the sample latency check. The arguments
  rest on reasoning and those runs, not on a proof (`runs/survivors-1.rst`).
- The sample latency check runs as one of the project's own checks, on the
  RTL and on the routed netlists, and not inside the sign-off's bench or
  gate-level runs, whose design check refuses a bench that reaches inside
  the design.
- Scan is checked by shift simulation through every chain; no test pattern
  generation was run, so there is no stuck-at coverage figure.
