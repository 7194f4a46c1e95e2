# ============================================================================
# patch.tcl : a metal-only patch applied to the routed database
# ============================================================================
# The patch format is given in "Patches of metal-only fixes", section 1:
#   spare   ALIAS FUNCTION    the nearest free spare of FUNCTION (or of A|B), named ALIAS
#   net     NET               a new net
#   connect PIN NET           PIN (INSTANCE/PIN or ALIAS/PIN) leaves its net for NET
#   break   PIN               PIN leaves its net
#   tie     PIN lo|hi         PIN to the tie net of the nearest cluster
#   retire  INSTANCE          inputs tied low at the nearest cluster, output open
# Every net whose pins change loses its wiring and is listed for the router.

source flow/kit.tcl
read_db $::env(BASE)

set block  [ord::get_db_block]
set out    $::env(BUILD_DIR)
set record [open $out/applied.txt w]

proc note {text} {
    puts $::record $text
    puts "patch: $text"
}

# ----------------------------------------------------------------------------
# Read the patch
# ----------------------------------------------------------------------------
set commands {}
foreach file $::env(PATCH_FILES) {
    set channel [open $file]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        regsub {#.*$} $line {} line
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} continue
        set arity [dict create spare 3 net 2 connect 3 break 2 tie 3 retire 2]
        set verb [lindex $words 0]
        if {![dict exists $arity $verb] || [llength $words] != [dict get $arity $verb]} {
            error "patch: $file line $number: cannot read '$line'"
        }
        lappend commands $words
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
set function_of {}
set new_nets {}
foreach command $commands {
    lassign $command verb first second
    if {$verb eq "spare"} { dict set function_of $first $second }
    if {$verb eq "net"}   { lappend new_nets $first }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names may come as the timer prints them, with bare brackets, which the
# database keeps escaped.
proc escaped {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}

# ----------------------------------------------------------------------------
# Spares: free ones and their clusters
# ----------------------------------------------------------------------------
# A spare is free while its outputs are open. Clusters are found by their
# tie-low cells.
set free {}
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_(.+)$} [$inst getName] -> cluster function]} continue
    if {$function eq "tielo"} { lappend clusters [list $cluster [centre $inst]] }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { dict lappend free $function $inst }
}

proc nearest_cluster {point} {
    lassign $point x y
    set best {}
    set best_d {}
    foreach cluster $::clusters {
        lassign $cluster name at
        lassign $at cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_d eq {} || $d < $best_d} {
            set best $name
            set best_d $d
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Where each new gate is wanted
# ----------------------------------------------------------------------------
# A spare's cost is the sum, over the nets that it joins, of its distance to
# the nearest cell already on that net (retired gates aside), which is about
# the wire that it adds. On a new net between spares, the spare chosen first
# stands for its end.
proc pin_parts {pin} {
    set cut [string last / $pin]
    if {$cut < 1} { error "patch: '$pin' is not INSTANCE/PIN" }
    return [list [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end]]
}

set retired {}
foreach command $commands {
    if {[lindex $command 0] eq "retire"} { lappend retired [[find_inst [lindex $command 1]] getName] }
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chosen {}
proc net_points {alias} {
    set nets {}
    foreach command $::commands {
        lassign $command verb pin net
        if {$verb ne "connect" || [lindex [pin_parts $pin] 0] ne $alias} continue
        set points {}
        if {$net in $::new_nets} {
            foreach other $::commands {
                lassign $other other_verb other_pin other_net
                if {$other_verb ne "connect" || $other_net ne $net} continue
                set owner [lindex [pin_parts $other_pin] 0]
                if {$owner eq $alias} continue
                if {![dict exists $::function_of $owner]} {
                    lappend points [centre [find_inst $owner]]
                } elseif {[dict exists $::chosen $owner]} {
                    lappend points [centre [dict get $::chosen $owner]]
                }
            }
        } else {
            foreach iterm [[find_net $net] getITerms] {
                if {[[$iterm getInst] getName] ni $::retired} { lappend points [centre [$iterm getInst]] }
            }
            foreach bterm [[find_net $net] getBTerms] {
                lappend points [box_centre [$bterm getBBox]]
            }
        }
        if {[llength $points]} { lappend nets $points }
    }
    return $nets
}

proc cost {inst nets} {
    lassign [centre $inst] x y
    set total 0
    foreach points $nets {
        set nearest {}
        foreach point $points {
            lassign $point px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq {} || $d < $nearest} { set nearest $d }
        }
        incr total $nearest
    }
    return $total
}

# FUNCTION may name alternatives, as buf2|buf4: the nearest of any is taken.
for {set pass 0} {$pass <= [dict size $function_of]} {incr pass} {
    dict for {alias functions} $function_of {
        if {[dict exists $chosen $alias]} continue
        set nets [net_points $alias]
        if {![llength $nets]} continue
        set best {}
        set best_cost {}
        foreach function [split $functions |] {
            if {![dict exists $free $function]} continue
            foreach inst [dict get $free $function] {
                set c [cost $inst $nets]
                if {$best_cost eq {} || $c < $best_cost} {
                    set best $inst
                    set best_function $function
                    set best_cost $c
                }
            }
        }
        if {$best eq {}} { error "patch: no free spare of function $functions left for $alias" }
        dict set free $best_function [lsearch -all -inline -not -exact [dict get $free $best_function] $best]
        dict set chosen $alias $best
        note [format "spare %s %s = %s, %.2f um to its %d nets" $alias $best_function [$best getName] \
            [expr {$best_cost / double([$block getDbUnitsPerMicron])}] [llength $nets]]
    }
}
dict for {alias function} $function_of {
    if {![dict exists $chosen $alias]} { error "patch: spare $alias reaches no placed cell" }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Spares and their tie nets are dont_touch, which odb keeps off any edit:
# the mark is lifted for the edit and set again after it.
set changed {}
proc mark {net} {
    if {$net ne "NULL" && [$net getName] ni $::changed} { lappend ::changed [$net getName] }
}

proc iterm_of {pin} {
    lassign [pin_parts $pin] owner name
    set inst [expr {[dict exists $::chosen $owner] ? [dict get $::chosen $owner] : [find_inst $owner]}]
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $name" }
    return $iterm
}

proc move {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    mark $old
    if {$old ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} {
        $iterm connect $net
        mark $net
    }
    foreach object $held { $object setDoNotTouch 1 }
}

proc tie_net {iterm level} {
    set cluster [nearest_cluster [centre [$iterm getInst]]]
    return [find_net spare_${cluster}_$level]
}

foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} { error "patch: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}

foreach command $commands {
    lassign $command verb first second
    switch $verb {
        connect {
            move [iterm_of $first] [find_net $second]
            note "connect $first ([[[iterm_of $first] getInst] getName]) to $second"
        }
        break {
            move [iterm_of $first] NULL
            note "break $first"
        }
        tie {
            if {$second ni {lo hi}} { error "patch: tie $first to lo or hi, not $second" }
            set iterm [iterm_of $first]
            set net [tie_net $iterm $second]
            move $iterm $net
            note "tie $first to [$net getName]"
        }
        retire {
            set inst [find_inst $first]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    move $iterm NULL
                } elseif {[$iterm isInputSignal]} {
                    move $iterm [tie_net $iterm lo]
                }
            }
            note "retire $first: inputs tied low, output open"
        }
    }
}

# ----------------------------------------------------------------------------
# Wiring of the changed nets
# ----------------------------------------------------------------------------
# A net left without pins is removed; it still counts as changed.
foreach name $changed {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        odb::dbNet_destroy $net
        note "net $name: no pins left, removed"
    } else {
        note "net $name: $pins pins, wiring removed"
    }
}
set list [open $out/changed_nets.txt w]
puts $list [join $changed \n]
close $list
note "[llength $changed] nets changed"
close $record

write_def $out/patched.def
