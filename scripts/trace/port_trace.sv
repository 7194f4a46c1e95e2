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
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  input  logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  input  logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  input  logic [31:0]   s_axi_rdata,
  input  logic [1:0]    s_axi_rresp
);

  int          file  = 0;
  longint      cycle = 0;
  string       path;
  logic [11:0] read_address[$];     // read addresses taken, oldest first
  string       address_text;
  bit          reset_since_aligned = 1'b0;
  bit          axi_reset;

  initial begin
    if ($value$plusargs("port_trace=%s", path))
      file = $fopen(path, "w");
    if (file == 0)
      $display("PORT TRACE FAIL: no trace file (+port_trace)");
  end

  // Line kinds:
  //   C cycle: rst_n prim_valid prim_ready strip_valid strip_ready
  //   S cycle data: a strip beat taken, rst_n high
  //   A cycle: valid and ready of AW, W, B, AR and R at an aclk rising edge
  //   W cycle address data strobes: a write address taken, with its data
  //   B cycle bresp: a write response taken
  //   R cycle address rdata rresp: read data taken, with the read's address
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      reset_since_aligned = 1'b1;
    if (file != 0) begin
      $fdisplay(file, "C %0d %b%b%b%b%b", cycle, rst_n, prim_valid, prim_ready, strip_valid, strip_ready);

      // A beat at an edge that samples rst_n low is abandoned
      if (rst_n && strip_valid && strip_ready)
        $fdisplay(file, "S %0d %032h", cycle, strip_data);

      // aclk rises in the same time step as clk, and is already high here
      if (aclk) begin
        $fdisplay(file, "A %0d %b%b %b%b %b%b %b%b %b%b", cycle,
                  s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                  s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
                  s_axi_rvalid, s_axi_rready);
        if (s_axi_awvalid && s_axi_awready)
          $fdisplay(file, "W %0d %03h %08h %h", cycle, s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
        if (s_axi_bvalid && s_axi_bready)
          $fdisplay(file, "B %0d %b", cycle, s_axi_bresp);

        // The slave answers reads in order, so data pairs with the oldest
        // address taken. The first aligned edge after rst_n is sampled low
        // abandons every read in flight and any read handshake at that edge
        // (specification, section 2.2).
        axi_reset           = reset_since_aligned;
        reset_since_aligned = !rst_n;
        if (axi_reset) begin
          read_address.delete();
        end else begin
          if (s_axi_rvalid && s_axi_rready) begin
            address_text = (read_address.size() > 0) ? $sformatf("%03h", read_address.pop_front()) : "---";
            $fdisplay(file, "R %0d %s %08h %b", cycle, address_text, s_axi_rdata, s_axi_rresp);
          end
          if (s_axi_arvalid && s_axi_arready)
            read_address.push_back(s_axi_araddr);
        end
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
