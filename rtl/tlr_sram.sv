// ============================================================================
// tlr_sram.sv : strip queue bank, one 128x64 register file
// ============================================================================
// The register file's clock pins draw its whole internal power at each
// edge, whether or not it reads or writes (its timing view gives 1.345 pJ
// a rising and a falling edge on rclk and on wclk). Each pin is therefore
// clocked only at the edges at which the bank reads or writes: a gate
// enabled by the read enable drives rclk, one enabled by the write enable
// drives wclk. The read word holds until the next read, as before, and a
// write happens only at an enabled edge, so the bank behaves as with the
// free clock. scan_en opens both gates in shift.

module tlr_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  tlr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  tlr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Whole-word writes only
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
