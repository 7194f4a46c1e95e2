#!/usr/bin/env tclsh
# ============================================================================
# vt_share.tcl : threshold flavour share of a netlist or DEF
# ============================================================================
# Usage: tclsh scripts/vt_share.tcl FILE [LIMIT_PCT]
# Counts ASAP7 standard cells by flavour suffix (_L, _SL, _R, _SRAM) in a
# structural Verilog netlist or a DEF, and fails when SLVT exceeds the limit.
# Taps, fillers and decaps are left out, as in the sign-off cell count.

lassign $argv path limit
if {$limit eq ""} { set limit 28 }

set handle [open $path]
set text   [read $handle]
close $handle

# Cell masters
if {[string match *.def $path]} {
    set pattern {^\s*-\s+\S+\s+(\w+)_ASAP7_75t_(L|SL|R|SRAM)\M}
} else {
    set pattern {^\s*(\w+)_ASAP7_75t_(L|SL|R|SRAM)\s+\S+\s*\(}
}
set counts [dict create L 0 SL 0 R 0 SRAM 0]
foreach {match cell flavour} [regexp -all -inline -line $pattern $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $flavour
}

# Share
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "vt_share: no ASAP7 cell found in $path"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
dict for {flavour count} $counts {
    puts [format "%-5s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "SLVT share %.2f%% of %d cells, limit %s%%" $share $total $limit]
exit [expr {$share > $limit}]
