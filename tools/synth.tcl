# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Command line words, as name and value: top, sdc, netlist and files, with
# boxes (black-box modules), macro_libs and threads where needed
set options [dict merge {boxes {} macro_libs {} threads 4} $argv]
set top     [dict get $options top]
set netlist [dict get $options netlist]
set reports [file rootname $netlist]

set_thread_count [dict get $options threads]

# ----------------------------------------------------------------------------
# Libraries: ASAP7 LVT and SLVT at SS, macro views last
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
foreach macro_lib [dict get $options macro_libs] {
    read_liberty $macro_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Flops map to DFFHQN, whose scan twin SDFH the scan step swaps in.
# DFFHQx4 and the asynchronous and falling-edge flops have no such twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box [dict get $options boxes] {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}[dict get $options files]

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The inner stages guide eqcheck's proof of the layout's netlists
synthesize -stages $reports.stages

write_netlist $netlist
report_results                  > $reports.results.txt
report_cell_usage               > $reports.cells.txt
report_checks -path_count 20    > $reports.paths.txt
write_register_record           $reports.registers.tsv
