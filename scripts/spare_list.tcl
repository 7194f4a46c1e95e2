# ============================================================================
# spare_list.tcl : spare cells of a level and their connections
# ============================================================================
# Reads DATABASE and writes OUT, one line a spare cell (a name that starts
# with spare_). The spare report compares a routed level with the list of
# its spare stage, and the hand-off carries the routed level's list.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Locations in um, to the database's grid
set digits [string length [expr {$dbu - 1}]]

# Signal pins of one direction as pin=net, or pin=open where no net is on it.
# CLOCK selects the clock pins (1) or the others (0).
proc pins_of {inst direction clock} {
    set pairs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type  [$mterm getSigType]
        if {$type in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        if {($type eq "CLOCK") != $clock} continue
        set net [$iterm getNet]
        lappend pairs [$mterm getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
    if {![llength $pairs]} { return - }
    return [join [lsort $pairs] ,]
}

# ----------------------------------------------------------------------------
# One line a spare
# ----------------------------------------------------------------------------
set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set spares [$inst getName] $inst }
}

set out [open $::env(OUT) w]
puts $out "# Spare cells of [$block getName], read from $::env(DATABASE)"
puts $out "# Location is the cell's origin in um. Pins read pin=net, or pin=open without a net."
puts $out [format "# %-20s %-20s %-8s %-7s %10s %10s %-6s %-18s %-16s %s" \
    instance cell function cluster x_um y_um orient clock outputs inputs]
foreach name [lsort -dictionary [dict keys $spares]] {
    set inst [dict get $spares $name]
    if {![regexp {^spare_(c[0-9]+)_(.+)$} $name -> cluster function]} {
        set cluster -
        set function -
    }
    lassign [$inst getLocation] x y
    puts $out [format "%-22s %-20s %-8s %-7s %10.${digits}f %10.${digits}f %-6s %-18s %-16s %s" \
        $name [[$inst getMaster] getName] $function $cluster \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
        [pins_of $inst INPUT 1] [pins_of $inst OUTPUT 0] [pins_of $inst INPUT 0]]
}
close $out
puts "spare_list: [dict size $spares] spare cells of [$block getName] in $::env(OUT)"
