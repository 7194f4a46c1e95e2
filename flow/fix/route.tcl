# ============================================================================
# route.tcl : the changed nets routed, every other wire held
# ============================================================================
# The router moves untouched nets and clock trunks when it routes
# incrementally, whatever their wire type. This scratch session therefore
# reads the patched DEF and turns every routed net but the changed ones
# into a special net with its shapes as special wires, which the router
# only avoids. This session is scratch: splice.py takes only the changed
# nets' new wiring back into the patched DEF, so no other net's wiring is
# ever written by it.

source flow/kit.tcl
foreach lef [concat $kit_lefs $::env(EXTRA_LEFS)] { read_lef $lef }
read_def $::env(BUILD_DIR)/patched.def
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set channel [open $::env(BUILD_DIR)/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

# ----------------------------------------------------------------------------
# Hold every other net
# ----------------------------------------------------------------------------
# A via shape comes back as its box: the origin of the special via is that
# box less the via's own offset.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "route: $held nets held as special wiring, [llength $changed] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -guide_file $::env(BUILD_DIR)/route.guide
detailed_route -output_drc $::env(BUILD_DIR)/route.drc.rpt -verbose 1

# Every net that got wiring here must be a changed one
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
foreach name $routed {
    if {$name ni $changed} { error "route: net $name was routed but is not in the patch" }
}
puts "route: [llength $routed] nets routed"

write_def $::env(BUILD_DIR)/routed.def
