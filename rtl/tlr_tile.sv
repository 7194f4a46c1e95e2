// ============================================================================
// tlr_tile.sv : tile partition of the primitive tiler
// ============================================================================

module tlr_tile
  import tlr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          rst_n_o,
  input  logic          scan_en,
  output logic          scan_en_o,
  input  logic [DW-1:0] dn_in,
  output logic [DW-1:0] dn_out,
  input  logic [RW-1:0] rt_in,
  output logic [RW-1:0] rt_out,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign rst_n_o   = reset_n;
  assign scan_en_o = scan_en;

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Feedthrough and return slots
  // --------------------------------------------------------------------------
  dn_t        dn;
  record_t    head;
  logic       head_taken;
  logic [3:0] credit_return;

  tlr_tile_return u_return (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .dn_in         (dn_in),
    .dn_out        (dn_out),
    .dn            (dn),
    .rt_in         (rt_in),
    .rt_out        (rt_out),
    .head          (head),
    .head_taken    (head_taken),
    .credit_return (credit_return)
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  logic                    capture_write;
  logic                    capture_close;
  logic                    capture_band;
  logic [2:0]              capture_slot;
  logic [2:0]              capture_last_step;
  logic [DRAW_W-1:0]       capture_draw;
  logic [SEQ_W-1:0]        capture_seq;
  logic [COL_W-1:0]        capture_col_first;
  logic [COL_W-1:0]        capture_col_last;
  vertex_t [3:0]           capture_vtx;
  logic [3:0]              capture_flat;
  logic [3:0]              capture_swap;
  logic [2:0][SLOPE_W-6:0] capture_slope;
  logic [2:0][X_W-1:5]     capture_x_first;

  tlr_tile_capture u_capture (
    .dn              (dn),
    .write           (capture_write),
    .entry_close     (capture_close),
    .entry_band      (capture_band),
    .entry_slot      (capture_slot),
    .entry_last_step (capture_last_step),
    .entry_draw      (capture_draw),
    .entry_seq       (capture_seq),
    .entry_col_first (capture_col_first),
    .entry_col_last  (capture_col_last),
    .entry_vtx       (capture_vtx),
    .entry_flat      (capture_flat),
    .entry_swap      (capture_swap),
    .entry_slope     (capture_slope),
    .entry_x_first   (capture_x_first)
  );

  // --------------------------------------------------------------------------
  // Primitive FIFO
  // --------------------------------------------------------------------------
  logic                    pop;
  logic                    head_valid;
  logic                    head_close;
  logic                    head_band;
  logic [2:0]              head_slot;
  logic [2:0]              head_last_step;
  logic [DRAW_W-1:0]       head_draw;
  logic [SEQ_W-1:0]        head_seq;
  logic [COL_W-1:0]        head_col_first;
  logic [COL_W-1:0]        head_col_last;
  vertex_t [3:0]           head_vtx;
  logic [3:0]              head_flat;
  logic [3:0]              head_swap;
  logic [2:0][SLOPE_W-6:0] head_slope;
  logic [2:0][X_W-1:5]     head_x_first;

  tlr_tile_fifo u_fifo (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .write          (capture_write),
    .in_close       (capture_close),
    .in_band        (capture_band),
    .in_slot        (capture_slot),
    .in_last_step   (capture_last_step),
    .in_draw        (capture_draw),
    .in_seq         (capture_seq),
    .in_col_first   (capture_col_first),
    .in_col_last    (capture_col_last),
    .in_vtx         (capture_vtx),
    .in_flat        (capture_flat),
    .in_swap        (capture_swap),
    .in_slope       (capture_slope),
    .in_x_first     (capture_x_first),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_close     (head_close),
    .head_band      (head_band),
    .head_slot      (head_slot),
    .head_last_step (head_last_step),
    .head_draw      (head_draw),
    .head_seq       (head_seq),
    .head_col_first (head_col_first),
    .head_col_last  (head_col_last),
    .head_vtx       (head_vtx),
    .head_flat      (head_flat),
    .head_swap      (head_swap),
    .head_slope     (head_slope),
    .head_x_first   (head_x_first)
  );

  // --------------------------------------------------------------------------
  // Stepper
  // --------------------------------------------------------------------------
  logic                 step_valid;
  logic                 step_close;
  logic                 step_band;
  logic [2:0]           step_slot;
  logic [DRAW_W-1:0]    step_draw;
  logic [SEQ_W-1:0]     step_seq;
  logic [COL_W-1:0]     step_col_first;
  logic [COL_W-1:0]     step_col_last;
  logic [3:0]           step_active;
  logic [3:0][1:0][9:0] step_low;
  logic [3:0][1:0][9:0] step_high;

  tlr_tile_stepper u_stepper (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .tile           (dn.tile),
    .head_valid     (head_valid),
    .head_close     (head_close),
    .head_band      (head_band),
    .head_slot      (head_slot),
    .head_last_step (head_last_step),
    .head_draw      (head_draw),
    .head_seq       (head_seq),
    .head_col_first (head_col_first),
    .head_col_last  (head_col_last),
    .head_vtx       (head_vtx),
    .head_flat      (head_flat),
    .head_swap      (head_swap),
    .head_slope     (head_slope),
    .head_x_first   (head_x_first),
    .pop            (pop),
    .step_valid     (step_valid),
    .step_close     (step_close),
    .step_band      (step_band),
    .step_slot      (step_slot),
    .step_draw      (step_draw),
    .step_seq       (step_seq),
    .step_col_first (step_col_first),
    .step_col_last  (step_col_last),
    .step_active    (step_active),
    .step_low       (step_low),
    .step_high      (step_high)
  );

  // --------------------------------------------------------------------------
  // Span
  // --------------------------------------------------------------------------
  logic              span_valid;
  logic              span_close;
  logic              span_band;
  logic [2:0]        span_slot;
  logic              span_touched;
  logic [COL_W-1:0]  span_low;
  logic [COL_W-1:0]  span_high;
  logic [DRAW_W-1:0] span_draw;
  logic [SEQ_W-1:0]  span_seq;

  tlr_tile_span u_span (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step_close     (step_close),
    .step_band      (step_band),
    .step_slot      (step_slot),
    .step_draw      (step_draw),
    .step_seq       (step_seq),
    .step_col_first (step_col_first),
    .step_col_last  (step_col_last),
    .step_active    (step_active),
    .step_low       (step_low),
    .step_high      (step_high),
    .span_valid     (span_valid),
    .span_close     (span_close),
    .span_band      (span_band),
    .span_slot      (span_slot),
    .span_touched   (span_touched),
    .span_low       (span_low),
    .span_high      (span_high),
    .span_draw      (span_draw),
    .span_seq       (span_seq)
  );

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  logic    write_a;
  record_t record_a;
  logic    write_b;
  record_t record_b;

  tlr_tile_merge u_merge (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tile          (dn.tile),
    .span_valid    (span_valid),
    .span_close    (span_close),
    .span_band     (span_band),
    .span_slot     (span_slot),
    .span_touched  (span_touched),
    .span_low      (span_low),
    .span_high     (span_high),
    .span_draw     (span_draw),
    .span_seq      (span_seq),
    .write_a       (write_a),
    .record_a      (record_a),
    .write_b       (write_b),
    .record_b      (record_b),
    .credit_return (credit_return)
  );

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------
  tlr_tile_record_queue u_record_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .write_a    (write_a),
    .record_a   (record_a),
    .write_b    (write_b),
    .record_b   (record_b),
    .head       (head),
    .head_taken (head_taken)
  );

endmodule
