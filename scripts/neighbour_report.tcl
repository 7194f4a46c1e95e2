# ============================================================================
# neighbour_report.tcl : setup and hold across every tile boundary
# ============================================================================
# Usage: scripts/run_reports.sh neighbour_report (one corner a session)

set flat_design_only 1
source scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Registers of each partition
# ----------------------------------------------------------------------------
foreach cell [all_registers -cells] {
    if {[regexp {^(u_tile_c[0-9]_r[0-9])/} [get_full_name $cell] -> partition]} {
        lappend registers($partition) $cell
    } else {
        lappend registers(top) $cell
    }
}

# ----------------------------------------------------------------------------
# Boundaries
# ----------------------------------------------------------------------------
# Each column has the top under row 0 and three channels between rows. A
# boundary's paths start in one partition and end in the other; dn runs
# north and rt south. One path group a boundary and direction lets a single
# search find them all.
set boundaries {}
foreach column {0 1 2 3} {
    set south       top
    set south_label top
    foreach row {0 1 2 3} {
        set north u_tile_c${column}_r${row}
        set label "c$column $south_label-r$row"
        lappend boundaries [list $label dn $south $north] [list $label rt $north $south]
        set south       $north
        set south_label r$row
    }
}

set index 0
foreach boundary $boundaries {
    lassign $boundary label direction from to
    group_path -name boundary_$index -from $registers($from) -to $registers($to)
    incr index
}

# ----------------------------------------------------------------------------
# Worst slack and paths of each boundary
# ----------------------------------------------------------------------------
# One path is counted for each endpoint across a boundary, the worst one to
# that endpoint. The verdict needs extracted parasitics at both levels.
open_report neighbour "Neighbour timing across the tile boundaries"
set details [open $report_dir/neighbour_${corner}.paths.txt w]

proc path_text {path_end} {
    format "%s -> %s" [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

set failures $annotation_failures
foreach level {TILE TOP} {
    if {$::env(${level}_PARASITICS) ne "extracted"} {
        say "FAIL: the [string tolower $level] parasitics are estimated, not extracted"
        incr failures
    }
}
say "Paths: endpoints across the boundary, each timed by its worst path."
say [format "%-12s %-4s %10s %6s %10s %6s  %-6s %s" boundary dir "setup WNS" paths "hold WNS" paths corner result]
say [format "%-12s %-4s %10s %6s %10s %6s" "" "" (ps) "" (ps) ""]
say [string repeat - 78]

set index 0
set timed_paths 0
foreach boundary $boundaries {
    lassign $boundary label direction from to
    set columns {}
    set faults {}
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_group boundary_$index -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            lappend columns "no path" 0
            lappend faults "no $check path"
            continue
        }
        set worst [lindex $ends 0]
        foreach path_end $ends {
            if {[get_property $path_end slack] < [get_property $worst slack]} {
                set worst $path_end
            }
        }
        set slack [get_property $worst slack]
        lappend columns [format %.1f $slack] [llength $ends]
        incr timed_paths [llength $ends]
        puts $details [format "%-12s %-3s %-6s %8.1f %5d  %s" $label $direction $check $slack [llength $ends] [path_text $worst]]
        if {$slack < 0} {
            lappend faults "$check violated"
        }
    }
    set result met
    if {[llength $faults]} {
        set result "FAIL, [join $faults {, }]"
        incr failures
    }
    say [format "%-12s %-4s %10s %6s %10s %6s  %-6s %s" $label $direction {*}$columns $corner $result]
    incr index
}

close $details
say [string repeat - 78]
say "$timed_paths paths timed over [llength $boundaries] boundaries"
say "Worst path of each boundary: neighbour_${corner}.paths.txt"
say [expr {$failures ? "FAIL: $failures of the lines above" : "PASS: [llength $boundaries] boundaries"}]
close $report_channel
exit [expr {$failures > 0}]
