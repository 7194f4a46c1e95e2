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
set final_stage 15_finish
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
