# ============================================================================
# kit.tcl : ASAP7 views read by every layout stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set kit_lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Timing views, LVT and SLVT only, one corner a session (SS unless named)
# ----------------------------------------------------------------------------
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# Repair and the tree builder stay off the cells that synthesis also bars,
# and off the scan flops, which only the scan swap places.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
