# ============================================================================
# post_cts.tcl  Top register insertion, port budgets and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# scan_en is left free in the flow so that the shift paths from QN to SI get
# hold repair too, and its setup is left to the shift period. Sign-off holds
# it in each mode by the mode's own SDC.
set ::clock_tree_built 1
read_sdc $::env(DPD_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# test_mode is freed and untimed for the same reason as in resize_pre.tcl.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion inside the partition
# ----------------------------------------------------------------------------
# The partition view gives its internal insertion as min_clock_tree_path and
# max_clock_tree_path arcs on clk. The top registers are aimed at the middle
# of the two, so they sit inside the partitions' own spread. Without a view
# the planned figure stands.
proc lane_clock_latency { } {
  set library $::env(LANE_SLOW_LIB)
  if { $library eq "" || ![file exists $library] } {
    return [list $::env(DPD_LANE_CLOCK_LATENCY) "planned figure"]
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set next  [string first {pin(} $text [expr { $start + 1 }]]
  set clock_pin [string range $text $start [expr { $next < 0 ? "end" : $next - 1 }]]
  set latencies {}
  foreach arc {min_clock_tree_path max_clock_tree_path} {
    set found [string first $arc $clock_pin]
    if { $start >= 0 && $found >= 0
         && [regexp {cell_rise[^\{]*\{[^"]*"([0-9.eE+-]+)} [string range $clock_pin $found end] -> latency] } {
      lappend latencies $latency
    }
  }
  if { [llength $latencies] == 0 } {
    return [list $::env(DPD_LANE_CLOCK_LATENCY) "planned figure"]
  }
  return [list [expr { ([tcl::mathop::+ {*}$latencies]) / [llength $latencies] }] \
    "clock tree path arcs [join $latencies { and }] of [file tail $library]"]
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc location_of { inst_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst $inst_name] getLocation] x y
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# One BUFx2 ahead of a clock buffer, beside it, then fresh arrivals.
proc add_delay_stage { buffer location name } {
  set buffer_name clk_delay_buffer_$name
  set inst [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $buffer/A] \
    -buffer_cell BUFx2_ASAP7_75t_L -location $location -buffer_name $buffer_name -net_name clk_delay_$name]]
  $inst rename $buffer_name
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] rename clk_delay_$name
  estimate_parasitics -placement
}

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
#
# The T1 banks are aimed 25 ps ahead of the rest. The sample inputs count from
# the mean arrival, and with T1 on the mean each of the 274 inputs needed about
# four hold buffers at the fast corner, most of them to cover the 5% derate on
# both clock paths. T1 still lies well inside the port skew limit, and the
# lead adds to the setup slack of the long paths from T1 to the T2 banks.
set input_lead -25.0
foreach bank [array names ::clock_bank_pins] {
  set bank_pins($bank) [get_pins $::clock_bank_pins($bank)]
  set lead($bank) [expr { [string match input_* $bank] ? $input_lead : 0.0 }]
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
read_sdc $::env(DPD_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_ports test_mode]

# The T1 banks lead the rest, and between global route and extraction the
# nearest T2 banks moved 17 ps further from T1, which left 7 ps of hold
# missing at the fast corner. Hold into the T2 banks is therefore repaired
# against 10 ps more uncertainty than the SDC's.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells u_input.win_*] -filter "name == CLK"]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
