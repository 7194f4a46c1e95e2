# ============================================================================
# scan_plan.tcl : chain lengths after ECO 1
# ============================================================================
# The scan shift test reads each chain's length from the stitch log of the
# release. The ECO's copy of that log has the extended chain's new length.

set plan_in  [open $::env(SCAN_PLAN)]
set plan_out [open $::env(BUILD_DIR)/stitch.log w]
while {[gets $plan_in line] >= 0} {
    if {[regexp {^stitch: chain ([0-9]+) holds ([0-9]+) flops$} $line -> chain length] && $chain == $scan_chain} {
        set line "stitch: chain $chain holds [expr {$length + [llength $order]}] flops"
    }
    puts $plan_out $line
}
close $plan_in
close $plan_out
