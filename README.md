# Pipit-DPD

Pipit-DPD is the Doherty drive splitter and split-table calibration block of a small-cell radio SoC. It takes
one complex sample per cycle at 122.88 MHz, looks up each path's gain and phase from its own 512-bin table
by the sample's envelope, and drives the main and peaking DACs. In the background it captures the
observation receiver's feedback, finds the loop delay by correlation over 16 lags and four fractional
phases, and updates both tables by LMS. The block is `pipit_dpd`, in IHP SG13G2, with nine 512x32 two-port
SRAMs.

![placed block](runs/placed.png)

The picture is the placed database of run `placement-1` (macros, TopMetal1 supply straps, cells).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1000 samples per 1000 cycles | 1000 | bench `test=workload`, see runs/ |
| latency | at most 38 cycles | 29 (N = 10) | bench `test=workload` |
| size | about 33,000 cells | 45,217 (buffers left out) | `synthesis-1` |
| placed setup slack, slow corner | no worse than -0.41 ns | see runs/placement-1.rst | `placement-1` |
| mutants, all / control | 85% / 70% | 77% / 85% | `function-1` |
| coverage, lines and branches | 90% | pass | `function-1` |
| insertion delay, slow corner | at most 2.7 ns each clock | clk_smp 2.01, clk_obs 0.71 (global route) | `cts-1` |
| skew | 0.7 ns across clk_smp, 0.5 ns under each gate and in clk_obs | 0.82 across clk_smp, G_CAL 0.53, others 0.15 to 0.29 | `cts-1` |
| gate arrivals | within 150 ps of plan | all early by 0.20 to 0.52 ns | `cts-1` |
| gated clk_smp flops | at least 85% | 93.6% | `cts-1` |
| IR drop, DRC, LVS, sign-off timing | as specified | not run yet | |

The block is **not signed off**. The design is placed and has a first clock tree through global route;
closing the tree, detailed routing, GDS and the full sign-off run are the next work. The clock figures
come from the project's own OpenROAD reports. Open items stand in `signoff/pending`.

## Status

Closed:

- the interface specification, plan and design review (doc/)
- the RTL at full size, with `CORDIC_ITERATIONS` = 10 chosen from the first synthesis
- the reference model and the self-checking testbench (12 runs, about 40 s with the build)
- constraints for the `func` and `shift` modes, the flow through detailed placement with the designed
  floorplan, pins, grid and placement-ordered scan chains, and the placed-design check
- the four-state reset simulation (Icarus) and the flat scan shift simulation of the placed database, both
  passing (runs/placement-1.rst)

Open:

- 7 of 30 mutants of the all-module draw survive (77% against 85%); doc/verification.rst lists each with
  the reason no port-level test reaches it
- the cell count is 37% over the planned 33,000 (filter, correlator, LMS and drives above their estimates)
- the locked planned size reads 66,000 cells, twice the specification's; the configuration tightens the size
  bar to 1.5 x 33,000
- the clock tree's skew across clk_smp and under G_CAL, the gate arrivals against the trunk plan, the peak
  DAC flops' arrival and hold at SRAM inputs (runs/cts-1.rst); detailed routing, GDS, hand-off views and the
  project's committed clock-check scripts

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level testbench, the model's vectors (tests/cases) and the four-state reset bench |
| model/ | the bit-exact reference model and the vector generator |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | OpenROAD-flow-scripts configuration and the project's hook scripts |
| scripts/ | the placed-design check and the four-state reset simulation |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | interface specification, plan, design review, verification, flow notes, trunk plan |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs these tools as installed on the build machine: **`signoff`** (the sign-off command;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, Python 3, and the ihp-sg13g2 kit at `$PDK_ROOT`. The layout picture
also needs `xvfb-run` (Debian package xvfb).

## Building

| command | what it does |
|---|---|
| `make bench` | lock, design and the testbench on the RTL |
| `make function` | the same with mutants |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scan` | flat scan shift simulation of the placed database |
| `make picture` | the layout picture in runs/ |
| `make flow-place` | synthesis through detailed placement (build/flow) |
| `make flow-check` | the placed-design check |
| `make flow-timing` | slow-corner timing of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make cases` | regenerate tests/cases from the model |
| `make ci` | what CI runs |

The test command is `make ci`: `signoff run --only lock,design,bench,mutants`, the four-state simulation, the
flow through global placement with the placed-design check, the scan shift simulation, and `signoff run
--early` on the placed database.
