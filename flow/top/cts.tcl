# ============================================================================
# cts.tcl : top clock trees, balanced to the tiles' registers
# ============================================================================
# The tile views carry their own clock insertion, so the tree builder puts
# the 16 tile clock pins early enough that the tiles' registers and the
# top's own land together.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/10_repair.odb
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register file clock drivers
# ----------------------------------------------------------------------------
# A bank's rclk and wclk load the clock with 25 fF each, together as much
# as 90 register clock pins, so a register leaf that also drove them had
# slow edges. Each bank gets a buffer of its own beside those two pins,
# ahead of the tree. The tree builder balances the branch behind it to the
# registers' arrival, as for any cell of the design on the clock, and gives
# each pin a leaf buffer. Without a cell in front, the builder would put the
# banks on its macro tree with the tiles, about 150 ps ahead of the top's
# own registers.
set ram_driver_master BUFx16f_ASAP7_75t_L
set ram_driver_gap    1.0
set ram_driver_room   2.0

set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]

set bank_number 0
foreach name $banks {
    set bank [$block findInst $name]
    lassign [[$bank findITerm rclk] getAvgXY] found pin_x pin_y

    # The pins lie on the bank's pin edge, which faces the strip's centre.
    # The driver stands a gap off that edge, with room for its width.
    if {[$bank getOrient] eq "MY"} {
        set x [expr {double($pin_x) / $dbu + $ram_driver_gap}]
    } else {
        set x [expr {double($pin_x) / $dbu - $ram_driver_gap - $ram_driver_room}]
    }
    set y [expr {double($pin_y) / $dbu}]

    set driver [insert_buffer -buffer_cell $ram_driver_master \
        -load_pins [get_pins [list $name/rclk $name/wclk]] \
        -location [list $x $y] \
        -buffer_name ram_clock_driver_$bank_number -net_name ram_clock_$bank_number]
    set_dont_touch $driver
    incr bank_number
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tiles' clock pins lie up to 420 um from the clock port, so the tree
# is built of the largest buffers, which gave them the least latency.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -max_skew 30

# ----------------------------------------------------------------------------
# aclk balanced to clk
# ----------------------------------------------------------------------------
# The builder balances each clock alone, and aclk's few registers come out
# about 190 ps ahead of clk's. Buffers go in at aclk's root, one at a time,
# until its mean arrival is within half a buffer of clk's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db       [ord::get_db]
set port_net [[$block findBTerm aclk] getNet]
set origin   [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set target   [mean_clock_arrival clk]
set delays   0
while {[mean_clock_arrival aclk] < $target - 8} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] aclk_delay_buffer_$delays]
    set net    [odb::dbNet_create $block aclk_delay_net_$delays]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$origin xMin] [expr {[$origin yMax] + 2000}]
    $buffer setPlacementStatus PLACED
    incr delays
    estimate_parasitics -placement
}
puts [format "cts: %d buffers at aclk's root, mean arrival %.1f ps against clk's %.1f ps" $delays [mean_clock_arrival aclk] $target]

# ----------------------------------------------------------------------------
# Register file clock arrivals
# ----------------------------------------------------------------------------
proc clock_arrival_of {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return nan }
    expr {($early + $late) / 2.0}
}

foreach name $banks {
    foreach pin_name {rclk wclk} {
        set pin    [get_pins $name/$pin_name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        puts [format "cts: %s from %s, %.1f ps against clk's mean %.1f ps" \
            [get_full_name $pin] [get_full_name $driver] [clock_arrival_of $pin] $target]
    }
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/11_cts
report_clock_latency -digits 1                    > $reports.clock.txt
report_clock_skew -digits 1                      >> $reports.clock.txt
for {set column 0} {$column < 4} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
        report_arrival -digits 1 u_tile_c${column}_r${row}/clk >> $reports.clock.txt
    }
}
report_worst_slack -max -digits 1                 > $reports.wns.txt
report_worst_slack -min -digits 1                >> $reports.wns.txt
report_tns -digits 1                             >> $reports.wns.txt
report_design_area                               >> $reports.wns.txt

write_db $::env(BUILD_DIR)/11_cts.odb
