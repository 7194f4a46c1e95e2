// ============================================================================
// tlr_tile_stepper.sv : band stepper and edge candidate columns
// ============================================================================

module tlr_tile_stepper
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   tile,

  // FIFO head
  input  logic                         head_valid,
  input  logic                         head_close,
  input  logic                         head_band,
  input  logic [2:0]                   head_slot,
  input  logic [2:0]                   head_last_step,
  input  logic [DRAW_W-1:0]            head_draw,
  input  logic [SEQ_W-1:0]             head_seq,
  input  logic [COL_W-1:0]             head_col_first,
  input  logic [COL_W-1:0]             head_col_last,
  input  vertex_t [3:0]                head_vtx,
  input  logic [3:0]                   head_flat,
  input  logic [3:0]                   head_swap,
  input  logic [2:0][SLOPE_W-6:0]      head_slope,
  input  logic [2:0][X_W-1:5]          head_x_first,
  output logic                         pop,

  // Step register
  output logic                         step_valid,
  output logic                         step_close,
  output logic                         step_band,
  output logic [2:0]                   step_slot,
  output logic [DRAW_W-1:0]            step_draw,
  output logic [SEQ_W-1:0]             step_seq,
  output logic [COL_W-1:0]             step_col_first,
  output logic [COL_W-1:0]             step_col_last,
  output logic [3:0]                   step_active,
  output logic [3:0][1:0][9:0]         step_low,
  output logic [3:0][1:0][9:0]         step_high
);

  // --------------------------------------------------------------------------
  // Tile columns of a 13.18 x, rounded outward by 2^11
  // --------------------------------------------------------------------------
  // Both take x[31:11]. Subtracting 2^11 moves the column down only when
  // x[22:11] is zero, and adding it moves the column up only when they are ones.
  function automatic logic [9:0] column_low(input logic [20:0] x);
    column_low = {x[20], x[20:12]} - {9'b0, x[11:0] == 12'h000};
  endfunction

  function automatic logic [9:0] column_high(input logic [20:0] x);
    column_high = {x[20], x[20:12]} + {9'b0, x[11:0] == 12'hfff};
  endfunction

  // --------------------------------------------------------------------------
  // Step sequence
  // --------------------------------------------------------------------------
  logic [2:0] step_index;
  logic       first_step;
  logic       last_step;

  assign first_step = step_index == 3'd0;
  assign last_step  = step_index == head_last_step;
  assign pop        = head_valid && last_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_index <= 3'd0;
    end else if (head_valid) begin
      step_index <= last_step ? 3'd0 : step_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Band bounds, 12.4
  // --------------------------------------------------------------------------
  logic [2:0]         slot;
  logic [BAND_W:0]    next_band;
  logic signed [18:0] y_top;
  logic signed [18:0] y_next;

  assign slot      = head_slot + step_index;
  assign next_band = {1'b0, slot, tile} + 8'd1;
  assign y_top     = {3'b000, slot, tile, 9'b0};
  assign y_next    = {2'b00, next_band, 9'b0};

  // --------------------------------------------------------------------------
  // Edge x at the band top and bottom
  // --------------------------------------------------------------------------
  // x[31:5], so slope[26:0] is slope << 5 and slope << 4 is slope << 9
  logic [3:0][X_W-1:5] x_top;
  logic [3:0][X_W-1:5] x_bottom;
  logic [2:0][X_W-1:5] x_later;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      x_top[e]    = first_step ? head_x_first[e] : x_later[e];
      x_bottom[e] = x_top[e] + head_slope[e];
    end

    // Edge 3 has slope zero, so it is vertical unless flat and meets every
    // band at the x of its vertices
    x_top[3]    = {head_vtx[3].x, 9'b0};
    x_bottom[3] = {head_vtx[0].x, 9'b0};
  end

  // Next step of the same entry, 16 bands down
  logic stepper_clk;

  tlr_clock_gate u_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (stepper_clk)
  );

  always_ff @(posedge stepper_clk) begin
    for (int e = 0; e < 3; e++) begin
      x_later[e] <= x_top[e] + (head_slope[e] << 4);
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  logic [3:0]           active;
  logic [3:0][1:0][9:0] low;
  logic [3:0][1:0][9:0] high;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      vertex_t            upper;
      vertex_t            lower;
      logic signed [18:0] y_upper;
      logic signed [18:0] y_lower;
      logic [X_W-1:11]    x_upper;
      logic [X_W-1:11]    x_lower;

      // Endpoints
      upper   = head_swap[e] ? head_vtx[(e + 1) % 4] : head_vtx[e];
      lower   = head_swap[e] ? head_vtx[e] : head_vtx[(e + 1) % 4];
      y_upper = {upper.y[VTX_W-1], upper.y};
      y_lower = {lower.y[VTX_W-1], lower.y};

      // Crossing or endpoint
      active[e] = (y_upper <= y_next) && (y_lower >= y_top);
      x_upper   = ((y_upper >= y_top) || head_flat[e]) ? {upper.x, 3'b0} : x_top[e][X_W-1:11];
      x_lower   = ((y_lower <= y_next) || head_flat[e]) ? {lower.x, 3'b0} : x_bottom[e][X_W-1:11];

      low[e][0]  = column_low(x_upper);
      low[e][1]  = column_low(x_lower);
      high[e][0] = column_high(x_upper);
      high[e][1] = column_high(x_lower);
    end
  end

  // --------------------------------------------------------------------------
  // Step register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= head_valid;
    end
  end

  // The payload shares the next x's gate and loads only on a step
  always_ff @(posedge stepper_clk) begin
    step_close     <= head_close && first_step;
    step_band      <= head_band;
    step_slot      <= slot;
    step_draw      <= head_draw;
    step_seq       <= head_seq;
    step_col_first <= head_col_first;
    step_col_last  <= head_col_last;
    step_active    <= active;
    step_low       <= low;
    step_high      <= high;
  end

endmodule
