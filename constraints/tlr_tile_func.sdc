# ============================================================================
# tlr_tile_func.sdc : tile partition constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF, as in the ASAP7 Liberty files.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period 800

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off, so the scan inputs reach no register
# and scan_en_o stays low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Partition budgets, every port against clk
# ----------------------------------------------------------------------------
# A neighbour tile spends 65% of the period outside this one, so pin to
# register and register to pin each keep at most 35%, and the channel the
# rest. A neighbour's clock may lead this tile's by 40 ps: the top matches
# the tiles' clk pins within 30 ps, and 5% OCV each way on the 100 ps of
# tree (FF) that two neighbours' branches do not share adds 10 ps. Any
# further hold padding goes into the channel.
set outside_late [expr {0.65 * $period}]
set neighbour_skew 40

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $outside_late             [all_inputs -no_clocks]
set_input_delay  {*}$outside -min [expr {-$neighbour_skew}] [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_late             [all_outputs]
set_output_delay {*}$outside -min 0                         [all_outputs]
