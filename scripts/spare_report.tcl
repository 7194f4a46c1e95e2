# ============================================================================
# spare_report.tcl : free and used spare cells of a routed level
# ============================================================================
# Run in a layout session with DATABASE (the routed level), REFERENCE (the
# list that spare_list.tcl wrote from the level's spare stage), REPORT,
# BUILD_DIR and FLOW_DIR. Each fault is a FAIL line, and the report ends in
# SPARES PASS or SPARES FAIL; the session exits 1 on a fail.

source flow/kit.tcl

set faults {}
proc fault {text} {
    lappend ::faults $text
}

set lines {}
proc line {text} {
    lappend ::lines $text
}

# Writes the report and ends the session
proc finish {} {
    foreach text $::faults {
        line "FAIL $text"
    }
    set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
    line "SPARES $verdict $::level ([llength $::faults] faults)"
    set out [open $::env(REPORT) w]
    puts $out [join $::lines \n]
    close $out
    puts [join $::lines \n]
    exit [expr {[llength $::faults] ? 1 : 0}]
}

set level [file tail $::env(BUILD_DIR)]
line "# Spare report of $level"
line "# Routed level: $::env(DATABASE)"
line "# Spare stage's list: $::env(REFERENCE)"

# ----------------------------------------------------------------------------
# Routed level, its clocks and the spare plan's reach
# ----------------------------------------------------------------------------
if {[catch {
    read_db $::env(DATABASE)
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/timing.tcl
    source $::env(FLOW_DIR)/spare_plan.tcl
} message]} {
    fault "can't read the routed level $::env(DATABASE): $message"
    finish
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

proc um {x y} {
    format "(%.3f, %.3f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
if {![dict size $spares]} {
    fault "no spare cell in $::env(DATABASE)"
    finish
}

# ----------------------------------------------------------------------------
# Spares as the spare stage placed them
# ----------------------------------------------------------------------------
# Ten fields a line: instance, cell, function, cluster, x and y in um,
# orientation, clock, outputs and inputs.
set reference [dict create]
if {[catch {open $::env(REFERENCE)} handle]} {
    fault "can't read the spare stage's list: $handle"
    finish
}
set number 0
foreach text [split [read $handle] \n] {
    incr number
    if {[string trim $text] eq "" || [string index $text 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $text]
    lassign $fields name cell function cluster x y orient
    if {[llength $fields] != 10 || ![string is double -strict $x] || ![string is double -strict $y]} {
        fault "line $number of the spare stage's list can't be read: $text"
        continue
    }
    dict set reference $name [list $cell [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
}
close $handle
if {![dict size $reference]} {
    fault "the spare stage's list holds no spare"
    finish
}

# Every placed spare is still there, of its cell, where it was placed and
# fixed; the router and the fill must move none.
dict for {name placed} $reference {
    lassign $placed cell x y orient
    if {![dict exists $spares $name]} {
        fault "missing $name: $cell placed at [um $x $y] $orient"
        continue
    }
    set inst [dict get $spares $name]
    lassign [$inst getLocation] routed_x routed_y
    if {$routed_x != $x || $routed_y != $y || [$inst getOrient] ne $orient} {
        fault "moved $name: from [um $x $y] $orient to [um $routed_x $routed_y] [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        fault "changed $name: from $cell to [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        fault "unfixed $name: placement status [$inst getPlacementStatus]"
    }
}
dict for {name inst} $spares {
    if {![dict exists $reference $name]} {
        fault "unplaced $name: not placed by the spare stage"
    }
}

# ----------------------------------------------------------------------------
# Free and used
# ----------------------------------------------------------------------------
# A spare is free when every input is on its cluster's tie nets and no
# output drives a load; a tie cell is free while its net reaches only its
# own cluster. Anything else is used.
proc is_tie {net cluster} {
    expr {$net ne "NULL" && [$net getName] in [list spare_${cluster}_lo spare_${cluster}_hi]}
}

proc state_of {inst cluster} {
    set tie [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {![is_tie $net $cluster]} { return used }
            continue
        }
        if {$net eq "NULL"} continue
        if {$tie && ![is_tie $net $cluster]} { return used }
        if {[llength [$net getBTerms]]} { return used }
        foreach load [$net getITerms] {
            set load_name [[$load getInst] getName]
            if {$load_name eq [$inst getName]} continue
            if {!$tie || ![string match spare_${cluster}_* $load_name]} { return used }
        }
    }
    return free
}

# The clock net on a spare flop's or clock gate's clock pin, if any: one
# that the timer sees a clock on, or that the tree builder marked
proc clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" || [$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins [$inst getName]/[$mterm getName]]
        if {[$net getSigType] eq "CLOCK" || [llength [get_property $pin clocks]]} {
            return [$net getName]
        }
    }
    return {}
}

# Whether any output of a spare drives a load
proc drives {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

set area 0.0
set clusters [dict create]
set state [dict create]
dict for {name inst} $spares {
    if {![regexp {^spare_(c[0-9]+)_(.+)$} $name -> cluster function]} {
        fault "unnamed $name: no cluster and function in its name"
        continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set state $name [list $cluster $function [state_of $inst $cluster]]

    # A spare flop or clock gate on the clock tree costs idle power; one
    # that a fix has used (its output drives a load) may be there.
    if {[regexp {^(dff|icg)_} $function]} {
        set clock [clock_net $inst]
        if {$clock ne {} && ![drives $inst]} {
            fault "clocked $name: clock pin on the clock net $clock, output open"
        }
    }

    # Cluster span, for its centre
    set box [$inst getBBox]
    if {![dict exists $clusters $cluster]} {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set centres [dict create]
dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    dict set centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Measured as the spare stage measures it: from each core cell's origin to
# the nearest cluster's centre. Cells that synthesis named after their unit
# are kept for the regions.
set core_cells 0
set farthest 0.0
set farthest_cell -
set beyond 0
set named {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    incr core_cells
    lassign [$inst getLocation] x y
    set nearest 1e12
    dict for {cluster centre} $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $spare_reach * $dbu} { incr beyond }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell "[$inst getName] at [um $x $y]"
    }
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
        lappend named [list $unit $x $y]
    }
}
set farthest [expr {$farthest / $dbu}]
if {![llength $named]} {
    fault "no core cell is named after its unit, so no cluster has a region"
}
if {$farthest > $spare_reach} {
    fault [format "reach %s: %.1f um from the nearest cluster, one of %d core cells beyond %.1f um" \
        $farthest_cell $farthest $beyond $spare_reach]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A cluster belongs to the unit that owns most of the 20 named cells nearest
# its centre. At the top, a cluster above the strip stands in a channel,
# named by the tile column and row of its centre or the two it lies between.
proc unit_near {cx cy} {
    set near {}
    foreach cell $::named {
        lassign $cell unit x y
        lappend near [list [expr {hypot($x - $cx, $y - $cy)}] $unit]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -real -index 0 $near] 0 19] {
        dict incr votes [lindex $entry 1]
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# The top's tiles bound its channels
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tlr_tile"} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows    [lsort -unique -integer -index 0 $rows]

# Inside the span of tile I reads PREFIX I, between two tiles their pair,
# and beyond the ends the edge's name
proc position {value spans prefix before after} {
    set previous $before
    set index 0
    foreach span $spans {
        lassign $span low high
        if {$value < $low} { return "$previous|$prefix$index" }
        if {$value <= $high} { return $prefix$index }
        set previous $prefix$index
        incr index
    }
    return "$previous|$after"
}

if {[llength $columns]} {
    line "# Regions: in the strip, the unit that owns most of the 20 cells nearest a cluster among\
        those named after their unit; in the channels, the tile column (c0 to c[expr {[llength $columns] - 1}], west, east) and row\
        (r0 to r[expr {[llength $rows] - 1}], strip, north) of the cluster's centre, a pair naming the two it lies between."
} else {
    line "# Regions: the unit that owns most of the 20 cells nearest a cluster among those named after their unit."
}
line "# A spare is free when every input is on its cluster's tie nets and no output drives a load;\
    a tie cell is free while its net reaches only its own cluster. Entries read free/used."

set region_of [dict create]
dict for {cluster centre} $centres {
    lassign $centre cx cy
    if {[llength $columns] && $cy >= [strip_top]} {
        set region "channel [position $cx $columns c west east] [position $cy $rows r strip north]"
    } else {
        set region [unit_near $cx $cy]
    }
    dict set region_of $cluster $region
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Functions in the order the clusters hold them, a clock's flops and gates
# after their kind
set present [lsort -unique [lmap entry [dict values $state] { lindex $entry 1 }]]
set functions {}
foreach kind {tiehi tielo inv2 inv4 buf2 buf4 dly nand2 nor2 aoi22 oai22 xor2 maj dff icg} {
    foreach function $present {
        if {[lindex [split $function _] 0] eq $kind} { lappend functions $function }
    }
}
foreach function $present {
    if {$function ni $functions} { lappend functions $function }
}

set count [dict create]
set free_total 0
dict for {name entry} $state {
    lassign $entry cluster function verdict
    dict incr count "[dict get $region_of $cluster] $function $verdict"
    dict incr count "total $function $verdict"
    if {$verdict eq "free"} { incr free_total }
}
proc count_of {key} {
    if {[dict exists $::count $key]} { return [dict get $::count $key] }
    return 0
}

line [format "SPARES %s: %d clusters, %d spare cells of %.1f um2, %d free and %d used" \
    $level [dict size $clusters] [dict size $spares] $area $free_total [expr {[dict size $state] - $free_total}]]
line [format "SPARES %s: %d other core cells, spares %.2f%% of them; farthest core cell %.1f um from a cluster, reach %.1f um (%s)" \
    $level $core_cells [expr {100.0 * [dict size $spares] / $core_cells}] $farthest $spare_reach $farthest_cell]

set regions [lsort -unique [dict values $region_of]]
set clusters_in [dict create]
dict for {cluster region} $region_of { dict lappend clusters_in $region $cluster }
line ""
line "Free and used spares per region and function"
set header [format "%-26s %-8s" region clusters]
foreach function $functions { append header [format " %8s" $function] }
line $header
foreach region [concat $regions total] {
    set text [format "%-26s %-8s" $region [expr {$region eq "total" ? [dict size $clusters] : [llength [dict get $clusters_in $region]]}]]
    foreach function $functions {
        append text [format " %8s" [count_of "$region $function free"]/[count_of "$region $function used"]]
    }
    line $text
}
line ""
foreach region $regions {
    line [format "%-26s %s" $region [lsort -dictionary [dict get $clusters_in $region]]]
}
line ""
finish
