# ============================================================================
# stitch.tcl : the top's own four scan chains by location
# ============================================================================
# Chains 16 to 18 take the clk flops in three stripes from west to east, and
# chain 19 the aclk flops, so that no chain crosses between the two trees.
# Each runs in a serpentine of 10.8 um columns, up and down the strip, from
# its scan_in port to its scan_out port. The column chains pass through the
# tiles and are wired in the netlist.

source flow/kit.tcl
source flow/scan_rule.tcl
read_db $::env(BUILD_DIR)/6_place_initial.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(10.8 * $dbu)}]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# Through clock gates back to the port that feeds them
proc clock_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

set flops [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
    if {![is_chain_flop $inst]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} { error "stitch: [$inst getName] is clocked by '$clock'" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs stand tied low in the netlist until now.
proc free_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc stitch {block chain members band} {
    set ordered {}
    foreach flop $members {
        lassign $flop inst x y
        set column [expr {$x / $band}]
        lappend ordered [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach entry $ordered {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }
    free_port $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    puts "stitch: chain $chain holds [llength $ordered] flops"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set core  [lsort -integer -index 1 [dict get $flops clk]]
set total [llength $core]
for {set part 0} {$part < 3} {incr part} {
    set first [expr {$part * $total / 3}]
    set last  [expr {($part + 1) * $total / 3 - 1}]
    stitch $block [expr {16 + $part}] [lrange $core $first $last] $band
}
stitch $block 19 [dict get $flops aclk] $band

write_db $::env(BUILD_DIR)/7_stitch.odb
