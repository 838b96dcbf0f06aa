# ============================================================================
# post_cts.tcl  Top register insertion, port budgets and repair
# ============================================================================

set block [ord::get_db_block]
source $::env(DPD_FLOW_DIR)/clock_common.tcl

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
read_flow_sdc
estimate_parasitics -placement

set partition_pins {}
foreach pin [get_pins -of_objects [get_nets clk_column_*]] {
  if { [get_property $pin direction] eq "input" } {
    lappend partition_pins $pin
  }
}
lassign [lane_clock_latency] lane_latency latency_source

# ----------------------------------------------------------------------------
# Aim of each bank
# ----------------------------------------------------------------------------
# pre_cts.tcl, sourced in the same session, lists each bank's clock pins.
foreach bank [array names ::clock_bank_pins] {
  set bank_pins($bank) [get_pins $::clock_bank_pins($bank)]
  set lead($bank) [bank_lead $bank]
}

# ----------------------------------------------------------------------------
# Delay ahead of the partition pins
# ----------------------------------------------------------------------------
# A bank can only be delayed. The partitions' pins are therefore delayed
# until every bank can reach its aim without delay of its own, since the
# partitions' insertion alone (about 165 ps at SS) lands below the arrival of
# the far banks.
set latest -inf
foreach bank [array names bank_pins] {
  set latest [expr { max($latest, [mean_arrival $bank_pins($bank)] - $lead($bank)) }]
}
set stages 0
set stage_delay 20.0
while { [mean_arrival $partition_pins] + $lane_latency < $latest + $stage_delay / 2 && $stages < 10 } {
  incr stages
  set previous [mean_arrival $partition_pins]
  foreach column {0 1 2 3} {
    add_delay_stage clk_column_buffer_$column [location_of clk_column_buffer_$column] column${column}_$stages
  }
  set stage_delay [expr { max(5.0, [mean_arrival $partition_pins] - $previous) }]
}

set target [expr { [mean_arrival $partition_pins] + $lane_latency }]
utl::report [format "Partition pins %.1f ps after %d delay stages, lane insertion %.1f ps (%s), target %.1f ps" \
  [mean_arrival $partition_pins] $stages $lane_latency $latency_source $target]

# ----------------------------------------------------------------------------
# Delay ahead of each launch buffer
# ----------------------------------------------------------------------------
# Buffers are added ahead of each bank's launch buffer, beside it, until the
# bank's mean arrival is within half a stage of its aim.
foreach bank [lsort -dictionary [array names bank_pins]] {
  set pins $bank_pins($bank)
  set aim [expr { $target + $lead($bank) }]
  set location [location_of clk_launch_buffer_$bank]
  set stage_delay 20.0
  set stages 0
  set arrival [mean_arrival $pins]
  set before $arrival
  while { $aim - $arrival > $stage_delay / 2 && $stages < 30 } {
    incr stages
    add_delay_stage clk_launch_buffer_$bank $location ${bank}_$stages
    set previous $arrival
    set arrival [mean_arrival $pins]
    set stage_delay [expr { max(5.0, $arrival - $previous) }]
  }
  utl::report [format "Bank %-12s %4d registers  %6.1f ps, %2d delay stages, %6.1f ps, aim %6.1f ps" \
    $bank [llength $pins] $before $stages $arrival $aim]
}

# ----------------------------------------------------------------------------
# Port budgets on the balanced tree
# ----------------------------------------------------------------------------
# The SDC is read again, so that the ports count from a register near the
# mean arrival of the balanced banks. The register chosen before the delay
# stages can end up anywhere in the spread, and every later stage keeps it.
read_flow_sdc

# Hold from T1 into T2 is repaired with a margin, and the shift hops
# between T2 registers without it (clock_common.tcl).
set_t1_t2_hold_margin
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
unset_t1_t2_hold_margin
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
