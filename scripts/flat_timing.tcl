# ============================================================================
# flat_timing.tcl : setup and hold of both levels timed flat
# ============================================================================
# Usage: scripts/run_reports.sh flat_timing (one corner a session, CORNER=SS|FF)
# The neighbour and clock reports source this file for the same design, with
# flat_design_only set, and stop it once the design is loaded.

set report_dir $::env(REPORT_DIR)
set sdc_file   $::env(SDC)

set tiles {}
foreach column {0 1 2 3} {
    foreach row {0 1 2 3} {
        lappend tiles u_tile_c${column}_r${row}
    }
}

# ----------------------------------------------------------------------------
# Kit and netlists
# ----------------------------------------------------------------------------
# Every tile instance links to the tile's own netlist, not to its abstract.
source flow/kit.tcl
foreach lef $kit_lefs { read_lef $lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $nldm/fakeregfile_128x64.lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tlr

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Before the tree is built the clk nets reach thousands of pins, and
# propagated arrivals through them mean nothing: clocks then stay ideal.
# The SDC counts its port budgets from the tree's mean arrival once
# clock_tree_built is set.
set clock_net_pins {}
foreach net [concat clk [lmap tile $tiles { string cat $tile /clk }]] {
    lappend clock_net_pins [llength [get_pins -of_objects [get_nets $net]]]
}
set widest_clock_net [tcl::mathfunc::max {*}$clock_net_pins]
set clock_tree_built [expr {$widest_clock_net <= 64}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $sdc_file

# The top's SDC cuts the column chains at the tiles' row-3 scan inputs, which
# are macro pins there. Flat, they are hierarchical pins that end no path, so
# the same cut is made through them. Functional mode holds scan_en low.
set_false_path -through [get_pins {u_tile_c*_r3/scan_in[*]}]

if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clock_description "propagated through the built tree"
} else {
    set clock_description "ideal: no clock tree yet ($widest_clock_net pins on one clk net)"
}

# ----------------------------------------------------------------------------
# Drivers without parasitics
# ----------------------------------------------------------------------------
# Extraction writes parasitics for wires only. A driver whose net reaches no
# load, or that has no net, has no wire, so none can be annotated: unread
# input ports, unused full-adder outputs, a tie or inverter whose load was
# removed, an unread memory bit. Each is counted by its class. A driver that
# reaches a load without parasitics, or a net annotated in part, is not
# explained and fails every report.
proc driver_class {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return [list unexplained "not found in the netlist"]
        }
        set net [get_nets -quiet -of_objects $port]
        set what "top input port"
    } else {
        set level [expr {[string match u_tile_c*_r*/* $name] ? "tile" : "top"}]
        set cell  [get_property [get_property $pin instance] ref_name]
        set net   [get_nets -quiet -of_objects $pin]
        set what  "$level $cell/[get_property $pin lib_pin_name]"
    }
    if {$net eq ""} {
        return [list explained "$what, on no net"]
    }
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "output" && ![get_property $load is_hierarchical]} {
            return [list unexplained "$what, reaching [get_full_name $load]"]
        }
    }
    return [list explained "$what, with no load"]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated_drivers "not reported"
set partial_drivers     "not reported"
regexp {Found ([0-9]+) unannotated} $annotation -> unannotated_drivers
regexp {Found ([0-9]+) partially} $annotation -> partial_drivers
if {![regexp {Found ([0-9]+) partially} $annotation]} {
    set partial_drivers 0
}

set driver_classes {}
set unexplained_drivers {}
set listed 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    lassign [driver_class $name] verdict class
    incr listed
    if {$verdict eq "explained"} {
        dict incr driver_classes $class
    } else {
        lappend unexplained_drivers "$name: $class"
    }
}

# ----------------------------------------------------------------------------
# Wires at the tile pins
# ----------------------------------------------------------------------------
# A net through a tile pin has a wire in each level's parasitics, and the
# counts above see only the side of its driver. Each side of a tile pin that
# reaches a cell must have its own wire: the tile's parasitics name the pin
# as a port (*P), the top's name it on the tile instance (*I).
proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

set tile_text [read_text $::env(TILE_SPEF)]
foreach {all port} [regexp -all -inline -line {^\*P (\S+) } $tile_text] {
    set tile_wire([string map {\\ ""} $port]) 1
}
unset tile_text

set top_text [read_text $::env(TOP_SPEF)]
set tile_ids {}
foreach {all id instance} [regexp -all -inline -line {^\*([0-9]+) (u_tile_c[0-9]_r[0-9])$} $top_text] {
    set tile_of($id) $instance
    lappend tile_ids $id
}
set tile_names [concat $tile_ids $tiles]
foreach {all id pin} [regexp -all -inline -line "^\\*I \\*?([join $tile_names |]):(\\S+) " $top_text] {
    set instance [expr {[info exists tile_of($id)] ? $tile_of($id) : $id}]
    set top_wire($instance/[string map {\\ ""} $pin]) 1
}
unset top_text

# A net in the top may reach a port; one inside a tile cannot.
proc reaches_cell {net except side} {
    if {$net eq ""} {
        return 0
    }
    if {$side eq "top" && [llength [get_ports -quiet -of_objects $net]]} {
        return 1
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne $except && ([get_property $pin is_hierarchical] == 0 || [string match u_tile_* [get_full_name $pin]])} {
            return 1
        }
    }
    return 0
}

set tile_pins 0
set tile_side_missing {}
set top_side_missing {}
foreach tile $tiles {
    foreach hier_pin [get_pins $tile/*] {
        set name [get_full_name $hier_pin]
        set port [string range $name [string length $tile/] end]
        incr tile_pins
        if {$tile eq [lindex $tiles 0] && [reaches_cell [get_nets -quiet $name] $name tile] && ![info exists tile_wire($port)]} {
            lappend tile_side_missing $port
        }
        if {[reaches_cell [get_nets -quiet -of_objects $hier_pin] $name top] && ![info exists top_wire($name)]} {
            lappend top_side_missing $name
        }
    }
}

# Every driver that the count names must be listed and classed.
set annotation_faults {}
if {[llength $tile_side_missing]} {
    lappend annotation_faults "[llength $tile_side_missing] tile pins have no wire in the tile's parasitics, such as [lindex $tile_side_missing 0]"
}
if {[llength $top_side_missing]} {
    lappend annotation_faults "[llength $top_side_missing] tile pins have no wire in the top's parasitics, such as [lindex $top_side_missing 0]"
}
if {![string is integer -strict $unannotated_drivers] || $listed != $unannotated_drivers} {
    lappend annotation_faults "$listed drivers listed against a count of $unannotated_drivers"
}
if {[llength $unexplained_drivers]} {
    lappend annotation_faults "[llength $unexplained_drivers] drivers reach a load without parasitics, such as [lindex $unexplained_drivers 0]"
}
if {$partial_drivers ne "0"} {
    lappend annotation_faults "$partial_drivers drivers annotated in part"
}
set annotation_failures [llength $annotation_faults]

# ----------------------------------------------------------------------------
# Report files
# ----------------------------------------------------------------------------
# Every report opens with what its figures rest on.
proc say {text} {
    puts $::report_channel $text
    puts $text
}

proc open_report {name title} {
    global corner report_dir sdc_file clock_tree_built clock_description
    global unannotated_drivers partial_drivers
    set ::report_channel [open $report_dir/${name}_$corner.txt w]
    set estimated [expr {!$clock_tree_built}]

    say "$title, corner $corner"
    say [string repeat = 78]
    foreach level {TILE TOP} {
        say [format "%-12s %s" "[string tolower $level] netlist" $::env(${level}_NETLIST)]
        say [format "%-12s %s" "" "from $::env(${level}_SOURCE)"]
        say [format "%-12s %s" "[string tolower $level] SPEF" $::env(${level}_SPEF)]
        if {$::env(${level}_PARASITICS) eq "extracted"} {
            say [format "%-12s %s" "" "extracted; the kit's one rule set stands for max and min RC"]
        } else {
            say [format "%-12s %s" "" "estimated, not extracted (placement of the database above)"]
            set estimated 1
        }
    }
    say [format "%-12s %s" unannotated "$unannotated_drivers drivers without parasitics, $partial_drivers in part"]
    foreach class [lsort [dict keys $::driver_classes]] {
        say [format "%-12s %6d  %s" "" [dict get $::driver_classes $class] $class]
    }
    say [format "%-12s %s" "tile pins" "$::tile_pins pins of 16 tiles, each side checked for its own wire"]
    foreach fault $::annotation_faults {
        say [format "%-12s %s" "" "FAIL: $fault"]
    }
    say [format "%-12s %s" constraints $sdc_file]
    say [format "%-12s %s" clocks $clock_description]
    if {$estimated} {
        say "These figures are estimates."
    }
    say [string repeat = 78]
}

if {[info exists flat_design_only]} {
    return
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
open_report flat_timing "Flat timing of tlr with 16 tlr_tile instances"

set failures $annotation_failures
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        say [format "%-6s no path timed: FAIL" $check]
        incr failures
        continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set verdict [expr {$slack >= 0 ? "met" : "VIOLATED"}]
    say [format "%-6s WNS %8.1f ps  %-8s %s -> %s" $check $slack $verdict \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
        incr failures
    }
}

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/flat_timing_${corner}.setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/flat_timing_${corner}.hold.txt
say "Worst paths: flat_timing_${corner}.setup.txt, flat_timing_${corner}.hold.txt"
say [expr {$failures ? "FAIL" : "PASS"}]
close $report_channel
exit [expr {$failures > 0}]
