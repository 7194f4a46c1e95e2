# ============================================================================
# power.tcl : top grid, rails to an M8 and M9 mesh over the whole block
# ============================================================================

source flow/kit.tcl
read_db $::env(BUILD_DIR)/3_taps.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip and channels
# ----------------------------------------------------------------------------
# Rails on M1 and M2, fed as in the tile by M5 and M6 straps. Level M6
# meets the mesh at the upright M9 straps by via stacks; level M8 joins M9
# only. M7 carries no power: it is the layer on which signals cross the
# tiles. V6 cuts are spread to 0.34 um, as the kit's spacing rule for wide
# M6 to M7 vias needs, and V8 cuts to 0.114 um.
#
# A stack keeps two columns of cuts, so that its M7 landing is 0.628 um
# wide: the kit allows no M7 shape wider than 0.64 um across. The M9 pitch
# of 10.8 um makes up for the cuts that this drops and halves the M6 run
# from a cell to the nearest stack. Its offset keeps every M9 edge at least
# 0.57 um from a tile's edge: a channel's M6 strap is drawn out to the far
# edge of the M9 strap that it meets, and at an offset of 5.4 um it ended
# 56 nm from a tile, closer than the router allows.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 10.8
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 6.48

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tiles' level M6 pins meet the upright M9 straps through via stacks,
# sized as in the strip.
define_pdn_grid -name tiles -macro -cells tlr_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Each bank draws about 9 mW at one spot. Its M4 pins get M5 straps of
# their own, 1.62 um apart in place of the strip's 5.4, so that the current
# reaches the level M6 straps over the bank through more and larger V5
# cuts. The straps keep 0.39 um clear of the pin edge, and leave about two
# thirds of the M5 tracks over the bank to signals. The grid ends at the
# bank's top and bottom edges: with a halo there, the strip's straps stopped
# short of the rail under the bank, which was then left without a via.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.08 0 1.08 0}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.594 -pitch 1.62 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

write_db $::env(BUILD_DIR)/4_power.odb
