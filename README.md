# Pipit-DPD

Pipit-DPD is the Doherty drive splitter and split-table calibration block of a small-cell radio SoC. It takes
one complex sample per cycle at 122.88 MHz, looks up each path's gain and phase from its own 512-bin table
by the sample's envelope, and drives the main and peaking DACs. In the background it captures the
observation receiver's feedback, finds the loop delay by correlation over 16 lags and four fractional
phases, and updates both tables by LMS. The block is `pipit_dpd`, in IHP SG13G2, with nine 512x32 two-port
SRAMs, and the chip places it twice, once per transmit chain. Release 1.2 adds register `DAC_LANES`, which
exchanges the I and Q words of either drive at the DAC ports, so that each instance matches the lane order
of its DACs. Release 1.2.1 is the same change with a route that holds every wire of release 1.1 that the
change does not touch.

![routed block](runs/lane_swap.png)

The picture is the final database of release 1.2.1 (run `lane-swap-3`): macros, standard cells, the routed
clock nets, and the cells that the lane-exchange ECO added (green, in the configuration's rows on the left
and at the DAC output registers on the east edge).

## Release 1.2.1

Release 1.2.1 is release 1.2's lane-exchange ECO with a route that holds every wire that the patch does not
change (doc/flow.rst, Release 1.2, The route): each round of the ECO is written as DEF and routed in a
scratch OpenROAD session in which every other net is a special net with fixed special wires, and the routed
wires are replayed onto the ECO's database. The patch, its cells and their places, the function and release
1.1's database are those of release 1.2. Figures are from run `lane-swap-3` at 38c3590 (ECO, views committed
at 0a170c6, sign-off and project checks in the working build folder), and run `release-1.2.1`, one `make
signoff` from a clean checkout of f408aa7 with an empty build folder and 8 threads, in 161 minutes with exit 0, which gave every figure of lane-swap-3 again and Liberty views byte for byte the committed ones
(runs/lane-swap-3.rst). Slow is 1.08 V and 125 C, typical 1.2 V and 25 C, fast 1.32 V and -40 C.

| target | specification | measured | result |
|---|---|---|---|
| function | `DAC_LANES` as the interface specification gives it; both bits at 0 behave as release 1.1 | bench 16 of 16 on the patched copy | met |
| throughput, latency | 1000 samples per 1000 cycles; 29 cycles, unchanged | 1000; 29 | met |
| size | bar 49,500 | 47,818 synthesized (patched RTL) | met |
| mutants, all / control | 85% / 70% | 80% / 85% (24 of 30, 17 of 20) | all-module draw open |
| coverage, lines / branches | 90% | 100% / 99.7% | met |
| setup, sign-off | no negative slack | +0.164 ns at slow (`dac_main_i[11]`; release 1.1 +0.179) | met |
| hold, sign-off | no negative slack | +0.081 ns at fast in func, +0.027 ns at fast in shift (`dac_valid`) | met |
| slew, capacitance, fanout; clock slew | kit limits; 150 ps at typical | no pin over; 31.8 ps | met |
| insertion delay | at most 2.7 ns each clock | clk_smp 2.363 slow, 1.066 fast; clk_obs 0.695, 0.308 | met |
| skew across clk_smp / under each gate / clk_obs, over register clock pins | 0.7 / 0.5 / 0.5 ns | 0.550 / G_CAL 0.235, G_LOOKUP 0.222, G_MAIN 0.367, G_PEAK 0.348 / 0.012 at slow; with the macro clock pins, planned 0.6 ns early: 0.833 across clk_smp, 0.833 under G_CAL, 0.757 under G_LOOKUP | met |
| gate arrivals, gated share | within 150 ps of the plan; 85% | +0.029 to +0.116 ns slow; 93.6% (4,482 of 4,791) | met |
| static IR drop, power | at most 3% per rail; reported | VDD 0.11%, VSS 0.10%; 107.24 mW at typical (estimate) | met |
| DRC, LVS, antenna, routing | clean | clean | met |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed exceptions | 0 changes each | met |
| cells added / removed (goals from the patch) | at most 370 / 127 | 347 / 43 | met |
| nets rerouted (goal from the patch) | at most 600 | 638 (595 with new wires, 43 removed); release 1.2: 11,003 | open |

The whole `signoff run` of `pipit_dpd_lane_swap` in run release-1.2.1 ends in **SIGNOFF OPEN**: 29 checks pass, and two items
are open under their rows in `signoff/pending`: the mutant draw, as in release 1.1 (the patched bench
catches both mutants that the draw takes in the changed RTL), and the goal `nets_rerouted`, 638 against
600. Release 1.2.1 is therefore not signed off. The ECO routed 599 nets: the 495 whose pins the patch
changed and 104 held nets that it released after the router left faults against them at the pins of new
cells, which sit in former fill sites under held Metal2 wires. Every other net, 53,560 of them with every
unchanged clock net, holds release 1.1's wire exactly (`flow/eco_wires.py`, run by `make flow-lane-swap`).
The ECO keeps this route, which signs off clean with the fewest nets rerouted of the four attempts that
the pending row lists.

The clock, scan and reset figures come from `make lane-swap-checks` on the ECO database and the sign-off
run's extraction, all PASS: `make clocks` (table above; every figure is release 1.1's, within 1 ps),
`make scan` (chain 2 holds the two new flops, 686), `make fourstate` and `make gates` on the patched copy.
The skew targets are taken over register clock pins: the macro clock pins are planned about 0.6 ns ahead
of the registers, which covers the macros' input hold and shortens their 7.0 ns read (doc/trunk_plan.rst,
Skew window and Macro clocks). Every macro clock pin arrives within 1 ps of the trunk plan's table.

Release 1.2.1 against release 1.2 (commit c1eb341): the same function, registers, cells and places; 595
nets with new wires in place of 11,003, with release 1.1's clock routes kept; four antenna diodes beside
the loads of two rerouted start nets; new hand-off Liberty views in views/; the LEF is unchanged and the
SDC views differ from release 1.1's only in their reference register (doc/integration.rst, Hand-off
views). The ECO takes 33 minutes at 8 threads, 27 of them in its scratch routes.

## Release 1.2

Release 1.2 is commit c1eb341: the same patch, with an ECO that routed every net again (11,003 nets with
new wires) because OpenROAD's detailed router, in the ECO's own session, did not hand back the clock routes
that it read. Run `lane-swap-2` built it from a clean checkout of 646007b and signed it off at bee78e9:
SIGNOFF OPEN, 29 passed, open: mutants (24 of 30) and nets_rerouted (11,003 against 600); setup +0.166 ns
at slow, hold +0.027 ns at fast in shift, 107.25 mW, skew 0.549 ns across `clk_smp`; DRC, LVS, antenna
and routing clean (runs/lane-swap-2.rst). Its Liberty views are in the history at bee78e9.

## Release 1.1

Figures are from run `release-2`, one `make signoff` from a clean checkout of commit 9196823 (sign-off run
again at cdc90b2 on the same database, once its Liberty views were committed), unless another run is
named. Run `lane-swap-2` built the database again from a clean checkout of 646007b: its Liberty views
were byte for byte the committed ones of release 1.1, and its sign-off and the project's four checks gave
the same figures.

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


Release 1.1 is commit 4cfc70b (tagged `v1.1` where it was made; the landed history carries no tags). Its
layout and views were built by `make signoff` from a clean checkout of 9196823, and its sign-off ran at
cdc90b2 (run release-2); the commits after cdc90b2 up to 4cfc70b change only records and documents. Its
Liberty views are kept in views/release-1.1, and `signoff/pipit_dpd.toml` still signs off its database.
Against release 1.0 it brings:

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

Release 1.0 is commit 911be34 (tagged `v1.0` where it was made), whose sign-off record is run release-1,
and it stays buildable from that commit. It ended in SIGNOFF OPEN on hold at fast (-0.005 ns on one scan-data pin), clock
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
| flow/ | OpenROAD-flow-scripts configuration, hook scripts, clock trunk and balance, the ECOs with the functional ECO's scratch route and wire check, and the view targets |
| scripts/ | the project's own checks: placed design, four-state reset, gates, scan shift, clock tree, LEF outline; IR feed points |
| signoff/ | sign-off configuration, the locked limits, the feed points and the pending list |
| eco/lane_swap/ | release 1.2's (and 1.2.1's) patches to the RTL, the model and the bench, and broken copies that the new checks fail on |
| views/ | the committed Liberty views: release 1.2.1's, and release 1.1's in views/release-1.1 |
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
| `make views-commit` | copy release 1.1's Liberty views into views/release-1.1 |
| `make lane-swap-bench`, `make lane-swap-function` | the function checks on the patched copy of release 1.2 (build/lane_swap/src) |
| `make flow-lane-swap` | release 1.2: synthesis of the patched RTL, the patch, the ECO on `eco2`'s database (`results/.../lane_swap`) |
| `make lane-swap-views`, `make lane-swap-views-commit` | release 1.2's hand-off views into build/views/lane_swap, and its Liberty views into views/ |
| `make lane-swap-signoff`, `make lane-swap-checks` | the whole `signoff run` of the ECO database, and the four-state, gate, scan and clock checks on it |
| `make signoff` | from a clean checkout: `flow-eco`; release 1.1's views, `signoff run --record` and the four project checks beside `flow-lane-swap`; then release 1.2's views, sign-off and checks |
| `make picture`, `make lane-swap-picture` | the layout picture of release 1.1 or 1.2 in runs/ |
| `make flow-check` | the placed-design check |
| `make early` | `signoff run --early` on the placed database |
| `make cases` | regenerate tests/cases from the model |
| `make ci` | what CI runs |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, lock, design and
bench on the patched copy of release 1.2, the four-state and gate simulations, the flow through global placement with the placed-design check, the scan shift
simulation, and `signoff run --early` on the placed database. `make signoff` took about 2 h 25 min on 8 threads in run lane-swap-2 (release 1.1's flow 80 min; its sign-off and checks beside the ECO, 30 min; the ECO's views, sign-off and checks, 35 min) and is not
part of CI.
