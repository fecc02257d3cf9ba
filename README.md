# Pipit-DPD

Pipit-DPD is the Doherty drive splitter and split-table calibration block of a small-cell radio SoC. It takes
one complex sample per cycle at 122.88 MHz, looks up each path's gain and phase from its own 512-bin table
by the sample's envelope, and drives the main and peaking DACs. In the background it captures the
observation receiver's feedback, finds the loop delay by correlation over 16 lags and four fractional
phases, and updates both tables by LMS. The block is `pipit_dpd`, in IHP SG13G2, with nine 512x32 two-port
SRAMs, and the chip places it twice, once per transmit chain. Register `DAC_LANES` (since release 1.2)
exchanges the I and Q words of either drive at the DAC ports, so that each instance matches the lane order
of its DACs.

![routed block](runs/routed.png)

The picture is the final database of release 1.3.1 (run `release-1.3.1`): macros, standard cells and the
routed clock nets.

## Release 1.3.1

Release 1.3.1 changes the layout alone. The abstract LEF carries no antenna values, so a chip's router and
antenna check see no gate behind the block's input pins, and the chip's wires to them would charge those
gates unseen. The flow now puts an antenna diode (`sg13g2_antennanp`) on each of the 86 input ports' nets
at its pin before global routing (`flow/port_diodes.tcl`; integration notes, Antennas at the pins). The
RTL, function, pins, outline, port budgets and scan chains are release 1.3's; the layout is placed and
routed again and every view is new: in the slow Liberty view the functional input pins' capacitance
changes by -2 to +9 fF, and `scan_en`, `scan_mode` and `scan_in[2]` by +44, +36 and -47 fF.

Figures are from run `release-1.3.1`: one `make signoff` from a clean checkout of d369df6 (8 threads,
2 h 12 min), whose sign-off failed only `rebuilt` against release 1.3's committed Liberty views, then
`make views-commit` (90967c9) and a second whole `signoff run --record` on the same database;
runs/release-1.3.1.rst has the record. Slow is 1.08 V and 125 C, typical 1.2 V and 25 C, fast 1.32 V and
-40 C.

| target | specification | measured | result |
|---|---|---|---|
| function | the interface specification, with `DAC_LANES` | bench 16 of 16; carrier search also at N = 14 | met |
| throughput, latency | 1000 samples per 1000 cycles; at most 38 cycles | 1000; 29 (N = 10) | met |
| calibration time | idle at most 33,000 cycles after the acknowledge arrives, at most C + 34,000 after `CAL_START` while `clk_obs` runs | C + 33,402 at most in the bench | met |
| size | about 33,000 cells; bar 49,500 | 46,556 cells, buffers and ties aside (49,129 with them) | met the bar |
| outline | die 2,480.64 x 1,561.14 um | 3,872,630 um2 (core 2,460.48 x 1,538.46) | met |
| mutants, all / control | 85% / 70% | 80% / 85% (24 of 30, 17 of 20) | all-module draw open |
| coverage, lines / branches | 90% | 100% (922 of 922) / 99.7% (329 of 330) | met |
| setup, sign-off | no negative slack | +0.084 ns at slow (`dac_peak_q[4]`) | met |
| port budgets | every input and output | met, `dac_valid` included | met |
| hold, sign-off | no negative slack | +0.101 ns at fast in func, +0.038 ns at fast in shift (`dac_main_i[14]`) | met |
| slew, capacitance, fanout; clock slew | kit limits; 150 ps at typical | no pin over at any corner; no clock pin over | met |
| insertion delay | at most 2.7 ns each clock | clk_smp 2.359 slow, 1.060 fast; clk_obs 0.701, 0.309 | met |
| skew across clk_smp / under each gate / clk_obs, over register clock pins | 0.7 / 0.5 / 0.5 ns | 0.548 / G_CAL 0.226, G_LOOKUP 0.248, G_MAIN 0.410, G_PEAK 0.439 / 0.014 at slow; 0.249 / at most 0.228 / 0.014 at fast | met |
| gate arrivals, gated share | within 150 ps of the trunk plan; 85% | +0.030 to +0.100 ns slow, +0.005 to +0.052 ns fast; 93.7% (4,604 of 4,913) | met |
| static IR drop, power | at most 3% per rail; reported | VDD 0.13% (1.55 mV), VSS 0.12% (1.42 mV); 108.8 mW at typical (bench `test=workload` activity; estimate, typical SRAM model) | met |
| DRC, LVS, antenna, routing | clean | clean; an antenna diode at each of the 86 input pins | met |
| test-mode reset pulse | a minimum length in the specification | at least 1 ns (0.82 ns needed at `rst_smp_n`, 0.55 ns at `rst_obs_n`, `make reset-pulse`) | stated |

The second whole `signoff run` on the final database ends in **SIGNOFF OPEN**: 29 checks pass, and the
one open item is the mutant draw, 24 of 30 against a bar of 26, under its row in `signoff/pending` with
its figure, the reason for each survivor and its five attempts. The block is therefore not signed off.
`make bench-n14`, `make fourstate`, `make gates`, `make scan` and `make clocks` pass on the same
database and extraction.

## Release 1.3

Release 1.3 mends two calibration faults that put wrong values into the tables for legal inputs, and
times the reset's clear at the table macros' pins, which nothing timed before:

- the delay search ranks its 64 pairs by the exact `re^2 + im^2`, which does not depend on the
  correlation's angle; with `|re| + |im|` a signal away from DC made a neighbouring lag or phase win, and
  `CAL_PEAK` is now `min(magnitude >> 48, 0xFFFF)` (interface specification, Delay search)
- the table update saturates the feedback's index as the record's is saturated, so that a loop that is
  already right takes no step for inputs above magnitude 32,768 (Table update)
- the flops that drive the table macros' pins clear synchronously from the reset synchronizer in
  functional mode, an ordinary path that sign-off times for setup and hold, so a host write taken at the
  first edge after `rst_smp_n` falls lands in all three copies (Resets)

The RTL holds the lane exchange itself, and the layout is one place and route from it: the flow, its three
ECO rounds, the hand-off views and sign-off, with no ECO on an earlier database. The outline is the one
frozen with the RTL. Its run `release-1.3` (make's flow, views, `signoff run --record` and the project's
checks in the working build folder, 8 threads, flow at c36c51c, views committed at d992a54; runs/release-1.3.rst)
ended in SIGNOFF OPEN with 29 passed and the mutant draw open, setup +0.091 ns at slow and hold +0.099 /
+0.032 ns at fast in func / shift. Run `release-1.3-clean` repeated it by one `make signoff` from a clean
checkout of 54f9abc: every sign-off figure the same, and the same DEF (runs/release-1.3-clean.rst). The
flow needed a third ECO round and a shift-mode hold step at the DAC ports in its ECO rounds; the record
gives the two sign-offs that found them.

The testbench gained three tests, each seen to fail on the RTL before the fixes (commit 927635e) and to
pass on release 1.3 (doc/verification.rst): a carrier search (`test=cal_lag15`, four calibrations on noise
at 0.1 of the sample rate, and the same at N = 14 by `make bench-n14`), a table-top test (`test=cal_lag0`,
a perfect loop with inputs up to magnitude 36,000) and a host write at the reset's fall
(`test=reset_smp`).

## Earlier releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.3 | d87ba1a | calibration fixes, one layout from the RTL with three ECO rounds | SIGNOFF OPEN, 29 passed; open: mutants (24 of 30), run release-1.3 |
| 1.2.1 | 324cb11 | release 1.2's lane-exchange ECO on release 1.1's database, routing only the nets that it changes | SIGNOFF OPEN, 29 passed; open: mutants and the ECO's goal nets_rerouted (638 against 600), run release-1.2.1 |
| 1.2 | c1eb341 | the same ECO, routing every net again | SIGNOFF OPEN, 29 passed; open: mutants and nets_rerouted (11,003), run lane-swap-2 |
| 1.1 | 4cfc70b | clock tree cut by placement band, ECO rounds that keep the clock nets | SIGNOFF OPEN, 29 passed; open: mutants (24 of 30), run release-2 |
| 1.0 | 911be34 | first signed-off layout | SIGNOFF OPEN on hold at fast, clock slew, skew and mutants, run release-1 |

The lane-exchange ECO (`eco/lane_swap/`, `flow/lane_swap.mk`, `flow/eco_functional.tcl`,
`flow/eco_route.py`, `flow/eco_cones.py`, `flow/eco_wires.py`, `scripts/eco_copy.sh` and
`signoff/pipit_dpd_lane_swap.toml`) patches release 1.1's RTL and routes on release 1.1's database, so its
targets (`make flow-lane-swap`, `make lane-swap-*`) run at commit 324cb11. They stay in the tree outside
`make signoff` and CI. Earlier releases' Liberty views are in the history at 324cb11 (views/ and
views/release-1.1).

## RTL freeze

The RTL was frozen at commit `c08f7bc`. One change followed, with the output-budget report of run final-2
as its reason: each drive's DAC outputs now come from a port register of their own (`pipit_drive_port`,
commit db24ede), so that `dac_valid`'s flop drives only its pin. The sample path's latency is unchanged
(29 cycles) and the model needed no change. The testbench's reset test gained a reset held through a
receive slot, and the specification gained each regional gate's closing cycles, checked by `make gates`. The die outline that the 52% starting
utilization and the 1.6:1 core give, 2,480.64 x 1,561.14 um, is a goal in the locked limits
(`die_area_um2`) and in `signoff/pipit_dpd.toml`, and the floorplan holds it. Release 1.2 added the lane
exchange and release 1.3 the calibration fixes above, each changing the RTL after the freeze.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level testbench, the model's vectors (tests/cases), the four-state reset and gate benches |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | OpenROAD-flow-scripts configuration, hook scripts, clock trunk and balance, the ECO rounds, the view targets and reports; release 1.2's functional ECO with its scratch route and wire check (run at 324cb11) |
| scripts/ | the project's own checks: placed design, four-state reset, gates, scan shift, clock tree, LEF outline, the bench at N = 14; IR feed points |
| signoff/ | sign-off configuration, the locked limits, the feed points and the pending list |
| eco/lane_swap/ | release 1.2's patches to release 1.1's RTL, model and bench, and broken copies that its checks fail on (run at 324cb11) |
| views/ | the committed Liberty views of release 1.3.1 |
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
| `make bench-n14` | the testbench's carrier search with the design at N = 14 (Verilator) |
| `make fourstate` | four-state reset simulation in Icarus |
| `make gates` | the regional gates against their closing rule, RTL in Icarus |
| `make scan` | flat scan shift simulation of a database (`SCAN_DB`) |
| `make flow-place` | synthesis through detailed placement (build/flow) |
| `make flow-eco` | the whole flow to GDS, with its three ECO rounds (`results/.../eco3`, what sign-off reads) |
| `make clocks` | the project's clock-tree check of the final database at both corners |
| `make reset-pulse` | the test-mode reset's shortest low time at each reset port, a report on sign-off's slow extraction |
| `make views` | the hand-off views into build/views, with the LEF outline check |
| `make views-commit` | copy the Liberty views into views/ |
| `make signoff` | from a clean checkout: `flow-eco`, the views, `signoff run --record`, and `bench-n14`, `fourstate`, `gates`, `scan`, `clocks` and `reset-pulse` on the final database |
| `make picture` | the layout picture in runs/routed.png (needs xvfb-run) |
| `make flow-check` | the placed-design check |
| `make early` | `signoff run --early` on the placed database |
| `make cases` | regenerate tests/cases from the model |
| `make ci` | what CI runs |
| `make lane-swap-*`, `make flow-lane-swap` | release 1.2's ECO, at commit 324cb11 only |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, the bench at
N = 14, the four-state and gate simulations, the flow through global placement with the placed-design
check, the scan shift simulation, and `signoff run --early` on the placed database. It took 12 min 35 s in
a clean clone of 54f9abc with an empty HOME. `make signoff` took 2 h 06 min from a clean checkout of
54f9abc on 8 threads (run release-1.3-clean): 36 min to the routed database, 22, 20 and 14 min for the
three ECO rounds, 3 min for the views, 28 min for sign-off and 3 min for the checks. It is not part of
CI.
