// ============================================================================
// tlr_bound.sv : band and column ranges, drop and close carry
// ============================================================================

module tlr_bound
  import tlr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     advance,

  // Expansion register
  input  logic                     x_valid,
  input  logic                     x_close,
  input  logic                     x_prim,
  input  logic [DRAW_W-1:0]        x_draw,
  input  logic [SEQ_W-1:0]         x_seq,
  input  logic                     x_epoch,
  input  vertex_t [3:0]            x_vtx,
  input  logic [2:0][SLOPE_W-1:0]  x_slope,

  // Configuration sets, pixels
  input  logic [1:0][11:0]         width_m1,
  input  logic [1:0][11:0]         height_m1,
  input  logic [1:0][11:0]         scissor_x0,
  input  logic [1:0][11:0]         scissor_x1,
  input  logic [1:0][11:0]         scissor_y0,
  input  logic [1:0][11:0]         scissor_y1,

  // Bound register
  output logic                     b_valid,
  output logic                     b_close,
  output logic                     b_prim,
  output logic [DRAW_W-1:0]        b_draw,
  output logic [SEQ_W-1:0]         b_seq,
  output logic [BAND_W-1:0]        b_band_first,
  output logic [BAND_W-1:0]        b_band_last,
  output logic [COL_W-1:0]         b_col_first,
  output logic [COL_W-1:0]         b_col_last,
  output vertex_t [3:0]            b_vtx,
  output logic [2:0][SLOPE_W-1:0]  b_slope,
  output logic [3:0]               b_flat,
  output logic [3:0]               b_swap,
  output logic [2:0][VTX_W:0]      b_rise_base,

  output logic [31:0]              drop_count
);

  // Coarse coordinates in bands and columns, signed
  localparam int                    COARSE_W  = VTX_W - 9;
  localparam logic signed [VTX_W:0] FLAT_RISE = (VTX_W + 1)'(FLAT_DY);

  function automatic logic signed [COARSE_W-1:0] smaller (input logic signed [COARSE_W-1:0] a,
                                                           input logic signed [COARSE_W-1:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic signed [COARSE_W-1:0] larger (input logic signed [COARSE_W-1:0] a,
                                                          input logic signed [COARSE_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // --------------------------------------------------------------------------
  // Bounding box
  // --------------------------------------------------------------------------
  // The minimum of the shifted values is the shifted minimum, so the tree
  // compares 9-bit bands and columns in place of 18-bit vertices.
  logic signed [COARSE_W-1:0]       coarse_x [4];
  logic signed [COARSE_W-1:0]       coarse_y [4];
  logic signed [COARSE_W-1:0]       x_min;
  logic signed [COARSE_W-1:0]       x_max;
  logic signed [COARSE_W-1:0]       y_min;
  logic signed [COARSE_W-1:0]       y_max;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      coarse_x[v] = x_vtx[v].x[VTX_W-1:9];
      coarse_y[v] = x_vtx[v].y[VTX_W-1:9];
    end
  end

  assign x_min = smaller(smaller(coarse_x[0], coarse_x[1]), smaller(coarse_x[2], coarse_x[3]));
  assign x_max = larger(larger(coarse_x[0], coarse_x[1]), larger(coarse_x[2], coarse_x[3]));
  assign y_min = smaller(smaller(coarse_y[0], coarse_y[1]), smaller(coarse_y[2], coarse_y[3]));
  assign y_max = larger(larger(coarse_y[0], coarse_y[1]), larger(coarse_y[2], coarse_y[3]));

  // --------------------------------------------------------------------------
  // Clip to scissor and screen
  // --------------------------------------------------------------------------
  logic signed [COARSE_W-1:0]  clip_x0;
  logic signed [COARSE_W-1:0]  clip_x1;
  logic signed [COARSE_W-1:0]  clip_y0;
  logic signed [COARSE_W-1:0]  clip_y1;
  logic signed [COARSE_W-1:0]  screen_x1;
  logic signed [COARSE_W-1:0]  screen_y1;
  logic [BAND_W-1:0]           band_first;
  logic [BAND_W-1:0]           band_last;
  logic [COL_W-1:0]            col_first;
  logic [COL_W-1:0]            col_last;
  logic                        drop;

  assign clip_x0   = COARSE_W'(scissor_x0[x_epoch][11:5]);
  assign clip_x1   = COARSE_W'(scissor_x1[x_epoch][11:5]);
  assign clip_y0   = COARSE_W'(scissor_y0[x_epoch][11:5]);
  assign clip_y1   = COARSE_W'(scissor_y1[x_epoch][11:5]);
  assign screen_x1 = COARSE_W'(width_m1[x_epoch][11:5]);
  assign screen_y1 = COARSE_W'(height_m1[x_epoch][11:5]);

  // Limited below at zero; the lower ends need no limit, their clip is positive
  logic signed [COARSE_W-1:0]  limit_x1;
  logic signed [COARSE_W-1:0]  limit_y1;

  assign limit_x1   = smaller(clip_x1, screen_x1);
  assign limit_y1   = smaller(clip_y1, screen_y1);
  // Each range is within 0 to 127 unless the primitive is dropped
  assign band_first = (y_min > clip_y0) ? BAND_W'(y_min) : BAND_W'(clip_y0);
  assign band_last  = (y_max < 0) ? '0 : ((y_max < limit_y1) ? BAND_W'(y_max) : BAND_W'(limit_y1));
  assign col_first  = (x_min > clip_x0) ? COL_W'(x_min) : COL_W'(clip_x0);
  assign col_last   = (x_max < 0) ? '0 : ((x_max < limit_x1) ? COL_W'(x_max) : COL_W'(limit_x1));

  // --------------------------------------------------------------------------
  // Drop
  // --------------------------------------------------------------------------
  // max(min, lo) > min(max(max, 0), hi) holds exactly when the clip range is
  // empty, every vertex lies beyond hi, or every vertex lies below a positive
  // lo. Each vertex is compared on its own, so the test skips the trees.
  logic [3:0]  above_x;
  logic [3:0]  below_x;
  logic [3:0]  above_y;
  logic [3:0]  below_y;
  logic        drop_x;
  logic        drop_y;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      above_x[v] = coarse_x[v] > limit_x1;
      below_x[v] = coarse_x[v] < clip_x0;
      above_y[v] = coarse_y[v] > limit_y1;
      below_y[v] = coarse_y[v] < clip_y0;
    end
  end

  assign drop_x = (clip_x0 > limit_x1) || (&above_x) || ((clip_x0 != '0) && (&below_x));
  assign drop_y = (clip_y0 > limit_y1) || (&above_y) || ((clip_y0 != '0) && (&below_y));
  assign drop   = drop_x || drop_y;

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------
  // Setup needs 512 b0 - ya from the upper endpoint. The negated ya is formed
  // here, so that setup adds b0 to its upper bits alone and the low Booth
  // digits start at once.
  logic [3:0]          swap;
  logic [3:0]          flat;
  logic [2:0][VTX_W:0] rise_base;

  logic signed [VTX_W:0] vertex_y [4];
  logic signed [VTX_W:0] negated_y [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      vertex_y[v]  = $signed({x_vtx[v].y[VTX_W-1], x_vtx[v].y});
      negated_y[v] = -vertex_y[v];
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic signed [VTX_W:0] rise;

      rise    = vertex_y[(e + 1) % 4] - vertex_y[e];
      swap[e] = rise < 0;
      flat[e] = (rise > -FLAT_RISE) && (rise < FLAT_RISE);
    end
  end

  // Edge 3 has slope zero and needs no height
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      rise_base[e] = swap[e] ? negated_y[e + 1] : negated_y[e];
    end
  end

  // --------------------------------------------------------------------------
  // Close carry
  // --------------------------------------------------------------------------
  // A close raised on a dropped primitive rides on the next item that passes
  logic take;
  logic dropped;
  logic close_carry;

  assign take    = advance && x_valid;
  assign dropped = x_prim && drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_carry <= 1'b0;
    end else if (take) begin
      close_carry <= dropped && (close_carry || x_close);
    end
  end

  // --------------------------------------------------------------------------
  // Bound register
  // --------------------------------------------------------------------------
  logic stage_clk;

  tlr_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= x_valid && !dropped;
    end
  end

  // A close-only item gets an empty band range
  always_ff @(posedge stage_clk) begin
    b_close      <= x_close || close_carry;
    b_prim       <= x_prim;
    b_draw       <= x_draw;
    b_seq        <= x_seq;
    b_band_first <= x_prim ? band_first : BAND_W'(BANDS - 1);
    b_band_last  <= x_prim ? band_last : '0;
    b_col_first  <= col_first;
    b_col_last   <= col_last;
    b_vtx        <= x_vtx;
    b_slope      <= x_slope;
    b_flat       <= flat;
    b_swap       <= swap;
    b_rise_base  <= rise_base;
  end

  // --------------------------------------------------------------------------
  // DROP_COUNT
  // --------------------------------------------------------------------------
  logic counted;
  logic drop_count_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
    end else begin
      counted <= take && dropped;
    end
  end

  tlr_clock_gate u_drop_count_gate (
    .clk         (clk),
    .enable      (rst || counted),
    .test_enable (scan_en),
    .gated_clk   (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk) begin
    if (rst) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'(counted);
    end
  end

endmodule
