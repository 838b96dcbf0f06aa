# ============================================================================
# pre_cts.tcl  Clock H-tree to the partition pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The trunk and the tree run
# on M5 and above, where M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# insert_buffer appends a number to the names it is given and may leave the
# old name on either side of the buffer. Both nets are renamed afterwards, so
# the tree builder and the reports find them by name.
proc clock_buffer { name input_net output_net args } {
  set inst [sta::sta_to_db_inst [insert_buffer -net $input_net {*}$args \
    -buffer_name $name -net_name $output_net]]
  $inst rename $name
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] rename $output_net
  [[$inst findITerm A] getNet] rename $input_net
}

# ----------------------------------------------------------------------------
# Partition clock pins by column
# ----------------------------------------------------------------------------
# Column c holds partition c of the north row and partition 7 - c of the south
# row. Both clock pins of a column face the centre channel at the same x.
set channel_low  -inf
set channel_high inf
foreach cell [get_cells -filter "ref_name == lane" *] {
  set inst [sta::sta_to_db_inst $cell]
  regexp {partition\\?\[([0-9]+)} [$inst getName] -> partition
  set column [expr { $partition < 4 ? $partition : 7 - $partition }]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend column_pins($column) [get_pins -of_objects $cell -filter "name == clk"]
  set column_x($column) [microns $x]
  set box [$inst getBBox]
  if { $partition < 4 } {
    set channel_high [expr { min($channel_high, [microns [$box yMin]]) }]
  } else {
    set channel_low [expr { max($channel_low, [microns [$box yMax]]) }]
  }
}
if { [array size column_pins] != 4 } {
  utl::error FLW 921 "Found partition clock pins in [array size column_pins] columns, expected 4."
}
set channel_y [expr { ($channel_low + $channel_high) / 2 }]

set core      [$block getCoreArea]
set centre_x  [expr { ([microns [$core xMin]] + [microns [$core xMax]]) / 2 }]
set south_y   [expr { [microns [$core yMin]] + 1.0 }]
set west_x    [expr { ($column_x(0) + $column_x(1)) / 2 }]
set east_x    [expr { ($column_x(2) + $column_x(3)) / 2 }]

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------
# The trunk rises from the clk pin at the south edge through the vertical
# channel in the middle of the south row to the centre of the die. Branches
# run along the centre channel, to the middle of each half and then to the
# four columns, so every partition pin sees the same buffers and wire.
set trunk_cell  BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L

clock_buffer clk_trunk_south clk clk_trunk -buffer_cell $trunk_cell \
  -location [list $centre_x $south_y]
clock_buffer clk_trunk_centre clk_trunk clk_centre -buffer_cell $trunk_cell \
  -location [list $centre_x $channel_y]

clock_buffer clk_branch_buffer_west clk_centre clk_branch_west -buffer_cell $branch_cell \
  -location [list $west_x $channel_y] -load_pins [concat $column_pins(0) $column_pins(1)]
clock_buffer clk_branch_buffer_east clk_centre clk_branch_east -buffer_cell $branch_cell \
  -location [list $east_x $channel_y] -load_pins [concat $column_pins(2) $column_pins(3)]

foreach column {0 1 2 3} {
  set branch [expr { $column < 2 ? "clk_branch_west" : "clk_branch_east" }]
  clock_buffer clk_column_buffer_$column $branch clk_column_$column -buffer_cell $branch_cell \
    -location [list $column_x($column) $channel_y] -load_pins $column_pins($column)
}

# ----------------------------------------------------------------------------
# Banks of the top's own registers
# ----------------------------------------------------------------------------
# Each register bank gets a tap of its own at its centroid, and the tree
# builder only builds the short tree under each tap. The T1 and T3 bands run
# the whole height of the die, so each is split at the centre channel, and the
# ungrouped registers are split between the centre channel and the south
# margin, where the engine's result registers sit beside the AHB-Lite slave.
proc bank_feed { bank } {
  if { [regexp {^window([0-9])$} $bank -> partition] } {
    return [expr { $partition in {0 1 6 7} ? "west" : "east" }]
  }
  if { [regexp {^config([0-9])$} $bank -> partition] } {
    return [expr { $partition < 4 ? $partition : 7 - $partition }]
  }
  return [dict get {input_north 0 input_south 0 output_north 3 output_south 3
    core centre core_south centre core_north centre} $bank]
}

foreach pin [get_pins -of_objects [get_nets clk_centre]] {
  if { [get_property $pin direction] ne "input" || [string match clk_branch_buffer_* [get_full_name $pin]] } {
    continue
  }
  set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  set y [microns $y]
  set half [expr { $y < $channel_y ? "south" : "north" }]
  if { $group eq "NULL" } {
    set bank [expr { $y < $channel_low ? "core_south" : $y > $channel_high ? "core_north" : "core" }]
  } elseif { [$group getName] in {input output} } {
    set bank [$group getName]_$half
  } else {
    set bank [$group getName]
  }
  lappend bank_pins($bank) $pin
  lappend ::clock_bank_pins($bank) [get_full_name $pin]
  lappend bank_x($bank) [microns $x]
  lappend bank_y($bank) $y
}

# ----------------------------------------------------------------------------
# Feed, launch and tap of each bank
# ----------------------------------------------------------------------------
# A feed buffer beside each column's H-tree buffer, and one at each branch,
# drives only the launch buffers next to it. Each launch buffer drives one
# wire to its bank's tap, so a bank's arrival depends on its own wire alone.
# A shared feed net to five taps had moved the banks' arrivals by up to
# 100 ps between placement and extraction. The window banks are launched from
# the branches, which stand over the vertical channels, because the router
# takes a wire to the far margin up a channel and not over a partition. Their
# wire then runs as the placement estimate draws it. post_cts.tcl adds delay
# ahead of each launch buffer to match the partitions' internal insertion. A
# tap must not be a cell of the tree builder's buffer list, or it takes the
# net as built and skips it (CTS-0105).
set feed_x(west)   $west_x
set feed_x(east)   $east_x
set feed_x(centre) $centre_x
foreach column {0 1 2 3} {
  set feed_x($column) $column_x($column)
}

set db [ord::get_db]
foreach feed {0 1 2 3 west east} {
  set feeder [odb::dbInst_create $block [$db findMaster $branch_cell] clk_feed_buffer_$feed]
  set feed_net [odb::dbNet_create $block clk_feed_$feed]
  $feed_net setSigType CLOCK
  set branch [expr { $feed in {0 1 west} ? "clk_branch_west" : "clk_branch_east" }]
  [$feeder findITerm A] connect [$block findNet $branch]
  [$feeder findITerm Y] connect $feed_net
  $feeder setLocation [expr { round($feed_x($feed) * $dbu) }] [expr { round(($channel_y - 1.0) * $dbu) }]
  $feeder setPlacementStatus PLACED
}

set tap_nets {}
foreach bank [lsort -dictionary [array names bank_pins]] {
  set count [llength $bank_pins($bank)]
  set x [expr { [tcl::mathop::+ {*}$bank_x($bank)] / $count }]
  set y [expr { [tcl::mathop::+ {*}$bank_y($bank)] / $count }]
  set feed [bank_feed $bank]
  set feed_net [expr { $feed eq "centre" ? "clk_centre" : "clk_feed_$feed" }]
  clock_buffer clk_tap_$bank $feed_net clk_top_$bank -buffer_cell $trunk_cell \
    -location [list $x $y] -load_pins $bank_pins($bank) -load_pins_on_diff_nets
  clock_buffer clk_launch_buffer_$bank $feed_net clk_launch_$bank -buffer_cell $branch_cell \
    -location [list $feed_x($feed) [expr { $channel_y - 1.0 }]] -load_pins [get_pins clk_tap_$bank/A]
  lappend tap_nets clk_top_$bank
  utl::report [format "Tap clk_top_%-12s %4d registers at (%7.1f, %7.1f) um from %s" $bank $count $x $y $feed_net]
}

# The tree builder reads its net list from here, with the fabric clock.
set ::env(CTS_ARGS) [concat -clk_nets [list [concat $tap_nets HCLK]] $::env(CTS_ARGS)]

utl::report [format "Clock H-tree: trunk at x = %.3f um, centre channel at y = %.3f um, branches at x = %.3f and %.3f um" \
  $centre_x $channel_y $west_x $east_x]
