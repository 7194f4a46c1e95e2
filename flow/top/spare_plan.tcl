# ============================================================================
# spare_plan.tcl : where the top's spare clusters stand
# ============================================================================
# Full clusters on a grid of 20 by 2 over the strip (18.2 by 24.8 um pitch)
# and six with a clock gate beside the control logic: the AXI slave and
# its configuration, the input, admission and dispatch (two). The channels
# between the tiles hold no datapath flop, so their clusters hold only
# inverters, buffers and ties; they are added where a cell is still more
# than 20 um from a cluster (specification, section 12.3).

set spare_reach 20.0

# The strip ends where the soft blockage over the tiles and channels begins
proc strip_top {} {
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} { return [[$blockage getBBox] yMin] }
    }
    error "spare plan: the soft blockage over the tiles is missing"
}

proc in_strip {x0 y0 x1 y1} { return [expr {$y1 <= [strip_top]}] }
proc in_channel {x0 y0 x1 y1} { return [expr {$y0 >= [strip_top]}] }

proc cover_kind {x y} {
    if {$y * $::dbu < [strip_top]} { return {full in_strip} }
    return {channel in_channel}
}

# Centres of a unit's cells, split into parts along x
proc unit_centres {pattern parts} {
    set xs {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [list $x $y]
    }
    if {[llength $xs] == 0} {
        error "spare plan: no cell matches $pattern"
    }
    set xs [lsort -integer -index 0 $xs]
    set size [expr {[llength $xs] / $parts}]
    set centres {}
    for {set part 0} {$part < $parts} {incr part} {
        set sx 0.0
        set sy 0.0
        set members [lrange $xs [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        foreach member $members {
            lassign $member x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend centres [list [expr {$sx / [llength $members] / $::dbu}] [expr {$sy / [llength $members] / $::dbu}]]
    }
    return $centres
}

proc spare_points {} {
    set core [$::block getCoreArea]
    set x0 [expr {[$core xMin] / double($::dbu)}]
    set y0 [expr {[$core yMin] / double($::dbu)}]
    set w  [expr {[$core dx] / double($::dbu)}]
    set h  [expr {([strip_top] - [$core yMin]) / double($::dbu)}]
    set points {}
    for {set i 0} {$i < 20} {incr i} {
        foreach j {0 1} {
            lappend points [list [expr {$x0 + ($i + 0.5) * $w / 20 - 3.0}] [expr {$y0 + ($j + 0.5) * $h / 2}] full in_strip]
        }
    }
    foreach {pattern parts} {u_axi.* 1 u_setup.* 1 u_in.* 1 u_admit.* 1 u_disp.* 2} {
        foreach centre [unit_centres $pattern $parts] {
            lassign $centre x y
            lappend points [list [expr {$x - 3.0}] $y gated in_strip]
        }
    }
    return $points
}
