# ============================================================================
# drop_tile_wire.tcl : deliberate test bug, one tile wire without parasitics
# ============================================================================
# Usage: tclsh tests/faults/drop_tile_wire.tcl [PORT]
# Removes one net from the tile's extracted parasitics: the net of the tile's
# port PORT, or else the first net that runs from one cell to another.

set parasitics build/tlr_tile/final.spef
set port [lindex $argv 0]
set channel [open $parasitics]
set text [read $channel]
close $channel

proc wanted {block port} {
    if {$port ne ""} {
        return [regexp "\n\\*P [string map {[ \\[ ] \\]} $port] " $block]
    }
    expr {![regexp {\n\*P } $block] && [regexp {\n\*I \S+ O } $block] && [regexp {\n\*I \S+ I } $block]}
}

# A net block runs from its *D_NET line to its *END line.
set dropped ""
set start 0
while {[regexp -start $start -indices {\n\*D_NET (\S+) [^\n]*\n} $text range]} {
    set finish [string first "\n*END" $text [lindex $range 1]]
    set block [string range $text [lindex $range 0] [expr {$finish + 5}]]
    if {[wanted $block $port]} {
        regexp {\*D_NET (\S+)} $block -> dropped
        set text [string replace $text [lindex $range 0] [expr {$finish + 5}]]
        break
    }
    set start [expr {$finish + 5}]
}
if {$dropped eq ""} {
    puts stderr "no such net in $parasitics"
    exit 1
}

set channel [open $parasitics w]
puts -nonewline $channel $text
close $channel
puts "net $dropped dropped from $parasitics"
