# ============================================================================
# cts.tcl : top clock trees, balanced to the tiles' registers
# ============================================================================
# The tile views carry their own clock insertion, so the tree builder puts
# the 16 tile clock pins early enough that the tiles' registers and the
# top's own land together.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/9_repair.odb
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register file clocks off the tree
# ----------------------------------------------------------------------------
# The builder would put the register files on its macro tree with the tiles,
# about 150 ps ahead of the top's own registers. Their clock pins leave the
# net now and join a leaf of the register tree once it is built.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ram_clocks $iterm
        $iterm disconnect
    }
}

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
# Register files on the register tree
# ----------------------------------------------------------------------------
# Each clock pin joins the nearest leaf net of clk that drives registers and
# lies behind no clock gate.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc free_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr registers
        } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [output_of $inst] ne "NULL"} {
            lappend leaves {*}[free_leaves [output_of $inst]]
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

set leaves [free_leaves [[$block findBTerm clk] getNet]]
foreach iterm $ram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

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

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/10_cts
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

write_db $::env(BUILD_DIR)/10_cts.odb
