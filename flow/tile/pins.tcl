# ============================================================================
# pins.tcl : tile pins, each pair at one x on facing edges
# ============================================================================
# Both pins of a signal that crosses the tile share one M5 track, so copies
# stacked in a column join straight across the channel.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/4_power.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Columns in field order, west to east
# ----------------------------------------------------------------------------
# A column is a pair {south north}: inputs of the down bus and outputs of the
# return bus enter or leave on the south edge.
# The down bus is the 408-bit packed dn_t (specification, section 3.4):
# x_b0 of edges 0 to 2 at bits 0 to 95, slope of edges 0 to 2 at 96 to 191,
# swap at 192, flat at 196, vertices 200 to 343, then the control fields up
# to valid at bit 407. The offsets below give this order, west to east, in
# groups of 32 bits: 0-31 (x_b0 of edge 0), 128-159 (slope of edge 1),
# 32-63 (x_b0 of edge 1), 160-191 (slope of edge 2), then 256 to 407
# (vertex 1 x from bit 2, vertices 2 and 3, control), the return bus, the
# reset, clock and scan enable, then 64-95 (x_b0 of edge 2), 192-223 (swap,
# flat, vertex 0's y and x bits 0 to 5), 96-127 (slope of edge 0) and
# 224-255 (vertex 0's x bits 6 to 17, vertex 1's y and x bits 0 and 1),
# where vertex 1's x goes on at bit 256. An edge's x_b0 and slope
# therefore do not sit together. This is the built tile's pin order, which
# the drop-in check holds against the hand-off (specification, section 10.2).
proc down_bits {first count} {
    set columns {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend columns [list "dn_in\[$bit\]" "dn_out\[$bit\]"]
    }
    return $columns
}
proc return_bits {first count} {
    set columns {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend columns [list "rt_out\[$bit\]" "rt_in\[$bit\]"]
    }
    return $columns
}

set down_width   0
set return_width 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^dn_in\[(\d+)\]$} $name -> bit]} { set down_width   [expr {max($down_width, $bit + 1)}] }
    if {[regexp {^rt_in\[(\d+)\]$} $name -> bit]} { set return_width [expr {max($return_width, $bit + 1)}] }
}

set columns {}
foreach edge {0 1} {
    lappend columns {*}[down_bits [expr {32 * $edge}] 32] {*}[down_bits [expr {128 + 32 * $edge}] 32]
}
lappend columns {*}[down_bits 256 152]
# Bits from 408 on: none on the 408-bit bus
lappend columns {*}[down_bits 408 [expr {$down_width - 408}]]
lappend columns {*}[return_bits 0 $return_width]
lappend columns {rst_n rst_n_o} {clk {}} {scan_en scan_en_o}
foreach edge {2 3} {
    lappend columns {*}[down_bits [expr {32 * $edge}] 32] {*}[down_bits [expr {128 + 32 * $edge}] 32]
}

# One scan chain pair in each quarter of the width
for {set chain 3} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) * [llength $columns] / 4.0)}]
    set columns [linsert $columns $at [list "scan_out\[$chain\]" "scan_in\[$chain\]"]]
}

# ----------------------------------------------------------------------------
# Free M5 tracks
# ----------------------------------------------------------------------------
# Tracks under the grid's M5 straps are skipped, and so are the outer ones
# over the core margin, so that each pin enters the core on its own track.
set pitch   0.048
set offset  0.012
set keepout 0.15
set margin  [expr {double([[[lindex [$block getRows] 0] getBBox] xMin]) / $dbu}]

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            lappend straps [list [expr {double([$wire xMin]) / $dbu - $keepout}] [expr {double([$wire xMax]) / $dbu + $keepout}]]
        }
    }
}

set tracks {}
for {set x $offset} {$x < $die_width - $margin} {set x [expr {$x + $pitch}]} {
    if {$x < $margin} continue
    set free 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set free 0; break }
    }
    if {$free} { lappend tracks $x }
}

set count [llength $columns]
if {[llength $tracks] < $count} {
    error "pins: $count pin columns need more than the [llength $tracks] free M5 tracks"
}
puts "pins: $count columns on [llength $tracks] free M5 tracks"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set length 0.144
set south  [expr {$length / 2}]
set north  [expr {$die_height - $length / 2}]
set step   [expr {double([llength $tracks]) / $count}]

for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    lassign [lindex $columns $index] south_pin north_pin
    if {$south_pin ne ""} {
        place_pin -pin_name $south_pin -layer M5 -location [list $x $south] -pin_size [list 0.024 $length]
    }
    if {$north_pin ne ""} {
        place_pin -pin_name $north_pin -layer M5 -location [list $x $north] -pin_size [list 0.024 $length]
    }
}

write_db $::env(BUILD_DIR)/5_pins.odb
