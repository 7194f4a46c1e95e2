// ============================================================================
// tlr_disp.sv : dispatch registers, one set per column
// ============================================================================

module tlr_disp
  import tlr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          s_valid,
  input  logic                          admit,
  input  logic [COLUMNS-1:0]            hold,
  input  logic [TILES-1:0]              s_entry,

  // Setup register and second setup stage
  input  logic                          s_close,
  input  logic                          s_prim,
  input  logic [DRAW_W-1:0]             s_draw,
  input  logic [SEQ_W-1:0]              s_seq,
  input  logic [BAND_W-1:0]             s_band_first,
  input  logic [BAND_W-1:0]             s_band_last,
  input  logic [COL_W-1:0]              s_col_first,
  input  logic [COL_W-1:0]              s_col_last,
  input  vertex_t [3:0]                 s_vtx,
  input  logic [2:0][SLOPE_W-1:0]       s_slope,
  input  logic [3:0]                    s_flat,
  input  logic [3:0]                    s_swap,
  input  logic [2:0][X_W-1:0]           x_b0,

  output dn_t [COLUMNS-1:0]             dispatch,
  output logic                          empty
);

  // Fields that decide whether a tile takes the item
  typedef struct packed {
    logic                     close;
    logic                     prim;
    logic [BAND_W-1:0]        band_first;
    logic [BAND_W-1:0]        band_last;
  } control_t;

  // Fields that only a taking tile reads
  typedef struct packed {
    logic [DRAW_W-1:0]        draw;
    logic [SEQ_W-1:0]         seq;
    logic [COL_W-1:0]         col_first;
    logic [COL_W-1:0]         col_last;
    vertex_t [3:0]            vtx;
    logic [3:0]               flat;
    logic [3:0]               swap;
    logic [2:0][SLOPE_W-1:0]  slope;
    logic [2:0][X_W-1:0]      x_b0;
  } payload_t;

  control_t item_control;
  payload_t item;

  assign item_control.close      = s_close;
  assign item_control.prim       = s_prim;
  assign item_control.band_first = s_band_first;
  assign item_control.band_last  = s_band_last;

  assign item.draw      = s_draw;
  assign item.seq       = s_seq;
  assign item.col_first = s_col_first;
  assign item.col_last  = s_col_last;
  assign item.vtx       = s_vtx;
  assign item.flat      = s_flat;
  assign item.swap      = s_swap;
  assign item.slope     = s_slope;
  assign item.x_b0      = x_b0;

  // --------------------------------------------------------------------------
  // Column registers
  // --------------------------------------------------------------------------
  // Every column sees every admitted item, and its tiles take it by the
  // control fields. The other fields are loaded only when a tile of the
  // column has an entry in the item (tile c + 4 * row), and keep an older
  // item's values otherwise, which no tile of the column then reads.
  //
  // The gates open for the item that the setup stage holds, admitted or
  // not, so that their enables come straight from registers and not from
  // the admission decision. While admission stalls, the registers load the
  // same held item again; no tile reads them until valid rises with the
  // admission.
  logic [COLUMNS-1:0] valid;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic      control_clk;
    logic      column_clk;
    logic      column_hold;
    logic      column_entry;
    control_t  control_n;
    payload_t  payload_n;

    assign column_entry = s_entry[c] || s_entry[c + 4] || s_entry[c + 8] || s_entry[c + 12];

    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (s_valid),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    tlr_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (s_valid && column_entry),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[c]    <= 1'b0;
        column_hold <= 1'b0;
      end else begin
        valid[c]    <= admit;
        column_hold <= hold[c];
      end
    end

    // The registers hold the complement. The library's flip-flop has only an
    // inverted output, so the bus then leaves the register without an
    // inverter on each of its bits.
    always_ff @(posedge control_clk) begin
      control_n <= ~item_control;
    end

    always_ff @(posedge column_clk) begin
      payload_n <= ~item;
    end

    control_t  control;
    payload_t  payload;

    assign control = ~control_n;
    assign payload = ~payload_n;

    always_comb begin
      dispatch[c].valid      = valid[c];
      dispatch[c].hold       = column_hold;
      dispatch[c].tile       = 4'(c);
      dispatch[c].close      = control.close;
      dispatch[c].prim       = control.prim;
      dispatch[c].draw       = payload.draw;
      dispatch[c].seq        = payload.seq;
      dispatch[c].band_first = control.band_first;
      dispatch[c].band_last  = control.band_last;
      dispatch[c].col_first  = payload.col_first;
      dispatch[c].col_last   = payload.col_last;
      dispatch[c].vtx        = payload.vtx;
      dispatch[c].flat       = payload.flat;
      dispatch[c].swap       = payload.swap;
      dispatch[c].slope      = payload.slope;
      dispatch[c].x_b0       = payload.x_b0;
    end
  end

  assign empty = !(|valid);

endmodule
