# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================
# The layout tool has no scan commands, so this works on the database. A
# DFFHQNx<n> becomes SDFHx<n> of the same flavour under the same name, with
# SE on scan_en; SI is joined when the chains are stitched after placement.
# Both cells store D and give only QN, so functional behaviour is unchanged.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/1_floorplan.odb

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue

    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $term] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]]
if {$left > 0} {
    error "scan_swap: $left flops or latches have no scan twin"
}

write_db $::env(BUILD_DIR)/2_scan_swap.odb
