# ============================================================================
# clock_targets.tcl : clock insertion and skew across both levels
# ============================================================================
# Run in a layout session with BUILD_DIR at the top's build folder. Times
# the routed top at SS with its extracted parasitics and no derates, and
# takes each tile's own insertion from the clock tree paths of its view.
# Prints one line a target and exits 1 if any is missed.

set corners SS
source flow/kit.tcl
# The routed top's last stage: release 1.0's unless FINAL names another
set final_stage 16_finish
if {[info exists ::env(FINAL)]} { set final_stage $::env(FINAL) }
read_db $::env(BUILD_DIR)/$final_stage.odb
set ::clock_tree_built 1
source flow/top/timing.tcl
read_spef $::env(BUILD_DIR)/final.spef

set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay

set failures 0
proc verdict {name ok text} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

# Early and late rising arrival at a pin
proc arrival {pin clock} {
    set text [with_output_to_variable report [list report_arrival -digits 2 $pin]]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $report -> early late]} {
        error "clock_targets: no rising arrival of $clock at $pin"
    }
    list $early $late
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------
set pin_late {}
for {set column 0} {$column < 4} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
        lappend pin_late [lindex [arrival u_tile_c${column}_r${row}/clk clk] 1]
    }
}
lassign [spread $pin_late] pin_first pin_last
verdict tile-pins [expr {$pin_last <= 295.0}] [format "16 tile clk pins at %.1f to %.1f ps, 295 ps at most" $pin_first $pin_last]
verdict tile-match [expr {$pin_last - $pin_first <= 30.0}] [format "tile clk pins within %.1f ps, 30 ps at most" [expr {$pin_last - $pin_first}]]

# ----------------------------------------------------------------------------
# Insertion inside a tile, from its view
# ----------------------------------------------------------------------------
set handle [open [file dirname $::env(BUILD_DIR)]/tlr_tile/tlr_tile_ss.lib]
set view [read $handle]
close $handle
proc table_values {view kind} {
    set at [string first "timing_type : $kind" $view]
    if {$at < 0} { error "clock_targets: the tile's view has no $kind" }
    regexp {values\("([^"]+)"} [string range $view $at end] -> row
    split $row ,
}
set inside_first [tcl::mathfunc::min {*}[table_values $view min_clock_tree_path]]
set inside_last  [tcl::mathfunc::max {*}[table_values $view max_clock_tree_path]]
verdict tile-insertion [expr {$inside_last <= 300.0}] [format "inside a tile %.1f to %.1f ps, 300 ps at most" $inside_first $inside_last]

# ----------------------------------------------------------------------------
# Registers of both levels
# ----------------------------------------------------------------------------
set top_late {}
foreach clock {clk aclk} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend top_late [lindex [arrival [get_full_name $pin] $clock] 1]
    }
}
lassign [spread $top_late] top_first top_last
puts [format "     top registers  %.1f to %.1f ps" $top_first $top_last]

set ram_late {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ *clk"] {
    lappend ram_late [lindex [arrival [get_full_name $pin] clk] 1]
}
lassign [spread $ram_late] ram_first ram_last
puts [format "     register files %.1f to %.1f ps" $ram_first $ram_last]

set first [expr {min($top_first, $pin_first + $inside_first)}]
set last  [expr {max($top_last, $pin_last + $inside_last)}]
verdict insertion [expr {$last <= 595.0}] [format "clk to any register %.1f ps at most, 595 ps allowed" $last]
verdict skew [expr {$last - $first <= 100.0}] [format "registers of both levels within %.1f ps, 100 ps at most" [expr {$last - $first}]]

puts "[expr {$failures ? {FAIL} : {PASS}}] clock targets of both levels, $failures failed"
exit [expr {$failures > 0}]
