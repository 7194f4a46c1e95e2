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
# their D or SI pin. The flow times the tiles by their views and counts the
# top's port budgets from the mean clock arrival of the top's own registers;
# flat timing counts them from the mean over every register, the tiles'
# included, which lies earlier: the clock report of run r24 puts the tiles'
# registers at 398 to 439 ps and the top's at 422 to 451 ps at SS. Input
# data then arrives earlier against the top's registers, so input paths
# have less hold there. On the
# first layouts with spare cells, flat hold missed by 7.9 ps at SS (rst_n to
# u_axi.write_ready) and by up to 1.75 ps at FF (prim_data to u_in's slots,
# six endpoints). The list (flow/top/eco_hold_endpoints.txt, make
# eco-hold-list) holds each top endpoint under 3 ps of flat hold at SS, TT
# or FF. HB1xp67 adds about 20 ps at SS and 10 ps at FF; the listed
# endpoints had 142 ps or more of flat setup slack at SS. Release 1.2 used
# HB3xp67 at u_in.write_slot, which cost the primitive input 60 ps of setup
# at 800 ps: that register drives the whole slot, and is not listed.
set hold_cell HB1xp67_ASAP7_75t_L

# The list comes from an earlier pass's flat timing, and the routed repair
# of a new layout may already have padded a listed input path: on the first
# top built with the mended admission (run r26) the cell put setup at
# -29.0 ps behind five hold cells on prim_data[82]. A listed endpoint gets
# its cell only while its setup slack at SS on the extracted wires is at
# least setup_floor, twice the cell's delay there; it is skipped otherwise,
# and the flat timing report judges its hold.
set setup_floor 40.0
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set endpoints {}
set list [open flow/top/eco_hold_endpoints.txt]
foreach line [split [read $list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} { error "eco: unread line in the hold list: $line" }
    lappend endpoints [lindex $line 0]
}
close $list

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
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
        puts [format "eco: %s skipped, setup slack %.1f ps under %.1f ps" $endpoint $setup $setup_floor]
        continue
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
