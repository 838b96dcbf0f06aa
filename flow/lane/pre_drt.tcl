# ============================================================================
# pre_drt.tcl  Leaf clock nets without the tree's non-default rule
# ============================================================================

# The gate outputs inherit the trunk's double-spacing rule once post_cts.tcl
# removes the buffer behind each gate. At the packed flops' M2 pins that rule
# cannot be met, so it is taken off every net a clock gate drives.

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} { continue }
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set gated 1
    }
  }
  if {$gated} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_drt: non-default rule taken off $cleared gated leaf nets"
if {$cleared == 0} {
  error "pre_drt: no gated leaf net carried a non-default rule"
}
