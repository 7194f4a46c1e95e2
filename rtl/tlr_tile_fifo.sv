// ============================================================================
// tlr_tile_fifo.sv : tile primitive FIFO
// ============================================================================

module tlr_tile_fifo
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Write from capture
  input  logic                         write,
  input  logic                         in_close,
  input  logic                         in_band,
  input  logic [2:0]                   in_slot,
  input  logic [2:0]                   in_last_step,
  input  logic [DRAW_W-1:0]            in_draw,
  input  logic [SEQ_W-1:0]             in_seq,
  input  logic [COL_W-1:0]             in_col_first,
  input  logic [COL_W-1:0]             in_col_last,
  input  vertex_t [3:0]                in_vtx,
  input  logic [3:0]                   in_flat,
  input  logic [3:0]                   in_swap,
  input  logic [2:0][SLOPE_W-6:0]      in_slope,
  input  logic [2:0][X_W-1:5]          in_x_first,

  // Head to the stepper
  input  logic                         pop,
  output logic                         head_valid,
  output logic                         head_close,
  output logic                         head_band,
  output logic [2:0]                   head_slot,
  output logic [2:0]                   head_last_step,
  output logic [DRAW_W-1:0]            head_draw,
  output logic [SEQ_W-1:0]             head_seq,
  output logic [COL_W-1:0]             head_col_first,
  output logic [COL_W-1:0]             head_col_last,
  output vertex_t [3:0]                head_vtx,
  output logic [3:0]                   head_flat,
  output logic [3:0]                   head_swap,
  output logic [2:0][SLOPE_W-6:0]      head_slope,
  output logic [2:0][X_W-1:5]          head_x_first
);

  typedef logic [$clog2(PFIFO_DEPTH)-1:0]   pointer_t;
  typedef logic [$clog2(PFIFO_DEPTH+1)-1:0] count_t;

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  pointer_t write_ptr;
  pointer_t read_ptr;
  count_t   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == pointer_t'(PFIFO_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end

      if (pop) begin
        read_ptr <= (read_ptr == pointer_t'(PFIFO_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end

      count <= count + count_t'(write) - count_t'(pop);
    end
  end

  assign head_valid = count != '0;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic                    stored_close     [PFIFO_DEPTH];
  logic                    stored_band      [PFIFO_DEPTH];
  logic [2:0]              stored_slot      [PFIFO_DEPTH];
  logic [2:0]              stored_last_step [PFIFO_DEPTH];
  logic [DRAW_W-1:0]       stored_draw      [PFIFO_DEPTH];
  logic [SEQ_W-1:0]        stored_seq       [PFIFO_DEPTH];
  logic [COL_W-1:0]        stored_col_first [PFIFO_DEPTH];
  logic [COL_W-1:0]        stored_col_last  [PFIFO_DEPTH];
  vertex_t [3:0]           stored_vtx       [PFIFO_DEPTH];
  logic [3:0]              stored_flat      [PFIFO_DEPTH];
  logic [3:0]              stored_swap      [PFIFO_DEPTH];
  logic [2:0][SLOPE_W-6:0] stored_slope     [PFIFO_DEPTH];
  logic [2:0][X_W-1:5]     stored_x_first   [PFIFO_DEPTH];

  for (genvar i = 0; i < PFIFO_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic                    close;
    logic                    band;
    logic [2:0]              slot;
    logic [2:0]              last_step;
    logic [DRAW_W-1:0]       draw;
    logic [SEQ_W-1:0]        seq;
    logic [COL_W-1:0]        col_first;
    logic [COL_W-1:0]        col_last;
    vertex_t [3:0]           vtx;
    logic [3:0]              flat;
    logic [3:0]              swap;
    logic [2:0][SLOPE_W-6:0] slope;
    logic [2:0][X_W-1:5]     x_first;

    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_ptr == pointer_t'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      close     <= in_close;
      band      <= in_band;
      slot      <= in_slot;
      last_step <= in_last_step;
      draw      <= in_draw;
      seq       <= in_seq;
      col_first <= in_col_first;
      col_last  <= in_col_last;
      vtx       <= in_vtx;
      flat      <= in_flat;
      swap      <= in_swap;
      slope     <= in_slope;
      x_first   <= in_x_first;
    end

    assign stored_close[i]     = close;
    assign stored_band[i]      = band;
    assign stored_slot[i]      = slot;
    assign stored_last_step[i] = last_step;
    assign stored_draw[i]      = draw;
    assign stored_seq[i]       = seq;
    assign stored_col_first[i] = col_first;
    assign stored_col_last[i]  = col_last;
    assign stored_vtx[i]       = vtx;
    assign stored_flat[i]      = flat;
    assign stored_swap[i]      = swap;
    assign stored_slope[i]     = slope;
    assign stored_x_first[i]   = x_first;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head_close     = stored_close[read_ptr];
  assign head_band      = stored_band[read_ptr];
  assign head_slot      = stored_slot[read_ptr];
  assign head_last_step = stored_last_step[read_ptr];
  assign head_draw      = stored_draw[read_ptr];
  assign head_seq       = stored_seq[read_ptr];
  assign head_col_first = stored_col_first[read_ptr];
  assign head_col_last  = stored_col_last[read_ptr];
  assign head_vtx       = stored_vtx[read_ptr];
  assign head_flat      = stored_flat[read_ptr];
  assign head_swap      = stored_swap[read_ptr];
  assign head_slope     = stored_slope[read_ptr];
  assign head_x_first   = stored_x_first[read_ptr];

endmodule
