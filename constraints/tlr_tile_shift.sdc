# ============================================================================
# tlr_tile_shift.sdc : tile partition constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF, as in the ASAP7 Liberty files.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period 10000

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
# Shift mode: every scan flop takes SI, and clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Partition budgets, every port against clk
# ----------------------------------------------------------------------------
# The functional budgets hold in shift as well: 520 ps outside the tile, and
# 40 ps of lead for a neighbour's clock in the early delay.
set outside_late 520
set neighbour_skew 40

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $outside_late             [all_inputs -no_clocks]
set_input_delay  {*}$outside -min [expr {-$neighbour_skew}] [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_late             [all_outputs]
set_output_delay {*}$outside -min 0                         [all_outputs]
