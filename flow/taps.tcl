# ============================================================================
# taps.tcl : well taps and end caps
# ============================================================================

source flow/kit.tcl
read_db $::env(BUILD_DIR)/2_scan_swap.odb

# Sign-off holds every cell within 30 um of a tap; 25 um columns keep margin.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.08 \
    -halo_width_y   0.54

write_db $::env(BUILD_DIR)/3_taps.odb
