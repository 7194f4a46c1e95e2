# ============================================================================
# power.tcl : tile grid, M1 rails to M6 straps and pins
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
# Grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. Upright M5 straps feed them; level M6
# straps carry the pins by which the top's mesh reaches the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db $::env(BUILD_DIR)/4_power.odb
