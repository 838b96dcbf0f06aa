# ============================================================================
# post_cts.tcl  Tree trimming, SRAM clocks and repair after the tree
# ============================================================================

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# Joins the loads of a buffer to its input net and deletes it.
proc remove_clock_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ============================================================================
# Tree trimming
# ============================================================================

# The tree builder takes the clock gates for macros, gives each gated net of
# eight flops its own tree of three BUFx24, and then delays the register tree
# to match. The gate drives its eight flops directly instead, and the delay
# buffers at the root go, which takes about 45 ps off the insertion delay.
set gated_buffers {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || ![string match clk* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  while {[is_clock_buffer $driver]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    lappend gated_buffers $inst
  }
}
foreach inst $gated_buffers {
  remove_clock_buffer $inst
}

# A clock buffer that drives one other buffer and nothing else only adds delay.
set chain_buffers {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || ![string match *clk* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
  if {[llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
    lappend chain_buffers $inst
  }
}
foreach inst $chain_buffers {
  remove_clock_buffer $inst
}
utl::report "Removed [llength $gated_buffers] buffers behind clock gates and [llength $chain_buffers] delay buffers"

# ============================================================================
# Clock gates
# ============================================================================

# A gate that drives its eight flops directly gave them 97 ps of clock slew
# at TT with the x1 cell of the RTL, over the 60 ps limit. Every gate is
# sized up to the LVT x3 cell, which has the same function and pins.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::report "Sized up $gates clock gates"

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM clock pin joins the leaf net of the nearest ungated flop, so the
# macro is clocked with the registers around it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![string match ICG* [[[net_driver $net] getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x21"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::report "[$inst getName] clocked from [$best getName]"
}

# ============================================================================
# Port budgets on the built tree
# ============================================================================

# The SDC measures the mean clock arrival as it is read, so the trimmed tree
# gets its wires first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# The functional SDC holds scan_en low, which leaves every scan input
# untimed. Repair frees it, so that hold on the chains is fixed too. Sign-off
# still times each mode with its own SDC.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# Hold is left to repair_corner.tcl, which loads one corner at a time.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
