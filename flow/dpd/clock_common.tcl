# ============================================================================
# clock_common.tcl  Clock balance procedures of the top
# ============================================================================

# Sourced by post_cts.tcl, which balances the tree on the placement estimate,
# and by grt_balance.tcl, which balances it again on the global route.

# ----------------------------------------------------------------------------
# Insertion inside the partition
# ----------------------------------------------------------------------------
# The top registers are aimed at the mean late arrival of the partition's
# registers, which the partition's view step writes beside its slow view.
# The middle of the view's clock tree path arcs, used before, mixes the
# early and late derates and ignores the slew at the pin: it put the top's
# banks 14 ps ahead of the partitions' mean at SS (run T05). Without a view
# the planned figure stands.
proc lane_clock_latency { } {
  set library $::env(LANE_SLOW_LIB)
  if { $library eq "" || ![file exists $library] } {
    return [list $::env(DPD_LANE_CLOCK_LATENCY) "planned figure"]
  }
  set insertion [file join [file dirname $library] lane_clock_slow.txt]
  if { ![file exists $insertion] } {
    utl::error FLW 934 "$insertion is missing: run the partition's view step again."
  }
  set channel [open $insertion]
  set text [read $channel]
  close $channel
  if { ![regexp {mean ([0-9.]+)} $text -> latency] } {
    utl::error FLW 935 "$insertion has no mean arrival."
  }
  return [list $latency "mean register arrival in [file tail $insertion]"]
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
  name_delay_stage [insert_delay_stage [get_pins $buffer/A] $location $name] $name
  estimate_parasitics -placement
}

# One buffer, BUFx2 unless named, ahead of the given pins of one net. insert_buffer appends a
# number to the names it is given. After a global route a new cell keeps that
# name, since the router's pin access looks it up by the name it was made
# with (DRT-0297).
proc insert_delay_stage { load_pins location name { cell BUFx2_ASAP7_75t_L } } {
  set inst [sta::sta_to_db_inst [insert_buffer -load_pins $load_pins \
    -buffer_cell $cell -location $location -buffer_name clk_delay_buffer_$name \
    -net_name clk_delay_$name]]
  $inst setPlacementStatus PLACED
  return $inst
}

proc name_delay_stage { inst name } {
  $inst rename clk_delay_buffer_$name
  [[$inst findITerm Y] getNet] rename clk_delay_$name
}

# ----------------------------------------------------------------------------
# Aims
# ----------------------------------------------------------------------------
# The T1 banks are aimed 25 ps ahead of the rest. The sample inputs count from
# the mean arrival, and with T1 on the mean each of the 274 inputs needed about
# four hold buffers at the fast corner, most of them to cover the 5% derate on
# both clock paths. T1 still lies well inside the port skew limit, and the
# lead adds to the setup slack of the long paths from T1 to the T2 banks.
proc bank_lead { bank } {
  return [expr { [string match input_* $bank] ? -25.0 : 0.0 }]
}

# Input pins of the partitions' clock, one column of the H-tree at a time
proc column_clock_pins { column } {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets clk_column_$column]] {
    if { [get_property $pin direction] eq "input" } {
      lappend pins $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Port budgets and repair settings
# ----------------------------------------------------------------------------
# scan_en is left free in the flow so that the shift paths from QN to SI get
# hold repair too, and its setup is left untimed, since sign-off holds
# scan_en constant in both modes. test_mode is freed and untimed for the
# same reason as in resize_pre.tcl. Sign-off holds both in each mode by the
# mode's own SDC.
proc read_flow_sdc { } {
  set ::clock_tree_built 1
  read_sdc $::env(DPD_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Hold margin from T1 into T2
# ----------------------------------------------------------------------------
# The T1 banks lead the rest, and between global route and extraction the
# nearest T2 banks moved 17 ps further from T1, which left 7 ps of hold
# missing at the fast corner. Hold from T1 into the T2 banks is therefore
# repaired against 10 ps more uncertainty than the SDC's. The uncertainty
# sits on the T2 registers' clock pins, so it also counted on the scan shift
# hops from one T2 register to the next (QN to SI), which the balance does
# not move against each other: in run T05 they took 339 hold buffers, 2.1%
# of the top's cell area, that the SDC's own uncertainty does not call for.
# The repair therefore runs twice: first with the margin and the SI pins
# left out of hold, then with the SDC alone, so that the shift hops are
# repaired to the SDC's uncertainty like every other path.
proc t2_clock_pins { } {
  return [get_pins -of_objects [get_cells u_input.win_*] -filter "name == CLK"]
}
proc t2_scan_pins { } {
  return [get_pins -of_objects [get_cells u_input.win_*] -filter "name == SI"]
}
proc set_t1_t2_hold_margin { } {
  if { [llength [t2_clock_pins]] == 0 || [llength [t2_scan_pins]] != [llength [t2_clock_pins]] } {
    utl::error FLW 936 "T2 registers: [llength [t2_clock_pins]] clock pins and [llength [t2_scan_pins]] scan inputs."
  }
  set_clock_uncertainty -hold 18 [t2_clock_pins]
  set_false_path -hold -to [t2_scan_pins]
}
proc unset_t1_t2_hold_margin { } {
  unset_clock_uncertainty -hold [t2_clock_pins]
  unset_path_exceptions -hold -to [t2_scan_pins]
}

# ----------------------------------------------------------------------------
# Points of the balance
# ----------------------------------------------------------------------------
# The clock sinks below a net, found through the buffers of the tree
proc sinks_below { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [string match BUF* [get_property $cell ref_name]] } {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# A bank's sinks are found below its tap through the tree builder's buffers.
# pre_cts.tcl names each tap clk_tap_BANK and its net clk_top_BANK.
proc bank_sinks { bank } {
  return [sinks_below [get_nets clk_top_$bank]]
}

# The balance compares each column's partition clock pins, plus the
# partition's own insertion, with each bank's mean arrival less its lead.
proc report_balance { title } {
  upvar 1 bank_pins bank_pins lead lead column_pins column_pins lane_latency lane_latency
  utl::report $title
  foreach column {0 1 2 3} {
    utl::report [format "  Column %d         partition pins %6.1f ps, with insertion %6.1f ps" \
      $column [mean_arrival $column_pins($column)] [expr { [mean_arrival $column_pins($column)] + $lane_latency }]]
  }
  foreach bank [lsort -dictionary [array names bank_pins]] {
    utl::report [format "  Bank %-12s %4d sinks %6.1f ps, lead %5.1f ps" \
      $bank [llength $bank_pins($bank)] [mean_arrival $bank_pins($bank)] $lead($bank)]
  }
}

# The arrival of each point of the balance, as compared
proc balance_arrivals { } {
  upvar 1 bank_pins bank_pins lead lead column_pins column_pins lane_latency lane_latency
  set arrivals {}
  foreach column {0 1 2 3} {
    dict set arrivals column$column [expr { [mean_arrival $column_pins($column)] + $lane_latency }]
  }
  foreach bank [lsort -dictionary [array names bank_pins]] {
    dict set arrivals $bank [expr { [mean_arrival $bank_pins($bank)] - $lead($bank) }]
  }
  return $arrivals
}
