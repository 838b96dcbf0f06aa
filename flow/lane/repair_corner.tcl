# ============================================================================
# repair_corner.tcl  Hold or setup repair with one corner loaded
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival.
# With both corners loaded, that register has to suit both, and the flow then
# saw 14 ps less hold at the input ports than sign-off, which times each
# corner alone. Hold is therefore repaired at the fast corner alone and setup
# at the slow corner alone.
set corner $::env(LANE_CORNER)
define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(LANE_INPUT)

# After a first global route its wires are read from a SPEF. Nets that the
# repair splits then have only their pin loads, which is close enough for
# buffers placed beside their loads.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Repair
# ============================================================================

# Setup repair keeps every buffer, since the hold buffers are invisible at the
# slow corner alone. Sign-off checks hold at SS too, where the gated flops'
# later clock left four scan inputs 8 ps short (run L07), so the slow pass
# repairs hold after setup. Both slow repairs keep a 5 ps margin for the move
# from global-route wires to the extracted layout.
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup -skip_buffer_removal -repair_tns 100 -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 5 -verbose
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(LANE_OUTPUT)
