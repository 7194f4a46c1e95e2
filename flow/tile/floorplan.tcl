# ============================================================================
# floorplan.tcl : tile outline, rows and tracks
# ============================================================================

source flow/kit.tcl
foreach lef $kit_lefs { read_lef $lef }

read_verilog $::env(BUILD_DIR)/synth.v
link_design tlr_tile
read_sdc constraints/tlr_tile_func.sdc
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cell area after the scan swap
# ----------------------------------------------------------------------------
# Each DFFHQNx1 becomes an SDFHx1, 0.0729 um2 larger. The growth of 10% is
# what placement added to the scan netlist here (taps, port buffers and
# repair, 8%), and room for the clock tree and the hold buffers that the
# inputs' 50 ps of neighbour skew will take, so that the finished tile
# lands near 62%.
set scan_growth 0.0729
set growth      1.10
set utilisation 0.62
set aspect      1.2

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match DFFHQN* [$master getName]]} {
        set area [expr {$area + $scan_growth}]
    }
}
set core_area [expr {$area * $growth / $utilisation}]
puts [format "floorplan: cell area %.1f um2 after scan, core %.1f um2" $area $core_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Widths step by 0.432 um (sites of 0.054 and M5 tracks of 0.048), so that
# every copy of the tile puts its pins on the top's tracks. Heights step
# by 2.16 um (eight rows, M4 tracks of 0.048).
set margin_x 1.296
set margin_y 1.08
set step_x   0.432
set step_y   2.16

set core_width  [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]
set die_width   [expr {ceil(($core_width + 2 * $margin_x) / $step_x) * $step_x}]
set die_height  [expr {ceil(($core_height + 2 * $margin_y) / $step_y) * $step_y}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

write_db $::env(BUILD_DIR)/1_floorplan.odb
