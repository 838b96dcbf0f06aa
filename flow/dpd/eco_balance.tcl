# ============================================================================
# eco_balance.tcl  Clock balance of the top on the extracted layout
# ============================================================================

# Sourced by eco.tcl (ECO_EDIT_TCL) in a round of its own, on the routed top
# and its extracted SPEF at the slow corner, before the repair rounds.
#
# grt_balance.tcl balances the banks and the partitions' columns on the
# global route's estimate, and the estimate puts the banks' own trees later
# than extraction does: in runs C03 and C04 the T2 banks, level with the
# columns on the global route, ended 17 ps ahead of the partitions' mean at
# SS, and the two T1 banks, 2 ps apart there, ended 17 ps apart at FF. Here
# each point is read on the extracted wires instead, and every point that
# lies more than half a stage ahead of the partitions' mean gets delay
# stages ahead of its tap (banks) or its partition pins (columns), placed
# as grt_balance.tcl places them. eco.tcl then legalises them and routes
# only the nets that they cut, and the next rounds repair hold and setup on
# a new extraction. Delay can only be added, so a point that lies late
# stays where it is.
source $::env(DPD_FLOW_DIR)/clock_common.tcl

set_propagated_clock [all_clocks]

foreach cell [get_cells clk_tap_*] {
  set bank [string range [get_full_name $cell] [string length clk_tap_] end]
  set bank_pins($bank) [bank_sinks $bank]
  set lead($bank) [bank_lead $bank]
  if { [llength $bank_pins($bank)] == 0 } {
    utl::error FLW 951 "Bank $bank has no clock sinks below clk_tap_$bank."
  }
}
if { [array size bank_pins] == 0 } {
  utl::error FLW 952 "No bank tap (clk_tap_*) found."
}
# The global route's stages stand between a column's buffer and its
# partition pins, so the pins are found below the column's net.
foreach column {0 1 2 3} {
  set column_pins($column) [sinks_below [get_nets clk_column_$column]]
  if { [llength $column_pins($column)] != 2 } {
    utl::error FLW 953 "Column $column has [llength $column_pins($column)] partition clock pins, expected 2."
  }
  foreach pin $column_pins($column) {
    if { ![string match */clk [get_full_name $pin]] } {
      utl::error FLW 954 "Column $column reaches [get_full_name $pin], which is no partition clock pin."
    }
  }
}
lassign [lane_clock_latency] lane_latency latency_source

report_balance "Clock arrivals on the extracted layout before balance (lane insertion $lane_latency ps, $latency_source)"

# The aim is the columns' mean: the partitions hold all but 1,300 of the
# clock's 32,000 sinks, and their window is the one the top's banks must
# sit in.
set arrivals [balance_arrivals]
set column_total 0.0
foreach column {0 1 2 3} {
  set column_total [expr { $column_total + [dict get $arrivals column$column] }]
}
set aim [expr { $column_total / 4 }]

# A stage is taken at what one added on the global route of run T05: about
# 20 ps for a BUFx2 at a tap, 17 ps for a BUFx12f at a column.
set added {}
set count_total 0
dict for { point arrival } $arrivals {
  if { [string match column* $point] } {
    set column [string range $point 6 end]
    set step 17.0
    set cell BUFx12f_ASAP7_75t_L
    set loads $column_pins($column)
    set location [location_of clk_column_buffer_$column]
  } else {
    set step 20.0
    set cell BUFx2_ASAP7_75t_L
    set loads [get_pins clk_tap_$point/A]
    set location [location_of clk_tap_$point]
  }
  set count [expr { int(round(($aim - $arrival) / $step)) }]
  if { $count <= 0 } {
    continue
  }
  for { set stage 1 } { $stage <= $count } { incr stage } {
    set inst [insert_delay_stage $loads $location ${point}_eco_$stage $cell]
    # Each further stage goes ahead of the one before it. The buffer's name
    # gets a number appended.
    set loads [get_pins [$inst getName]/A]
  }
  incr count_total $count
  lappend added [format "%s %d (%+.1f ps from the aim)" $point $count [expr { $arrival - $aim }]]
}
utl::report [format "Balance on the extracted layout: aim %.1f ps (columns' mean), %d stages: %s" \
  $aim $count_total [expr { [llength $added] ? [join $added ", "] : "none" }]]
