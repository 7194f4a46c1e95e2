# ============================================================================
# tlr_func.sdc : top level constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF, as in the ASAP7 Liberty files.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period 800

create_clock -name clk -period $period [get_ports clk]

# ----------------------------------------------------------------------------
# Clock aclk
# ----------------------------------------------------------------------------
# aclk enters on its own port but is clk divided by two outside the block,
# with rising edges aligned, so the two are timed as one synchronous system.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off, so the scan inputs reach no register.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival aclk]

# ----------------------------------------------------------------------------
# Primitive input, clk
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 400 [get_ports {prim_valid prim_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports prim_ready]
set_output_delay {*}$core_outside -min 0   [get_ports prim_ready]

# ----------------------------------------------------------------------------
# Strip output, clk
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 355 [get_ports strip_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports strip_ready]
set_output_delay {*}$core_outside -max 355 [get_ports {strip_valid strip_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {strip_valid strip_data[*]}]

# ----------------------------------------------------------------------------
# Reset and scan, clk
# ----------------------------------------------------------------------------
# No budget is specified for these; they take the primitive port's.
set_input_delay  {*}$core_outside -max 400 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# The column chains enter the tiles of row 3 from scan_in[0] to scan_in[15].
# In this mode scan_en holds every scan flop on D, which the case analysis
# shows in the flat netlist, but the tiles' timing views keep the check at
# their scan inputs. These paths are cut here, and shift mode times them.
set_false_path -to [get_pins {u_tile_c*_r3/scan_in[*]}]

# ----------------------------------------------------------------------------
# AXI4-Lite slave, aclk
# ----------------------------------------------------------------------------
set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr[*]
    s_axi_wvalid  s_axi_wdata[*]  s_axi_wstrb[*]
    s_axi_bready
    s_axi_arvalid s_axi_araddr[*]
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bvalid  s_axi_bresp[*]
    s_axi_arready
    s_axi_rvalid  s_axi_rdata[*] s_axi_rresp[*]
}]

set_input_delay  {*}$axi_outside -max 890 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs
