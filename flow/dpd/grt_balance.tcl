# ============================================================================
# grt_balance.tcl  Clock balance and repair on the global route
# ============================================================================

# Sourced after global routing, with the flow's own repair of that stage
# skipped (SKIP_INCREMENTAL_REPAIR = 1), so that the repair below starts from
# a tree balanced on the routed wires.
#
# post_cts.tcl balances the banks and the partitions on the placement
# estimate, which draws every clock wire on M5. The router then puts the
# H-tree's long nets on M4 in one run and on M6 and M7 in another. In run T04
# the west branch arrived 43 ps after the east branch at the fast corner, the
# sample inputs, which count from a register on the east side, missed hold by
# 25 ps into the T1 bank on the west side, and hold repair stalled at -6.6 ps
# on a path from the core bank to a configuration bank. In run T03 the T1
# north bank ended 26 ps ahead of the T1 south bank after extraction.
source $::env(DPD_FLOW_DIR)/clock_common.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Banks and columns
# ----------------------------------------------------------------------------
# bank_sinks, report_balance and balance_arrivals are in clock_common.tcl.
foreach cell [get_cells clk_tap_*] {
  set bank [string range [get_full_name $cell] [string length clk_tap_] end]
  set bank_pins($bank) [bank_sinks $bank]
  set lead($bank) [bank_lead $bank]
  if { [llength $bank_pins($bank)] == 0 } {
    utl::error FLW 931 "Bank $bank has no clock sinks below clk_tap_$bank."
  }
}
if { [array size bank_pins] == 0 } {
  utl::error FLW 932 "No bank tap (clk_tap_*) found."
}
foreach column {0 1 2 3} {
  set column_pins($column) [column_clock_pins $column]
  if { [llength $column_pins($column)] != 2 } {
    utl::error FLW 933 "Column $column has [llength $column_pins($column)] partition clock pins, expected 2."
  }
}
lassign [lane_clock_latency] lane_latency latency_source

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Delay can only be added. The latest point before the balance, the mean
# arrival of a column's partition pins plus the partition's own insertion or
# a bank's mean arrival less its lead, is every point's aim. Each round adds
# stages at each point that lies more than half a stage before the aim: a
# BUFx2 ahead of a bank's tap, beside it, and a BUFx12f ahead of a column's
# two partition pins, beside the column buffer. A BUFx2 there added 72 ps,
# on the partitions' clock pins and the wires across the centre channel. The
# new stages are placed, legalised and routed before the arrivals are read
# again.
#
# Only the nets that a stage cuts are routed again. Stages ahead of the
# launch and column buffers cut the H-tree's feed and branch nets, and the
# router moved those between layers: in one round every point shifted by 20
# to 57 ps, stages or not, and the next round took 10 to 35 ps off again. The
# H-tree's buffers are fixed for the same reason, so that legalising a stage
# never moves them.
#
# A stage is taken at what one added at that point in the last round, or at
# first at what one added on the global route of run T05 (about 20 ps for a
# BUFx2 at a tap, 17 ps for a BUFx12f at a column). The aim stays where it
# was: when each round aimed at the latest point again, every point that
# ended half a stage late raised the aim, and in four rounds it rose from
# 494 to 523 ps.
# Where each point's stages go, and what they drive
foreach column {0 1 2 3} {
  set stage_location(column$column) [location_of clk_column_buffer_$column]
  set stage_loads(column$column) $column_pins($column)
  set stage_cell(column$column) BUFx12f_ASAP7_75t_L
}
foreach bank [array names bank_pins] {
  set stage_location($bank) [location_of clk_tap_$bank]
  set stage_loads($bank) [get_pins clk_tap_$bank/A]
  set stage_cell($bank) BUFx2_ASAP7_75t_L
}

set fixed 0
foreach inst [$block getInsts] {
  if { [regexp {^clk_(trunk|branch_buffer|column_buffer|feed_buffer|launch_buffer|tap|delay_buffer)_} [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::report "$fixed H-tree, feed, launch, tap and delay buffers fixed in place"

report_balance "Clock arrivals on the global route before balance (lane insertion $lane_latency ps, $latency_source)"

set arrivals [balance_arrivals]
set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for { point arrival } $arrivals {
  set stage_delay($point) [expr { [string match column* $point] ? 17.0 : 20.0 }]
}
for { set round 1 } { $round <= 4 } { incr round } {
  set stages {}
  dict for { point arrival } $arrivals {
    set count [expr { round(($aim - $arrival) / $stage_delay($point)) }]
    if { $count > 0 } {
      dict set stages $point $count
    }
  }
  if { [dict size $stages] == 0 } {
    break
  }

  global_route -start_incremental
  set new_stages {}
  dict for { point count } $stages {
    for { set stage 1 } { $stage <= $count } { incr stage } {
      lappend new_stages [insert_delay_stage $stage_loads($point) $stage_location($point) \
        ${point}_grt${round}_$stage $stage_cell($point)]
    }
  }
  detailed_placement
  global_route -end_incremental
  foreach inst $new_stages {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -global_routing

  set before $arrivals
  set arrivals [balance_arrivals]
  dict for { point count } $stages {
    set step [expr { ([dict get $arrivals $point] - [dict get $before $point]) / $count }]
    if { $step > 5.0 } {
      set stage_delay($point) $step
    }
  }
  set shifts {}
  dict for { point arrival } $arrivals {
    lappend shifts [format "%s %+.1f" $point [expr { $arrival - [dict get $before $point] }]]
  }
  utl::report [format "Balance round %d: aim %.1f ps, %d stages added; shifts: %s" \
    $round $aim [llength $new_stages] [join $shifts ", "]]
}

report_balance "Clock arrivals on the global route after balance"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The SDC is read again, so that the ports count from a register near the
# mean arrival of the balanced banks. Hold from T1 into T2 is repaired with
# a margin, and the shift hops between T2 registers without it
# (clock_common.tcl).
read_flow_sdc
set_t1_t2_hold_margin
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
unset_t1_t2_hold_margin
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_balance "Clock arrivals on the global route after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
