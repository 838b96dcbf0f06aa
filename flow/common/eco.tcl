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
set slew_buffers {}
# Worst of the loaded corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# The routed wire of a net as a graph
# ----------------------------------------------------------------------------
# Each wire segment is an edge between the points on it; a via joins the
# segments that meet at its point, so points are keyed by x and y alone. A
# branch can leave a segment between its ends (a T-junction), so every
# segment is split at each point of the wire that lies on it.
proc wire_graph { wire } {
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  $iterator begin $wire
  set segments {}
  set points [dict create]
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set previous [list [$point x] [$point y]]
    dict set points $previous 1
    while {[$iterator getNextShape $shape]} {
      set point [$shape cget -point]
      set here [list [$point x] [$point y]]
      dict set points $here 1
      if {![[$shape cget -shape] isVia] && $here ne $previous} {
        lappend segments [list $previous $here]
      }
      set previous $here
    }
  }

  set graph [dict create]
  foreach segment $segments {
    lassign $segment start end
    lassign $start x0 y0
    lassign $end x1 y1
    set xl [expr {min($x0, $x1)}]
    set xh [expr {max($x0, $x1)}]
    set yl [expr {min($y0, $y1)}]
    set yh [expr {max($y0, $y1)}]
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh &&
          ($x0 == $x1 || $y0 == $y1 ? 1 : $point eq $start || $point eq $end)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] distance_a a
      lassign [lindex $on $i] distance_b b
      set length [expr {$distance_b - $distance_a}]
      if {$length > 0} {
        dict lappend graph $a [list $b $length]
        dict lappend graph $b [list $a $length]
      }
    }
  }
  return $graph
}

proc nearest_point { graph x y } {
  set best ""
  foreach point [dict keys $graph] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# The points of the wire's shortest way from one end to the other, with the
# distance along it to each, or an empty list if the wire does not join them.
proc wire_route { graph from to } {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while {[llength $open] > 0} {
    set best ""
    foreach point $open {
      if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} {
        set best $point
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    if {$best eq $to} {
      break
    }
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $best
      }
    }
  }
  if {![dict exists $done $to]} {
    return {}
  }
  set route [list [list $to [dict get $distance $to]]]
  set point $to
  while {$point ne $from} {
    set point [dict get $previous $point]
    set route [linsert $route 0 [list $point [dict get $distance $point]]]
  }
  return $route
}

# The rows merged into boxes: rows of one span that touch are joined, and
# each box is widened by a margin that legalisation closes. The channel's
# first row can stand a micron off the wire along a partition's edge
# (11.07 um against a wire at 11.12 um in run C04).
proc row_areas { block margin } {
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set areas {}
  dict for {span heights} $spans {
    lassign $span xl xh
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] yl yh
    foreach height [lrange $heights 1 end] {
      lassign $height y0 y1
      if {$y0 <= $yh} {
        set yh [expr {max($yh, $y1)}]
      } else {
        lappend areas [list [expr {$xl - $margin}] [expr {$yl - $margin}] \
                           [expr {$xh + $margin}] [expr {$yh + $margin}]]
        lassign $height yl yh
      }
    }
    lappend areas [list [expr {$xl - $margin}] [expr {$yl - $margin}] \
                        [expr {$xh + $margin}] [expr {$yh + $margin}]]
  }
  return $areas
}

# The point at a distance along a route.
proc route_point { route along } {
  lassign [lindex $route 0 0] x0 y0
  set start_distance 0
  foreach step [lrange $route 1 end] {
    lassign $step point distance
    lassign $point x1 y1
    if {$distance >= $along} {
      set fraction [expr {$distance > $start_distance ?
        double($along - $start_distance) / ($distance - $start_distance) : 0.0}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] \
                   [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set x0 $x1
    set y0 $y1
    set start_distance $distance
  }
  return [list $x0 $y0]
}

# The point nearest the middle of a route that lies on a placement row, that
# is in the core's margins and channels and not over a hardened block or in
# a channel without rows, searched in steps along the route. Empty if no
# point of the route lies on a row.
proc route_midpoint { route areas step } {
  set total [lindex $route end 1]
  set middle [expr {$total / 2.0}]
  for {set k 0} {$k * $step <= $middle} {incr k} {
    foreach along [list [expr {$middle - $k * $step}] [expr {$middle + $k * $step}]] {
      lassign [route_point $route $along] x y
      set on_row 0
      foreach box $areas {
        lassign $box xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
          set on_row 1
          break
        }
      }
      if {$on_row} {
        return [list $x $y [expr {round($along)}] $total]
      }
    }
  }
  return {}
}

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
# any other driver gets a BUFx12f on the wire's route, at the route's point
# nearest its middle that lies on a placement row. A buffer put at the
# straight line's middle (run C06) fell inside a south-row partition, was
# legalised beside the load's pin, and left the whole wire on the port
# buffer: 379 ps of slew at the new buffer's input. The row channels between
# partitions have no rows, so a route that climbs one gets its buffer where
# the route leaves or enters it. The limit stands below the kit's, since
# sign-off extracts the layout again. repair_design is not used here: it drops the SPEF for wire-load estimates, after which
# every pin of the top read under 20 ps of slew, and a margin wire at 339 ps
# was left (run T05). A buffer halfway along that wire, behind its BUFx2
# driver, then read 351 ps at its own input and cost 22 ps of setup.
if {$repair && [info exists ::env(ECO_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set areas      [row_areas $block [ord::microns_to_dbu 1.0]]
  set route_step [ord::microns_to_dbu 0.5]
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set count 0
  set parsed 0
  set unrepaired 0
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
      # Driven by a top-level input: the route is measured from its pin.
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
    set wire [$net getWire]
    set route {}
    if {$wire ne "NULL"} {
      set graph [wire_graph $wire]
      if {[dict size $graph] > 0} {
        set route [wire_route $graph [nearest_point $graph $driver_x $driver_y] \
                     [nearest_point $graph $load_x $load_y]]
      }
    }
    # A pin left unrepaired here stays over the limit, where sign-off's
    # electrical check finds it.
    if {[llength $route] < 2} {
      utl::warn FLW 943 "ECO: the routed wire of [$net getName] does not join its driver to $name, which is not repaired"
      incr unrepaired
      continue
    }
    set middle [route_midpoint $route $areas $route_step]
    if {$middle eq ""} {
      utl::warn FLW 944 "ECO: no point of the route of [$net getName] lies on a placement row, so $name is not repaired"
      incr unrepaired
      continue
    }
    lassign $middle x y along total
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    # Without explicit names insert_buffer crashes in this build, and it
    # appends a number to the name it is given.
    incr count
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R \
      -net [$net getName] -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count]]
    lappend slew_buffers [list $buffer $x $y]
    utl::report [format "ECO: buffer at (%.3f, %.3f), %.1f of %.1f um along the route, ahead of %s" \
      $x $y [ord::dbu_to_microns $along] [ord::dbu_to_microns $total] $name]
  }
  if {$parsed != [regexp -all {\(VIOLATED\)} $slew_report]} {
    error "ECO: read $parsed of [regexp -all {\(VIOLATED\)} $slew_report] slew violations in the report"
  }
  utl::report "ECO: $count drivers resized or buffers added for $parsed pins over $::env(ECO_SLEW_LIMIT) ps, $unrepaired pins not repaired"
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
# How far legalisation moved each slew buffer from its point on the route.
foreach entry $slew_buffers {
  lassign $entry buffer x y
  lassign [$buffer getLocation] placed_x placed_y
  set moved [expr {abs([ord::dbu_to_microns $placed_x] - $x) + abs([ord::dbu_to_microns $placed_y] - $y)}]
  utl::report [format "ECO: %s placed %.1f um from its point on the route" [$buffer getName] $moved]
  if {$moved > 10.0} {
    utl::warn FLW 942 "ECO: [$buffer getName] was legalised [format %.1f $moved] um from its wire's route"
  }
}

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
