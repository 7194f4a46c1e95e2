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
# Outline
# ----------------------------------------------------------------------------
# The outline is release 1.2's, so that the tile stays a drop-in for the
# chip: release 1.2 sized it from its synthesised area for 62% and got a
# die of 82.512 x 69.120 um. Widths step by 0.432 um (sites of 0.054 and
# M5 tracks of 0.048) and heights by 2.16 um (eight rows, M4 tracks of
# 0.048), so every copy puts its pins on the top's tracks.
set die_width  82.512
set die_height 69.120
set margin_x   1.296
set margin_y   1.08

# Expected utilisation of that core: each DFFHQNx1 becomes an SDFHx1,
# 0.0729 um2 larger, and taps, port buffers, repair, the clock tree and
# hold buffers add about 10%. The floorplan check holds the placed figure.
set scan_growth 0.0729
set growth      1.10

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
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "floorplan: cell area %.1f um2 after scan, expected %.1f%% of the core" \
    $area [expr {100.0 * $area * $growth / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

write_db $::env(BUILD_DIR)/1_floorplan.odb
