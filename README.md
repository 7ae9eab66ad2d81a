# Choiseul-ACQ

Choiseul-ACQ is the acquisition correlator engine of a GNSS receiver SoC. It
searches GPS L1 C/A, Galileo E1-C and BeiDou B1I in one 4-bit complex sample
stream at 61.44 Msps, with eight identical correlator banks of 24 contexts
and 64 lanes each (12,288 code and Doppler hypotheses in real time). It is
built on the ASAP7 kit at 1474.56 MHz, with the bank hardened once
(`acq_bank`) and placed eight times under the top level (`acq_top`).

![acq_top after routing (run route-1)](runs/route-1-top.png)

## Targets and results

Nothing is signed off yet. Both levels are routed to GDS, and the sign-off
command has judged the bank's layout and timing groups and the top's timing
groups, and flat timing ran across the hierarchy (run route-1). No whole sign-off run has been made at either level.
The runs are described in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | bank +19.3 ps, top +33.5 ps setup slack; flat +3.6 ps | route-1 |
| hold at FF | 0 ps slack, 8 ps uncertainty | bank +5.2 ps, top +7.2 ps; flat +5.5 ps | route-1 |
| fabric clock | 2.5 ns | met (top timing groups passed) | route-1 |
| clock insertion | 640 ps | bank 163 ps; flat 359.6 to 493.0 ps at SS | route-1, flat check |
| clock skew | 60 ps in a bank, 120 ps across | bank 26 ps; across the engine 119.2 ps spread, 157 ps by the timer's setup skew (pending) | route-1, flat check |
| port budgets at the port registers | 5% of the period or 30 ps | bank 10.6 ps; top clocks group passed | route-1 |
| SLVT share | 25% of cells | bank 3.3%, top 15.1% | route-1 |
| static IR drop, bank | 0.5% per rail | 0.34% | route-1 (sign-off) |
| static IR drop, top | 2.5% per rail | 1.20% VSS (layout tool estimate) | route-1 |
| router DRC, LVS | clean | bank clean (DRC, LVS); top router 0 violations | route-1 |
| bank utilization | 62% of row area at the start | 62.0% floorplan, 65.1% final | route-1 |
| outline | about 2:1 | 678.46 x 297.54 um (2.28:1); bank 158.22 x 133.11 um | route-1 |
| cells | about 318,000 | 8 x 37,247 + 48,211 synthesized = 346,187 | synthesis after the timing fixes |
| hypotheses in real time | 12,288 | 12,288 | testbench, workload run |
| sample pin to segment buffer | 6 cycles (4 in the base) | 4 cycles by design, not measured at gate level | |
| netlist equal to RTL | proved | both synthesized netlists proved; routed netlists not yet | equivalence after the timing fixes |
| testbench and mutants | every run passes, 26 of 30 and 14 of 20 | 12 of 12 runs pass; mutants 27 of 30 and 15 of 20 | sign-off function groups |

The IR and power figures rest on macro views that are typical only, and are
estimates.

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
openroad for the pictures, Verilator 5, Python 3, the sign-off command
`signoff`, and four installed tools for synthesis, layout, simulation and
equivalence. `tools/README.rst` names those four, with their versions and the
steps each one runs. Everything is written under `build/`.

| command | what it does |
|---|---|
| `make synth` | synthesizes the bank, then the top against the slow view of the placed bank |
| `make pnr-bank` | the bank from floorplan to GDS: power grid, scan, placement, clock tree, routing, fill, GDS merge, views for the top, floorplan check, clock report, picture |
| `make pnr-top`, `make pnr-top-routed` | the top through placement with its checks, then clock trunk, routing, fill and GDS |
| `make own-checks` | the project's own checks: four-state reset simulation, scan shift through every chain, flat timing across the hierarchy |
| `make sim TEST=name` | one testbench run on the RTL (`systems`, `boundary`, `repeat`, `restart`, `saturation`, `backpressure`, `errors`, `samples`, `core_reset`, `ahb_reset`, `idle`, `workload`) |
| `make equiv-bank`, `make equiv-top` | proves each synthesized netlist equal to the RTL |
| `make early` | the sign-off command's early checks on the placed designs |
| `make ci` | what CI runs (`.ci/run` calls it): the sign-off command's lock, design, bench and mutant checks, the flow through routing at both levels, equivalence, the early checks and the reset and scan checks |
| `make signoff` | rebuilds every level and runs the sign-off command on each |
| `make handoff` | collects the LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` (the GDS is not collected yet) |

## Documents

- `doc/plan.rst`: the specification of the datapath, schedule, floorplan, power grid and clocking
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the faults found in the plan and what covers each
- `runs/`: the table of runs and a record of each run that decided something

## Open

- No whole sign-off run exists at either level, and the later revision
  (sample pins on the north edge, 441 ps report budget) has not started.
- The clock spreads 119.2 ps across the engine at SS, and the timer's setup
  skew reads 157 ps, against 120 ps (signoff/pending). A later top build
  repaired the last scan_en slew pin; its sign-off figures are not recorded yet.
- The bank is 158 um wide at 62% utilization, so the top is 2.28:1, not
  about 630 x 300 um.
- Flat timing ran on the routed databases with estimated parasitics only.
- CI does not yet fail on a router DRC marker or negative slack in the
  flow's own reports; it relies on the early sign-off and the stage logs.
