# ============================================================================
# report_stage.tcl  Timing and clock arrival of one stage at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# Only the named corner's libraries are read, so every figure is that
# corner's alone, as sign-off times it.
set corner $::env(REPORT_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [expr { $corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }] {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DPD_FLOW_DIR)/final_rc.tcl
if { [file exists $::env(REPORT_SPEF)] } {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
} else {
  # Clock nets are routed on M4 to M7 by the platform's global route settings.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The SDC is read after the wires, as sign-off reads it, because the port
# budgets count from the register nearest the mean arrival on these wires.
set ::clock_tree_built [expr { [get_cells -quiet clk_trunk_south] ne "" }]
read_sdc $::env(DPD_SDC)

puts "Stage [file rootname [file tail $::env(REPORT_ODB)]], corner $corner, parasitics $parasitics"
if { [get_lib_cells -quiet */lane] eq "" } {
  puts "Partitions are black boxes: no Liberty view of lane is loaded."
} else {
  puts "Partitions are timed by their Liberty view."
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set check [expr { $corner eq "slow" ? "max" : "min" }]
puts "\nWorst $check paths by group"
report_checks -path_delay $check -format end -group_path_count 3 -digits 1
report_wns -$check -digits 1
report_tns -$check -digits 1
puts "\nWorst $check paths in detail"
report_checks -path_delay $check -group_path_count 2 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------------
# Slack by interface
# ----------------------------------------------------------------------------
set lanes [get_cells -filter "ref_name == lane" *]
set interfaces [list \
  "T1 to T2"               [get_cells u_input.input_*]  [get_cells u_input.win_*] \
  "T2 to partitions"       [get_cells u_input.win_*]    [get_pins -of_objects $lanes -filter "name =~ win_*"] \
  "ring between partitions" $lanes                      [get_pins -of_objects $lanes -filter "name =~ ring_in*"] \
  "partitions to T3"       $lanes                       [get_cells u_output.*] \
  "samples to T1"          [get_ports smp_*]            [get_cells u_input.input_*] \
  "T3 to DAC codes"        [get_cells u_output.*]       [get_ports dac_code*]]
puts "\nWorst $check slack by interface"
foreach {label from to} $interfaces {
  set path [find_timing_paths -path_delay $check -from $from -to $to]
  if { $path eq "" } {
    puts [format "  %-24s no path" $label]
  } else {
    puts [format "  %-24s %8.1f ps  %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
proc arrival_summary { label pins } {
  if { [llength $pins] == 0 } {
    puts [format "  %-26s none" $label]
    return
  }
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  set total 0.0
  foreach time $times {
    set total [expr { $total + $time }]
  }
  puts [format "  %-26s %5d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" $label \
    [llength $times] [lindex $times 0] [expr { $total / [llength $times] }] [lindex $times end] \
    [expr { [lindex $times end] - [lindex $times 0] }]]
}

if { $::clock_tree_built } {
  set partition_pins [get_pins -quiet [lmap cell [get_cells -filter "ref_name == lane" *] { string cat [get_full_name $cell] /clk }]]
  set core_registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] ne "lane" } {
      lappend core_registers $pin
    }
  }
  puts "\nClock arrival, late, at $corner"
  arrival_summary "clk partition pins" $partition_pins
  arrival_summary "clk top registers" $core_registers
  arrival_summary "HCLK registers" [all_registers -clock HCLK -clock_pins]

  # Each bank's leaf nets carry the name of its tap net, clk_top_BANK.
  foreach pin $core_registers {
    if { [regexp {clk_top_([a-z_]+[0-9]?)$} [get_full_name [get_nets -of_objects $pin]] -> bank] } {
      lappend bank_pins($bank) $pin
    } else {
      lappend bank_pins(other) $pin
    }
  }
  puts "\nClock arrival by bank, late, at $corner"
  foreach bank [lsort -dictionary [array names bank_pins]] {
    arrival_summary "  $bank" $bank_pins($bank)
  }
}
