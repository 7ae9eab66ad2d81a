# Choiseul-ACQ

Choiseul-ACQ is the acquisition correlator engine of a GNSS receiver SoC. It
searches GPS L1 C/A, Galileo E1-C and BeiDou B1I in one 4-bit complex sample
stream at 61.44 Msps, with eight identical correlator banks of 24 contexts
and 64 lanes each (12,288 code and Doppler hypotheses in real time). It is
built on the ASAP7 kit at 1474.56 MHz, with the bank hardened once
(`acq_bank`) and placed eight times under the top level (`acq_top`).

![acq_top after routing (run closure-1)](runs/closure-1-top.png)

## Targets and results

Both levels are signed off. The sign-off command gives SIGNOFF PASS at acq_bank
(28 checks) and at acq_top (29 checks), and every project check passes on
the same databases (run closure-1). The run began as one `make -j2 signoff`
from a fresh checkout with an empty `build/`. The bank passed there as
built. The top's run found two faults (the M8 spacing of its new grid and
the slew of one scan enable leaf), and after each fix the top was laid out
and signed off again in that checkout with the commands that `make signoff`
runs. The RTL is frozen at commit 51452a2 and the outline fixed at
635.58 x 316.98 um. `signoff/pending` is empty.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | bank +28.9 ps, top +44.4 ps setup slack; flat +28.0 ps | closure-1 |
| hold at FF | 0 ps slack, 8 ps uncertainty | bank +4.0 ps, top +9.0 ps; flat +4.0 ps | closure-1 |
| fabric clock | 2.5 ns | met (top slack group) | closure-1 |
| clock insertion | 640 ps | bank 175 ps, top 430.1 ps (the sign-off's clock latency); 476.2 ps at the top's latest register and 482.2 ps at the engine's (flow clock report, flat check, SS) | closure-1 |
| clock skew | 60 ps in a bank, 120 ps across the engine | bank 18 ps; across the engine 71.9 ps of spread at SS without derates, within each bank 47.5 ps (plan, Clock tree) | closure-1, flat check |
| port budgets at the port registers | 5% of the period or 30 ps | bank 7.8 ps, top 12.0 ps | closure-1 |
| SLVT share | 25% of cells | bank 4.7%, top 12.7% | closure-1 |
| static IR drop, bank | 0.5% per rail | 0.21% | closure-1 |
| static IR drop, top | 2.5% per rail | VDD 0.74%, VSS 1.05% (with the bank's 0.21%, 0.95% and 1.26% of the 3% budget) | closure-1 |
| router DRC, kit DRC, LVS | clean | router 0 markers, kit DRC and LVS clean, at both levels | closure-1 |
| bank utilization | 62% of row area at the start | 62.1% floorplan, 64.9% final | closure-1 |
| outline | about 2:1 | 635.58 x 316.98 um (2.005:1, 0.2015 mm2); bank 147.74 x 142.83 um | closure-1 |
| cells | about 318,000 | 8 x 37,241 + 48,270 synthesized = 346,198; 55,366 placed at the top | closure-1 |
| hypotheses in real time | 12,288 | 12,288 | testbench, workload run |
| sample pin to segment buffer | 6 cycles (4 in the base) | 4 cycles in every bank, on the RTL and on the routed netlists of both levels | own check, closure-1 |
| netlist equal to RTL | proved | synthesized and routed netlists of both levels proved | closure-1, CI |
| testbench, coverage and mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs pass at RTL and gate level; 100% lines and branches at both levels; top 28 of 30 and 16 of 20, bank 30 of 30 and 16 of 20 | closure-1 |

The figures are those of run closure-1 (`runs/closure-1.rst`): both levels
built from the RTL of commit 51452a2 in a fresh checkout with an empty
`build/`, the bank by the flow of commit 2e7ac1e and the top by that of
commit 91b3329 (the bank's flow is the same in both). The IR and power
figures rest on macro views that are typical only, and are estimates.
`runs/runs.rst` has every run.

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
| `make check-latency`, `make check-latency-gates` | the sample latency from the pins to each bank's segment buffer, on the RTL in the simulator and in Verilator, then on the routed netlists of the bank and the top |
| `make sim TEST=name` | one testbench run on the RTL (`systems`, `boundary`, `repeat`, `restart`, `saturation`, `backpressure`, `errors`, `samples`, `core_reset`, `ahb_reset`, `idle`, `workload`) |
| `make early` | the sign-off command's early checks on the placed designs |
| `make ci` | what CI runs (`.ci/run` calls it): lock, design, bench, coverage and mutants beside the flow through routing at both levels, the gates, equivalence of both netlists of each level, the early checks, and the reset and scan checks |
| `make signoff` | rebuilds both levels and runs the sign-off command on each, the bank first (its run may go beside the top's layout with `make -j2`), then the project's checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of both revisions and both levels in `build/handoff/`, from the layouts and the last sign-off results (`doc/integration.rst`) |
| `make eco-top`, `make synth-top-eco`, `make pnr-eco` | the later revision: its RTL patch applied to a copy, its synthesis, and its layout ECO on the routed base top |

The sign-off command is the project's sign-off and is not part of this
repository. The checks that it does not make are the project's own: the
scan shift, the four-state reset simulation, flat timing, the clock measures
(`scripts/clock_report.tcl`), the floorplan check, the gate on the flow's
results and the sample latency. Each has a target that shows it failing on a
broken input (`make own-checks-broken`, `make gate-broken`,
`make gate-checks-broken`, `make equiv-final-broken`, `make latency-broken`).

## Documents

- `doc/plan.rst`: the specification of the datapath, schedule, floorplan, power grid and clocking, with the RTL freeze
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the faults found in the plan and what covers each
- `runs/`: the table of runs, a record of each run that decided something, and `signoff.csv`, the figures of the last recorded sign-off runs

## Open

- The later revision, acq_top-eco, has its RTL patch (`eco/`), its layout
  ECO on the routed base top (`flow/eco/`, `make pnr-eco`), its sign-off
  configuration and its hand-off rules, and runs eco-1 and eco-2 record its
  state. It was built on a base layout from before the last two fixes of
  the base top, so it must be rebuilt on the signed-off base, and it has had
  no whole sign-off run. Release 1.0 has not been made.
- The sample latency check runs as one of the project's own checks, on the
  RTL and on the routed netlists, and not inside the sign-off's bench or
  gate-level runs, whose design check refuses a bench that reaches inside
  the design.
- A whole `make signoff` has not yet run uninterrupted from a fresh
  checkout: in closure-1 the top was laid out and signed off again twice in
  that checkout, after the two faults that its run found.
