# ============================================================================
# spare_fault.tcl : routed level with three planted spare faults
# ============================================================================
# Reads DATABASE and writes two copies: SAME as read, and FAULTY with the
# NAND2 of cluster CLUSTER removed, its INV2 moved one site to the right and
# the clock pin of its spare flop joined to the clock net of the port clk.
# FAULTS gets one line a fault, kind and instance, as the spare report must
# name it.

read_db $::env(DATABASE)
set block [ord::get_db_block]
write_db $::env(SAME)

set cluster $::env(CLUSTER)
proc spare {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match spare_${::cluster}_$pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "spare_fault: [llength $found] spares match spare_${::cluster}_$pattern"
    }
    return [lindex $found 0]
}

# Removed. dont_touch is taken off the copy's spares and tie nets first, or
# the database refuses the edits.
foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach tie {lo hi} {
    [$block findNet spare_${cluster}_$tie] setDoNotTouch 0
}
set removed [spare nand2]
set removed_name [$removed getName]
odb::dbInst_destroy $removed

# Moved by one site, and fixed again so that only the move is wrong
set moved [spare inv2]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y
$moved setPlacementStatus FIRM

# On the clock tree, output still open
set flop [spare dff_*]
set clock [[$block findBTerm clk] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock

write_db $::env(FAULTY)

set out [open $::env(FAULTS) w]
puts $out "missing $removed_name"
puts $out "moved [$moved getName]"
puts $out "clocked [$flop getName]"
close $out
