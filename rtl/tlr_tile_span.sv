// ============================================================================
// tlr_tile_span.sv : touched column span of one band step
// ============================================================================

module tlr_tile_span
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Step register
  input  logic                         step_valid,
  input  logic                         step_close,
  input  logic                         step_band,
  input  logic [2:0]                   step_slot,
  input  logic [DRAW_W-1:0]            step_draw,
  input  logic [SEQ_W-1:0]             step_seq,
  input  logic [COL_W-1:0]             step_col_first,
  input  logic [COL_W-1:0]             step_col_last,
  input  logic [3:0]                   step_active,
  input  logic [3:0][1:0][9:0]         step_low,
  input  logic [3:0][1:0][9:0]         step_high,

  // Span register
  output logic                         span_valid,
  output logic                         span_close,
  output logic                         span_band,
  output logic [2:0]                   span_slot,
  output logic                         span_touched,
  output logic [COL_W-1:0]             span_low,
  output logic [COL_W-1:0]             span_high,
  output logic [DRAW_W-1:0]            span_draw,
  output logic [SEQ_W-1:0]             span_seq
);

  // --------------------------------------------------------------------------
  // Candidates of active edges
  // --------------------------------------------------------------------------
  // An inactive edge gives 511 to the minimum and -512 to the maximum, which
  // no active candidate reaches, so a step with no active edge comes out empty.
  logic signed [9:0] low [8];
  logic signed [9:0] high [8];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int side = 0; side < 2; side++) begin
        low[2*e + side]  = step_active[e] ? step_low[e][side]  : 10'sd511;
        high[2*e + side] = step_active[e] ? step_high[e][side] : -10'sd512;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Minimum and maximum trees
  // --------------------------------------------------------------------------
  logic signed [9:0] low_level1 [4];
  logic signed [9:0] high_level1 [4];
  logic signed [9:0] low_level2 [2];
  logic signed [9:0] high_level2 [2];
  logic signed [9:0] low_min;
  logic signed [9:0] high_max;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_level1[i]  = (low[2*i + 1] < low[2*i])   ? low[2*i + 1]  : low[2*i];
      high_level1[i] = (high[2*i + 1] > high[2*i]) ? high[2*i + 1] : high[2*i];
    end

    for (int i = 0; i < 2; i++) begin
      low_level2[i]  = (low_level1[2*i + 1] < low_level1[2*i])   ? low_level1[2*i + 1]  : low_level1[2*i];
      high_level2[i] = (high_level1[2*i + 1] > high_level1[2*i]) ? high_level1[2*i + 1] : high_level1[2*i];
    end

    low_min  = (low_level2[1] < low_level2[0])   ? low_level2[1]  : low_level2[0];
    high_max = (high_level2[1] > high_level2[0]) ? high_level2[1] : high_level2[0];
  end

  // --------------------------------------------------------------------------
  // Clip range
  // --------------------------------------------------------------------------
  logic signed [9:0] clip_first;
  logic signed [9:0] clip_last;
  logic              touched;
  logic [COL_W-1:0]  low_column;
  logic [COL_W-1:0]  high_column;

  assign clip_first = {3'b000, step_col_first};
  assign clip_last  = {3'b000, step_col_last};

  assign touched     = (low_min <= high_max) && (low_min <= clip_last) && (high_max >= clip_first);
  assign low_column  = (low_min > clip_first) ? low_min[COL_W-1:0] : step_col_first;
  assign high_column = (high_max < clip_last) ? high_max[COL_W-1:0] : step_col_last;

  // --------------------------------------------------------------------------
  // Span register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= step_valid;
    end
  end

  // The payload loads only with a valid step, and the span valid stays on
  // the free clock.
  logic span_clk;

  tlr_clock_gate u_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    span_close   <= step_close;
    span_band    <= step_band;
    span_slot    <= step_slot;
    span_touched <= touched;
    span_low     <= low_column;
    span_high    <= high_column;
    span_draw    <= step_draw;
    span_seq     <= step_seq;
  end

endmodule
