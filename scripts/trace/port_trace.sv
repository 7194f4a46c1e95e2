// ============================================================================
// port_trace.sv : top port trace, one line a clk cycle
// ============================================================================
// Bound into tlr, so the bench does not know about it. Values are read at
// each rising clk edge, as the bench reads them: its inputs change at falling
// edges and the design's outputs come from registers.

module tlr_port_trace (
  input  logic          clk,
  input  logic          aclk,
  input  logic          rst_n,
  input  logic          prim_valid,
  input  logic          prim_ready,
  input  logic          strip_valid,
  input  logic          strip_ready,
  input  logic [127:0]  strip_data,
  input  logic          s_axi_awvalid,
  input  logic          s_axi_awready,
  input  logic          s_axi_wvalid,
  input  logic          s_axi_wready,
  input  logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  input  logic          s_axi_arready,
  input  logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  input  logic [31:0]   s_axi_rdata,
  input  logic [1:0]    s_axi_rresp
);

  int     file  = 0;
  longint cycle = 0;
  string  path;

  initial begin
    if ($value$plusargs("port_trace=%s", path))
      file = $fopen(path, "w");
    if (file == 0)
      $display("PORT TRACE FAIL: no trace file (+port_trace)");
  end

  // Line kinds:
  //   C cycle: rst_n prim_valid prim_ready strip_valid strip_ready
  //   S cycle data: a strip beat taken
  //   A cycle: valid and ready of AW, W, B, AR and R at an aclk rising edge
  //   B cycle bresp: a write response taken
  //   R cycle rdata rresp: read data taken
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (file != 0) begin
      $fdisplay(file, "C %0d %b%b%b%b%b", cycle, rst_n, prim_valid, prim_ready, strip_valid, strip_ready);

      if (strip_valid && strip_ready)
        $fdisplay(file, "S %0d %032h", cycle, strip_data);

      // aclk rises in the same time step as clk, and is already high here
      if (aclk) begin
        $fdisplay(file, "A %0d %b%b %b%b %b%b %b%b %b%b", cycle,
                  s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                  s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
                  s_axi_rvalid, s_axi_rready);
        if (s_axi_bvalid && s_axi_bready)
          $fdisplay(file, "B %0d %b", cycle, s_axi_bresp);
        if (s_axi_rvalid && s_axi_rready)
          $fdisplay(file, "R %0d %08h %b", cycle, s_axi_rdata, s_axi_rresp);
      end
    end
  end

  // The closing line tells a whole trace from one cut short
  final begin
    if (file != 0) begin
      $fdisplay(file, "END %0d", cycle);
      $fclose(file);
    end
  end

endmodule
