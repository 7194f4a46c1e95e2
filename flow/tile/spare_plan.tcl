# ============================================================================
# spare_plan.tcl : where the tile's spare clusters stand
# ============================================================================
# A grid of 6 by 5 clusters over the core (13.3 by 13.4 um pitch), so that
# every point of the core has a grid point within 9.5 um, and five
# clusters with a clock gate beside the control logic: the merge, the
# record queue (two), the return and the FIFO's pointers (specification,
# section 12.3). The stage's cover holds every cell within 10.5 um of a
# cluster, and every place where a later cell may stand within 10.25 um.
# A 5 by 5 grid (16.0 by 13.4 um) left the middle of each grid square
# 10.4 um from its corners, beyond 10.25 um: the cover then added 17
# clusters between the grid points.

set spare_reach 10.5

proc anywhere {x0 y0 x1 y1} { return 1 }
proc cover_kind {x y} { return {full anywhere} }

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
    set h  [expr {[$core dy] / double($::dbu)}]
    set points {}
    foreach i {0 1 2 3 4 5} {
        foreach j {0 1 2 3 4} {
            # The cluster's centre on the grid point: its left end half a
            # cluster (about 3 um) to the left
            lappend points [list [expr {$x0 + ($i + 0.5) * $w / 6 - 3.0}] [expr {$y0 + ($j + 0.5) * $h / 5}] full anywhere]
        }
    }
    foreach {pattern parts} {u_merge.* 1 u_record_queue.* 2 u_return.* 1 u_fifo.*ptr* 1} {
        foreach centre [unit_centres $pattern $parts] {
            lassign $centre x y
            lappend points [list [expr {$x - 3.0}] $y gated anywhere]
        }
    }
    return $points
}
