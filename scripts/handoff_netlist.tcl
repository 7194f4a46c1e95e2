# ============================================================================
# handoff_netlist.tcl : final netlists of a routed level
# ============================================================================
# Writes NETLIST, the logical netlist without fill, tap or other cells that
# have only supply pins, and PHYSICAL, every placed cell with its supply
# connections, as LVS against the GDS wants it.

source flow/kit.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

set physical {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] { $library getMasters }]] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL)
