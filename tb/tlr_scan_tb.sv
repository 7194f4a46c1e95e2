// ============================================================================
// tlr_scan_tb.sv : scan shift test of the routed netlists
// ============================================================================

`timescale 1ns/1ps

module tlr_scan_tb;

  // ==========================================================================
  // Test limits
  // ==========================================================================
  localparam int  CHAINS  = 20;
  localparam int  PATTERN = 96;       // bits shifted through each chain
  localparam int  MARGIN  = 256;      // cycles beyond the longest expected chain
  localparam real PERIOD  = 10.0;     // ns, shift mode

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  // In shift mode aclk runs undivided with clk. Every functional input is
  // held low.
  logic         clk = 1'b0;
  wire          aclk = clk;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  tlr dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .prim_valid    (1'b0),
    .prim_ready    (),
    .prim_data     (256'b0),
    .strip_valid   (),
    .strip_ready   (1'b0),
    .strip_data    (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Expected lengths
  // ==========================================================================
  int expected [CHAINS];
  int scan_flops;
  int longest;
  bit failed = 1'b0;

  function automatic void read_plan();
    string name;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("expected_%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $display("FAIL chain %0d has no expected length", chain);
        failed = 1'b1;
        expected[chain] = 0;
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL the number of scan flops is not given");
      failed = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own pseudo-random pattern whose first bit is a one,
  // which marks where the pattern starts after the zeros of the flush.
  logic [PATTERN-1:0] pattern [CHAINS];

  function automatic void make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN; bit_index++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN) return 1'b0;
    return pattern[chain][index];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Cycle n drives scan_in for the rising edge n and first samples scan_out
  // as the edge n-1 left it, both at the falling edge before edge n. A bit
  // driven in cycle n is seen in cycle n + L on a chain of L flops. The
  // flush of zeros sets every flop of a chain no longer than the window, the
  // pattern follows, and zeros again push all of it out.
  int   flush;
  int   cycles;
  logic seen [CHAINS][$];

  task automatic shift();
    flush  = longest + MARGIN;
    cycles = flush + PATTERN + longest + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern_bit(chain, cycle - flush);
      end
    end
  endtask

  // ==========================================================================
  // Judge
  // ==========================================================================
  // The first change after the flush gives the length. Every flop inverts
  // (the scan flop has QN only), so the flushed level and every pattern bit
  // seen are inverted when the length is odd, and nothing else may invert.
  int measured [CHAINS];

  function automatic string chain_name(int chain);
    if (chain < 16) return $sformatf("column %0d, tile chain %0d", chain / 4, chain % 4);
    return "top";
  endfunction

  function automatic void judge(int chain);
    logic level;
    int   length;
    int   mismatches;
    int   first_mismatch;
    logic want;

    measured[chain] = 0;
    level = seen[chain][flush - 1];
    if ($isunknown(level)) begin
      $display("FAIL chain %2d (%s): scan_out unknown after a flush of %0d cycles, expected length %0d",
               chain, chain_name(chain), flush, expected[chain]);
      failed = 1'b1;
      return;
    end

    length = -1;
    for (int cycle = flush; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== level) begin
        length = cycle - flush;
        break;
      end
    end
    if (length < 0) begin
      $display("FAIL chain %2d (%s): no pattern bit seen within %0d cycles, expected length %0d",
               chain, chain_name(chain), cycles - flush, expected[chain]);
      failed = 1'b1;
      return;
    end
    measured[chain] = length;

    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = flush; cycle < cycles; cycle++) begin
      want = pattern_bit(chain, cycle - flush - length) ^ length[0];
      if (seen[chain][cycle] !== want) begin
        if (first_mismatch < 0) first_mismatch = cycle - flush - length;
        mismatches++;
      end
    end

    if (level !== length[0]) begin
      $display("FAIL chain %2d (%s): length %0d, expected %0d, output %s, but the length is %s",
               chain, chain_name(chain), length, expected[chain],
               level ? "inverted" : "not inverted", length[0] ? "odd" : "even");
      failed = 1'b1;
    end else if (mismatches != 0) begin
      $display("FAIL chain %2d (%s): length %0d, expected %0d, %0d of %0d bits differ, first at bit %0d",
               chain, chain_name(chain), length, expected[chain], mismatches, cycles - flush,
               first_mismatch);
      failed = 1'b1;
    end else if (length != expected[chain]) begin
      $display("FAIL chain %2d (%s): length %0d, expected %0d",
               chain, chain_name(chain), length, expected[chain]);
      failed = 1'b1;
    end else begin
      $display("PASS chain %2d (%s): length %0d, expected %0d, %0d bits shifted through",
               chain, chain_name(chain), length, expected[chain], PATTERN);
    end
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  int total;

  initial begin
    read_plan();
    make_patterns();
    if (longest == 0) begin
      $display("SCAN FAIL: no expected chain length");
      $error("scan test failed");
      $finish;
    end

    shift();

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
      total += measured[chain];
    end

    // A flop left off every chain shows here even when each chain meets the
    // plan.
    if (total != scan_flops) begin
      $display("FAIL scan flops: %0d on the chains, %0d in the netlists", total, scan_flops);
      failed = 1'b1;
    end else begin
      $display("PASS scan flops: %0d on the chains, %0d in the netlists", total, scan_flops);
    end

    $display("SCAN %s: %0d chains, %0d shift cycles at %0.0f ns", failed ? "FAIL" : "PASS",
             CHAINS, cycles, PERIOD);
    if (failed) $error("scan test failed");
    $finish;
  end

endmodule
