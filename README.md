# Pipit-DPD

Pipit-DPD is the Doherty drive splitter and split-table calibration block of a small-cell radio SoC. It takes
one complex sample per cycle at 122.88 MHz, looks up each path's gain and phase from its own 512-bin table
by the sample's envelope, and drives the main and peaking DACs. In the background it captures the
observation receiver's feedback, finds the loop delay by correlation over 16 lags and four fractional
phases, and updates both tables by LMS. The block is `pipit_dpd`, in IHP SG13G2, with nine 512x32 two-port
SRAMs, and the chip places it twice, once per transmit chain.

![routed block](runs/routed.png)

The picture is the final database of run `release-1`: macros, standard cells and the routed clock nets.

## Targets and results

Figures are from run `release-1`, one `make signoff` from a clean checkout of commit 6930f6e (sign-off run again at 555e2a2 on the same database, once the Liberty views were committed), unless another
run is named. Slow is 1.08 V and 125 C, typical 1.2 V and 25 C, fast 1.32 V and -40 C.

| target | specification | measured | result |
|---|---|---|---|
| throughput | 1000 samples per 1000 cycles | 1000 (bench `test=workload`) | met |
| latency | at most 38 cycles | 29 (N = 10) | met |
| size | about 33,000 cells; bar 49,500 | 47,614 synthesized (45,235 logic cells by unit in the plan) | met the bar; the plan gives the synthesized size by unit |
| outline | die 2,480.64 x 1,561.14 um | 3,872,630 um2 (core 2,460.48 x 1,538.46) | met |
| mutants, all / control | 85% / 70% | 77% / 85% | all-module draw open |
| coverage, lines / branches | 90% | 100% / 99.4% | met |
| setup, sign-off | no negative slack | +0.141 ns at slow | met |
| port budgets | every input and output | met, `dac_valid` included | met |
| hold, sign-off | no negative slack | -0.005 ns at fast, one scan-data pin | missed |
| slew, capacitance, fanout | kit limits | no pin over at any corner | met |
| clock slew, sign-off | 150 ps at typical | 12 of 4,848 pins over (168.6 ps) | missed |
| insertion delay | at most 2.7 ns each clock | clk_smp 2.655 slow, 1.225 fast; clk_obs 0.690, 0.304 | met |
| skew across clk_smp | at most 0.7 ns | 0.764 slow, 0.378 fast | missed at slow |
| skew under each gate | at most 0.5 ns | G_CAL 0.575, G_LOOKUP 0.351, G_MAIN 0.459, G_PEAK 0.516 at slow; all under 0.3 fast | G_CAL, G_PEAK missed at slow |
| skew in clk_obs | at most 0.5 ns | 0.009 | met |
| gate arrivals | within 150 ps of the trunk plan | +0.015 to +0.084 ns slow, -0.003 to +0.043 fast | met |
| gated clk_smp flops | at least 85% | 93.6% (4,482 of 4,789) | met |
| static IR drop | at most 3% per rail | VDD 0.19%, VSS 0.15% (at 117.5 mW, typical) | met |
| power | reported | 117.5 mW at typical (bench `test=workload` activity; estimate, typical SRAM model) | - |
| DRC, LVS, antenna, routing | clean | clean | met |

The clock figures come from the project's own check (`make clocks`) on the sign-off run's extracted
parasitics. The block is **not signed off**: the whole `signoff run` on the final database ends in
**SIGNOFF OPEN** (26 checks pass; open: mutants, slack, clocks), each open item under its row in
`signoff/pending` with its figure, cause and attempts, and `make clocks` fails on three skew figures at
slow. The four-state, gate and scan checks pass on the same database. runs/release-1.rst has the record.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (911be34), whose sign-off record is run release-1. It contains:

- the RTL (`CORDIC_ITERATIONS` = 10), the reference model, the 12-run testbench and the project's own
  checks (four-state reset, regional gates, scan shift, clock tree, placed design, LEF outline)
- constraints for the `func` and `shift` modes, and the flow from synthesis to GDS with its two-round ECO,
  rebuilt by `make signoff` from a clean checkout
- the hand-off views from `make views`: GDS, abstract LEF, Liberty at slow, typical and fast (also kept in
  views/, which sign-off compares with a fresh build), netlists with and without supplies, SPEF per corner,
  and a standalone SDC for each mode
- doc/: interface specification, plan, design review, verification, flow, trunk plan and integration notes

Not signed off in 1.0 (each in `signoff/pending`, after three attempts):

- hold at fast: -0.005 ns on one scan-data pin of the vectoring CORDIC
- clock slew at typical: 12 of 4,848 clock pins at up to 168.6 ps against 150 ps, all on one branch of
  G_LOOKUP whose registers straddle the inner macro rows
- skew at slow: 0.764 ns across `clk_smp` (0.7), 0.575 ns under G_CAL and 0.516 ns under G_PEAK (0.5);
  the fast corner meets every clock limit
- mutants: 23 of 30 of the all-module draw (77% against 85%); the gate mutants that the port-level bench
  cannot see are caught by `make gates` (doc/verification.rst)

The next step that the records support is a cut of the clock parts that never straddles a macro row, so
that no leaf net crosses a macro and the ECO has no slow leaf nets to buffer (runs/release-1.rst).

## RTL freeze

The RTL was frozen at commit `c08f7bc`. One change followed, with the output-budget report of run final-2
as its reason: each drive's DAC outputs now come from a port register of their own (`pipit_drive_port`,
commit db24ede), so that `dac_valid`'s flop drives only its pin. The sample path's latency is unchanged
(29 cycles) and the model needed no change. The testbench's reset test gained a reset held through a
receive slot, and the specification gained each regional gate's closing cycles, checked by `make gates`. The die outline that the 52% starting
utilization and the 1.6:1 core give, 2,480.64 x 1,561.14 um, is a goal in the locked limits
(`die_area_um2`) and in `signoff/pipit_dpd.toml`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level testbench, the model's vectors (tests/cases), the four-state reset and gate benches |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | OpenROAD-flow-scripts configuration, hook scripts, clock trunk and balance, the ECO and the view targets |
| scripts/ | the project's own checks: placed design, four-state reset, gates, scan shift, clock tree, LEF outline; IR feed points |
| signoff/ | sign-off configuration, the locked limits, the feed points and the pending list |
| views/ | the committed Liberty views |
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
| `make gates` | the regional gates against their closing rule, RTL in Icarus |
| `make scan` | flat scan shift simulation of a database (`SCAN_DB`) |
| `make flow-place` | synthesis through detailed placement (build/flow) |
| `make flow-eco` | the whole flow to GDS, with both ECO rounds (`results/.../eco2`, what sign-off reads) |
| `make clocks` | the project's clock-tree check of the final database at both corners |
| `make views` | the hand-off views into build/views, with the LEF outline check |
| `make views-commit` | copy the Liberty views into views/ |
| `make signoff` | from a clean checkout: `flow-eco`, `views`, `signoff run --record`, and the four-state, gate, scan and clock checks |
| `make picture` | the layout picture in runs/ |
| `make flow-check` | the placed-design check |
| `make early` | `signoff run --early` on the placed database |
| `make cases` | regenerate tests/cases from the model |
| `make ci` | what CI runs |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, the four-state and
gate simulations, the flow through global placement with the placed-design check, the scan shift
simulation, and `signoff run --early` on the placed database. `make signoff` takes about two hours on 8
cores and is not part of CI.
