# ============================================================================
# handoff_sdc.tcl : one mode's top constraints, written to stand alone
# ============================================================================
# The mode's SDC counts the port budgets from the tree's mean clock arrival
# through the sign-off's helper. Read on the routed top with all three
# corners and the extracted parasitics, it is written out with that arrival
# fixed as a reference pin, so that the view sources no other file.

set corners {SS TT FF}
source flow/kit.tcl
# The routed top's last stage: release 1.0's unless FINAL names another
set final_stage 16_finish
if {[info exists ::env(FINAL)]} { set final_stage $::env(FINAL) }
read_db $::env(BUILD_DIR)/$final_stage.odb
source flow/top/views.tcl
foreach corner_name $corners {
    read_spef -corner [string tolower $corner_name] $::env(BUILD_DIR)/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/tlr_$::env(MODE).sdc
write_sdc $::env(OUT)

# ----------------------------------------------------------------------------
# Driving cells of any corner
# ----------------------------------------------------------------------------
# write_sdc names the library of the first corner in set_driving_cell, which
# would time every corner with the SS buffer. The cell name alone is kept.
set handle [open $::env(OUT)]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set handle [open $::env(OUT) w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Reference pins, stated by their RTL names
# ----------------------------------------------------------------------------
# The port budgets are the specification's at the port registers, and the
# tree's insertion differs by corner, so each port delay counts from the
# clock pin of one register (-reference_pin): the one that the sign-off's
# helper finds nearest the tree's mean arrival at every corner. The head of
# the view names that register by its RTL name (the netlist adds the
# synthesis suffix $_DFF_P_) and gives its insertion and the tree's mean at
# each corner, so that an integrator can also count the budgets from the
# clock port: input delay at the port = budget + insertion, output delay at
# the port = budget - insertion.
set references [dict create]
foreach {whole pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $pin 1
}
set notes [list \
    "Port delays count from the clock pin of one register of each clock (-reference_pin)," \
    "the register nearest the clock tree's mean insertion at every corner, since the port" \
    "budgets are the specification's at the port registers and the insertion differs by" \
    "corner. From the clock port: input delay = budget + insertion; output delay = budget" \
    "- insertion. Insertion of the reference register and the tree's mean, in ps:"]
foreach clock {clk aclk} {
    set sinks [::clock_arrival::sinks $clock]
    foreach reference [dict keys $references] {
        set line ""
        dict for {corner pins} $sinks {
            dict for {pin latency} $pins {
                if {[get_full_name $pin] ne $reference} continue
                append line [format " %s %.1f (mean %.1f)" $corner $latency [::clock_arrival::mean $pins]]
            }
        }
        if {$line eq ""} continue
        regsub {\$_[A-Z_]+_/CLK$|/CLK$} $reference "" register
        lappend notes "  $clock: register $register (netlist pin $reference):$line"
    }
}
if {[llength $notes] < 6} {
    error "handoff_sdc.tcl: no reference pin of the mode's SDC found among the registers"
}
# The notes go after the tool's own header lines, which the banner replaces
set lines [split $text "\n"]
set head 0
while {[regexp {^# (generated-by|libraries):} [lindex $lines $head]]} { incr head }
set lines [concat [lrange $lines 0 [expr {$head - 1}]] \
                  [lmap note $notes { string cat "# " $note }] \
                  [lrange $lines $head end]]
set handle [open $::env(OUT) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
