# ============================================================================
# config.mk  Flow settings of the lane partition
# ============================================================================

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(LANE_FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = lane
export DESIGN_NICKNAME = lane
export LANE_FLOW_DIR
export LANE_SDC        = $(PROJECT_DIR)/constraints/lane.sdc

# ============================================================================
# Sources
# ============================================================================

export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/lane.json'))['files']))"))
export SDC_FILE           = $(LANE_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# ============================================================================
# Synthesis
# ============================================================================

# LVT comes first, so flops and clock buffers are LVT. RVT is loaded for the
# clock gate cell of the RTL and the port driver of the constraints. SLVT is
# left out because ABC took it for 39% of the cells, against a limit of 25%.
export ASAP7_USE_VT            = LVT RVT
export CORNER                  = WC

# Modules under the keep size are flattened into their parents. A keep size
# of 0 kept every carry-save row as its own module, where the constant rows
# of the multipliers could not be folded and cost 7,400 tie cells.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 has no scan twin, and without it every flop maps to
# DFFHQN, which is swapped for SDFH after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ============================================================================
# Corners
# ============================================================================

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Used for the typical view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# The outline is computed from the synthesized area in outline.tcl.
export LANE_UTILIZATION    = 53
export LANE_ASPECT_OFFSET  = 9.0
export LANE_CORE_MARGIN    = 1.08

export PRE_FLOORPLAN_TCL   = $(LANE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(LANE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(LANE_FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(LANE_FLOW_DIR)/resize_pre.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

# Hold is repaired 10 ps past zero at the fast corner, to cover the move to
# extracted wires and to the routed tree's mean arrival. A margin of 20 ps
# pushed the configuration inputs 16 ps past their setup budget at SS.
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LANE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(LANE_FLOW_DIR)/post_cts.tcl

# Global route would repair hold again with both corners loaded, which pads
# the input ports past their setup budget at the slow corner.
export SKIP_INCREMENTAL_REPAIR = 1

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(LANE_FLOW_DIR)/pre_drt.tcl

# The flow's own metric reports are replaced by report_corner.tcl, which
# loads one corner at a time.
export SKIP_REPORT_METRICS = 1
