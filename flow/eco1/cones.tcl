# ============================================================================
# cones.tcl : bring ECO 1's cones into the routed top
# ============================================================================
# Sourced by the patch and ECO stages, which apply the same change to
# release 1.0's routed top: one to time it, the other to route it. The
# cones come from scripts/eco_cones.py (eco_registers, eco_cells,
# eco_endpoints). Every other cell keeps its place.

set db    [ord::get_db]
set block [ord::get_db_block]

# Instances of the release, so that every cell added later is known
set release_insts [dict create]
foreach inst [$block getInsts] {
    dict set release_insts [$inst getName] 1
}

proc is_new {inst} {
    return [expr {![dict exists $::release_insts [$inst getName]]}]
}

proc hold_release_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc free_release_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Names of the existing nets that gain or lose a pin, whose wires the
# router must redo
set touched_nets {}
proc touch {net} {
    lappend ::touched_nets [$net getName]
    return $net
}

# ----------------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------------
# A cone input is a register, macro or tile output, or an input port. An
# input port reaches the core through its port buffer, so a new load joins
# the buffer's output. Hold repair made some port buffers delay cells.
proc existing_net {reference} {
    set kind [lindex $reference 0]
    if {$kind eq "pin"} {
        lassign $reference kind name pin
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "eco: cone input $name is not in the database" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
        return [touch $net]
    }
    if {$kind eq "port"} {
        set net [[$::block findBTerm [lindex $reference 1]] getNet]
        set loads [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            return [touch [[[lindex $loads 0] findITerm Y] getNet]]
        }
        return [touch $net]
    }
    error "eco: cone input '$reference' of an unknown kind"
}

proc patch_net {reference} {
    if {[lindex $reference 0] ne "net"} {
        return [existing_net $reference]
    }
    set name [lindex $reference 1]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each takes the scan twin of its synthesised flop, as the scan swap of the
# flow does, under the register's own name. CLK, SI and SE are joined once
# the register is placed.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name cell connections
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $cell -> drive flavour]} {
        error "eco: register $name of cell $cell has no scan twin"
    }
    # The database keeps the brackets of register names escaped.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin reference} $connections {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_registers $inst
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name cell connections
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
}

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------
set old_nets {}
set changed_pins {}
foreach entry $eco_endpoints {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: endpoint $name is not in the database" }
    set iterm [$inst findITerm $pin]
    lappend old_nets [touch [$iterm getNet]]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    lappend changed_pins $iterm
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A gate of an old cone whose outputs now reach nothing is removed, and so
# on back towards the registers. Registers, macros, tiles and ports stay.
proc is_gate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed_cells {}
set pending [lmap net $old_nets { $net getName }]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_load $net]} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![is_gate $driver]} continue
        set busy 0
        foreach output [$driver getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [[touch [$input getNet]] getName]
            }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
        break
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set removed_file [open $::env(BUILD_DIR)/removed_cells.txt w]
puts $removed_file [join [lsort $removed_cells] \n]
close $removed_file
puts "eco: [llength $new_registers] registers and [llength $new_cells] gates added,\
[llength $changed_pins] register inputs rejoined, [llength $removed_cells] gates removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed pins that it connects to,
# found in rounds since some connect only to other new cells. The detailed
# placer then puts it in the nearest free sites, with every other cell held.
set added [concat $new_registers $new_cells]
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    return [$inst getLocation]
}

set placed {}
for {set round 0} {$round < 12 && [llength $placed] < [llength $added]} {incr round} {
    foreach inst $added {
        if {[lsearch -exact $placed $inst] >= 0} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {$point ne ""} { lappend points $point }
            }
        }
        if {[llength $points] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
}
if {[llength $placed] < [llength $added]} {
    error "eco: [expr {[llength $added] - [llength $placed]}] new cells connect to nothing placed"
}

set held [hold_release_cells]
detailed_placement
free_release_cells $held
check_placement

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# A new register joins the nearest leaf of the clk tree: a net driven by a
# tree buffer that reaches clk registers and leads back to the clk port
# through buffers only, never a gated or aclk leaf.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver eq "" || $sinks == 0 || [clock_source $net] ne "clk"} continue
    lappend leaves [list $net {*}[$driver getLocation]]
}
if {[llength $leaves] == 0} { error "eco: no clk leaf found" }

proc nearest {x y candidates} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate object cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $object
            set best_distance $distance
        }
    }
    return $best
}

foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set leaf [nearest $x $y $leaves]
    [$inst findITerm CLK] connect [touch $leaf]
    puts "eco: [$inst getName] clocked from leaf [$leaf getName]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# SE joins the scan_en net of the nearest placed scan flop. The new clk
# registers extend the clk chain whose last flop lies nearest to them (16
# to 18; chain 19 is aclk's), in a nearest-neighbour order from that flop.
# They go in ahead of the chain's scan_out port buffer, so the buffers and
# delay cells between the old last flop and the port stay as they are.
proc chain_end {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set path {}
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "eco: scan_out\[$chain\] has no driver" }
        if {[string match SDF* [[$driver getMaster] getName]]} { return [list $driver $path] }
        if {![string match {[BH]*} [[$driver getMaster] getName]]} {
            error "eco: chain $chain ends through [$driver getName], not a buffer"
        }
        lappend path $driver
        set net [[$driver findITerm A] getNet]
    }
    error "eco: no flop ends chain $chain"
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0} {
        lappend scan_flops [list $inst {*}[$inst getLocation]]
    }
}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set neighbour [nearest $x $y $scan_flops]
    [$inst findITerm SE] connect [touch [[$neighbour findITerm SE] getNet]]
}

set xs [lmap inst $new_registers { lindex [$inst getLocation] 0 }]
set ys [lmap inst $new_registers { lindex [$inst getLocation] 1 }]
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set ends {}
foreach chain {16 17 18} {
    set last_flop [lindex [chain_end $chain] 0]
    lappend ends [list $chain {*}[$last_flop getLocation]]
}
set scan_chain [nearest $centre_x $centre_y $ends]
lassign [chain_end $scan_chain] last_flop port_path
set end_net [touch [[$last_flop findITerm QN] getNet]]

set remaining $new_registers
set order {}
lassign [$last_flop getLocation] x y
while {[llength $remaining] > 0} {
    set candidates [lmap inst $remaining { list $inst {*}[$inst getLocation] }]
    set next [nearest $x $y $candidates]
    lappend order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    lassign [$next getLocation] x y
}

# The buffers and delay cells from the old last flop to the port now follow
# the new last flop.
if {[llength $port_path] > 0} {
    set port_input [[lindex $port_path end] findITerm A]
    $port_input disconnect
} else {
    set port_term [$block findBTerm "scan_out\[$scan_chain\]"]
    $port_term disconnect
}
set previous $end_net
foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
if {[llength $port_path] > 0} {
    $port_input connect $previous
} else {
    $port_term connect $previous
}
puts "eco: chain $scan_chain extended by [llength $order] flops after [$last_flop getName]"

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------
# Synthesis sized the new cones without wires. Their slews, loads and setup
# paths are repaired here on placement estimates, with every cell and net
# of the release held, so that only new cells are sized or buffered.
set release_objects {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend release_objects $inst
    }
}
foreach net [$block getNets] {
    if {![string match eco1_* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend release_objects $net
    }
}

# The repair's own legalizer moves neighbours that are merely placed.
set held [hold_release_cells]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
foreach object $release_objects {
    $object setDoNotTouch 0
}
detailed_placement
free_release_cells $held
check_placement
