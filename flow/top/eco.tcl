# ============================================================================
# eco.tcl : hold delay cells on the routed top
# ============================================================================

set corners {SS FF}
source flow/kit.tcl
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Endpoints that only flat timing finds short of hold get a delay cell at
# their D pin. Release 1.2 gave u_in.write_slot one for a flat hold miss of
# 5.0 ps at FF (runs r11 and r17). At 800 ps that cell cost the primitive
# input 60 ps of setup at SS (-17.3 ps routed), and without it the flow's
# own hold repair leaves +8.2 ps of flat hold at FF (run r21), so the list
# is empty.
set hold_cell HB3xp67_ASAP7_75t_L
set endpoints {
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
global_route -start_incremental

set number 0
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} {
        error "eco: endpoint $endpoint not found"
    }
    set cell [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -buffer_name eco_hold_$number -net_name eco_hold_net_$number]
    puts "eco: $hold_cell [get_full_name $cell] ahead of $endpoint"
    incr number
}

# Only the new cells move: every other cell stays where it was routed.
set moved {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/$::env(STAGE).drc.rpt -verbose 1

write_db $::env(BUILD_DIR)/$::env(STAGE).odb
