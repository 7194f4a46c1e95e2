// ============================================================================
// binds.sv : monitors of the port trace and gate enable checks
// ============================================================================

bind tlr tlr_port_trace u_port_trace (
  .clk           (clk),
  .aclk          (aclk),
  .rst_n         (rst_n),
  .prim_valid    (prim_valid),
  .prim_ready    (prim_ready),
  .strip_valid   (strip_valid),
  .strip_ready   (strip_ready),
  .strip_data    (strip_data),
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
  .s_axi_rresp   (s_axi_rresp)
);

bind tlr_clock_gate tlr_gate_enable_count u_enable_count (
  .clk    (clk),
  .enable (enable)
);
