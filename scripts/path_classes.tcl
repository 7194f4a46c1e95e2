# ============================================================================
# path_classes.tcl : setup paths grouped by start and end unit
# ============================================================================
# Run in the layout tool from the project's root:
#   LEVEL=tile|top DB=build/.../10_repair.odb [CLOCKED=1] [SLACK_MAX=50]
# Every endpoint whose worst setup slack lies under SLACK_MAX (ps, SS) is
# counted once, in the class of its worst path: start unit, end unit. A unit
# is the first level of the instance name; ports count as "port NAME".

source flow/kit.tcl
read_db $::env(DB)

if {[info exists ::env(CLOCKED)] && $::env(CLOCKED)} { set ::clock_tree_built 1 }
source flow/$::env(LEVEL)/timing.tcl
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }

set slack_max 0
if {[info exists ::env(SLACK_MAX)]} { set slack_max $::env(SLACK_MAX) }

# Unit of a path end: a port, or the first level of its instance name
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regsub {\[[0-9]+\]$} $name {} name
        return "port $name"
    }
    set instance [lindex [split $name /] 0]
    return [lindex [split $instance .] 0]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
               -slack_max $slack_max -sort_by_slack]

set classes [dict create]
foreach path $paths {
    set key [list [unit_of [$path startpoint]] [unit_of [$path pin]]]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $classes $key]} {
        dict set classes $key [list $slack 0 [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    set entry [dict get $classes $key]
    dict set classes $key [lreplace $entry 1 1 [expr {[lindex $entry 1] + 1}]]
}

# Table, worst class first
puts [format "%-22s %-22s %9s %7s  %s" start end "worst ps" count "worst path"]
set rows {}
dict for {key entry} $classes { lappend rows [concat $key $entry] }
foreach row [lsort -real -index 2 $rows] {
    lassign $row start end slack count from to
    puts [format "%-22s %-22s %9.1f %7d  %s -> %s" $start $end $slack $count $from $to]
}
puts "endpoints under $slack_max ps: [llength $paths]"
