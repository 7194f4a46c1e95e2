// ============================================================================
// tlr_out.sv : strip output register and record counter
// ============================================================================

module tlr_out (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_rst,
  input  logic              scan_en,
  input  logic [1:0][62:0]  head_data,
  input  logic [1:0]        head_count,
  output logic              head_take,
  output logic              strip_valid,
  input  logic              strip_ready,
  output logic [127:0]      strip_data,
  output logic [31:0]       record_count,
  output logic              empty
);

  // --------------------------------------------------------------------------
  // Beat load
  // --------------------------------------------------------------------------

  // strip_ready only enables loads, so it meets little logic after its
  // 355 ps outside the block. A take pops every record at the head.
  logic                     load;
  logic                     load_clock;
  logic [62:0]              older_q;
  logic [62:0]              newer_q;
  logic                     newer_valid_q;

  assign head_take = (!strip_valid || strip_ready) && !port_rst;
  assign load      = head_take && head_count != 2'd0;

  tlr_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    older_q       <= head_data[0];
    newer_q       <= head_data[1];
    newer_valid_q <= head_count == 2'd2;
  end

  // --------------------------------------------------------------------------
  // Beat valid
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      strip_valid <= 1'b0;
    end else if (head_take) begin
      strip_valid <= head_count != 2'd0;
    end
  end

  // Every beat holds the older record, so its valid bit is strip_valid
  assign strip_data = {newer_valid_q, newer_q, strip_valid, older_q};

  // --------------------------------------------------------------------------
  // Record counter
  // --------------------------------------------------------------------------

  // The count of a taken beat is added one edge later, which keeps the
  // 32-bit adder off the strip_ready path.
  logic [1:0]               taken_records;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_records <= '0;
    end else if (strip_valid && strip_ready) begin
      taken_records <= newer_valid_q ? 2'd2 : 2'd1;
    end else begin
      taken_records <= 2'd0;
    end
  end

  logic record_count_clk;

  tlr_clock_gate u_record_count_gate (
    .clk         (clk),
    .enable      (rst || taken_records != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (record_count_clk)
  );

  always_ff @(posedge record_count_clk) begin
    if (rst) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 32'(taken_records);
    end
  end

  assign empty = !strip_valid && taken_records == 2'd0;

endmodule
