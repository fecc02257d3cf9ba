# Pipit-DPD

Pipit-DPD is the Doherty drive splitter and split-table calibration block of a small-cell radio SoC. It takes
one complex sample per cycle at 122.88 MHz, looks up each path's gain and phase from its own 512-bin table
by the sample's envelope, and drives the main and peaking DACs. In the background it captures the
observation receiver's feedback, finds the loop delay by correlation over 16 lags and four fractional
phases, and updates both tables by LMS. The block is `pipit_dpd`, in IHP SG13G2, with nine 512x32 two-port
SRAMs.

![routed block](runs/routed.png)

The picture is the final database of run `final-2`: macros, standard cells and the routed clock nets.

## Targets and results

Figures are from run `final-2` (the routed block after both ECO rounds: commit 4f975c3 to GDS, 0bb0ec0 for the ECO) unless
another run is named. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| target | specification | measured | result |
|---|---|---|---|
| throughput | 1000 samples per 1000 cycles | 1000 (bench `test=workload`) | met |
| latency | at most 38 cycles | 29 (N = 10) | met |
| size | about 33,000 cells (bar 49,500) | 47,592 synthesized, 45,188 logic cells | met the bar, 37% over plan |
| outline at RTL freeze | 52% starting utilization, 1.6:1 core | die 2,480.64 x 1,561.14 um (core 2,460.48 x 1,538.46) | held as goals |
| mutants, all / control | 85% / 70% | 77% / 85% | all-module draw open |
| coverage, lines / branches | 90% | 100% / 99.4% | met |
| insertion delay | at most 2.7 ns each clock | clk_smp 2.65 slow, 1.31 fast; clk_obs 0.73, 0.32 | met |
| skew across clk_smp | at most 0.7 ns | 0.93 slow, 0.58 fast | missed at slow |
| skew under each gate | at most 0.5 ns | G_CAL 0.93 / 0.58, G_LOOKUP 0.55 / 0.31, G_MAIN 0.49 / 0.26, G_PEAK 0.42 / 0.22 (slow / fast) | G_CAL, G_LOOKUP missed |
| skew in clk_obs | at most 0.5 ns | 0.02 | met |
| gate arrivals | within 150 ps of the trunk plan | every gate within 70 ps at both corners | met |
| gated clk_smp flops | at least 85% | 93.6% (4,481 of 4,788) | met |
| setup, sign-off | no negative slack | -0.72 ns at slow (42 endpoints), `dac_valid` -0.066 ns | missed |
| hold, sign-off | no negative slack | -0.026 ns at fast (2 scan-data pins) | missed |
| static IR drop | at most 3% per rail | VDD 0.28%, VSS 0.14% (at 116.3 mW, typical) | met |
| DRC, LVS, antenna, routing | clean | clean | met |

The clock figures come from the project's own check (`make clocks`) on the sign-off run's extracted
parasitics. The block is **not signed off**. The whole `signoff run` on the final database ended in SIGNOFF
FAIL on slack, electrical and clocks; with each failing item entered in `signoff/pending`, a second whole run
on the same database ends in SIGNOFF OPEN (26 checks pass, record included). The misses, with their figures
and what limits them, are listed there and in runs/final-2.rst.

## RTL freeze

The RTL is frozen at commit `c08f7bc` (rtl/ and tb/ as of that commit). The die outline that the 52% starting
utilization and the 1.6:1 core give, 2,480.64 x 1,561.14 um, joined the targets at the freeze as goals in
`signoff/pipit_dpd.toml`. A later RTL change needs a reason from a report, a review or a failing test, and
CI runs coverage from the freeze on.

## Status

Closed:

- the interface specification, plan, design review and trunk plan (doc/), with measured arrivals
- the RTL at full size (`CORDIC_ITERATIONS` = 10), the reference model and the 12-run testbench
- constraints for the `func` and `shift` modes; the flow from synthesis through placement, clock tree,
  routing, fill and a two-round ECO on the routed block's own extraction, to GDS
- a whole sign-off run on the routed block in both modes at slow, typical and fast: lock, design, bench,
  coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
  power, ir, drc, lvs, corners, parasitics, constrained, exceptions, sdc and goals pass
- the project's own checks on the final database: four-state reset simulation, flat scan shift through
  every chain, clock-tree check at both corners (each seen to fail once on a bad input, doc/verification.rst)
- the hand-off views (`make views`): GDS, abstract LEF, Liberty at slow, typical and fast (each written with
  only its own corner loaded), netlists, SPEF and the SDC of both modes

Open (each in `signoff/pending`):

- setup at slow on 42 endpoints and `dac_valid`'s output budget; hold at fast on two scan-data pins; seven
  pins over slew or capacitance limits at slow; 20 clock pins over 150 ps of slew at typical
- skew across `clk_smp` and under G_CAL and G_LOOKUP, where the tree's nets cross the middle and trunk
  channels (runs/final-2.rst)
- 7 of 30 mutants of the all-module draw survive (77% against 85%); doc/verification.rst gives each reason
- the cell count is 37% over the planned 33,000. The locked planned size reads 66,000 cells, twice the
  specification's, so the configuration tightens the size bar to 1.5 x 33,000 with `size_ratio`

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level testbench, the model's vectors (tests/cases) and the four-state reset bench |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | OpenROAD-flow-scripts configuration, hook scripts, the ECO and the view targets |
| scripts/ | the project's own checks: placed design, four-state reset, scan shift, clock tree; IR feed points |
| signoff/ | sign-off configuration, the locked limits, the feed points and the pending list |
| doc/ | interface specification, plan, design review, verification, flow, trunk plan, integration notes |
| runs/ | the run table, a record of each run that decided something, and the sign-off figures |

## Tools

The project needs these tools as installed on the build machine: **`signoff`** (the sign-off command;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD, Yosys (with
read_slang) and KLayout, Verilator, Icarus Verilog, Python 3, and the ihp-sg13g2 kit at `$PDK_ROOT`. The
layout picture also needs `xvfb-run` (Debian package xvfb).

## Building

| command | what it does |
|---|---|
| `make bench` | lock, design and the testbench on the RTL |
| `make function` | the same with coverage and mutants |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scan` | flat scan shift simulation of a database (`SCAN_DB`) |
| `make flow-place` | synthesis through detailed placement (build/flow) |
| `make flow-eco` | the whole flow to GDS, with both ECO rounds (`results/.../eco2`, what sign-off reads) |
| `make clocks` | the project's clock-tree check of the final database at both corners |
| `make views` | the hand-off views into build/views |
| `make signoff` | from a clean checkout: `flow-eco`, `views`, `signoff run`, and the four-state, scan and clock checks |
| `make picture` | the layout picture in runs/ |
| `make flow-check` | the placed-design check |
| `make early` | `signoff run --early` on the placed database |
| `make cases` | regenerate tests/cases from the model |
| `make ci` | what CI runs |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, the four-state
simulation, the flow through global placement with the placed-design check, the scan shift simulation, and
`signoff run --early` on the placed database. `make signoff` takes about two hours on 8 cores and is not
part of CI.
