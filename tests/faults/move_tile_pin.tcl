# ============================================================================
# move_tile_pin.tcl : deliberate test bug, one tile pin moved off its pair
# ============================================================================
# Moves dn_out[5] of the routed tile one M5 track (48 nm) east, in the
# layout that the alignment report reads. Run from the project's root.

set layout build/tlr_tile/final.def
set channel [open $layout]
set text [read $channel]
close $channel

set pattern {(- dn_out\[5\] [^;]*?\+ FIXED \( )([0-9]+)( [0-9]+ \) N ;)}
if {![regexp $pattern $text -> head x tail]} {
    puts stderr "no pin dn_out\[5\] in $layout"
    exit 1
}
regsub $pattern $text "\\1[expr {$x + 48}]\\3" text

set channel [open $layout w]
puts -nonewline $channel $text
close $channel
puts "dn_out\[5\] moved from x = $x to [expr {$x + 48}] in $layout"
