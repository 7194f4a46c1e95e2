# ============================================================================
# alignment_report.tcl : pin alignment of the tile-to-tile nets
# ============================================================================
# Usage: tclsh scripts/alignment_report.tcl (run by scripts/run_reports.sh)
# TOP_DEF and TILE_DEF name the routed layouts, TILE_LEF the tile's abstract.

set report_dir $::env(REPORT_DIR)
set top_def    $::env(TOP_DEF)
set tile_def   $::env(TILE_DEF)
set tile_lef   $::env(TILE_LEF)

# Each north-edge pin of a tile faces its partner on the south edge of the
# tile above, and carries one bus.
set partner_of {dn_out dn_in rt_in rt_out scan_in scan_out rst_n_o rst_n scan_en_o scan_en}
set bus_of     {dn_out dn rt_in rt scan_in scan rst_n_o reset scan_en_o {scan enable}}
set buses      {dn rt scan reset {scan enable}}

set faults {}
proc fault {text} {
    lappend ::faults $text
}

proc split_pin {name} {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        return [list $base "\[$index\]"]
    }
    return [list $name ""]
}

# ----------------------------------------------------------------------------
# Tile pins from the tile's routed layout
# ----------------------------------------------------------------------------
# One shape a signal pin, placed unrotated; positions in database units.
set channel [open $tile_def]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^DESIGN (\S+)} $line -> tile_cell]} continue
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> tile_units]} continue
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} continue
    if {[regexp {^PINS } $line]} { set section pins; continue }
    if {$section ne "pins"} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) } $line -> pin]} {
        set use($pin) [expr {[regexp {USE (POWER|GROUND)} $line] ? "supply" : "signal"}]
        set shapes($pin) {}
    }
    if {[regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend shapes($pin) [list $layer $x0 $y0 $x1 $y1]
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> px py orient]} {
        set origin($pin) [list $px $py $orient]
    }
}
close $channel

foreach pin [lsort [array names use]] {
    if {$use($pin) ne "signal"} continue
    if {[llength $shapes($pin)] != 1 || ![info exists origin($pin)]} {
        fault "tile pin $pin has [llength $shapes($pin)] shapes or no place"
        continue
    }
    lassign $origin($pin) px py orient
    if {$orient ne "N"} {
        fault "tile pin $pin is placed $orient, not N"
        continue
    }
    lassign [lindex $shapes($pin) 0] layer x0 y0 x1 y1
    set box [list [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
    set pin_layer($pin) $layer
    set pin_box($pin)   $box
    if {[lindex $box 3] == $die_y1} {
        lappend north_pins $pin
    } elseif {[lindex $box 1] == $die_y0} {
        set edge($pin) south
    }
}

# ----------------------------------------------------------------------------
# Tile pins from the abstract
# ----------------------------------------------------------------------------
# The top is routed to the abstract, which must hold the layout's pins.
set channel [open $tile_lef]
set pin ""
set lef_layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {$pin eq ""} continue
    if {[regexp {^\s*LAYER (\S+)} $line -> lef_layer]} continue
    if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
            lappend box [expr {round($value * $tile_units)}]
        }
        lappend lef_shapes($pin) [list $lef_layer {*}$box]
    }
    if {[regexp {^\s*END (\S+)\s*$} $line -> ended] && $ended eq $pin} {
        set pin ""
    }
}
close $channel

set abstract_differs 0
foreach pin [array names pin_box] {
    set expected [list [list $pin_layer($pin) {*}$pin_box($pin)]]
    if {![info exists lef_shapes($pin)] || $lef_shapes($pin) ne $expected} {
        incr abstract_differs
        if {$abstract_differs == 1} {
            fault "the abstract's pin $pin differs from the layout's: [expr {[info exists lef_shapes($pin)] ? $lef_shapes($pin) : {none}}] against $expected"
        }
    }
}

# ----------------------------------------------------------------------------
# Top layout: tracks, tile places and nets
# ----------------------------------------------------------------------------
# Only nets that reach a tile pin are kept, with their wires.
set channel [open $top_def]
set section ""
set net ""
set collecting 0
set tile_net 0
while {[gets $channel line] >= 0} {
    if {$section eq ""} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> top_units]} continue
        if {[regexp {^TRACKS X (-?[0-9]+) DO ([0-9]+) STEP ([0-9]+) LAYER (.+) ;} $line -> start count step layers]} {
            foreach layer $layers {
                lappend tracks($layer) [list $start $count $step]
            }
            continue
        }
        if {[regexp {^COMPONENTS } $line]} { set section components; continue }
        if {[regexp {^NETS } $line]} { set section nets; continue }
        continue
    }
    if {$section eq "components"} {
        if {[regexp {^END COMPONENTS} $line]} { set section ""; continue }
        if {[regexp "^\\s*- (\\S+) $tile_cell \\+ (?:FIXED|PLACED) \\( (-?\[0-9\]+) (-?\[0-9\]+) \\) (\\S+)" $line -> instance x y orient]} {
            set place($instance) [list $x $y $orient]
        }
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)(.*)$} $line -> net rest]} {
        set collecting 1
        set tile_net 0
        set line $rest
    }
    if {$net eq ""} continue
    if {$collecting} {
        set plus [string first "+" $line]
        set head [expr {$plus < 0 ? $line : [string range $line 0 [expr {$plus - 1}]]}]
        foreach {all instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
            lappend connections($net) [list $instance $pin]
            if {[info exists place($instance)]} {
                set net_of($instance/$pin) $net
                set tile_net 1
            }
        }
        if {$plus >= 0} {
            set collecting 0
            set line [string range $line $plus end]
        }
    }
    if {!$collecting && $tile_net} {
        append wires($net) " " [string trim $line]
    }
}
close $channel

if {$top_units != $tile_units} {
    fault "the top counts $top_units units a micron and the tile $tile_units"
}
foreach net [array names connections] {
    set tiles {}
    foreach connection $connections($net) {
        if {[info exists place([lindex $connection 0])]} {
            lappend tiles [lindex $connection 0]
        }
    }
    if {[llength [lsort -unique $tiles]] < 2} {
        unset connections($net)
        catch {unset wires($net)}
    }
}

proc on_track {layer x} {
    if {![info exists ::tracks($layer)]} {
        return 0
    }
    foreach grid $::tracks($layer) {
        lassign $grid start count step
        set index [expr {($x - $start) / double($step)}]
        if {$index == round($index) && $index >= 0 && $index < $count} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Pin pairs of each boundary
# ----------------------------------------------------------------------------
# Boundary c<C> r<R>-r<R+1> is the channel between rows R and R+1 of column C.
foreach instance [lsort [array names place]] {
    if {[lindex $place($instance) 2] ne "N"} {
        fault "$instance is placed [lindex $place($instance) 2], not N"
    }
}

set boundaries {}
set expected_nets {}
set worst_net {}
foreach bus $buses {
    dict set bus_worst $bus 0
}
foreach column {0 1 2 3} {
    foreach row {0 1 2} {
        set lower u_tile_c${column}_r$row
        set upper u_tile_c${column}_r[expr {$row + 1}]
        set label "c$column r$row-r[expr {$row + 1}]"
        lappend boundaries $label
        foreach bus $buses {
            dict set net_count $label $bus 0
        }
        dict set worst $label 0
        dict set off_layer $label 0
        dict set off_track $label 0
        dict set straight $label 0
        if {![info exists place($lower)] || ![info exists place($upper)]} {
            fault "$label: no placed tile $lower or $upper"
            continue
        }
        lassign $place($lower) lower_x lower_y
        lassign $place($upper) upper_x upper_y
        if {$upper_y <= $lower_y + $die_y1 - $die_y0} {
            fault "$label: $upper does not stand north of $lower"
        }

        foreach pin $north_pins {
            lassign [split_pin $pin] base index
            if {![dict exists $partner_of $base]} {
                fault "north-edge pin $pin has no partner pin"
                continue
            }
            set partner [dict get $partner_of $base]$index
            set bus     [dict get $bus_of $base]
            if {![info exists edge($partner)]} {
                fault "$pin has no partner $partner on the south edge"
                continue
            }
            if {![info exists net_of($lower/$pin)]} {
                fault "$label: $lower/$pin reaches no tile across the channel"
                continue
            }
            set net $net_of($lower/$pin)
            lappend expected_nets $net
            set wanted [lsort [list [list $lower $pin] [list $upper $partner]]]
            if {[lsort $connections($net)] ne $wanted} {
                fault "$label: net $net joins [lsort $connections($net)], not $lower/$pin and $upper/$partner"
                continue
            }
            dict set net_count $label $bus [expr {[dict get $net_count $label $bus] + 1}]

            # Centre of each pin in the top
            lassign $pin_box($pin) x0 y0 x1 y1
            set south_x [expr {$lower_x + ($x0 + $x1) / 2.0}]
            lassign $pin_box($partner) x0 y0 x1 y1
            set north_x [expr {$upper_x + ($x0 + $x1) / 2.0}]
            set offset [expr {abs($north_x - $south_x)}]
            if {$offset > [dict get $bus_worst $bus]} {
                dict set bus_worst $bus $offset
            }
            if {$offset > [dict get $worst $label]} {
                dict set worst $label $offset
                dict set worst_net $label "$net ($lower/$pin)"
            }
            set layer $pin_layer($pin)
            if {$pin_layer($partner) ne $layer} {
                dict incr off_layer $label
            }
            if {![on_track $layer $south_x] || ![on_track $pin_layer($partner) $north_x]} {
                dict incr off_track $label
            }

            # A wire that runs straight on the pins' layer and track
            set route [string trim [lindex [array get wires $net] 1]]
            regsub {^.*?(\+ ROUTED )} $route {\1} route
            if {[regexp {^\+ ROUTED (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( \* (-?[0-9]+) \) ;$} $route -> wire_layer wire_x]} {
                if {$wire_layer eq $layer && $wire_x == $south_x && $offset == 0} {
                    dict incr straight $label
                }
            }
        }
    }
}

set other_nets {}
foreach net [array names connections] {
    if {[lsearch -exact $expected_nets $net] < 0} {
        lappend other_nets $net
    }
}
if {[llength $other_nets]} {
    set net [lindex [lsort $other_nets] 0]
    fault "[llength $other_nets] other nets join two tiles, such as $net: [lsort $connections($net)]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_channel [open $report_dir/alignment.txt w]
proc say {text} {
    puts $::report_channel $text
    puts $text
}

say "Pin alignment of the tile-to-tile nets"
say [string repeat = 78]
foreach {label file} [list "top layout" $top_def "tile layout" $tile_def "tile abstract" $tile_lef] {
    say [format "%-14s %s, %s" $label $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]]
}
say "Offsets in um between the pin centres of a net, on facing tile edges."
say "Layer: pins on two layers. Track: a pin off the top's tracks of its layer."
say "Straight: nets whose wire is one segment on the pins' layer and track"
say "(not judged; the router may leave the track inside the channel)."
say [string repeat = 78]
say [format "%-11s %4s %4s %4s %5s %7s %5s %8s %5s %5s %8s  %s" \
    boundary dn rt scan reset "scan en" nets offset layer track straight result]
say [string repeat - 78]

set totals {}
set total_nets 0
set largest 0.0
set unclean 0
foreach label $boundaries {
    set nets 0
    set columns {}
    foreach bus $buses {
        set number [dict get $net_count $label $bus]
        lappend columns $number
        dict incr totals $bus $number
        incr nets $number
    }
    incr total_nets $nets
    set offset [expr {[dict get $worst $label] / double($top_units)}]
    set largest [expr {max($largest, $offset)}]
    set clean [expr {$offset == 0 && [dict get $off_layer $label] == 0 && [dict get $off_track $label] == 0 && $nets > 0}]
    if {!$clean} {
        incr unclean
    }
    say [format "%-11s %4d %4d %4d %5d %7d %5d %8.3f %5d %5d %8d  %s" $label {*}$columns $nets $offset \
        [dict get $off_layer $label] [dict get $off_track $label] [dict get $straight $label] \
        [expr {$clean ? "clean" : "FAIL"}]]
    if {[dict exists $worst_net $label]} {
        say [format "%-11s largest at %s" "" [dict get $worst_net $label]]
    }
}
say [string repeat - 78]
say [format "%-11s %4d %4d %4d %5d %7d %5d %8.3f" all {*}[lmap bus $buses {dict get $totals $bus}] $total_nets $largest]
say ""
say "Each bus over all boundaries:"
say [format "%-14s %6s %12s" bus nets "offset (um)"]
foreach bus $buses {
    say [format "%-14s %6d %12.3f" $bus [dict get $totals $bus] [expr {[dict get $bus_worst $bus] / double($top_units)}]]
}
say ""
if {$abstract_differs} {
    say "$abstract_differs pins of the abstract differ from the tile's layout"
}
foreach text $faults {
    say "FAIL: $text"
}
if {$unclean || [llength $faults]} {
    say "FAIL: $unclean of [llength $boundaries] boundaries not clean, largest offset [format %.3f $largest] um"
} else {
    say "PASS: $total_nets nets over [llength $boundaries] boundaries, all at zero offset on one layer and track"
}
close $report_channel
exit [expr {$unclean || [llength $faults] ? 1 : 0}]
