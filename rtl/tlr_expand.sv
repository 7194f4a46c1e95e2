// ============================================================================
// tlr_expand.sv : quad expansion and draw tracking
// ============================================================================

module tlr_expand
  import tlr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     advance,

  // Head of the input buffer
  input  logic                     in_valid,
  input  logic [1:0]               in_kind,
  input  logic [DRAW_W-1:0]        in_draw,
  input  logic [2:0][15:0]         in_x,
  input  logic [2:0][15:0]         in_y,
  input  logic [2:0][SLOPE_W-1:0]  in_slope,
  input  logic [SEQ_W-1:0]         in_seq,
  input  logic                     in_epoch,
  input  logic                     in_seq_loaded,

  // Configuration sets
  input  logic [1:0][11:0]         line_width,

  // Expansion register
  output logic                     x_valid,
  output logic                     x_close,
  output logic                     x_prim,
  output logic [DRAW_W-1:0]        x_draw,
  output logic [SEQ_W-1:0]         x_seq,
  output logic                     x_epoch,
  output vertex_t [3:0]            x_vtx,
  output logic [2:0][SLOPE_W-1:0]  x_slope,

  output logic [1:0]               epoch_held
);

  // --------------------------------------------------------------------------
  // Half widths
  // --------------------------------------------------------------------------
  logic [11:0]       width;
  logic [11:0]       half_low;
  logic [11:0]       half_high;
  logic [VTX_W-1:0]  low;
  logic [VTX_W-1:0]  high;

  assign width     = line_width[in_epoch];
  assign half_low  = width >> 1;
  assign half_high = width - half_low;
  assign low       = VTX_W'(half_low);
  assign high      = VTX_W'(half_high);

  // --------------------------------------------------------------------------
  // Offset corners
  // --------------------------------------------------------------------------
  // Input coordinates are zero-extended, so corners may fall below zero
  logic [2:0][VTX_W-1:0]  vx;
  logic [2:0][VTX_W-1:0]  vy;
  logic [VTX_W-1:0]       x0_low;
  logic [VTX_W-1:0]       x0_high;
  logic [VTX_W-1:0]       x1_low;
  logic [VTX_W-1:0]       x1_high;
  logic [VTX_W-1:0]       y0_low;
  logic [VTX_W-1:0]       y0_high;
  logic [VTX_W-1:0]       y1_low;
  logic [VTX_W-1:0]       y1_high;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      vx[v] = VTX_W'(in_x[v]);
      vy[v] = VTX_W'(in_y[v]);
    end
  end

  assign x0_low  = vx[0] - low;
  assign x0_high = vx[0] + high;
  assign x1_low  = vx[1] - low;
  assign x1_high = vx[1] + high;
  assign y0_low  = vy[0] - low;
  assign y0_high = vy[0] + high;
  assign y1_low  = vy[1] - low;
  assign y1_high = vy[1] + high;

  // Line offset in x when at most 45 degrees from vertical
  logic offset_x;

  assign offset_x = ($signed(in_slope[0]) >= -32'sd262144) && ($signed(in_slope[0]) <= 32'sd262144);

  // --------------------------------------------------------------------------
  // Quad
  // --------------------------------------------------------------------------
  // Edge 3 has slope zero for every kind, so only edges 0 to 2 carry one
  vertex_t [3:0]            vtx;
  logic [2:0][SLOPE_W-1:0]  slope;

  always_comb begin
    vtx   = {{vx[0], vy[0]}, {vx[2], vy[2]}, {vx[1], vy[1]}, {vx[0], vy[0]}};
    slope = in_slope;

    if (in_kind == KIND_LINE && offset_x) begin
      vtx   = {{x0_high, vy[0]}, {x1_high, vy[1]}, {x1_low, vy[1]}, {x0_low, vy[0]}};
      slope = {in_slope[0], SLOPE_W'(0), in_slope[0]};
    end

    if (in_kind == KIND_LINE && !offset_x) begin
      vtx   = {{vx[0], y0_high}, {vx[1], y1_high}, {vx[1], y1_low}, {vx[0], y0_low}};
      slope = {in_slope[0], SLOPE_W'(0), in_slope[0]};
    end

    if (in_kind == KIND_POINT) begin
      vtx   = {{x0_low, y0_high}, {x0_high, y0_high}, {x0_high, y0_low}, {x0_low, y0_low}};
      slope = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Draw tracking and close
  // --------------------------------------------------------------------------
  logic               is_prim;
  logic               draw_seen;
  logic [DRAW_W-1:0]  draw_last;
  logic               close;

  assign is_prim = in_kind != KIND_DRAW_END;
  assign close   = !is_prim
                || (draw_seen && in_draw != draw_last)
                || (in_seq[SEQ_W-2:0] == '0)
                || in_seq_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_seen <= 1'b0;
    end else if (advance && in_valid && is_prim) begin
      draw_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid && is_prim) begin
      draw_last <= in_draw;
    end
  end

  // --------------------------------------------------------------------------
  // Expansion register
  // --------------------------------------------------------------------------
  logic stage_clk;

  tlr_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else if (advance) begin
      x_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    x_close <= close;
    x_prim  <= is_prim;
    x_draw  <= in_draw;
    x_seq   <= in_seq;
    x_epoch <= in_epoch;
    x_vtx   <= vtx;
    x_slope <= slope;
  end

  assign epoch_held = {x_valid && x_epoch, x_valid && !x_epoch};

endmodule
