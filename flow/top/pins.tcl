# ============================================================================
# pins.tcl : top ports on the south edge in data-flow order
# ============================================================================
# The middle of the south edge takes, from west to east, the AXI slave that
# sets up expansion and bound, the clocks and reset, the primitive input,
# then the strip output and the top's own scan chains. Each column's scan
# ports stand under that column's chains: scan_out right under the tile's
# scan_out pin, scan_in ten tracks west of it, routed up over the column.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/4_power.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set pitch  0.048
set offset 0.012
set length 0.144
set south  [expr {$length / 2}]

# ----------------------------------------------------------------------------
# Free M5 tracks
# ----------------------------------------------------------------------------
set keepout 0.15
set taken {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            if {[$wire yMin] > [expr {round(2.0 * $dbu)}]} continue
            lappend taken [list [expr {[microns [$wire xMin]] - $keepout}] [expr {[microns [$wire xMax]] + $keepout}]]
        }
    }
}
proc free_track {x taken} {
    foreach used $taken {
        if {$x > [lindex $used 0] && $x < [lindex $used 1]} { return 0 }
    }
    return 1
}
proc on_track {x} {
    expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc place_south {name x} {
    place_pin -pin_name $name -layer M5 -location [list $x $::south] -pin_size [list 0.024 $::length]
}

# ----------------------------------------------------------------------------
# Column scan ports
# ----------------------------------------------------------------------------
for {set column 0} {$column < 4} {incr column} {
    set tile [$block findInst u_tile_c${column}_r0]
    for {set chain 0} {$chain < 4} {incr chain} {
        set box [[$tile findITerm "scan_out\[$chain\]"] getBBox]
        set x   [on_track [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]]
        set port [expr {4 * $column + $chain}]
        place_south "scan_out\[$port\]" $x
        place_south "scan_in\[$port\]"  [expr {$x - 10 * $pitch}]
        lappend taken [list [expr {$x - 10.5 * $pitch}] [expr {$x + 0.5 * $pitch}]]
    }
}

# ----------------------------------------------------------------------------
# Middle group
# ----------------------------------------------------------------------------
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set order [concat \
    s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] \
    s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] \
    s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
    aclk clk rst_n scan_en \
    prim_valid prim_ready [bus prim_data 256] \
    strip_ready strip_valid [bus strip_data 128] \
    scan_in\[16\] scan_out\[16\] scan_in\[17\] scan_out\[17\] \
    scan_in\[18\] scan_out\[18\] scan_in\[19\] scan_out\[19\]]

# Four tracks a port, centred on the die, clear of straps and scan ports
set spacing 4
set die     [$block getDieArea]
set centre  [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
set x       [on_track [expr {$centre - [llength $order] * $spacing * $pitch / 2}]]
foreach name $order {
    while {![free_track $x $taken]} { set x [expr {$x + $pitch}] }
    place_south $name $x
    set x [expr {$x + $spacing * $pitch}]
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "pins: no place for [join $unplaced {, }]" }

write_db $::env(BUILD_DIR)/5_pins.odb
