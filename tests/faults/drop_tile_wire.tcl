# ============================================================================
# drop_tile_wire.tcl : deliberate test bug, one tile wire without parasitics
# ============================================================================
# Removes from the tile's extracted parasitics the first net that runs from
# one cell to another, so that its driver reaches loads without parasitics.

set parasitics build/tlr_tile/final.spef
set channel [open $parasitics]
set text [read $channel]
close $channel

# A net block runs from its *D_NET line to its *END line.
set dropped ""
set start 0
while {[regexp -start $start -indices {\n\*D_NET (\S+) [^\n]*\n} $text range]} {
    set finish [string first "\n*END" $text [lindex $range 1]]
    set block [string range $text [lindex $range 0] [expr {$finish + 5}]]
    if {![regexp {\n\*P } $block] && [regexp {\n\*I \S+ O } $block] && [regexp {\n\*I \S+ I } $block]} {
        regexp {\*D_NET (\S+)} $block -> dropped
        set text [string replace $text [lindex $range 0] [expr {$finish + 5}]]
        break
    }
    set start [expr {$finish + 5}]
}
if {$dropped eq ""} {
    puts stderr "no net between two cells in $parasitics"
    exit 1
}

set channel [open $parasitics w]
puts -nonewline $channel $text
close $channel
puts "net $dropped dropped from $parasitics"
