// ============================================================================
// icg_cell.sv : function of the kit's clock gate cell, for simulation
// ============================================================================
// The kit has no simulation model of the LVT cell that the wrapper names.
// Latch open while the clock is low, enable or scan enable through.

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
