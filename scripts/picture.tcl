# ============================================================================
# picture.tcl : layout pictures of a DEF
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen. DEF names the layout and
# IMAGE the picture, to which _placement and _routing are added; LEFS adds
# macro views, AREA {x0 y0 x1 y1} in um picks a close-up, and WIDTH sets the
# width in pixels (1200 unless given).

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) { read_lef $lef }
}
read_def $::env(DEF)

set common {}
if {[info exists ::env(AREA)]} {
    lappend common -area $::env(AREA)
}
set width 1200
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
set image [file rootname [file normalize $::env(IMAGE)]]

proc picture {file settings} {
    set options $::common
    foreach {control visible} $settings {
        lappend options -display_option [list $control $visible]
    }
    save_image -width $::width {*}$options $file
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells and macros over the placement density, which shows the cells where
# they are too small to draw at the top's scale; no wires, fill or taps
picture ${image}_placement.png {
    Layers/*                    false
    Nets/*                      false
    Instances/*                 true
    Instances/Physical/*        false
    Misc/Instances/Pins         false
    {Heat Maps/Placement Density} true
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signal and clock wires on every layer over the placed cells; the supply
# grid is left out, since it would cover everything else
picture ${image}_routing.png {
    Layers/*                    true
    Nets/*                      true
    Nets/Power                  false
    Nets/Ground                 false
    Instances/*                 true
    Instances/Physical/*        false
    Misc/Instances/Pins         false
    Misc/Instances/Names        false
}
