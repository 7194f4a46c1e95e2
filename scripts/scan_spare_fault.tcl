#!/usr/bin/env tclsh
# ============================================================================
# scan_spare_fault.tcl : copies of a placed DEF, one spare flop untied
# ============================================================================
# Usage: tclsh scripts/scan_spare_fault.tcl DEF OUT_DIR
# Writes OUT_DIR/same.def, an unchanged copy, and OUT_DIR/untied.def, in
# which the first spare flop of the components has its SE pin taken off the
# tie net. The flop's name goes to OUT_DIR/flop.txt.

lassign $argv source out_dir
file mkdir $out_dir
file copy -force $source $out_dir/same.def

set handle [open $source]
set text [read $handle]
close $handle

# First spare scan flop of the components
if {![regexp -line {^\s*- (spare_\S+) SDFH\S+ } $text -> flop]} {
    puts stderr "scan_spare_fault: no spare flop in $source"
    exit 1
}

# Its SE pin off the net
set pattern "\\( [string map {[ \\[ ] \\]} $flop] SE \\) ?"
if {[regsub $pattern $text {} text] != 1} {
    puts stderr "scan_spare_fault: $flop SE is on no net in $source"
    exit 1
}

set handle [open $out_dir/untied.def w]
puts -nonewline $handle $text
close $handle

set handle [open $out_dir/flop.txt w]
puts $handle $flop
close $handle
puts "scan_spare_fault: $flop SE taken off its tie net in $out_dir/untied.def"
