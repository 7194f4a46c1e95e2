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
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 10.8
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 10.8

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tiles' level M6 pins meet the upright M9 straps through via stacks.
define_pdn_grid -name tiles -macro -cells tlr_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Their M4 pins meet the strip's M5 straps, which run on over them.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $::env(BUILD_DIR)/4_power.odb
