# ============================================================================
# spares.tcl : spare cells for metal-only fixes, placed and fixed
# ============================================================================
# Clusters of spare gates stand on a regular grid over the level's cell area,
# with more beside the control logic, as the specification sets them
# (section 12). The level's spare_plan.tcl gives the grid, the extra
# clusters and where each kind of cluster may stand. Every spare input is
# tied to its cluster's tie cells, every output is left open, and the clock
# pin of each spare flop and clock gate is tied low, so that no spare is on
# a clock tree. Gates and ties are dont_touch; flops stay free, since a
# dont_touch flop stops the tree builder, and every removal of cells without
# loads skips the spare_ names.

source flow/kit.tcl
read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Function name, cell, and the tie of its inputs (hi or lo). Clock, data and
# scan pins of the flop and the clock gate are tied low. The mix follows the
# project's own changes and the netlists' cell use (specification, section
# 12.1): inverters and buffers of two strengths and a delay cell for hold
# fixes, the simple gates, XOR2 (used twice as often as XNOR2), a majority
# cell for counters, one scan flop, and a clock gate in the clusters beside
# the control logic.
set spare_cells {
    tiehi  TIEHIx1_ASAP7_75t_L  -
    tielo  TIELOx1_ASAP7_75t_L  -
    inv2   INVx2_ASAP7_75t_L    lo
    inv4   INVx4_ASAP7_75t_L    lo
    buf2   BUFx2_ASAP7_75t_L    lo
    buf4   BUFx4_ASAP7_75t_L    lo
    dly    HB1xp67_ASAP7_75t_L  lo
    nand2  NAND2x1_ASAP7_75t_L  hi
    nor2   NOR2x1_ASAP7_75t_L   lo
    aoi22  AOI22x1_ASAP7_75t_L  hi
    oai22  OAI22x1_ASAP7_75t_L  lo
    xor2   XOR2x1_ASAP7_75t_L   lo
    maj    MAJx2_ASAP7_75t_L    hi
    dff    SDFHx1_ASAP7_75t_L   lo
    icg    ICGx1_ASAP7_75t_L    lo
}
set kinds {
    full    {tiehi tielo inv2 inv4 buf2 buf4 dly nand2 nor2 aoi22 oai22 xor2 maj dff}
    gated   {tiehi tielo inv2 inv4 buf2 buf4 dly nand2 nor2 aoi22 oai22 xor2 maj dff icg}
    channel {tiehi tielo inv2 inv4 buf2 buf4 dly}
}
foreach {function cell tie} $spare_cells {
    set cell_of($function) $cell
    set tie_of($function)  $tie
}

proc cluster_width {functions} {
    set width 0
    foreach function $functions {
        set width [expr {$width + [[$::db findMaster $::cell_of($function)] getWidth]}]
    }
    return $width
}

# ----------------------------------------------------------------------------
# Obstacles: fixed cells, blocks and hard blockages
# ----------------------------------------------------------------------------
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# A free stretch of row near a point
# ----------------------------------------------------------------------------
# Rows are tried from the nearest outward, and in each row the sites from
# the point's x outward, until the cluster fits between the row's ends and
# touches no obstacle. Movable cells under it are moved by the detailed
# placement below.
proc find_site {x y width allowed} {
    set rows {}
    foreach row [$::block getRows] {
        lappend rows [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
    }
    set best {}
    set best_cost {}
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row
        if {$best_cost ne {} && $dy >= $best_cost} break
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        set y1 [expr {$row_y + [$box dy]}]
        set max_step [expr {([$box xMax] - [$box xMin]) / $site}]
        for {set step 0} {$step < $max_step} {incr step} {
            if {$best_cost ne {} && $dy + ($step - 1) * $site > $best_cost} break
            foreach sign {1 -1} {
                set x0 [expr {[$box xMin] + (($x - [$box xMin]) / $site + $sign * $step) * $site}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
                set cost [expr {$dy + abs($x0 - $x)}]
                if {$best_cost ne {} && $cost >= $best_cost} continue
                if {![{*}$allowed $x0 $row_y $x1 $y1] || [overlaps $x0 $row_y $x1 $y1]} continue
                set best [list $x0 $row_y [$row getOrient]]
                set best_cost $cost
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# A register's clock, traced from its clock pin through clock gates to a port
proc clock_of {inst} {
    foreach pin {CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { return {} }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq {}} { return {} }
            set net [[$driver findITerm CLK] getNet]
        }
    }
    return {}
}

# Registers and their clocks, for the flop of each cluster
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] rx ry
        lappend registers [list $rx $ry [clock_of $inst]]
    }
}

proc nearest_clock {x y} {
    set best {}
    set best_d {}
    foreach register $::registers {
        lassign $register rx ry clock
        if {$clock eq {}} continue
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best_d eq {} || $d < $best_d} {
            set best $clock
            set best_d $d
        }
    }
    return $best
}

proc make_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

set index 0
set placed_spares {}
set centres {}
proc add_cluster {x y kind allowed} {
    global index kinds cell_of tie_of dbu
    set functions [dict get $kinds $kind]
    set width [cluster_width $functions]
    set site [find_site $x $y $width $allowed]
    if {$site eq {}} {
        puts [format "spares: no room for a %s cluster near (%.1f, %.1f)" $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        return
    }
    lassign $site x0 y0 orient
    set cluster [format c%02d $index]
    incr index
    set clock [nearest_clock $x0 $y0]
    set hi [make_net spare_${cluster}_hi]
    set lo [make_net spare_${cluster}_lo]
    set x $x0
    foreach function $functions {
        set name spare_${cluster}_$function
        if {$function in {dff icg}} { append name _$clock }
        set master [$::db findMaster $cell_of($function)]
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$function eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $hi }
            if {$function eq "tielo" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $lo }
            if {[$mterm getIoType] ne "INPUT"} continue
            if {$tie_of($function) eq "hi"} { $iterm connect $hi } else { $iterm connect $lo }
        }
        # Flops stay free for the tree builder; every other spare is fixed
        # against repair
        if {$function ne "dff"} { $inst setDoNotTouch 1 }
        lappend ::placed_spares $inst
    }
    $hi setDoNotTouch 1
    $lo setDoNotTouch 1
    set height [[$::db findMaster $cell_of(tielo)] getHeight]
    lappend ::obstacles [list $x0 $y0 $x [expr {$y0 + $height}]]
    lappend ::centres [list [expr {($x0 + $x) / 2}] [expr {$y0 + $height / 2}]]
    puts [format "spares: cluster %s (%s) at (%.2f, %.2f)%s" $cluster $kind \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$clock eq {} ? {} : ", flop on $clock"}]]
}

# The level's plan: its grid points and extra clusters, each as
# {x_um y_um kind allowed_proc}
source $::env(FLOW_DIR)/spare_plan.tcl
foreach point [spare_points] {
    lassign $point x y kind allowed
    add_cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $kind $allowed
}

# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------
# Where a placed cell, or a point where a cell may yet stand, is still
# farther than the plan's reach from every cluster, a cluster of the kind
# that the plan allows there is added at that point, until every one has a
# cluster in reach. The tree and repair put cells in place after this
# stage (28 of them stood beyond 20 um at the top when only placed cells
# counted), so the points also run along every row outside blocks, at
# each row's origin and every 0.5 um in x, with the row's far end: a later
# cell's origin then lies on a row within 0.25 um of a point, and the
# points are held to the reach less 0.25 um. A 5 um lattice set half a
# pitch in had left a port buffer on the tile's bottom row beyond reach.
set points {}
set limits {}
set reach [expr {$spare_reach * $dbu}]
set lattice_step [expr {round(0.5 * $dbu)}]
set lattice_reach [expr {$reach - $lattice_step / 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] ix iy
    lappend points [list $ix $iy]
    lappend limits $reach
}

# Points along the rows, outside blocks and hard blockages
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_block {x y} {
    foreach box $::block_boxes {
        lassign $box a0 b0 a1 b1
        if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} { return 1 }
    }
    return 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set ly [$box yMin]
    set xs {}
    for {set lx [$box xMin]} {$lx < [$box xMax]} {incr lx $lattice_step} { lappend xs $lx }
    lappend xs [$box xMax]
    foreach lx $xs {
        if {[in_block $lx $ly]} continue
        lappend points [list $lx $ly]
        lappend limits $lattice_reach
    }
}

# Each point's excess over its limit, from the nearest cluster
proc excesses {points limits centres} {
    set result {}
    foreach point $points limit $limits {
        lassign $point ix iy
        set nearest 1e12
        foreach centre $centres {
            lassign $centre cx cy
            set d [expr {hypot($ix - $cx, $iy - $cy)}]
            if {$d < $nearest} { set nearest $d }
        }
        lappend result [expr {$nearest - $limit}]
    }
    return $result
}

set excess [excesses $points $limits $centres]
set covered 0
for {set round 0} {$round < 400} {incr round} {
    set worst -1
    set worst_e 0
    set i 0
    foreach e $excess {
        if {$e > $worst_e} {
            set worst_e $e
            set worst $i
        }
        incr i
    }
    if {$worst < 0} {
        set covered 1
        break
    }
    lassign [lindex $points $worst] x y
    lassign [cover_kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] kind allowed
    set before [llength $placed_spares]
    add_cluster $x $y $kind $allowed
    if {[llength $placed_spares] == $before} {
        error "spares: no cluster fits near the point at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lassign [lindex $centres end] cx cy
    set updated {}
    foreach point $points limit $limits e $excess {
        lassign $point ix iy
        lappend updated [expr {min($e, hypot($ix - $cx, $iy - $cy) - $limit)}]
    }
    set excess $updated
}
if {!$covered} {
    error "spares: 400 clusters added and a point is still beyond the reach"
}
puts [format "spares: cover checked %d points" [llength $points]]

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Spare count and area, and the farthest standard cell from a cluster
set spare_area 0.0
set count 0
foreach inst $placed_spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
}
set cells 0
set farthest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    incr cells
    lassign [$inst getLocation] ix iy
    set nearest {}
    foreach centre $centres {
        lassign $centre cx cy
        set d [expr {hypot($ix - $cx, $iy - $cy)}]
        if {$nearest eq {} || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $farthest} { set farthest $nearest }
}
set report [open $::env(BUILD_DIR)/$::env(STAGE).spares.txt w]
puts $report [format "clusters %d" [llength $centres]]
puts $report [format "spare cells %d, %.1f um2" $count $spare_area]
puts $report [format "other core cells %d, spares %.2f%% of them" $cells [expr {100.0 * $count / $cells}]]
puts $report [format "farthest core cell from a cluster %.1f um" [expr {$farthest / double($dbu)}]]
close $report
puts [read [open $::env(BUILD_DIR)/$::env(STAGE).spares.txt]]
report_design_area

write_db $::env(BUILD_DIR)/$::env(STAGE).odb
