# ============================================================================
# Makefile  Simulation, flow, sign-off and hand-off of Aubagne-DPD
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: test sim model-test lint ci signoff handoff clean

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
RTL_FILES   := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/dpd.json'))['files']))")
CELL_MODELS := $(wildcard tb/cells/*.sv)

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module dpd $(CELL_MODELS) $(RTL_FILES)

sim:
	THREADS=$(THREADS) scripts/bench.sh

model-test:
	mkdir -p build/model
	verilator --binary --timing -Wno-fatal --top-module dpd_model_test -Mdir build/model \
	  rtl/dpd_pkg.sv model/dpd_model.sv model/dpd_model_test.sv -o Vmodel
	build/model/Vmodel | tee build/model/model.log | grep -v '^- ' | tail -1 | grep -qx "MODEL PASS"

# ----------------------------------------------------------------------------
# Physical flow of each level
# ----------------------------------------------------------------------------
-include flow/lane/lane.mk
-include flow/dpd/dpd.mk

# Floorplan and scan targets of the legalized partition
lane-targets:
	$(LANE_ORFS) place
	LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_CONFIG=flow/lane/config.mk \
	  openroad -exit -no_init -threads 2 scripts/check_lane_floorplan.tcl

# ----------------------------------------------------------------------------
# Project checks beside the sign-off command
# ----------------------------------------------------------------------------
OWN_STA = sta -no_init -exit -threads 2
OWN_OR  = openroad -no_init -exit -threads 1

.PHONY: own-checks flat-timing clock-report cell-mix ir-targets scan-shift xprop-reset gatesim-flat

own-checks: flat-timing clock-report cell-mix ir-targets scan-shift xprop-reset

flat-timing:
	FLAT_CORNER=slow $(OWN_STA) scripts/flat_timing.tcl || { echo "FAIL: flat timing, slow"; exit 1; }
	FLAT_CORNER=fast $(OWN_STA) scripts/flat_timing.tcl || { echo "FAIL: flat timing, fast"; exit 1; }

clock-report:
	FLAT_CORNER=slow $(OWN_STA) scripts/clock_report.tcl || { echo "FAIL: clock report, slow"; exit 1; }
	FLAT_CORNER=fast $(OWN_STA) scripts/clock_report.tcl || { echo "FAIL: clock report, fast"; exit 1; }

cell-mix:
	CELL_MIX_LEVEL=lane $(OWN_OR) scripts/cell_mix.tcl || { echo "FAIL: cell mix, lane"; exit 1; }
	CELL_MIX_LEVEL=dpd  $(OWN_OR) scripts/cell_mix.tcl || { echo "FAIL: cell mix, dpd"; exit 1; }

ir-targets:
	python3 scripts/ir_targets.py || { echo "FAIL: IR targets"; exit 1; }

scan-shift:
	python3 scripts/scan_shift.py || { echo "FAIL: scan shift, lane"; exit 1; }
	python3 scripts/scan_shift.py --top build/signoff/dpd/layout/final.v || { echo "FAIL: scan shift, dpd"; exit 1; }

xprop-reset:
	scripts/xprop_reset.sh || { echo "FAIL: X after reset"; exit 1; }

# The testbench on both levels' final netlists together, outside make signoff
GATESIM_BUILD ?= build

gatesim-flat:
	BUILD=$(GATESIM_BUILD) OUT=$(GATESIM_BUILD)/gatesim_flat scripts/gatesim_flat.sh || { echo "FAIL: flat gate-level simulation"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: ci

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
signoff:
	scripts/signoff.sh

# ----------------------------------------------------------------------------
# Hand-off views of both levels, from one run's build
# ----------------------------------------------------------------------------
# HANDOFF_BUILD is the run's build folder and HANDOFF_RUN its name in the
# manifest. handoff-check reads an existing hand-off back against flat timing.
HANDOFF       ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_RUN   ?=
HANDOFF_ENV    = HANDOFF="$(HANDOFF)" HANDOFF_BUILD="$(HANDOFF_BUILD)" HANDOFF_RUN="$(HANDOFF_RUN)"

.PHONY: handoff-check

handoff:
	$(HANDOFF_ENV) scripts/handoff.sh

handoff-check:
	$(HANDOFF_ENV) scripts/handoff.sh check

clean:
	rm -rf build/sim build/model
