# ============================================================================
# floorplan.tcl : top outline, tiles, register files and channels
# ============================================================================
# Four columns of four tiles stand above a strip along the south edge that
# holds the top's own logic and, under each column, its register file.

source flow/kit.tcl
source flow/top/views.tcl
foreach lef $kit_lefs { read_lef $lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $tile_dir/tlr_tile.lef

read_verilog $::env(BUILD_DIR)/synth.v
link_design tlr
read_sdc constraints/tlr_func.sdc
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set tile_master [$db findMaster tlr_tile]
set ram_master  [$db findMaster fakeregfile_128x64]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_width   [microns [$ram_master getWidth]]
set ram_height  [microns [$ram_master getHeight]]

# Channels of 8 um both ways (at most 10 allowed). The north margin takes
# the ties of row 3's return inputs and the drops of the column scan inputs.
set channel      8.0
set edge         4.32
set north        4.32
set margin       1.08
set ram_halo     2.16

# Standard cell area of the top after the scan swap, at 40% with room for
# taps, the clock tree and repair. The strip's height is set by the level
# tracks that the buses to the four columns need more than by its cells:
# at 60% (a strip of 39 um) global routing overflowed along its whole length.
set scan_growth  0.0729
set growth       1.10
set utilisation  0.40

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match DFFHQN* [$master getName]]} { set area [expr {$area + $scan_growth}] }
}

set columns_width [expr {4 * [snap [expr {$tile_width + $channel}] 0.432] - $channel}]
set core_width    [snap [expr {$columns_width + 2 * $edge}] 0.432]
set ram_area      [expr {4 * ($ram_width + $ram_halo) * ($ram_height + $ram_halo)}]
set strip_needed  [expr {max($ram_height + 2 * $ram_halo, ($area * $growth / $utilisation + $ram_area) / $core_width)}]

# The strip keeps release 1.2's height, which that release sized by the rule
# above, so that the block stays a drop-in for the chip with the same outline.
set strip_height  49.68
if {$strip_needed > $strip_height} {
    puts [format "floorplan: the strip needs %.2f um at 40%%, more than release 1.2's" $strip_needed]
}
set core_height   [snap [expr {$strip_height + 4 * [snap [expr {$tile_height + $channel}] 0.27] + $north}] 2.16]
puts [format "floorplan: top cells %.1f um2, strip %.2f um" $area $strip_height]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Unmirrored, on x steps of 0.432 um so that their pins lie on the top's M5
# tracks, and on row boundaries.
set column_pitch [snap [expr {$tile_width + $channel}] 0.432]
set row_pitch    [snap [expr {$tile_height + $channel}] 0.27]
set first_x      [snap [expr {$margin + $edge}] 0.432]
set first_y      [snap [expr {$margin + $strip_height + $channel}] 0.27]

set column_x {}
set row_y    {}
for {set index 0} {$index < 4} {incr index} {
    lappend column_x [expr {$first_x + $index * $column_pitch}]
    lappend row_y    [expr {$first_y + $index * $row_pitch}]
}
puts [format "floorplan: channels %.3f um across, %.3f um up" [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]

for {set column 0} {$column < 4} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
        set inst [$block findInst u_tile_c${column}_r${row}]
        $inst setOrient R0
        $inst setLocation [expr {round([lindex $column_x $column] * $dbu)}] [expr {round([lindex $row_y $row] * $dbu)}]
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# The four banks of the one strip queue stand in the middle of the strip,
# where the queue and the output logic are, two on each side of the centre
# with their left-edge pins turned to it: mirrored in the west, as drawn in
# the east. Each has 40 um of logic in front of its pins for the queue's
# registers and hold buffers. Over a bank only M6 runs level, and with 20 um
# the gaps overflowed global routing.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { error "floorplan: expected four register files, found [llength $banks]" }

set centre   [expr {$margin + $core_width / 2}]
set ram_gap  40.0
# Their M4 pins must lie on the M4 tracks (0.012 + n * 0.048 um from the
# die's origin): rows of 2.16 um do so in y, and in x each bank's pin edge
# is put on an M5 track.
set ram_y    [snap [expr {$margin + $ram_halo}] 2.16]
set ram_x    [list \
    [expr {$centre - 2 * ($ram_width + $ram_gap)}] \
    [expr {$centre - $ram_width - $ram_gap}] \
    [expr {$centre + $ram_gap}] \
    [expr {$centre + 2 * $ram_gap + $ram_width}]]

foreach name $banks x $ram_x orient {MY MY R0 R0} {
    set inst [$block findInst $name]
    $inst setOrient $orient
    set x [snap $x 0.048]
    if {$orient eq "MY"} { set x [expr {$x + 0.016}] }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($ram_y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# No V4 cut on a bank's pin column. Each M4 pin ends 24 nm short of the end
# of one of the bank's own 96 nm supply stripes, and a via onto the pin lays
# its M4 enclosure and area patch over that stripe end. Entered on M4, a pin
# takes 0.1 um of wire, which also meets the minimum area.
set v4_layer  [[$db getTech] findLayer V4]
set pin_reach [expr {round(0.1 * $dbu)}]
foreach name $banks {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    odb::dbObstruction_create $block $v4_layer [expr {$edge - $pin_reach}] [$box yMin] [expr {$edge + $pin_reach}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Everything above the strip is tiles or channels. A soft blockage keeps
# the placer's logic out of it, so that only clock and repair buffers land
# in the channels and no datapath flop does.
set core      [$block getCoreArea]
set strip_top [expr {round(([lindex $row_y 0] - $channel) * $dbu)}]
set blockage  [odb::dbBlockage_create $block [$core xMin] $strip_top [$core xMax] [$core yMax]]
$blockage setSoft

write_db $::env(BUILD_DIR)/1_floorplan.odb
