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
# Timing views, LVT and SLVT only
# ----------------------------------------------------------------------------
# A stage that repairs at several corners sets corners before it sources this
# file. Any other stage times one corner, SS unless CORNER names another.
if {![info exists corners]} {
    set corners SS
    if {[info exists ::env(CORNER)]} { set corners $::env(CORNER) }
}
set corner [lindex $corners 0]

proc corner_option {corner} {
    if {[llength $::corners] > 1} { return [list -corner [string tolower $corner]] }
    return {}
}

if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}
foreach corner_name $corners {
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}[corner_option $corner_name] [glob $nldm/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib.gz]
        }
        read_liberty {*}[corner_option $corner_name] $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner_name}_nldm_220123.lib
    }
}

# Repair and the tree builder stay off the cells that synthesis also bars,
# and off the scan flops, which only the scan swap places.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
