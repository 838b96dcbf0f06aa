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

.PHONY: own-checks flat-timing clock-report cell-mix ir-targets scan-shift xprop-reset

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
# Hand-off views of both levels, from the last final run
# ----------------------------------------------------------------------------
HANDOFF      := build/handoff
DPD_FINAL    := build/dpd/results/asap7/dpd/base
LANE_VIEWDIR := build/lane/views

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(DPD_FINAL)/6_final.gds $(HANDOFF)/dpd.gds
	cp $(DPD_FINAL)/6_final.v $(HANDOFF)/dpd.v
	cp $(DPD_FINAL)/6_final.spef $(HANDOFF)/dpd.spef
	ABSTRACT_ODB=$(DPD_FINAL)/6_final.odb ABSTRACT_LEF=$(HANDOFF)/dpd.lef \
	  openroad -no_init -exit -threads 1 flow/dpd/abstract.tcl
	cp $(LANE_VIEWDIR)/lane.gds $(LANE_VIEWDIR)/lane.lef $(LANE_VIEWDIR)/lane.v \
	  $(LANE_VIEWDIR)/lane.spef $(LANE_VIEWDIR)/lane_*.lib $(HANDOFF)/
	cp constraints/dpd.sdc constraints/dpd_shift.sdc constraints/lane.sdc constraints/lane_shift.sdc $(HANDOFF)/

clean:
	rm -rf build/sim build/model
