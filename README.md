# Choiseul-ACQ

Choiseul-ACQ is the acquisition correlator engine of a GNSS receiver SoC. It
searches GPS L1 C/A, Galileo E1-C and BeiDou B1I in one 4-bit complex sample
stream at 61.44 Msps, with eight identical correlator banks of 24 contexts
and 64 lanes each (12,288 code and Doppler hypotheses in real time). It is
built on the ASAP7 kit at 1474.56 MHz, with the bank hardened once
(`acq_bank`) and placed eight times under the top level (`acq_top`).

![acq_top after its first placement (run placement-1)](runs/placement-1-top.png)

## Targets and results

Nothing is signed off yet. The flow stops at placement, so every slack below
is taken with ideal clocks and placement parasitics. The runs are described
in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | bank +40.9 ps, top +5.7 ps | placement-2 (bank), placement-1 (top) |
| fabric clock | 2.5 ns | +954 ps | placement-1 |
| hold at SS and FF | 8 ps uncertainty | not measured yet | |
| clock insertion | 640 ps | not measured yet | |
| clock skew | 60 ps in a bank, 120 ps across | not measured yet | |
| port budgets | smp 305 ps, rpt 339 ps, AHB 1.0 ns | met inside each clock's worst slack | placement-1 |
| SLVT share | 25% of cells | bank 6.7%, top 20.7% | placement-2, placement-1 |
| static IR drop, bank | 0.5% per rail | 1.23% VDD, 0.92% VSS (estimate) | placement-1 |
| static IR drop, top | 2.5% per rail | 3.41% VDD, 5.85% VSS (estimate) | placement-1 |
| bank utilization | 62% of row area at the start | 62.0% floorplan, 63.3% placed | placement-2 |
| outline | about 2:1 | 678.46 x 297.54 um, 2.28:1 | placement-1 |
| plain channels between banks | 12 um | 11.12 um | placement-1 |
| cells | about 318,000 | 342,403 synthesized, 361,789 placed | placement-1 |
| hypotheses in real time | 12,288 | 12,288 | testbench, workload run |
| sample pin to segment buffer | 6 cycles (4 in the base) | not measured yet | |
| netlist equal to RTL | proved | bank proved, top only on an earlier netlist | bank-operand-register |
| testbench | every run passes | 7 of 12 pass | latest run of the 12 tests on the RTL |
| DRC, LVS, antennas | clean | not measured yet | |

The drop figures are estimates at the default activity, on macro views that
are typical only, and they count each macro at its Liberty power plus the
specification's figure (see the placement-1 record).

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
openroad for the pictures, Verilator 5, Python 3, the sign-off command
`signoff`, and four installed tools for synthesis, layout, simulation and
equivalence. `tools/README.rst` names those four, with their versions and the
steps each one runs. Everything is written under `build/`.

| command | what it does |
|---|---|
| `make synth` | synthesizes the bank, then the top against the slow view of the placed bank |
| `make pnr-bank`, `make pnr-top` | floorplan, power grid, scan, placement, floorplan check, picture and drop estimate of a level |
| `make sim TEST=name` | one testbench run on the RTL (`systems`, `boundary`, `repeat`, `restart`, `saturation`, `backpressure`, `errors`, `samples`, `core_reset`, `ahb_reset`, `idle`, `workload`) |
| `make equiv-bank`, `make equiv-top` | proves each synthesized netlist equal to the RTL |
| `make early` | the sign-off command's early checks on the placed designs |
| `make ci` | what CI runs: the sign-off command's lock, design and bench checks, the flow as far as it goes, equivalence and the early checks |
| `make signoff` | rebuilds every level and runs the sign-off command on each |
| `make handoff` | collects the LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` (the GDS is not collected yet) |

## Documents

- `doc/plan.rst`: the specification of the datapath, schedule, floorplan, power grid and clocking
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the faults found in the plan and what covers each
- `runs/`: the table of runs and a record of each run that decided something

## Open

- No clock tree, routing, GDS or sign-off run exists yet at either level, and
  the later revision (sample pins on the north edge, 441 ps report budget)
  has not started.
- The static drop estimates exceed both shares. The analysis still has to
  count each macro at the specification's figure alone, use the workload's
  activity, and explain why the top's VSS grid gets fewer feed points.
- The failing testbench runs each fail first on a STATE read answered with
  ERROR, because the AHB slave's address decoder leaves 0x180 to 0x1FF out
  of the map.
- The top's worst path (+5.7 ps) is a 13-gate compare in the search table,
  too little margin for the clock tree and routed wires.
- The outline is 2.28:1, and the engine holds 7.7% more cells than planned.
- `signoff/pending` and `tb/pending` do not exist yet, so no miss is listed
  there.
