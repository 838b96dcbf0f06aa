# ============================================================================
# pins.tcl  Top-level pin placement by edge
# ============================================================================

# Side layers follow the routing direction: M4 leaves the west and east edges
# horizontally, M5 leaves the south edge vertically.
set ::side_layer(west)  M4
set ::side_layer(east)  M4
set ::side_layer(south) M5
set ::pin_depth         0.240

# ----------------------------------------------------------------------------
# Spread a list of ports along one edge, on the side layer's tracks
# ----------------------------------------------------------------------------
proc place_on_edge { ports side from to } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $::side_layer($side)]
  set grid  [$block findTrackGrid $layer]
  if { $side == "south" } {
    lassign [$grid getGridPatternX 0] offset count pitch
  } else {
    lassign [$grid getGridPatternY 0] offset count pitch
  }
  set width [ord::dbu_to_microns [$layer getWidth]]
  set depth $::pin_depth
  set step  [expr { ($to - $from) / double(max([llength $ports] - 1, 1)) }]

  set position $from
  foreach port $ports {
    set track [expr { $offset + round(($position * $dbu - $offset) / $pitch) * $pitch }]
    set along [expr { double($track) / $dbu }]
    switch $side {
      west  { set location [list [expr { $depth / 2 }] $along]
              set size     [list $depth $width] }
      east  { set location [list [expr { [ord::dbu_to_microns [$die xMax]] - $depth / 2 }] $along]
              set size     [list $depth $width] }
      south { set location [list $along [expr { $depth / 2 }]]
              set size     [list $width $depth] }
    }
    place_pin -pin_name $port -layer $::side_layer($side) -location $location -pin_size $size
    set position [expr { $position + $step }]
  }
}

proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block      [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set corner_gap 2.0

# ----------------------------------------------------------------------------
# West edge: samples from north to south
# ----------------------------------------------------------------------------
# Sample 0 is at the north corner and sample 33 at the south corner, so the
# north row's windows (samples 0 to 17) enter beside it and the south row's
# (samples 16 to 33) beside the south row. smp_valid sits at the middle.
set west_ports {}
for { set sample 0 } { $sample < 34 } { incr sample } {
  for { set bit 7 } { $bit >= 0 } { incr bit -1 } {
    lappend west_ports "smp_data\[[expr { 8 * $sample + $bit }]\]"
  }
  if { $sample == 16 } {
    lappend west_ports smp_valid
  }
}
place_on_edge $west_ports west [expr { $die_height - $corner_gap }] $corner_gap

# ----------------------------------------------------------------------------
# East edge: DAC codes in lane order from north to south
# ----------------------------------------------------------------------------
place_on_edge [bus_bits dac_code 256] east [expr { $die_height - $corner_gap }] $corner_gap

# ----------------------------------------------------------------------------
# South edge: AHB-Lite west of the centre, clk at the centre, test east of it
# ----------------------------------------------------------------------------
set centre      [expr { $die_width / 2 }]
set south_pitch 0.480

set ahb_ports [concat HCLK HRESETn HSEL [bus_bits HTRANS 2] HWRITE [bus_bits HSIZE 3] \
  [bus_bits HBURST 3] [bus_bits HPROT 4] HREADY [bus_bits HADDR 32] [bus_bits HWDATA 32] \
  [bus_bits HRDATA 32] HREADYOUT HRESP]
set ahb_east [expr { $centre - 4.0 }]
place_on_edge [lreverse $ahb_ports] south $ahb_east \
  [expr { $ahb_east - ([llength $ahb_ports] - 1) * $south_pitch }]

place_on_edge clk   south $centre $centre
place_on_edge rst_n south [expr { $centre - 2.0 }] [expr { $centre - 2.0 }]

set test_ports {test_mode scan_en scan_in[16] scan_out[16] scan_in[17] scan_out[17]}
set test_west  [expr { $centre + 4.0 }]
place_on_edge $test_ports south $test_west \
  [expr { $test_west + ([llength $test_ports] - 1) * $south_pitch }]

# ----------------------------------------------------------------------------
# South edge: partition chains below their columns
# ----------------------------------------------------------------------------
# Both partitions of a column bring their scan pins to the centre channel
# near the column's middle. Their top ports sit on the south edge below that
# point, so each chain runs straight south across one partition. From ports
# beside the clock pin, the chains of the outer columns ran 150 um along the
# channel as well and missed the half-period budget of scan_out by 44 ps.
# Column 1's ports go west of the AHB-Lite ports, which cover its middle.
set lane_master [[ord::get_db] findMaster lane]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set row_channel $::env(DPD_ROW_CHANNEL)
set west_x      [expr { ($die_width - 4 * $lane_width - 3 * $row_channel) / 2 }]
set ahb_west    [expr { $ahb_east - ([llength $ahb_ports] - 1) * $south_pitch }]

set chain_count 0
foreach column {0 1 2 3} {
  set chain_ports {}
  foreach partition [list $column [expr { 7 - $column }]] {
    foreach chain {0 1} {
      set index [expr { 2 * $partition + $chain }]
      lappend chain_ports "scan_in\[$index\]" "scan_out\[$index\]"
    }
  }
  set span   [expr { ([llength $chain_ports] - 1) * $south_pitch }]
  set middle [expr { $west_x + $column * ($lane_width + $row_channel) + $lane_width / 2 }]
  set first  [expr { $middle - $span / 2 }]
  if { $first + $span > $ahb_west - 2.0 && $first < $ahb_east + 2.0 } {
    set first [expr { $ahb_west - 4.0 - $span }]
  }
  place_on_edge $chain_ports south $first [expr { $first + $span }]
  incr chain_count [llength $chain_ports]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 905 "Ports without a pin: $unplaced"
}
puts "Pins placed: [llength $west_ports] west, 256 east, [expr { [llength $ahb_ports] + 2 + [llength $test_ports] + $chain_count }] south"
