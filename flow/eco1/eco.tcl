# ============================================================================
# eco.tcl : ECO 1 on release 1.0's routed top
# ============================================================================
# The cones go in as in the patch stage. Each new endpoint whose flat hold
# slack at FF, timed on the patch stage's placement, is under the margin
# gets a delay cell at its pin, and so does each new scan input whose hold
# in the top's own timing is. Then only the touched nets are routed again.

set corners {SS FF}
source flow/kit.tcl
read_db $::env(START)
set ::clock_tree_built 1
source flow/top/timing.tcl
source $::env(CONES)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

remove_fillers
global_route -start_incremental
source flow/eco1/cones.tcl
source flow/eco1/scan_plan.tcl

# ----------------------------------------------------------------------------
# Hold at the new endpoints
# ----------------------------------------------------------------------------
# The trial's flat slack at FF, with both levels' parasitics, picks the
# endpoints under the margin. The top's own timing here differs from the
# flat timing by a fixed amount at each endpoint (the port budgets count
# from a different mean clock arrival), so delay cells go in until the top's
# slack plus that difference clears the margin. New scan inputs are judged
# by the top's own timing, as sign-off's shift mode times them. The margin
# covers the step from placement estimates to extracted wires.
set hold_margin 10.0
set hold_cell   HB4xp67_ASAP7_75t_L

proc pin_pattern {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc read_endpoints {file} {
    set slacks {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line endpoint setup hold
        if {![string is double -strict $setup] || ![string is double -strict $hold]} {
            error "eco: unread line '$line' in $file"
        }
        dict set slacks $endpoint [list $setup $hold]
    }
    close $channel
    return $slacks
}

dict for {endpoint slack} [read_endpoints $::env(FLAT_ENDPOINTS_SS)] {
    if {[lindex $slack 0] < 0} { error "eco: flat setup slack [lindex $slack 0] ps at $endpoint, SS" }
}

estimate_parasitics -placement
set short {}
dict for {endpoint slack} [read_endpoints $::env(FLAT_ENDPOINTS_FF)] {
    set flat [lindex $slack 1]
    if {$flat < $hold_margin} {
        set own [get_property [get_pins [pin_pattern $endpoint]] slack_min]
        lappend short [list $endpoint [expr {$flat - $own}]]
    }
}
foreach inst $new_registers {
    set own [get_property [get_pins [pin_pattern "[$inst getName]/SI"]] slack_min]
    if {$own < $hold_margin} { lappend short [list "[$inst getName]/SI" 0.0] }
}

set number 0
set repair_cells {}
foreach entry $short {
    lassign $entry endpoint offset
    set pin [get_pins [pin_pattern $endpoint]]
    set start [expr {[get_property $pin slack_min] + $offset}]
    for {set cells 0} {$cells < 4} {incr cells} {
        set hold [expr {[get_property $pin slack_min] + $offset}]
        if {$hold >= $hold_margin} break
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -buffer_name eco1_hold_$number -net_name eco1_hold_net_$number
        lappend repair_cells eco1_hold_$number
        incr number
        estimate_parasitics -placement
    }
    set hold [expr {[get_property $pin slack_min] + $offset}]
    puts [format "eco: %d delay cells ahead of %s, hold %.1f ps to %.1f ps" $cells $endpoint $start $hold]
    if {$hold < $hold_margin} { error "eco: hold at $endpoint stays under the margin" }
}

set held [hold_release_cells]
detailed_placement
free_release_cells $held
check_placement

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/$::env(STAGE).drc.rpt -verbose 1

puts "eco: [llength [lsort -unique $touched_nets]] existing nets rerouted, [llength $repair_cells] delay cells"
write_db $::env(BUILD_DIR)/$::env(STAGE).odb
