# ============================================================================
# spare_plan.tcl : where the top's spare clusters stand
# ============================================================================
# Full clusters on a grid of 14 by 2 over the strip (26.0 by 24.8 um pitch)
# and six with a clock gate beside the control logic: the AXI slave and
# its configuration, the input, admission and dispatch (two). The channels
# between the tiles hold no datapath flop, so their clusters hold only
# inverters, buffers, a delay cell and ties; the stage adds them wherever a
# cell, or a point of the rows outside the tiles, is still more than 20 um
# from a cluster (specification, section 12.3).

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

# Where a unit's cells stand densest: its cells, split into parts along x,
# are counted in 4 um bins, and each part's fullest bin gives a point. A
# centroid can fall among another unit's cells.
proc unit_centres {pattern parts} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend cells [list $x $y]
    }
    if {[llength $cells] == 0} {
        error "spare plan: no cell matches $pattern"
    }
    set cells [lsort -integer -index 0 $cells]
    set size [expr {[llength $cells] / $parts}]
    set bin  [expr {4.0 * $::dbu}]
    set centres {}
    for {set part 0} {$part < $parts} {incr part} {
        set counts [dict create]
        foreach cell [lrange $cells [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
            lassign $cell x y
            dict incr counts "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
        }
        set best {}
        set best_count 0
        dict for {key count} $counts {
            if {$count > $best_count} {
                set best $key
                set best_count $count
            }
        }
        lassign $best bx by
        lappend centres [list [expr {($bx + 0.5) * $bin / $::dbu}] [expr {($by + 0.5) * $bin / $::dbu}]]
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
    for {set i 0} {$i < 14} {incr i} {
        foreach j {0 1} {
            lappend points [list [expr {$x0 + ($i + 0.5) * $w / 14 - 3.0}] [expr {$y0 + ($j + 0.5) * $h / 2}] full in_strip]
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
