# ============================================================================
# picture.tcl : layout picture of a DEF
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen; DEF and IMAGE name the
# files, LEFS adds macro views, AREA {x0 y0 x1 y1} in um picks a close-up,
# WIDTH sets the picture's width in pixels (1200 unless given).

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# Cells over the M5 and M6 straps, no signal wires
set options {}
foreach {control visible} {
    Layers/*             false
    Layers/M5            true
    Layers/M6            true
    Misc/Instances/Pins  false
    Instances/StdCells/* true
} {
    lappend options -display_option [list $control $visible]
}
if {[info exists ::env(AREA)]} {
    lappend options -area $::env(AREA)
}
set width 1200
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
save_image -width $width {*}$options [file normalize $::env(IMAGE)]
