# ============================================================================
# pdn.tcl  Power grid of the lane partition, M1 to M6
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# M6 straps are the partition's supply pins, joined by the top through M7.
# The M5 pitch of 2.7 um puts a strap pair in every channel between the
# SRAMs. At 5.4 um the rows of one channel were fed along their rails from
# its ends and dropped 1.33% (run L09).
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAMs
# ============================================================================

# The macro supply runs in horizontal M4 bars. Each SRAM gets four M5 strap
# pairs of its own, which take the place of the core straps over it and drop
# onto the core M6 straps. With the one core strap pair that crossed each
# macro before, its 3.2 mW came through a single via column and dropped 2.1%
# (run L07).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x21 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
