// ============================================================================
// tlr_reset.sv : reset stretch, pipeline and port blocks
// ============================================================================

module tlr_reset
  import tlr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic rst,
  output logic rst_n_tiles,
  output logic port_block,
  output logic axi_block
);

  localparam int STRETCH_W = $clog2(STRETCH + 1);

  // --------------------------------------------------------------------------
  // Sample and stretch
  // --------------------------------------------------------------------------
  logic                  rst_sample;
  logic [STRETCH_W-1:0]  stretch_count;
  logic                  stretch;

  assign stretch = stretch_count != '0;

  // The counter has no reset of its own: rst_sample loads it
  always_ff @(posedge clk) begin
    rst_sample <= !rst_n;

    if (rst_sample) begin
      stretch_count <= STRETCH_W'(STRETCH);
    end else if (stretch) begin
      stretch_count <= stretch_count - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline stages
  // --------------------------------------------------------------------------
  logic             rst_stage;
  logic [ROWS-1:0]  row_rst;

  always_ff @(posedge clk) begin
    rst_stage <= rst_sample || stretch;
    rst       <= rst_stage;
  end

  assign rst_n_tiles = !rst;

  // Copy of each tile row's own reset register, one stage a row
  always_ff @(posedge clk) begin
    row_rst <= {row_rst[ROWS-2:0], rst};
  end

  // --------------------------------------------------------------------------
  // Port blocks
  // --------------------------------------------------------------------------
  // Both include rst_n itself, so that the port registers clear at the first
  // edge at which rst_n is sampled low.
  assign axi_block  = !rst_n || rst_sample || stretch || rst_stage || rst;
  assign port_block = axi_block || (|row_rst);

endmodule
