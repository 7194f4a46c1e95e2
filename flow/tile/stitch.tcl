# ============================================================================
# stitch.tcl : four scan chains by location, north to south
# ============================================================================
# Chain k takes the k-th quarter of the scan flops from west to east, the
# quarter under its pins, and runs from scan_in[k] on the north edge in a
# serpentine of 2.16 um bands down to scan_out[k] on the south edge. SDFH
# gives only QN, so each flop inverts the shifted bit.

source flow/kit.tcl
source flow/scan_rule.tcl
read_db $::env(BUILD_DIR)/6_place_initial.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 4
set band   [expr {round(2.16 * $dbu)}]

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![is_chain_flop $inst]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]

    set ordered {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend ordered [list $inst [expr {$row % 2 ? $x : -$x}] [expr {-$row}]]
    }
    set ordered [lsort -integer -index 2 [lsort -integer -index 1 $ordered]]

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

write_db $::env(BUILD_DIR)/7_stitch.odb
