# ============================================================================
# hold_recovery.tcl : port paths give hold beyond their margin to setup
# ============================================================================

set corners {SS TT FF}
source flow/kit.tcl
read_db $::env(PREVIOUS)
set ::clock_tree_built 1

# The port budgets count from the register nearest the tree's mean arrival,
# which is picked when the constraints are read. Picked on unextracted
# wires, it lay 2 to 4 ps off the mean, so the wires are extracted first.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/timing.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Hold repair inserts whole delay cells, so a port path can end up to one
# cell's delay past its hold margin, and pays about twice that in setup at
# SS. A port path gives back hold down to hold_margin, and only while its
# setup slack is under setup_target, the worst setup slack between
# registers at sign-off (+18.1 ps, run r23): past that the tile gains
# nothing, and the hold is kept for later metal-only fixes. The sign-off
# reads a port path's hold at FF up to 6.5 ps shorter than the flow does
# (run r26: -2.7 ps against +3.8 ps on dn_in[91], 17 port endpoints
# short; the sign-off counts the port budget from a register 3.1 ps earlier
# than the flow's pick), so port paths keep 11 ps here.
set hold_margin  11.0
set setup_target 18.0

# ----------------------------------------------------------------------------
# Choices for each cell of a port path
# ----------------------------------------------------------------------------
# A hold cell may become another delay cell or a buffer, or go. A port
# buffer stays a buffer. The SLVT buffers give about 4 ps of setup at SS
# for 1 ps of hold at FF, the finest step there is; the HB cells about 2.3
# ps for 1 ps in steps of 9 ps of hold.
set hold_choices {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL remove}
set port_choices {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

proc choices_of {name} {
    set master [get_property [get_cells $name] ref_name]
    if {[string match hold* $name] && $master in $::hold_choices} {
        return [lsearch -all -inline -not -exact $::hold_choices $master]
    }
    if {[string match input* $name] && $master in $::port_choices} {
        return [lsearch -all -inline -not -exact $::port_choices $master]
    }
    return {}
}

proc make_change {name choice} {
    if {$choice eq "remove"} {
        remove_buffers [list $name]
    } else {
        replace_cell [get_cells $name] $choice
    }
}

# Setup and hold slack at a pin in ps, hold over all corners
proc slacks {pin} {
    set pin [get_pins $pin]
    list [expr {[get_property $pin slack_max]}] [expr {[get_property $pin slack_min]}]
}

# Worst setup and hold slack over the registers behind a port
proc slacks_behind {port} {
    set setup 1e9
    set hold  1e9
    foreach end [get_fanout -from [get_ports $port] -endpoints_only] {
        set setup [expr {min($setup, [get_property $end slack_max])}]
        set hold  [expr {min($hold,  [get_property $end slack_min])}]
    }
    list $setup $hold
}

# Port and cell names of the worst setup path to a pin
proc path_of {pin} {
    set cells {}
    set path [[lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] path]
    set pins [lreverse [$path pins]]
    foreach path_pin $pins {
        if {[$path_pin is_top_level_port] || [sta::pin_direction $path_pin] ne "output"} continue
        lappend cells [get_full_name [$path_pin instance]]
    }
    list [get_full_name [lindex $pins 0]] $cells
}

# ----------------------------------------------------------------------------
# Plan of one path
# ----------------------------------------------------------------------------
# Each choice is timed alone and its change of setup and hold summed over
# the path's cells. The sets that keep hold_margin are ranked: those that
# reach setup_target by the number of cells they change, the SLVT cells
# they add and the hold they keep, the others by their setup. Sets of many
# changes were seen to lose their gain once placed and routed (run r23).
proc combine {options} {
    set sets {{}}
    foreach {name list} $options {
        set grown {}
        foreach changes $sets {
            lappend grown $changes
            foreach option $list { lappend grown [concat $changes [list [concat $name $option]]] }
        }
        set sets $grown
    }
    lrange $sets 1 end
}

proc plan {endpoint} {
    lassign [slacks $endpoint] setup hold
    lassign [path_of $endpoint] port cells
    set options {}
    foreach name $cells {
        set list {}
        set master [get_property [get_cells $name] ref_name]
        foreach choice [choices_of $name] {
            if {$choice eq "remove"} {
                begin_trial
                make_change $name $choice
                lassign [slacks $endpoint] trial_setup trial_hold
                end_trial -undo
            } else {
                make_change $name $choice
                lassign [slacks $endpoint] trial_setup trial_hold
                make_change $name $master
            }
            set low_vt [expr {[string match *_SL $choice] && ![string match *_SL $master]}]
            lappend list [list $choice [expr {$trial_setup - $setup}] [expr {$trial_hold - $hold}] $low_vt]
        }
        if {[llength $list]} { lappend options $name $list }
    }

    set ranked {}
    foreach changes [combine $options] {
        set new_setup $setup
        set new_hold  $hold
        set low_vt    0
        foreach change $changes {
            lassign $change - - gain loss added
            set new_setup [expr {$new_setup + $gain}]
            set new_hold  [expr {$new_hold + $loss}]
            incr low_vt $added
        }
        if {$new_hold < $::hold_margin || $new_setup <= $setup + 0.5} continue
        if {$new_setup >= $::setup_target} {
            set rank [list 0 [llength $changes] $low_vt [expr {-$new_hold}]]
        } else {
            set rank [list 1 [expr {-$new_setup}] [llength $changes] $low_vt]
        }
        lappend ranked [list $rank $changes]
    }
    set ranked [lsort -index 0 -command compare_ranks $ranked]
    list $port $ranked
}

proc compare_ranks {left right} {
    foreach a $left b $right {
        if {$a < $b} { return -1 }
        if {$a > $b} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Recovery, worst port path first
# ----------------------------------------------------------------------------
# A planned set is made and timed in full; it stays if every register
# behind the port keeps hold_margin (or the hold it had, if less) and the
# path gains setup, with no other register behind the port pushed under
# setup_target. Else the next set is tried, up to five.
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
set endpoints [lmap end $ends { get_full_name [$end pin] }]
puts "port paths under the setup target: [llength $endpoints]"

follow_edits
set changed 0
set resized {}
set kept 0
foreach endpoint $endpoints {
    lassign [slacks $endpoint] setup_before -
    if {$setup_before >= $setup_target} continue
    lassign [plan $endpoint] port ranked
    lassign [slacks_behind $port] setup_floor hold_floor
    set setup_floor [expr {min($setup_target, $setup_floor)}]
    set hold_floor  [expr {min($hold_margin, $hold_floor)}]
    set done 0
    foreach entry [lrange $ranked 0 4] {
        set changes [lindex $entry 1]
        begin_trial
        foreach change $changes { make_change {*}[lrange $change 0 1] }
        lassign [slacks $endpoint] setup -
        lassign [slacks_behind $port] setup_behind hold
        if {$hold >= $hold_floor && $setup_behind >= $setup_floor && $setup > $setup_before} {
            end_trial -keep
            set done 1
            break
        }
        end_trial -undo
    }
    if {!$done} {
        incr kept
        puts [format "kept    %-36s setup %5.1f ps" $endpoint $setup_before]
        continue
    }
    incr changed [llength $changes]
    foreach change $changes {
        if {[lindex $change 1] ne "remove"} { lappend resized [lindex $change 0] }
    }
    set text [join [lmap change $changes { format "%s>%s" {*}[lrange $change 0 1] }] " "]
    puts [format "changed %-36s setup %5.1f > %5.1f ps, hold %5.1f ps: %s" $endpoint $setup_before $setup $hold $text]
}
puts "port paths: [llength $endpoints] under the target, $kept kept as they were; cells changed: $changed"

# ----------------------------------------------------------------------------
# Delay cells from the sign-off's own hold list
# ----------------------------------------------------------------------------
# The sign-off counts a port budget from the register nearest the mean at
# its one corner, the flow from the register nearest the mean at all its
# corners at once, and the two picks lay 2.9 to 3.1 ps apart (run r26). The
# endpoints that an earlier pass's sign-off read under 1 ps of hold, with 25
# ps of setup slack or more at SS, get an HB1xp67 at the D pin (about 10 ps
# at FF and 20 ps at SS). The list is generated by make tile-hold-list and
# committed (flow/tile/hold_endpoints.txt).
set list [open flow/tile/hold_endpoints.txt]
set number 0
foreach line [split [read $list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4} { error "hold_recovery: unread line in the hold list: $line" }
    set pin [get_pins [lindex $line 0]]
    if {[llength $pin] != 1} { error "hold_recovery: endpoint [lindex $line 0] not found" }
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -buffer_name signoff_hold_$number -net_name signoff_hold_net_$number]
    lappend resized [get_full_name $cell]
    puts "hold list: HB1xp67_ASAP7_75t_L [get_full_name $cell] ahead of [lindex $line 0]"
    incr number
}
close $list

# ----------------------------------------------------------------------------
# Place and route the changed cells
# ----------------------------------------------------------------------------
# Only the resized cells may move. A neighbour pushed aside would move
# registers too, and with them the tree's arrivals, which every port
# budget counts from.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $resized} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set reports $::env(BUILD_DIR)/$::env(STAGE)
puts "edits: [follow_edits -detailed -route_args [list -output_drc $reports.drc.rpt]]"
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1                 > $reports.wns.txt
report_worst_slack -min -digits 1                >> $reports.wns.txt
report_tns -digits 1                             >> $reports.wns.txt
report_tns -min -digits 1                        >> $reports.wns.txt
report_design_area                               >> $reports.wns.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports.paths.txt
foreach scene {ss tt ff} {
    report_checks -path_delay max -corner $scene -format end -group_path_count 5 -digits 1 >> $reports.paths.txt
    report_checks -path_delay min -corner $scene -format end -group_path_count 5 -digits 1 >> $reports.paths.txt
}

write_db $::env(BUILD_DIR)/$::env(STAGE).odb
