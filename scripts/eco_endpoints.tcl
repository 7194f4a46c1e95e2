# ============================================================================
# eco_endpoints.tcl : flat slack at ECO 1's new endpoints
# ============================================================================
# Usage: scripts/run_reports.sh eco_endpoints, with TOP_DIR naming a layout
# of the ECO and CONES its cone file. Lists setup and hold slack, in ps, at
# the D pin of every new register and at every register input that the ECO
# rejoined, timed flat with both levels' parasitics.

set flat_design_only 1
source scripts/flat_timing.tcl
source $::env(CONES)

proc pin_pattern {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

set endpoints {}
foreach entry $eco_registers {
    lappend endpoints "[lindex $entry 0]/D"
}
foreach entry $eco_endpoints {
    lappend endpoints "[lindex $entry 0]/[lindex $entry 1]"
}

set report [open $report_dir/eco_endpoints_$::env(CORNER).txt w]
puts $report "# Flat slack at the ECO's endpoints, corner $::env(CORNER), in ps"
puts $report "# top: $::env(TOP_NETLIST), $::env(TOP_PARASITICS) parasitics"
set missing 0
foreach endpoint $endpoints {
    set pin [get_pins -quiet [pin_pattern $endpoint]]
    if {[llength $pin] != 1} {
        puts $report "$endpoint not found"
        incr missing
        continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $report [format "%-48s %9.1f %9.1f" $endpoint $setup $hold]
}
close $report
if {$missing} {
    error "eco_endpoints: $missing endpoints not found"
}
