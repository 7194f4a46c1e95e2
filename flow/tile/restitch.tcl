# ============================================================================
# restitch.tcl : scan chains again in clock tree order
# ============================================================================
# Stitched by place alone, neighbouring flops of a chain often hang on
# different branches of the tree, so each shift path loses its skew and the
# derates of both branches, and nearly every one needed a hold cell at FF.
# Here the flops are taken in the order of a walk down the built tree, each
# leaf's flops together, so that most shift paths join flops of one leaf
# buffer. The walk is cut into four chains, each joined to the pin pair that
# leaves it the shortest wires. SDFH gives only QN, so each flop inverts the
# shifted bit.

source flow/kit.tcl
source flow/scan_rule.tcl
read_db $::env(BUILD_DIR)/11_cts.odb

set block  [ord::get_db_block]
set chains 4

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Walk down the tree
# ----------------------------------------------------------------------------
# At each clock net the nearest branch or flop to the last one taken comes
# next, so the walk stays local. Spares keep their clock pins tied low, so
# one found on the tree is an error, not a chain member.
proc walk {net} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_spare $inst]} {
            error "restitch: spare [$inst getName] is on the clock tree"
        }
        if {[is_chain_flop $inst]} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|CKINV|INV|ICG)} $master] && [output_of $inst] ne "NULL"} {
            lappend branches $inst
        }
    }
    set items [concat [lmap inst $flops {list flop $inst}] [lmap inst $branches {list branch $inst}]]
    while {[llength $items]} {
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $items]} {incr index} {
            set here [distance $::walk_at [centre [lindex $items $index 1]]]
            if {$here < $best_distance} { set best $index; set best_distance $here }
        }
        lassign [lindex $items $best] kind inst
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend ::walk_order $inst
            set ::walk_at [centre $inst]
        } else {
            walk [output_of $inst]
        }
    }
}

set clock_net [[$block findBTerm clk] getNet]
set walk_at   [centre [[lindex [$clock_net getITerms] 0] getInst]]
set walk_order {}
walk $clock_net

set scan_flops [lmap inst [$block getInsts] {
    if {![is_chain_flop $inst]} continue
    set inst
}]
if {[llength $walk_order] != [llength $scan_flops]} {
    error "restitch: the tree reaches [llength $walk_order] of [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Ends of the chains
# ----------------------------------------------------------------------------
# The port buffers stay: a chain starts on the net behind scan_in's buffer
# and ends at the input of scan_out's buffer.
proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [output_of [[lindex $loads 0] getInst]]
    }
    lappend heads $net

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set tail [[$iterm getInst] findITerm A]
        }
    }
    if {$tail eq ""} { error "restitch: scan_out\[$chain\] has no port buffer" }
    lappend tails $tail
}

# ----------------------------------------------------------------------------
# Old chains off
# ----------------------------------------------------------------------------
# Shift nets left without loads go, and so do the repair buffers on them.
set loose {}
foreach inst $scan_flops {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend loose [$net getName]
}
foreach tail $tails {
    lappend loose [[$tail getNet] getName]
    $tail disconnect
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set kept [lmap net $heads {$net getName}]
set removed 0
set loose [lsort -unique $loose]
while {[llength $loose]} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL" || [$net getName] in $kept || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        lappend loose [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        incr removed
    } elseif {$driver ne ""} {
        $driver disconnect
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "restitch: $removed buffers of the old chains removed"

# ----------------------------------------------------------------------------
# New chains
# ----------------------------------------------------------------------------
# Each part of the walk goes to the pin pair, and in the direction, that
# gives the shortest wires to its ends.
set total [llength $walk_order]
set parts {}
for {set part 0} {$part < $chains} {incr part} {
    lappend parts [lrange $walk_order [expr {$part * $total / $chains}] [expr {($part + 1) * $total / $chains - 1}]]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set found {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend found [concat [list $item] $rest]
        }
    }
    return $found
}

set best_cost inf
foreach order [permutations {0 1 2 3}] {
    set cost 0
    set choice {}
    foreach chain {0 1 2 3} part $order {
        set members [lindex $parts $part]
        set pin_in  [port_location "scan_in\[$chain\]"]
        set pin_out [port_location "scan_out\[$chain\]"]
        set ahead   [expr {[distance $pin_in [centre [lindex $members 0]]] + [distance [centre [lindex $members end]] $pin_out]}]
        set back    [expr {[distance $pin_in [centre [lindex $members end]]] + [distance [centre [lindex $members 0]] $pin_out]}]
        lappend choice [list $part [expr {$back < $ahead}]]
        set cost [expr {$cost + min($ahead, $back)}]
    }
    if {$cost < $best_cost} { set best_cost $cost; set best_choice $choice }
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $best_choice $chain] part reversed
    set members [lindex $parts $part]
    if {$reversed} { set members [lreverse $members] }

    set net [lindex $heads $chain]
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }
    [lindex $tails $chain] connect $net
    puts "restitch: chain $chain holds [llength $members] flops"
}

write_db $::env(BUILD_DIR)/12_restitch.odb
