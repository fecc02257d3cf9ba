# Pipit-DPD

Pipit-DPD is the Doherty drive splitter and split-table calibration block of a small-cell radio SoC. It takes
one complex sample per cycle at 122.88 MHz, looks up each path's gain and phase from its own 512-bin table
by the sample's envelope, and drives the main and peaking DACs. In the background it captures the
observation receiver's feedback, finds the loop delay by correlation over 16 lags and four fractional
phases, and updates both tables by LMS. The block is `pipit_dpd`, in IHP SG13G2, with nine 512x32 two-port
SRAMs, and the chip places it twice, once per transmit chain.

![routed block](runs/routed.png)

The picture is the final database of run `release-2`: macros, standard cells and the routed clock nets.

## Targets and results

Figures are from run `release-2`, one `make signoff` from a clean checkout of commit 9196823 (sign-off run
again at cdc90b2 on the same database, once its Liberty views were committed), unless another run is
named. Slow is 1.08 V and 125 C, typical 1.2 V and 25 C, fast 1.32 V and -40 C.

| target | specification | measured | result |
|---|---|---|---|
| throughput | 1000 samples per 1000 cycles | 1000 (bench `test=workload`) | met |
| latency | at most 38 cycles | 29 (N = 10) | met |
| size | about 33,000 cells; bar 49,500 | 47,614 synthesized | met the bar; the plan gives the synthesized size by unit |
| outline | die 2,480.64 x 1,561.14 um | 3,872,630 um2 (core 2,460.48 x 1,538.46) | met |
| mutants, all / control | 85% / 70% | 80% / 85% (24 of 30, 17 of 20; run function-2) | all-module draw open |
| coverage, lines / branches | 90% | 100% / 99.7% (run function-2) | met |
| setup, sign-off | no negative slack | +0.179 ns at slow (`dac_main_i[11]`) | met |
| port budgets | every input and output | met, `dac_valid` included | met |
| hold, sign-off | no negative slack | +0.081 ns at fast in func, +0.027 ns at fast in shift (`dac_valid`) | met |
| slew, capacitance, fanout | kit limits | no pin over at any corner | met |
| clock slew, sign-off | 150 ps at typical | no clock pin over | met |
| insertion delay | at most 2.7 ns each clock | clk_smp 2.363 slow, 1.066 fast; clk_obs 0.695, 0.308 | met |
| skew across clk_smp | at most 0.7 ns | 0.550 slow, 0.247 fast | met |
| skew under each gate | at most 0.5 ns | G_CAL 0.234, G_LOOKUP 0.222, G_MAIN 0.367, G_PEAK 0.348 at slow; all under 0.2 fast | met |
| skew in clk_obs | at most 0.5 ns | 0.012 slow, 0.011 fast | met |
| gate arrivals | within 150 ps of the trunk plan | +0.029 to +0.116 ns slow, +0.005 to +0.063 ns fast | met |
| gated clk_smp flops | at least 85% | 93.6% (4,482 of 4,789) | met |
| static IR drop | at most 3% per rail | VDD 0.11% (1.31 mV), VSS 0.10% (1.18 mV), at 107.1 mW, typical | met |
| power | reported | 107.1 mW at typical (bench `test=workload` activity; estimate, typical SRAM model) | - |
| DRC, LVS, antenna, routing | clean | clean | met |

The clock figures come from the project's own check (`make clocks`) on the sign-off run's extracted
parasitics. The whole `signoff run` on the final database ends in **SIGNOFF OPEN**: 29 checks pass
and the one open item is the mutant draw, under its row in `signoff/pending` with its figure, cause and
its attempts (four since the test below). The block is therefore not signed off. `make clocks`, `make scan`, `make fourstate` and
`make gates` pass on the same database. runs/release-2.rst has the record.

After the release the bench gained a test of the test-mode reset (commit 6cc0e2c): with `scan_mode` at 1
a reset pulse between two clock edges clears the block at once, and the bench checks every port after it.
It catches one more mutant, 24 of 30 (run function-2: the function checks in a fresh clone, and a whole
sign-off run of release-2's database at that commit); the draw stays open. runs/function-2.rst has the
record.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its layout and views were built by `make signoff` from a clean
checkout of 9196823, and its sign-off ran at cdc90b2 (run release-2); the commits after cdc90b2 up to the tag
change only records and documents. Against release 1.0 it brings:

- a clock tree cut by placement band: each gate's registers are cut first by the floorplan's bands
  between macro rows and channels and then by halves, so that no part's box holds a macro; each part has
  its own tree from a feed at its centre, each macro a buffer at its clock pins, and the DAC output flops
  a spur of their own; the clock-tree stage prints each part and fails if a leaf net spans a macro
- a skew window in the trunk plan, judged at global routing before any detailed route
- an ECO that changes data nets only and fails if a round would change a clock net
- a bench that checks the cycles it used to leave open: reset entry and release, the drive while
  `dac_valid` is low, results read during a calibration (doc/verification.rst, Unchecked cycles)
- the hand-off views of the new layout, with the Liberty views kept in views/

Met in 1.1 that 1.0 missed: hold at fast, clock slew at typical, skew across `clk_smp` and under G_CAL
and G_PEAK at slow. Still open: the mutant draw, 23 of 30 of the all-module draw (77% against 85%), in
`signoff/pending` after three attempts; no input sequence that the specification allows was found in
which a survivor changes a port, and `make gates` catches the three gate mutants among them (doc/verification.rst,
Mutants).

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (911be34), whose sign-off record is run release-1, and it stays
buildable from its tag. It ended in SIGNOFF OPEN on hold at fast (-0.005 ns on one scan-data pin), clock
slew at typical (12 of 4,848 pins at up to 168.6 ps), skew at slow (0.764 ns across `clk_smp`, 0.575 ns
under G_CAL and 0.516 ns under G_PEAK) and the mutant draw (23 of 30); runs/release-1.rst has the record.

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
simulation, and `signoff run --early` on the placed database. `make signoff` takes about 3 h 50 min on 8
threads (run release-2: 2 h 50 min to the views, 57 min for sign-off and the project's checks) and is not
part of CI.
