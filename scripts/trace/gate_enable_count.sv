// ============================================================================
// gate_enable_count.sv : enable counts of one clock gate
// ============================================================================
// Bound into tlr_clock_gate. The enable is read at each rising edge of the
// gate's own clock input, which is the value that its latch holds for the
// following high phase.

module tlr_gate_enable_count (
  input  logic clk,
  input  logic enable
);

  longint high = 0;
  longint low  = 0;

  always @(posedge clk) begin
    if (enable)
      high = high + 1;
    else
      low = low + 1;
  end

  final $display("GATE_ENABLE %m %0d %0d", high, low);

endmodule
