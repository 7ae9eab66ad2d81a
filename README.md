# Choiseul-ACQ

Choiseul-ACQ is the acquisition correlator engine of a GNSS receiver SoC. It
searches GPS L1 C/A, Galileo E1-C and BeiDou B1I in one 4-bit complex sample
stream at 61.44 Msps, with eight identical correlator banks of 24 contexts
and 64 lanes each (12,288 code and Doppler hypotheses in real time). It is
built on the ASAP7 kit at 1474.56 MHz, with the bank hardened once
(`acq_bank`) and placed eight times under the top level (`acq_top`).

![acq_top after routing (run route-2)](runs/route-2-top.png)

## Targets and results

The design is not signed off. The RTL is frozen and the outline is fixed at
635.58 x 316.98 um. Both levels are routed to GDS, and a whole sign-off run
has been made on each (run route-2, `runs/route-2.rst`). The bank passes
every check. The top misses hold into the banks' inputs by up to 3.9 ps at
FF, its static IR drop limit and three DRC rules of its power grid, and
these stand in `signoff/pending` with their figures. The figures below come from the sign-off runs of route-2,
on layouts built by the flow of commit e9ea134 from the RTL of commit
51452a2, unless the run column says otherwise; `runs/runs.rst` has every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | bank +28.9 ps, top +40.1 ps setup slack; flat +27.0 ps | route-2 |
| hold at FF | 0 ps slack, 8 ps uncertainty | bank +4.0 ps; top -3.9 ps (pending); flat -2.7 ps (pending) | route-2 |
| fabric clock | 2.5 ns | met (top slack group) | route-2 |
| clock insertion | 640 ps | bank 175 ps; flat 368.5 to 486.0 ps at SS | route-2, flat check |
| clock skew | 60 ps in a bank, 120 ps across | bank 18 ps; across the engine 117.5 ps of spread (142.1 ps by the timer's setup skew, which adds the derates; pending) | route-2, flat check |
| port budgets at the port registers | 5% of the period or 30 ps | bank 7.8 ps; top clocks group passed | route-2 |
| SLVT share | 25% of cells | bank 4.7%, top 14.7% | route-2 |
| static IR drop, bank | 0.5% per rail | 0.21% | route-2 |
| static IR drop, top | 2.5% per rail | VDD 2.78%, VSS 3.04% (pending) | route-2 |
| router DRC, kit DRC, LVS | clean | router 0 markers at both levels; kit DRC clean in the bank, 3 rules of the top's power grid failing (pending); LVS clean at both levels | route-2 |
| bank utilization | 62% of row area at the start | 62.1% floorplan, 64.9% final | route-2 |
| outline | about 2:1 | 635.58 x 316.98 um (2.005:1, 0.2015 mm2); bank 147.74 x 142.83 um | route-2 |
| cells | about 318,000 | 8 x 37,247 + 48,270 synthesized = 346,246 | route-2 |
| hypotheses in real time | 12,288 | 12,288 | testbench, workload run |
| sample pin to segment buffer | 6 cycles (4 in the base) | 4 cycles in every bank, on the RTL and on the routed netlists of both levels | own check |
| netlist equal to RTL | proved | synthesized and routed netlists of both levels proved | route-2, CI |
| testbench, coverage and mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs pass at RTL and gate level; 100% lines and branches at both levels; top 28 of 30 and 16 of 20, bank 30 of 30 and 16 of 20 | route-2 |

The IR and power figures rest on macro views that are typical only, and are
estimates.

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
| `make pnr-top`, `make pnr-top-routed` | the top through placement with its checks, then clock trunk, routing, fill, clock report, drop estimate, congestion and layout pictures |
| `make gds-top`, `make views-top` | the top's GDS with the banks merged in, and its LEF and Liberty for the chip |
| `make gate-bank`, `make gate-top` | the flow's own results of each level held to `signoff/pending`: router markers, slack, unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets |
| `make equiv-bank`, `make equiv-top` | proves each synthesized netlist equal to the RTL |
| `make equiv-bank-final`, `make equiv-top-final` | proves each routed netlist equal to the RTL, with scan held off |
| `make own-checks` | the project's own checks: four-state reset simulation, scan shift through all 12 chains, flat timing across the hierarchy |
| `make check-latency`, `make check-latency-gates` | the sample latency from the pins to each bank's segment buffer, on the RTL in the simulator and in Verilator, then on the routed netlists of the bank and the top |
| `make sim TEST=name` | one testbench run on the RTL (`systems`, `boundary`, `repeat`, `restart`, `saturation`, `backpressure`, `errors`, `samples`, `core_reset`, `ahb_reset`, `idle`, `workload`) |
| `make early` | the sign-off command's early checks on the placed designs |
| `make ci` | what CI runs (`.ci/run` calls it): lock, design, bench, coverage and mutants beside the flow through routing at both levels, the gates, equivalence of both netlists of each level, the early checks, and the reset and scan checks |
| `make signoff` | rebuilds every level and runs the sign-off command on each, the bank first |
| `make handoff` | after `make signoff`, collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |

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

- Hold into the banks' inputs at the top misses by up to 3.9 ps at FF in
  the sign-off, where the flow's own extraction sees +7.9 ps. With the
  sign-off's parasitics read in, the flow reproduces the miss, so the next
  step is a scripted hold repair on the routed top against parasitics
  extracted as the sign-off extracts them.
- The top's static drop reads 2.78% (VDD) and 3.04% (VSS) against 2.5%, worst
  at the banks' centres, which draw 49 mW each from 2.3 W/mm2. The bump pitch
  and the M8 and M9 straps over the banks are the levers.
- The top's power grid breaks three rules of the kit's DRC deck (M6 and M7
  maximum width, V6 spacing) in the stacked vias between its M5 and M6 straps
  and its M8 and M9 straps; the grid must be rebuilt from the top's power
  stage.
- The later revision (sample pins on the north edge, 441 ps report budget)
  has not started.
