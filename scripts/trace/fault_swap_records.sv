// ============================================================================
// fault_swap_records.sv : top that swaps one pair of records (fault)
// ============================================================================
// Planted fault of the record stream comparison, never part of the design.
// The copy's own top is renamed tlr_core. The first beat taken that carries
// two records of one band leaves with the two records swapped; every other
// beat, and the timing of every port, is the core's.

module tlr (
  input  logic          clk,
  input  logic          aclk,
  input  logic          rst_n,
  input  logic          prim_valid,
  output logic          prim_ready,
  input  logic [255:0]  prim_data,
  output logic          strip_valid,
  input  logic          strip_ready,
  output logic [127:0]  strip_data,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic         core_valid;
  logic [127:0] core_data;
  logic         swap;
  logic         swapped = 1'b0;

  tlr_core u_core (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .strip_valid   (core_valid),
    .strip_ready   (strip_ready),
    .strip_data    (core_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Two records of one band in the beat, before the first swap
  assign swap = !swapped && core_data[127] && core_data[63] && core_data[126:120] == core_data[62:56];

  assign strip_valid = core_valid;
  assign strip_data  = swap ? {core_data[63:0], core_data[127:64]} : core_data;

  always_ff @(posedge clk) begin
    if (swap && core_valid && strip_ready)
      swapped <= 1'b1;
  end

endmodule
