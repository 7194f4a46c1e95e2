# ============================================================================
# abstract.tcl : tile LEF abstract and Liberty view for the top
# ============================================================================
# One corner a session, so that each view keeps its own clock-to-output.
# The view is timed without the ports' driving cell, which would otherwise
# be counted into every arc. It is the functional view: scan shift inside
# the tile is held to the tile's own port budgets.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/17_finish.odb

set source [open constraints/tlr_tile_func.sdc]
set lines  [split [read $source] "\n"]
close $source
set view_sdc $::env(BUILD_DIR)/abstract_[string tolower $corner].sdc
set sink [open $view_sdc w]
puts $sink [join [lsearch -all -inline -not $lines {set_driving_cell *}] "\n"]
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(BUILD_DIR)/final.spef

set view [string tolower $corner]
write_timing_model -library_name tlr_tile_$view $::env(BUILD_DIR)/tlr_tile_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/tlr_tile.lef
}
