CONFIG = signoff/pipit_dpd.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/views.mk
include flow/lane_swap.mk

.PHONY: all cases bench bench-n14 function fourstate gates scan clocks reset-pulse picture early ci signoff signoff-run clean \
	lane-swap-bench lane-swap-function lane-swap-signoff lane-swap-checks lane-swap-views lane-swap-views-commit lane-swap-picture

all: function flow-place

# VECTORS
cases:
	python3 model/gen_cases.py --out tests/cases

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The run with the carrier searches, with the design at CORDIC_ITERATIONS = 14
bench-n14:
	scripts/bench_n14.sh

# FOUR-STATE RESET SIMULATION (Icarus)
fourstate:
	scripts/fourstate.sh

# REGIONAL GATE SIMULATION (Icarus)
gates:
	scripts/gate_check.sh

# FLAT SCAN SHIFT SIMULATION OF THE PLACED DATABASE
SCAN_DB ?= $(RESULTS)/3_place.odb
scan:
	scripts/scan_shift.sh $(SCAN_DB)

# CLOCK TREE CHECKS AT BOTH CORNERS
# A final database is timed on the sign-off run's own extraction, one SPEF a corner
CLOCK_SPEF_DIR ?= build/signoff/pipit_dpd/parasitics
clocks: CLOCK_DB = $(FINAL_RESULTS)/6_final.odb
clocks:
	CLOCK_DB=$(CLOCK_DB) $(if $(filter 6_final.odb,$(notdir $(CLOCK_DB))), \
		CLOCK_SPEF_SLOW=$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef CLOCK_SPEF_FAST=$(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef) \
		scripts/clock_check.sh build/clocks/$(basename $(notdir $(CLOCK_DB))).txt

# TEST-MODE RESET PULSE OF THE FINAL DATABASE (a report, on the sign-off run's slow extraction)
reset-pulse:
	mkdir -p build/reports
	TIMING_DB=$(FINAL_RESULTS)/6_final.odb TIMING_SDC=$(CURDIR)/constraints/shift.sdc \
		TIMING_SPEF=$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit flow/report_reset_pulse.tcl > build/reports/reset_pulse.txt 2>&1 \
		|| { tail -5 build/reports/reset_pulse.txt; exit 1; }
	grep -A2 "^TEST-MODE RESET PULSE" build/reports/reset_pulse.txt

# LAYOUT PICTURE (needs xvfb-run)
PICTURE_DB ?= $(FINAL_RESULTS)/6_final.odb
PICTURE_PNG ?= $(CURDIR)/runs/routed.png
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) xvfb-run -a openroad -no_init -exit flow/layout_picture.tcl

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# RELEASE 1.2: LANE EXCHANGE ECO
# Function of the patched copy, sign-off of the ECO database, its hand-off views and the project's
# own checks on it. The ECO patches release 1.1's RTL and routes on release 1.1's database, so these
# targets run at commit 324cb11; rtl/ has held the exchange since, and no other target uses them.
LANE_SWAP_CONFIG = signoff/pipit_dpd_lane_swap.toml
LANE_SWAP_DB = $(LANE_SWAP_RESULTS)/6_final.odb

lane-swap-bench: lane-swap-copy
	signoff run $(LANE_SWAP_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/lane_swap_bench

lane-swap-function: lane-swap-copy
	signoff run $(LANE_SWAP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/lane_swap_function

LANE_SWAP_VIEWS = VIEWS_DB=$(LANE_SWAP_DB) VIEWS_DIR=$(CURDIR)/build/views/lane_swap FINAL_RESULTS=$(LANE_SWAP_RESULTS)

lane-swap-views:
	$(MAKE) views $(LANE_SWAP_VIEWS)

lane-swap-views-commit:
	$(MAKE) views-commit $(LANE_SWAP_VIEWS) VIEWS_COMMIT_DIR=$(CURDIR)/views

# The ECO's new cells and flops are highlighted
lane-swap-picture:
	$(MAKE) picture PICTURE_DB=$(LANE_SWAP_DB) PICTURE_PNG=$(CURDIR)/runs/lane_swap.png \
		PICTURE_HIGHLIGHT="eco_lane_swap_* *dac_lanes*"

lane-swap-signoff: lane-swap-copy
	signoff run $(LANE_SWAP_CONFIG) -j $(SIGNOFF_JOBS) --record

lane-swap-checks: lane-swap-copy
	scripts/fourstate.sh --design build/lane_swap/src/design.json
	scripts/gate_check.sh --rtl build/lane_swap/src/rtl --out build/gates/lane_swap
	mkdir -p build/lane_swap/final && cp $(LANE_SWAP_DB) build/lane_swap/final/lane_swap.odb
	scripts/scan_shift.sh build/lane_swap/final/lane_swap.odb
	CLOCK_DB=build/lane_swap/final/lane_swap.odb CLOCK_SPEF_SLOW=build/signoff/pipit_dpd_lane_swap/parasitics/slow_1p08V_125C.spef \
		CLOCK_SPEF_FAST=build/signoff/pipit_dpd_lane_swap/parasitics/fast_1p32V_m40C.spef \
		scripts/clock_check.sh build/clocks/lane_swap.txt

# CI: function with mutants, flow through global placement with its checks, early sign-off
ci:
	$(MAKE) function
	$(MAKE) bench-n14
	$(MAKE) fourstate
	$(MAKE) gates
	$(MAKE) flow-ci NUM_CORES=8
	$(MAKE) scan SCAN_DB=$(RESULTS)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# FULL SIGN-OFF FROM A CLEAN CHECKOUT
# The flow to GDS with its three ECO rounds, the hand-off views, the sign-off run and the project's own
# checks on the final database. Later steps still run when an earlier check fails (-k), so that every
# miss shows.
signoff:
	$(MAKE) flow-eco NUM_CORES=8
	$(MAKE) -j1 -k views signoff-run bench-n14 fourstate gates scan clocks reset-pulse NUM_CORES=8 SCAN_DB=$(FINAL_RESULTS)/6_final.odb

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record

clean:
	rm -rf build/signoff build/flow build/views
