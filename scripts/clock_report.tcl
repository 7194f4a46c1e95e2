# ============================================================================
# clock_report.tcl : clock insertion delay and skew over both levels
# ============================================================================
# Usage: scripts/run_reports.sh clock_report (one corner a session)

set flat_design_only 1
source scripts/flat_timing.tcl

# Limits of the specification's clock section, in ps. The overall insertion
# limit is split into the top's share, up to the tile clk pins, and the
# tile's share inside it.
set insertion_limit      595
set top_share_limit      295
set tile_share_limit     300
set skew_limit           100
set tile_pin_match_plan  30

# Arrivals are taken midway between early and late, so the derates cancel,
# as for the sign-off's mean clock arrival. Without a tree they run through
# the unbuffered clk nets and say nothing of the planned tree. A clock that
# is propagated already keeps the pin latencies that its SDC may set.
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
if {$clock_tree_built} {
    set clock_description "propagated through the built tree"
} else {
    set clock_description "propagated through unbuffered nets: no clock tree yet ($widest_clock_net pins on one clk net)"
}

# Clock and mid arrival of the rising edge at a pin, empty where none arrives
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock early late]} {
        return ""
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Register arrivals by partition
# ----------------------------------------------------------------------------
# Memories and clock gates are no registers of the tree. The row-3 tiles'
# rt_in is tied off at the top, so the clock gates of their two return slot
# registers have a constant enable and those registers get no clock in
# this mode (design review, case P-2); they are counted apart, and any
# other register without a clock fails. Spare flops (spare_ names) keep
# their clock pins tied low until a metal-only fix joins one to a leaf, so
# they are counted apart too. One that has a clock and an open output fails;
# one whose output drives a net has been taken by a fix and is a register.
set tied_off_registers {^u_tile_c[0-3]_r3/u_return\.g_slot\[[01]\]\.payload\[[0-9]+\]\$_DFF_P_/CLK$}
set spare_registers    {(^|/)spare_[^/]*/CLK$}
set stopped {}
set spares {}
set clocked_spares {}
set unclocked {}
set memory_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell    [get_property $pin instance]
    set arrived [arrival $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        if {$arrived ne ""} {
            lappend memory_arrivals [lindex $arrived 1]
        }
        continue
    }
    set name [get_full_name $pin]
    if {[regexp $spare_registers $name]} {
        if {$arrived eq ""} {
            lappend spares $name
            continue
        }
        # A spare that a fix has taken drives a load, and is a register of
        # the tree from then on; one on a clock with an open output fails.
        set output [get_pins -quiet "[get_full_name $cell]/QN"]
        if {[llength [get_nets -quiet -of_objects $output]] == 0} {
            lappend clocked_spares $name
            continue
        }
    }
    if {$arrived eq "" && [regexp $tied_off_registers $name]} {
        lappend stopped $name
        continue
    }
    if {$arrived eq ""} {
        lappend unclocked $name
        continue
    }
    lassign $arrived clock time
    if {[regexp {^(u_tile_c[0-9]_r[0-9])/} $name -> partition]} {
        dict lappend arrivals $partition [list $time $name]
    } else {
        dict lappend arrivals "top $clock" [list $time $name]
    }
}

# Each tile's clk pin arrival is taken at the first cell that the pin
# reaches inside the tile, so that wire counts to the top.
foreach tile $tiles {
    set first ""
    foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set arrived [arrival $pin]
        if {$arrived eq ""} continue
        set time [lindex $arrived 1]
        if {$first eq "" || $time < $first} {
            set first $time
        }
    }
    if {$first eq ""} {
        lappend unclocked $tile/clk
    } else {
        dict set pin_arrival $tile $first
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
open_report clock "Clock insertion delay and skew of tlr with 16 tlr_tile instances"
say "Arrivals in ps from the clock port, midway between early and late."
say "Lines marked plan hold the tree's plan and do not set the verdict."
say ""
say [format "%-14s %9s %9s %9s %9s %9s" partition registers "clk pin" earliest latest "in tile"]
say [string repeat - 66]

set all     {}
set insides {}
foreach partition [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $partition]]
    set all [concat $all $sorted]
    set earliest [lindex $sorted 0 0]
    set latest   [lindex $sorted end 0]
    if {[dict exists $pin_arrival $partition]} {
        set pin_time [dict get $pin_arrival $partition]
        set inside [expr {$latest - $pin_time}]
        lappend insides [list $inside [lindex $sorted end 1]]
        say [format "%-14s %9d %9.1f %9.1f %9.1f %9.1f" $partition [llength $sorted] $pin_time $earliest $latest $inside]
    } else {
        say [format "%-14s %9d %9s %9.1f %9.1f %9s" $partition [llength $sorted] - $earliest $latest -]
    }
}
if {[llength $memory_arrivals]} {
    set memory_arrivals [lsort -real $memory_arrivals]
    say [format "%-14s %9d %9s %9.1f %9.1f %9s" "memories" [llength $memory_arrivals] - \
        [lindex $memory_arrivals 0] [lindex $memory_arrivals end] "not judged"]
}
say [string repeat - 66]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set failures $annotation_failures
proc judge {label value limit kind note} {
    set within [expr {$value <= $limit}]
    if {$kind eq "limit"} {
        set verdict [expr {$within ? "met" : "MISSED"}]
        if {!$within} {
            incr ::failures
        }
    } else {
        set verdict [expr {$within ? "within plan" : "over plan"}]
    }
    say [format "%-28s %8.1f ps  %-5s %4d  %-11s %s" $label $value $kind $limit $verdict $note]
}

if {[llength $stopped]} {
    say "note: [llength $stopped] clock pins stopped by a gate whose enable is tied off: the return slot registers of the row-3 tiles, such as [lindex $stopped 0]"
}
if {[llength $spares]} {
    say "note: [llength $spares] spare flops outside the trees, clock pins tied low, such as [lindex $spares 0]"
}
if {[llength $clocked_spares]} {
    say "FAIL: [llength $clocked_spares] spare flops on a clock tree, such as [lindex $clocked_spares 0]"
    incr failures
}
if {[llength $unclocked]} {
    say "FAIL: [llength $unclocked] clock pins have no clock arrival, such as [lindex $unclocked 0]"
    incr failures
}

set all [lsort -real -index 0 $all]
judge "insertion, any register" [lindex $all end 0] $insertion_limit limit [lindex $all end 1]
set worst_inside [lindex [lsort -real -index 0 $insides] end]
judge "insertion inside a tile" [lindex $worst_inside 0] $tile_share_limit limit [lindex $worst_inside 1]
judge "skew over all registers" [expr {[lindex $all end 0] - [lindex $all 0 0]}] $skew_limit limit \
    "[lindex $all 0 1] .. [lindex $all end 1]"

set pin_times [lsort -real [dict values $pin_arrival]]
judge "tile clk-pin spread" [expr {[lindex $pin_times end] - [lindex $pin_times 0]}] $tile_pin_match_plan plan ""
judge "latest tile clk-pin arrival" [lindex $pin_times end] $top_share_limit limit ""

say [expr {$failures ? "FAIL: $failures checks missed" : "PASS"}]
close $report_channel
exit [expr {$failures > 0}]
