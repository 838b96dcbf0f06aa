# ============================================================================
# dpd.mk  Make targets of the dpd top flow
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
DPD_WORK    := $(CURDIR)/build/dpd
DPD_RESULTS := $(DPD_WORK)/results/asap7/dpd/base
DPD_REPORTS := $(DPD_WORK)/reports/asap7/dpd/base
DPD_CORES   ?= 8

DPD_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dpd/config.mk WORK_HOME=$(DPD_WORK) NUM_CORES=$(DPD_CORES) \
  $(if $(LANE_LEF),LANE_LEF=$(abspath $(LANE_LEF)))

.PHONY: dpd-netlist dpd-synth dpd-floorplan dpd-place dpd-check dpd-cts dpd-route dpd-final dpd-balance dpd-eco dpd-report \
  dpd-image dpd-clean

dpd-synth:
	$(DPD_ORFS) synth

# The synthesized netlist alone, which needs no partition view
dpd-netlist:
	$(DPD_ORFS) $(DPD_RESULTS)/1_2_yosys.v

dpd-floorplan:
	$(DPD_ORFS) floorplan

# Global placement of the top's own cells around the partitions
dpd-place:
	$(DPD_ORFS) $(DPD_RESULTS)/3_3_place_gp.odb

# Placed timing and picture, then the checks of each mode
dpd-check: dpd-place
	QT_QPA_PLATFORM=offscreen $(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpd/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_report
	status=0; for mode in dpd dpd_shift; do \
	  $(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
	    CHECK_ODB=$(DPD_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    CHECK_MACROS=8 CHECK_ORIENTS="R0 R180" || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# Each stage writes its database under build/dpd, and make restarts from the
# first stage whose inputs changed. The shift mode's hold is repaired on the
# tree step's database, which then stands in for 4_cts.odb, so global route
# starts again whenever the tree is rebuilt. The repair runs at the fast
# corner and then at the slow corner, where the removal of rst_n at the reset
# synchronizer was 4 ps short after the fast corner alone. A 25 ps margin at
# the fast corner instead took 1,361 hold buffers on the reset bypass.
dpd-cts:
	$(DPD_ORFS) cts
	$(MAKE) --no-print-directory $(DPD_RESULTS)/4_2_shift_hold.odb

$(DPD_RESULTS)/4_2_shift_hold.odb: $(DPD_RESULTS)/4_1_cts.odb $(CURDIR)/constraints/dpd_shift.sdc
	rm -f $@ $(DPD_RESULTS)/4_2_shift_hold_fast.odb
	$(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpd/repair_corner.tcl RUN_LOG_NAME_STEM=4_2_shift_hold_fast \
	  DPD_REPAIR_CORNER=fast DPD_REPAIR_MARGIN=10 DPD_REPAIR_SDC=$(CURDIR)/constraints/dpd_shift.sdc \
	  DPD_REPAIR_INPUT=$< DPD_REPAIR_OUTPUT=$(DPD_RESULTS)/4_2_shift_hold_fast.odb
	test -f $(DPD_RESULTS)/4_2_shift_hold_fast.odb
	$(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpd/repair_corner.tcl RUN_LOG_NAME_STEM=4_2_shift_hold_slow \
	  DPD_REPAIR_CORNER=slow DPD_REPAIR_MARGIN=10 DPD_REPAIR_SDC=$(CURDIR)/constraints/dpd_shift.sdc \
	  DPD_REPAIR_INPUT=$(DPD_RESULTS)/4_2_shift_hold_fast.odb DPD_REPAIR_OUTPUT=$@
	test -f $@
	cp $@ $(DPD_RESULTS)/4_cts.odb

dpd-route: dpd-cts
	$(DPD_ORFS) route

# The final stages are named, since ORFS's finish target reruns every stage
# older than a partition view. The clock is then balanced on the extracted
# layout, and two rounds of the ECO stage repair the slew, hold and setup
# that the extracted layout still misses. After the first round one pin of a
# rerouted margin wire still read 336 ps (run T03).
dpd-final: dpd-route
	$(DPD_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory dpd-balance
	$(MAKE) --no-print-directory dpd-eco
	$(MAKE) --no-print-directory dpd-eco

# The clock balance on the extracted layout (eco_balance.tcl), a round of the
# ECO stage that adds delay stages and routes the nets they cut, ahead of the
# repair rounds.
dpd-balance:
	$(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_balance \
	  ECO_INPUT=$(DPD_RESULTS)/6_final.odb ECO_SPEF=$(DPD_RESULTS)/6_final.spef \
	  ECO_SDC=$(CURDIR)/constraints/dpd.sdc ECO_OUTPUT=$(DPD_RESULTS)/6_1_fill.odb \
	  ECO_EDIT_TCL=$(CURDIR)/flow/dpd/eco_balance.tcl
	$(DPD_ORFS) do-6_report do-gds

# Slew, hold and setup repair on the routed layout, written back as the
# filled database so that the final report and GDS follow from it. Pins of
# the margins' long wires ended just over the 320 ps slew limit (339 ps in
# run T05), so every pin over 300 ps gets a buffer. Hold is repaired at FF to
# 8 ps, since sign-off found a shift path between the T1 banks 3.3 ps short
# after the stage's repair to 10 ps at global route (run T05).
dpd-eco:
	$(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_INPUT=$(DPD_RESULTS)/6_final.odb ECO_SPEF=$(DPD_RESULTS)/6_final.spef \
	  ECO_SDC=$(CURDIR)/constraints/dpd.sdc ECO_OUTPUT=$(DPD_RESULTS)/6_1_fill.odb \
	  ECO_SLEW_LIMIT=300 ECO_HOLD_MARGIN=8
	$(DPD_ORFS) do-6_report do-gds

# Setup at the slow corner and hold at the fast corner, one corner a session
DPD_STAGE ?= 6_final
dpd-report:
	for corner in slow fast; do \
	  $(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpd/report_stage.tcl RUN_LOG_NAME_STEM=$(DPD_STAGE)_$$corner \
	    REPORT_CORNER=$$corner REPORT_ODB=$(DPD_RESULTS)/$(DPD_STAGE).odb \
	    REPORT_SPEF=$(DPD_RESULTS)/$(DPD_STAGE).spef || exit 1; \
	done

dpd-image:
	QT_QPA_PLATFORM=offscreen $(DPD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dpd/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_image IMAGE_ODB=$(DPD_RESULTS)/6_final.odb \
	  IMAGE_FILE=$(DPD_REPORTS)/6_final.png

dpd-clean:
	rm -rf $(DPD_WORK)
