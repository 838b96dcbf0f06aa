# ============================================================================
# pdn.tcl  Top power grid, M1 to M9, joined to the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 feed the cells in the margins and channels. M5 and M6
# straps stop at the partition halos. M7 crosses the partitions north to south
# and M8 and M9 form the mesh that the bumps land on. The bumps stand about
# 50 um apart on each rail, and sign-off feeds each one at the M9 straps under
# its pad. Sign-off draws each partition's current from the middle of its M6
# supply pins, so the drop peaks at the partitions' centres and most of it is
# in M7 and its vias. M7 stays at 0.544 um, because the deck allows M7 no
# wider than 0.64 um, and the 1.6 um straps of run T03 broke that rule 166
# times. M8 and M9 at a pitch of 5.4 um took the drop from 2.1% to 1.1% at
# 20 mW a partition.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Wider cut pitches than pdngen's default keep the via arrays within the V6,
# V7 and V8 spacing rules of the ASAP7 deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition brings its supply pins on M6. The top M7 straps that cross it
# drop onto those pins. The halo keeps the top's own M5 and M6 straps clear of
# the partition edge pins. Above and below a partition it is 0.5 um, inside
# the row halo of 1 um, so that the M5 straps also cross the outer rail of the
# first row. With a halo of 1 um that rail was fed only along its length from
# the margins' ends, and the north margin dropped 6.6%.
define_pdn_grid -name partition -macro -cells lane -voltage_domains CORE \
  -orient {R0 R180} -halo {2.0 0.5 2.0 0.5} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
