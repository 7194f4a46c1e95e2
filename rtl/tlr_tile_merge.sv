// ============================================================================
// tlr_tile_merge.sv : pending strip records and close handling
// ============================================================================

module tlr_tile_merge
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   tile,

  // Span register
  input  logic                         span_valid,
  input  logic                         span_close,
  input  logic                         span_band,
  input  logic [2:0]                   span_slot,
  input  logic                         span_touched,
  input  logic [COL_W-1:0]             span_low,
  input  logic [COL_W-1:0]             span_high,
  input  logic [DRAW_W-1:0]            span_draw,
  input  logic [SEQ_W-1:0]             span_seq,

  // Record queue ports
  output logic                         write_a,
  output record_t                      record_a,
  output logic                         write_b,
  output record_t                      record_b,

  // Credits returned at once
  output logic [3:0]                   credit_return
);

  // --------------------------------------------------------------------------
  // Pending slots
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]   slot_open;
  logic [SLOTS-1:0]   slot_closed;
  logic [SLOTS-1:0]   close_mask;

  logic [COL_W-1:0]   slot_first     [SLOTS];
  logic [COL_W-1:0]   slot_last      [SLOTS];
  logic [DRAW_W-1:0]  slot_draw      [SLOTS];
  logic [SEQ_W-1:0]   slot_seq_first [SLOTS];
  logic [SEQ_W-1:0]   slot_next      [SLOTS];
  logic [COUNT_W-1:0] slot_count     [SLOTS];
  logic               slot_full      [SLOTS];

  // --------------------------------------------------------------------------
  // Close ahead of the step
  // --------------------------------------------------------------------------
  logic             close;
  logic             step;
  logic             touch;
  logic [SLOTS-1:0] step_slot;
  logic [SLOTS-1:0] open_now;
  logic [SLOTS-1:0] closed_now;

  assign close      = span_valid && span_close;
  assign step       = span_valid && span_band;
  assign touch      = step && span_touched;
  assign step_slot  = step ? SLOTS'(1) << span_slot : '0;
  assign open_now   = close ? '0 : slot_open;
  assign closed_now = close ? (slot_closed | slot_open) : slot_closed;

  // --------------------------------------------------------------------------
  // Merge test
  // --------------------------------------------------------------------------
  logic               selected_open;
  logic               selected_closed;
  logic [COL_W-1:0]   selected_first;
  logic [COL_W-1:0]   selected_last;
  logic [DRAW_W-1:0]  selected_draw;
  logic [SEQ_W-1:0]   selected_seq_first;
  logic [SEQ_W-1:0]   selected_next;
  logic [COUNT_W-1:0] selected_count;
  logic               selected_full;
  logic               reaches;
  logic               joins;

  assign selected_open      = open_now[span_slot];
  assign selected_closed    = closed_now[span_slot];
  assign selected_first     = slot_first[span_slot];
  assign selected_last      = slot_last[span_slot];
  assign selected_draw      = slot_draw[span_slot];
  assign selected_seq_first = slot_seq_first[span_slot];
  assign selected_next      = slot_next[span_slot];
  assign selected_count     = slot_count[span_slot];
  assign selected_full      = slot_full[span_slot];

  // Overlap or adjacency
  assign reaches = ({1'b0, span_low} <= {1'b0, selected_last} + 8'd1)
                && ({1'b0, span_high} + 8'd1 >= {1'b0, selected_first});

  assign joins = selected_open
                && (selected_draw == span_draw)
                && (selected_next == span_seq)
                && !selected_full
                && reaches;

  // --------------------------------------------------------------------------
  // Port A, the step's flush
  // --------------------------------------------------------------------------
  assign write_a = touch && !joins && (selected_open || selected_closed);

  always_comb begin
    record_a.valid     = 1'b1;
    record_a.band      = {span_slot, tile};
    record_a.col_first = selected_first;
    record_a.col_last  = selected_last;
    record_a.draw      = selected_draw;
    record_a.seq_first = selected_seq_first;
    record_a.count     = selected_count;
    record_a.full      = selected_full;
    record_a.closed    = selected_closed;
  end

  // --------------------------------------------------------------------------
  // Slot write-back
  // --------------------------------------------------------------------------
  logic [COL_W-1:0]   new_first;
  logic [COL_W-1:0]   new_last;
  logic [SEQ_W-1:0]   new_seq_first;
  logic [SEQ_W-1:0]   new_next;
  logic [COUNT_W-1:0] new_count;
  logic               new_full;

  assign new_first     = (joins && selected_first < span_low) ? selected_first : span_low;
  assign new_last      = (joins && selected_last > span_high) ? selected_last : span_high;
  assign new_seq_first = joins ? selected_seq_first : span_seq;
  assign new_next      = span_seq + 1'b1;
  assign new_count     = joins ? selected_count + 1'b1 : COUNT_W'(1);
  assign new_full      = joins && (selected_count == COUNT_W'(COUNT_MAX - 1));

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic               slot_clk;
    logic [COL_W-1:0]   first;
    logic [COL_W-1:0]   last;
    logic [DRAW_W-1:0]  draw;
    logic [SEQ_W-1:0]   seq_first;
    logic [SEQ_W-1:0]   next;
    logic [COUNT_W-1:0] count;
    logic               full;

    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (touch && span_slot == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      first     <= new_first;
      last      <= new_last;
      draw      <= span_draw;
      seq_first <= new_seq_first;
      next      <= new_next;
      count     <= new_count;
      full      <= new_full;
    end

    assign slot_first[i]     = first;
    assign slot_last[i]      = last;
    assign slot_draw[i]      = draw;
    assign slot_seq_first[i] = seq_first;
    assign slot_next[i]      = next;
    assign slot_count[i]     = count;
    assign slot_full[i]      = full;
  end

  // --------------------------------------------------------------------------
  // Port B, drain of closed slots
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] drain_ready;
  logic [2:0]       drain_slot;

  assign drain_ready = closed_now & ~step_slot;
  assign write_b     = drain_ready != '0;

  // Lowest closed slot first
  always_comb begin
    drain_slot = 3'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (drain_ready[i]) begin
        drain_slot = 3'(i);
      end
    end
  end

  always_comb begin
    record_b.valid     = 1'b1;
    record_b.band      = {drain_slot, tile};
    record_b.col_first = slot_first[drain_slot];
    record_b.col_last  = slot_last[drain_slot];
    record_b.draw      = slot_draw[drain_slot];
    record_b.seq_first = slot_seq_first[drain_slot];
    record_b.count     = slot_count[drain_slot];
    record_b.full      = slot_full[drain_slot];
    record_b.closed    = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Slot states and close mask
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] touch_slot;
  logic [SLOTS-1:0] drain_done;

  assign touch_slot = touch ? step_slot : '0;
  assign drain_done = write_b ? SLOTS'(1) << drain_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open   <= '0;
      slot_closed <= '0;
      close_mask  <= '0;
    end else begin
      slot_open   <= open_now | touch_slot;
      slot_closed <= closed_now & ~touch_slot & ~drain_done;
      close_mask  <= (close ? '0 : close_mask) | step_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Credits returned at once
  // --------------------------------------------------------------------------
  // The top charges a step only when its slot is in the close mask (after
  // the close that the step may carry). A charged step keeps its credit only
  // when it writes the record of an open slot; an open slot is always in the
  // mask. At a close every slot of the mask that is not open gives its
  // credit back.
  logic       step_charged;
  logic       step_return;
  logic [3:0] close_return;

  assign step_charged = step && (close ? 1'b0 : close_mask[span_slot]);
  assign step_return  = step_charged && !(write_a && selected_open);

  always_comb begin
    close_return = 4'd0;
    for (int i = 0; i < SLOTS; i++) begin
      close_return = close_return + 4'(close && close_mask[i] && !slot_open[i]);
    end
  end

  assign credit_return = close_return + 4'(step_return);

endmodule
