# ============================================================================
# eco.tcl  Setup repair on a routed level, slow corner
# ============================================================================

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ECO_INPUT)

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Repair
# ============================================================================

# Every cell that is new, or changes master or place, gets its nets routed
# again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

  # repair_design judges a long wire by its own estimate, which passed a
  # margin wire that the extracted SPEF puts at 336 ps (run T03). Each input
  # still over its limit gets a buffer halfway along its wire.
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set count 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set load [$block findITerm $name]
    if {$load eq "NULL" || ![$load isInputSignal]} {
      continue
    }
    set net [$load getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
    # Without explicit names insert_buffer crashes in this build.
    incr count
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] \
      -load_pins [list [get_pins $name]] -location [list $x $y] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    utl::report "ECO: buffer at ($x, $y) ahead of $name"
  }
}
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap" -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: $changed cells changed, [dict size $nets] nets to route again"

# A round with nothing to repair writes its input back, with the fill that
# remove_fillers took out.
if {$changed == 0} {
  utl::report "ECO: nothing to repair"
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(ECO_OUTPUT)
  exit
}

# ============================================================================
# Route
# ============================================================================

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers [detailed_route_num_drvs]
utl::report "ECO: $markers routing violations"
if {$markers > 0} {
  error "ECO route ended with $markers violations"
}

write_db $::env(ECO_OUTPUT)
