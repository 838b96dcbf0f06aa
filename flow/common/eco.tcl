# ============================================================================
# eco.tcl  Slew, hold and setup repair on a routed level
# ============================================================================

# Setup is repaired at the slow corner. With ECO_HOLD_MARGIN set, the fast
# corner is loaded too and hold is repaired there first. Both corners read
# the level's extracted SPEF, as sign-off reads one set of RC rules for both.
set corners [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? {slow fast} : {slow}}]
define_corners {*}$corners
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
if {"fast" in $corners} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}
read_db $::env(ECO_INPUT)

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
# Worst of the loaded corners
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
# An edit round (ECO_EDIT_TCL) makes that script's edits and no repair; the
# repair rounds follow it on a new extraction.
set repair [expr {![info exists ::env(ECO_EDIT_TCL)]}]
if {!$repair} {
  source $::env(ECO_EDIT_TCL)
}
# Each input whose extracted slew is over ECO_SLEW_LIMIT (ps) at the slow
# corner is mended on its own wire: a buffer that drives it is swapped for a
# BUFx12f of its threshold, which keeps the wire and its extracted load, and
# any other driver gets a BUFx12f halfway along the wire. The limit stands
# below the kit's, since sign-off extracts the layout again. repair_design
# is not used here: it drops the SPEF for wire-load estimates, after which
# every pin of the top read under 20 ps of slew, and a margin wire at 339 ps
# was left (run T05). A buffer halfway along that wire, behind its BUFx2
# driver, then read 351 ps at its own input and cost 22 ps of setup.
if {$repair && [info exists ::env(ECO_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set count 0
  set parsed 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr parsed
    # The report prints names as timing does, without the escapes of the
    # database's names, so the pin is found through timing.
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[llength [get_ports -quiet $name]] == 1 || [llength [get_ports -quiet $escaped]] == 1} {
      # A top-level port is not a cell's pin and has no wire to split here.
      utl::warn FLW 941 "ECO: slew at port $name is over $::env(ECO_SLEW_LIMIT) ps and is not repaired here"
      continue
    }
    # A bus pin of a partition keeps its index unescaped.
    set slash [string last / $name]
    set pin [get_pins -quiet $escaped]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]"]
    }
    if {[llength $pin] != 1} {
      error "ECO: slew report names $name, which is not one pin"
    }
    set load [sta::sta_to_db_pin $pin]
    if {![$load isInputSignal]} {
      continue
    }
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      # Driven by a top-level input: the buffer goes halfway from its pin.
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "ECO: net [$net getName] ahead of $name has no driver to measure from"
      }
      set box [[lindex $bterms 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $driver_master -> size vt] && $size < 12} {
        incr count
        replace_cell [$driver_inst getName] BUFx12f_ASAP7_75t_$vt
        utl::report "ECO: [$driver_inst getName] from $driver_master to BUFx12f_ASAP7_75t_$vt ahead of $name"
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
    }
    lassign [$load getAvgXY] found load_x load_y
    set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
    # Without explicit names insert_buffer crashes in this build.
    incr count
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] \
      -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    utl::report "ECO: buffer at ($x, $y) ahead of $name"
  }
  if {$parsed != [regexp -all {\(VIOLATED\)} $slew_report]} {
    error "ECO: read $parsed of [regexp -all {\(VIOLATED\)} $slew_report] slew violations in the report"
  }
  utl::report "ECO: $count drivers resized or buffers added for $parsed pins over $::env(ECO_SLEW_LIMIT) ps"
}
if {$repair && "fast" in $corners} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
if {$repair} {
  repair_timing -setup -setup_margin 5 -sequence "sizeup,swap" -verbose
}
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
