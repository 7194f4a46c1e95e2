# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Usage: LEVEL=tile|top DEF=placed.def [LEFS="block.lef .."] SESSION scripts/check_floorplan.tcl
# SESSION is the layout tool's batch session, as make tile-check and make
# top-check run it, or openroad -exit. Both read the DEF. Run from the
# repository's top folder. Prints one line a check and exits 1 if any fails.

source flow/scan_rule.tcl

set level $::env(LEVEL)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) { read_lef $lef }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc microns {value} { expr {double($value) / $::dbu} }

set failures 0
proc verdict {name ok text} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

# Port or instance pin centre, in um
proc centre_x {box} { expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2} }

# ----------------------------------------------------------------------------
# Scan chains: from a net, follow SI to QN through scan flops
# ----------------------------------------------------------------------------
# Nets reached from a net through buffers and inverters, the net included
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
            }
        }
    }
    return $found
}

proc follow_chain {net} {
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set next ""
        foreach reached [buffered_nets $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
        }
        if {$next eq ""} { return [list $flops $net] }
        lappend flops [$next getName]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { return [list $flops ""] }
    }
    return [list $flops ""]
}

proc check_chain {name in_net out_port} {
    lassign [follow_chain $in_net] flops end
    set reached 0
    if {$end ne ""} {
        foreach net [buffered_nets $end] {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $out_port] >= 0} { set reached 1 }
        }
    }
    verdict chain $reached "$name: [llength $flops] flops to $out_port"
    return $flops
}

proc chain_flops {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[is_chain_flop $inst]} { lappend names [$inst getName] }
    }
    return $names
}

proc plain_flops {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Spare flops and clock gates: inputs tied low, outputs open
# ----------------------------------------------------------------------------
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# No net, or a net that nothing loads
proc open_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} { return 0 }
    }
    return 1
}

proc check_spares {block} {
    set flops 0
    set gates 0
    set faults {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        if {[is_scan_flop $inst]} {
            incr flops
            set tied {CLK D SE SI}
            set open {QN}
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            incr gates
            set tied {CLK ENA SE}
            set open {GCLK}
        } else {
            continue
        }
        foreach pin $tied {
            if {![tied_low [$inst findITerm $pin]]} { lappend faults "[$inst getName] $pin not tied low" }
        }
        foreach pin $open {
            if {![open_output [$inst findITerm $pin]]} { lappend faults "[$inst getName] $pin not open" }
        }
    }

    set text "inputs tied low and outputs open"
    if {[llength $faults]} {
        set text "at fault: [join [lrange $faults 0 9] {, }]"
        if {[llength $faults] > 10} { append text " and [expr {[llength $faults] - 10}] more" }
    }

    # Release 2.1 places spare flops at both levels, so none found is a fault.
    verdict spares [expr {$flops > 0 && ![llength $faults]}] \
        "$flops spare flops and $gates spare clock gates outside the chains, $text"
}

# ----------------------------------------------------------------------------
# Routing layers of the flow's settings
# ----------------------------------------------------------------------------
proc check_layers {script top_layer} {
    set handle [open $script]
    set text [read $handle]
    close $handle
    set found [regexp -line {^\s*set_routing_layers\s.*-signal\s+M\d+-(M\d+)} $text -> layer]
    verdict layers [expr {$found && $layer eq $top_layer}] "signals up to [expr {$found ? $layer : {none}}] in $script, $top_layer allowed"
}

# ----------------------------------------------------------------------------
# Utilisation: cells and taps over the core
# ----------------------------------------------------------------------------
proc utilisation {block} {
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $cells / ([microns [$core dx]] * [microns [$core dy]])}]
}

if {$level eq "tile"} {
    # ------------------------------------------------------------------------
    # Tile
    # ------------------------------------------------------------------------
    set width  [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    verdict outline [expr {$aspect >= 1.1 && $aspect <= 1.3}] [format "%.3f x %.3f um, width %.2f times the height" $width $height $aspect]

    set used [utilisation $block]
    verdict utilisation [expr {$used <= 62.0}] [format "%.1f%% of the core, 62%% at most" $used]

    # Sides, layers and pairs
    set south_names {^(clk|rst_n|scan_en|dn_in\[\d+\]|rt_out\[\d+\]|scan_out\[\d+\])$}
    set pairs {dn_in dn_out rt_out rt_in scan_out scan_in}
    set wrong {}
    set x_of {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
        set want [expr {[regexp $south_names $name] ? "south" : "north"}]
        if {$side ne $want || $layer ni {M5 M3}} { lappend wrong "$name ($side, $layer)" }
        dict set x_of $name [centre_x $box]
    }
    verdict pins [expr {![llength $wrong]}] "[dict size $x_of] pins on their edges on M5 or M3[expr {[llength $wrong] ? {: } : {}}][join [lrange $wrong 0 4] {, }]"

    set offsets 0
    set worst 0.0
    dict for {name x} $x_of {
        set partner ""
        foreach {one other} [concat $pairs {rst_n rst_n_o scan_en scan_en_o}] {
            if {[regexp "^${one}(\\\[\\d+\\\])?$" $name -> index]} { set partner "$other$index" }
        }
        if {$partner eq ""} continue
        if {![dict exists $x_of $partner]} { incr offsets; continue }
        set offset [expr {abs($x - [dict get $x_of $partner])}]
        set worst [expr {max($worst, $offset)}]
        if {$offset > 0.0005} { incr offsets }
    }
    verdict pairs [expr {$offsets == 0}] [format "%d pairs misaligned, largest offset %.3f um" $offsets $worst]

    # Chains
    set chained {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        lappend chained {*}[check_chain "chain $chain" $net "scan_out\[$chain\]"]
    }
    set flops [chain_flops $block]
    verdict scan [expr {[lsort $chained] eq [lsort $flops] && [plain_flops $block] == 0}] \
        "[llength $chained] of [llength $flops] scan flops in chains, [plain_flops $block] flops without scan"
    check_spares $block

    check_layers flow/tile/timing.tcl M6
} else {
    # ------------------------------------------------------------------------
    # Top
    # ------------------------------------------------------------------------
    # Tiles: four columns of four, unmirrored, channels of at most 10 um
    set tiles {}
    set bad {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tlr_tile"} continue
        regexp {u_tile_c(\d)_r(\d)} [$inst getName] -> column row
        set box [$inst getBBox]
        dict set tiles $column $row [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if {[$inst getOrient] ne "R0"} { lappend bad "[$inst getName] [$inst getOrient]" }
        if {([$box xMin] - [$die xMin]) % round(0.048 * $::dbu)} { lappend bad "[$inst getName] off the M5 tracks" }
    }
    set widest 0.0
    set narrowest 1e9
    for {set column 0} {$column < 4} {incr column} {
        for {set row 0} {$row < 4} {incr row} {
            lassign [dict get $tiles $column $row] x0 y0 x1 y1
            if {$column > 0} {
                set gap [expr {$x0 - [lindex [dict get $tiles [expr {$column - 1}] $row] 2]}]
                set widest [expr {max($widest, $gap)}]
                set narrowest [expr {min($narrowest, $gap)}]
            }
            if {$row > 0} {
                set gap [expr {$y0 - [lindex [dict get $tiles $column [expr {$row - 1}]] 3]}]
                set widest [expr {max($widest, $gap)}]
                set narrowest [expr {min($narrowest, $gap)}]
                if {$x0 != [lindex [dict get $tiles $column [expr {$row - 1}]] 0]} { lappend bad "column $column not straight" }
            }
        }
    }
    verdict tiles [expr {[dict size $tiles] == 4 && ![llength $bad] && $widest <= 10.0}] \
        [format "16 tiles, R0, channels %.3f to %.3f um%s" $narrowest $widest [expr {[llength $bad] ? ": [join $bad {, }]" : ""}]]

    # Register files: pins turned to the middle
    set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
    set bad {}
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        incr count
        set west [expr {[centre_x [$inst getBBox]] < $middle}]
        if {[$inst getOrient] ne [expr {$west ? "MY" : "R0"}]} { lappend bad "[$inst getName] [$inst getOrient]" }
    }
    verdict macros [expr {$count == 4 && ![llength $bad]}] "$count register files facing the middle[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

    # Ports on the south edge
    set wrong {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr ports
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMin] != [$die yMin]} { lappend wrong [$bterm getName] }
    }
    verdict pins [expr {![llength $wrong]}] "$ports ports, [llength $wrong] off the south edge [join [lrange $wrong 0 4] {, }]"

    # Channels: no flop above the bottom of row 0
    set strip_top 1e9
    dict for {column rows} $tiles { set strip_top [expr {min($strip_top, [lindex [dict get $rows 0] 1])}] }
    set kinds [dict create flops 0 logic 0 buffers 0 ties 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [microns [lindex [$inst getLocation] 1]] < $strip_top} continue
        switch -regexp -- [$master getName] {
            {^(SDF|DFF|DHL|DLL|ICG)} { dict incr kinds flops }
            {^(BUF|INV|HB|CKINV)}    { dict incr kinds buffers }
            {^TIE}                   { dict incr kinds ties }
            {^(TAPCELL|FILL|DECAP)}  { }
            default                  { dict incr kinds logic }
        }
    }
    verdict channels [expr {[dict get $kinds flops] == 0}] \
        "above the strip: [dict get $kinds flops] flops, [dict get $kinds logic] gates, [dict get $kinds buffers] buffers, [dict get $kinds ties] ties"

    # Alignment: every net between two tile pins runs straight
    set worst 0.0
    set nets 0
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "tlr_tile"} { lappend pins [centre_x [$iterm getBBox]] }
        }
        if {[llength $pins] != 2} continue
        incr nets
        set worst [expr {max($worst, abs([lindex $pins 0] - [lindex $pins 1]))}]
    }
    verdict alignment [expr {$worst < 0.0005}] [format "%d tile to tile nets, largest offset %.3f um" $nets $worst]

    # Chains: the top's own, and the column chains through the tiles
    set chained {}
    for {set chain 16} {$chain < 20} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        lappend chained {*}[check_chain "chain $chain" $net "scan_out\[$chain\]"]
    }
    set flops [chain_flops $block]
    verdict scan [expr {[lsort $chained] eq [lsort $flops] && [plain_flops $block] == 0}] \
        "[llength $chained] of [llength $flops] scan flops in the top's chains, [plain_flops $block] flops without scan"
    check_spares $block

    set broken {}
    for {set column 0} {$column < 4} {incr column} {
        for {set chain 0} {$chain < 4} {incr chain} {
            set port [expr {4 * $column + $chain}]
            set net [[$block findBTerm "scan_in\[$port\]"] getNet]
            for {set row 3} {$row >= 0} {incr row -1} {
                set tile [$block findInst u_tile_c${column}_r${row}]
                if {[[$tile findITerm "scan_in\[$chain\]"] getNet] ni [buffered_nets $net]} { lappend broken "$port at row $row" }
                set net [[$tile findITerm "scan_out\[$chain\]"] getNet]
            }
            set ends [concat {*}[lmap reached [buffered_nets $net] {lmap bterm [$reached getBTerms] {$bterm getName}}]]
            if {"scan_out\[$port\]" ni $ends} { lappend broken "$port at its output" }
        }
    }
    verdict columns [expr {![llength $broken]}] "16 column chains through four tiles each[expr {[llength $broken] ? ": [join $broken {, }]" : ""}]"

    check_layers flow/top/timing.tcl M7
}

puts "[expr {$failures ? {FAIL} : {PASS}}] floorplan and scan targets of the $level, $failures failed"
exit [expr {$failures > 0}]
