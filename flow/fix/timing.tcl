# ============================================================================
# timing.tcl : slack of every endpoint at one corner, tile or flat top
# ============================================================================
# The tile is timed alone from TILE_NETLIST and TILE_SPEF; given TOP_NETLIST
# and TOP_SPEF, the top is timed flat with its sixteen tiles, loaded as
# scripts/flat_timing.tcl loads them. Endpoints that the changed nets reach
# (CHANGED, nets of the tile or the top as CHANGED_IN says) are listed
# apart, so that the comparison with the base can leave them out.

set out $::env(OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The SDC counts the port budgets from the tree's mean arrival, which needs
# the parasitics read first.
if {[info exists ::env(TOP_NETLIST)]} {
    set flat_design_only 1
    set ::env(REPORT_DIR) [file dirname $out]
    set ::env(SDC) constraints/tlr_func.sdc
    source scripts/flat_timing.tcl
    set prefixes [lmap tile $tiles { string cat $tile / }]
} else {
    source flow/kit.tcl
    read_verilog $::env(TILE_NETLIST)
    link_design tlr_tile
    read_spef $::env(TILE_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/tlr_tile_func.sdc
    set_propagated_clock [all_clocks]
    set prefixes {{}}
}

# ----------------------------------------------------------------------------
# Worst slack and every endpoint's slack
# ----------------------------------------------------------------------------
set summary [open $out.summary.txt w]
foreach {check side} {setup max hold min} {
    with_output_to_variable worst { report_worst_slack -$side -digits 2 }
    with_output_to_variable total { report_tns -$side -digits 2 }
    # The captured text may hold the timer's warnings too
    set worst [lsearch -inline -regexp [split $worst \n] {^worst}]
    set total [lsearch -inline -regexp [split $total \n] {^tns}]
    puts $summary [format "%-5s %s, %s" $check $worst $total]
}

# The SDC counts port budgets from the register nearest the mean clock
# arrival, so a small change of the tree can pick another register.
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set options [at_mean_arrival [get_name $clock]]
    set reference [expr {[llength $options] > 2 ? [get_full_name [lindex $options 3]] : "none"}]
    puts $summary [format "reference %s %s" [get_name $clock] $reference]
}
close $summary

foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 10000000 -format end -digits 2 -no_line_splits \
        > $out.$check.txt
}

# Endpoints short of hold by less than 10 ps of margin, with their nets,
# for the repair
with_output_to_variable short {
    report_checks -path_delay min -slack_max 10 -group_path_count 100000 -format end -digits 2 -no_line_splits
}
set channel [open $out.hold_pins.txt w]
foreach line [split $short \n] {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name slack]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    puts $channel "$name [get_full_name [get_nets -of_objects $pin]] $slack"
}
close $channel

# ----------------------------------------------------------------------------
# Endpoints that the patch reaches
# ----------------------------------------------------------------------------
# Forward from every pin of a changed net. A register whose clock pin is
# reached launches and captures on a changed clock, so its outputs are
# walked too and its data pins count as reached.
set channel [open $::env(CHANGED)]
set changed [split [string trim [read $channel]] \n]
close $channel

set from {}
if {$::env(CHANGED_IN) eq "top"} {
    set prefixes {{}}
}
foreach prefix $prefixes {
    foreach name $changed {
        set net [get_nets -quiet $prefix$name]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] { lappend from $pin }
        foreach port [get_ports -quiet -of_objects $net] { lappend from $port }
    }
}

set touched {}
set walked {}
while {[llength $from]} {
    set next {}
    foreach pin [get_fanout -from $from -flat] {
        set name [get_full_name $pin]
        if {[dict exists $touched $name]} continue
        dict set touched $name 1
        if {[get_property -quiet $pin is_register_clock] == 1} {
            set cell [get_property $pin instance]
            if {[dict exists $walked [get_full_name $cell]]} continue
            dict set walked [get_full_name $cell] 1
            foreach other [get_pins -of_objects $cell] {
                if {[get_property $other direction] eq "output"} {
                    lappend next $other
                } else {
                    dict set touched [get_full_name $other] 1
                }
            }
        }
    }
    set from $next
}
# Endpoints that a port reaches, whose budgets move with the reference
set ports {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
    lappend ports [get_full_name $pin]
}
foreach port [all_outputs] {
    lappend ports [get_full_name $port]
}
set channel [open $out.ports.txt w]
puts $channel [join [lsort -unique $ports] \n]
close $channel

set channel [open $out.touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "timing: [dict size $touched] pins reached by [llength $changed] changed nets"
