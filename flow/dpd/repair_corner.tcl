# ============================================================================
# repair_corner.tcl  Hold repair of one mode at one corner
# ============================================================================

# Sign-off times each mode and corner in a session of its own. The tree step
# repairs the functional mode with both corners loaded, so the shift mode,
# whose tester inputs and reset bypass the functional SDC never times, is
# repaired here one corner at a time.
set corner $::env(DPD_REPAIR_CORNER)
define_corners $corner
foreach library [expr { $corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }] {
  read_liberty -corner $corner $library
}
read_db $::env(DPD_REPAIR_INPUT)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(DPD_REPAIR_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(DPD_REPAIR_MARGIN) -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $::env(DPD_REPAIR_OUTPUT)
