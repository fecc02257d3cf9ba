CONFIG = signoff/pipit_dpd.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk

.PHONY: all cases bench function fourstate scan picture early ci signoff clean

all: function flow-place

# VECTORS
cases:
	python3 model/gen_cases.py --out tests/cases

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# FOUR-STATE RESET SIMULATION (Icarus)
fourstate:
	scripts/fourstate.sh

# FLAT SCAN SHIFT SIMULATION OF THE PLACED DATABASE
SCAN_DB ?= $(RESULTS)/3_place.odb
scan:
	scripts/scan_shift.sh $(SCAN_DB)

# LAYOUT PICTURE (needs xvfb-run)
picture:
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_PNG=$(CURDIR)/runs/placed.png xvfb-run -a openroad -no_init -exit flow/layout_picture.tcl

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# CI: function with mutants, flow through global placement with its checks, early sign-off
ci:
	$(MAKE) function
	$(MAKE) fourstate
	$(MAKE) flow-ci NUM_CORES=8
	$(MAKE) scan SCAN_DB=$(RESULTS)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

clean:
	rm -rf build/signoff build/flow
