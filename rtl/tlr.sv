// ============================================================================
// tlr.sv : Jamesonite-TLR primitive tiler, top level
// ============================================================================

module tlr
  import tlr_pkg::*;
(
  input  logic          clk,
  input  logic          aclk,
  input  logic          rst_n,

  // Primitive input
  input  logic          prim_valid,
  output logic          prim_ready,
  input  logic [255:0]  prim_data,

  // Strip output
  output logic          strip_valid,
  input  logic          strip_ready,
  output logic [127:0]  strip_data,

  // AXI4-Lite slave
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // Scan
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst;
  logic rst_n_tiles;
  logic port_block;
  logic axi_block;

  tlr_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst         (rst),
    .rst_n_tiles (rst_n_tiles),
    .port_block  (port_block),
    .axi_block   (axi_block)
  );

  // ==========================================================================
  // Registers and configuration sets
  // ==========================================================================
  logic                     epoch;
  logic                     seq_load;
  logic [SEQ_W-1:0]         seq_load_value;
  logic [1:0][11:0]         line_width;
  logic [1:0][11:0]         width_m1;
  logic [1:0][11:0]         height_m1;
  logic [1:0][11:0]         scissor_x0;
  logic [1:0][11:0]         scissor_x1;
  logic [1:0][11:0]         scissor_y0;
  logic [1:0][11:0]         scissor_y1;
  logic [1:0]               in_epoch_held;
  logic [1:0]               expand_epoch_held;
  logic                     idle;
  logic [31:0]              prim_count;
  logic [31:0]              drop_count;
  logic [31:0]              record_count;
  logic [31:0]              stall_count;

  tlr_axi u_axi (
    .aclk              (aclk),
    .rst               (rst),
    .axi_block         (axi_block),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .in_epoch_held     (in_epoch_held),
    .expand_epoch_held (expand_epoch_held),
    .idle              (idle),
    .prim_count        (prim_count),
    .drop_count        (drop_count),
    .record_count      (record_count),
    .stall_count       (stall_count),
    .epoch             (epoch),
    .seq_load          (seq_load),
    .seq_load_value    (seq_load_value),
    .line_width        (line_width),
    .width_m1          (width_m1),
    .height_m1         (height_m1),
    .scissor_x0        (scissor_x0),
    .scissor_x1        (scissor_x1),
    .scissor_y0        (scissor_y0),
    .scissor_y1        (scissor_y1)
  );

  // ==========================================================================
  // Input
  // ==========================================================================
  logic                     advance;
  logic                     head_valid;
  logic [1:0]               head_kind;
  logic [DRAW_W-1:0]        head_draw;
  logic [2:0][15:0]         head_x;
  logic [2:0][15:0]         head_y;
  logic [2:0][SLOPE_W-1:0]  head_slope;
  logic [SEQ_W-1:0]         head_seq;
  logic                     head_epoch;
  logic                     head_seq_loaded;
  logic                     in_empty;

  tlr_in u_in (
    .clk             (clk),
    .rst             (rst),
    .port_block      (port_block),
    .scan_en         (scan_en),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_data       (prim_data),
    .epoch           (epoch),
    .seq_load        (seq_load),
    .seq_load_value  (seq_load_value),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_draw       (head_draw),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_slope      (head_slope),
    .head_seq        (head_seq),
    .head_epoch      (head_epoch),
    .head_seq_loaded (head_seq_loaded),
    .epoch_held      (in_epoch_held),
    .empty           (in_empty),
    .prim_count      (prim_count),
    .stall_count     (stall_count)
  );

  // ==========================================================================
  // Expansion
  // ==========================================================================
  logic                     x_valid;
  logic                     x_close;
  logic                     x_prim;
  logic [DRAW_W-1:0]        x_draw;
  logic [SEQ_W-1:0]         x_seq;
  logic                     x_epoch;
  vertex_t [3:0]            x_vtx;
  logic [2:0][SLOPE_W-1:0]  x_slope;

  tlr_expand u_expand (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (head_valid),
    .in_kind       (head_kind),
    .in_draw       (head_draw),
    .in_x          (head_x),
    .in_y          (head_y),
    .in_slope      (head_slope),
    .in_seq        (head_seq),
    .in_epoch      (head_epoch),
    .in_seq_loaded (head_seq_loaded),
    .line_width    (line_width),
    .x_valid       (x_valid),
    .x_close       (x_close),
    .x_prim        (x_prim),
    .x_draw        (x_draw),
    .x_seq         (x_seq),
    .x_epoch       (x_epoch),
    .x_vtx         (x_vtx),
    .x_slope       (x_slope),
    .epoch_held    (expand_epoch_held)
  );

  // ==========================================================================
  // Bound
  // ==========================================================================
  logic                     b_valid;
  logic                     b_close;
  logic                     b_prim;
  logic [DRAW_W-1:0]        b_draw;
  logic [SEQ_W-1:0]         b_seq;
  logic [BAND_W-1:0]        b_band_first;
  logic [BAND_W-1:0]        b_band_last;
  logic [COL_W-1:0]         b_col_first;
  logic [COL_W-1:0]         b_col_last;
  vertex_t [3:0]            b_vtx;
  logic [2:0][SLOPE_W-1:0]  b_slope;
  logic [3:0]               b_flat;
  logic [3:0]               b_swap;
  logic [2:0][VTX_W:0]      b_rise_base;

  tlr_bound u_bound (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .x_valid      (x_valid),
    .x_close      (x_close),
    .x_prim       (x_prim),
    .x_draw       (x_draw),
    .x_seq        (x_seq),
    .x_epoch      (x_epoch),
    .x_vtx        (x_vtx),
    .x_slope      (x_slope),
    .width_m1     (width_m1),
    .height_m1    (height_m1),
    .scissor_x0   (scissor_x0),
    .scissor_x1   (scissor_x1),
    .scissor_y0   (scissor_y0),
    .scissor_y1   (scissor_y1),
    .b_valid      (b_valid),
    .b_close      (b_close),
    .b_prim       (b_prim),
    .b_draw       (b_draw),
    .b_seq        (b_seq),
    .b_band_first (b_band_first),
    .b_band_last  (b_band_last),
    .b_col_first  (b_col_first),
    .b_col_last   (b_col_last),
    .b_vtx        (b_vtx),
    .b_slope      (b_slope),
    .b_flat       (b_flat),
    .b_swap       (b_swap),
    .b_rise_base  (b_rise_base),
    .drop_count   (drop_count)
  );

  // ==========================================================================
  // Setup
  // ==========================================================================
  logic                          s_valid;
  logic                          s_close;
  logic [TILES-1:0]              s_close_copy;
  logic                          s_prim;
  logic [DRAW_W-1:0]             s_draw;
  logic [SEQ_W-1:0]              s_seq;
  logic [BAND_W-1:0]             s_band_first;
  logic [BAND_W-1:0]             s_band_last;
  logic [COL_W-1:0]              s_col_first;
  logic [COL_W-1:0]              s_col_last;
  vertex_t [3:0]                 s_vtx;
  logic [2:0][SLOPE_W-1:0]       s_slope;
  logic [3:0]                    s_flat;
  logic [3:0]                    s_swap;
  logic [TILES-1:0][3:0]         s_count;
  logic [TILES-1:0]              s_entry;
  logic [TILES-1:0][SLOTS-1:0]   s_band_mask;
  logic [2:0][X_W-1:0]           x_b0;

  tlr_setup u_setup (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .b_valid      (b_valid),
    .b_close      (b_close),
    .b_prim       (b_prim),
    .b_draw       (b_draw),
    .b_seq        (b_seq),
    .b_band_first (b_band_first),
    .b_band_last  (b_band_last),
    .b_col_first  (b_col_first),
    .b_col_last   (b_col_last),
    .b_vtx        (b_vtx),
    .b_slope      (b_slope),
    .b_flat       (b_flat),
    .b_swap       (b_swap),
    .b_rise_base  (b_rise_base),
    .s_valid      (s_valid),
    .s_close      (s_close),
    .s_close_copy (s_close_copy),
    .s_prim       (s_prim),
    .s_draw       (s_draw),
    .s_seq        (s_seq),
    .s_band_first (s_band_first),
    .s_band_last  (s_band_last),
    .s_col_first  (s_col_first),
    .s_col_last   (s_col_last),
    .s_vtx        (s_vtx),
    .s_slope      (s_slope),
    .s_flat       (s_flat),
    .s_swap       (s_swap),
    .s_count      (s_count),
    .s_entry      (s_entry),
    .s_band_mask  (s_band_mask),
    .x_b0         (x_b0)
  );

  // ==========================================================================
  // Admission
  // ==========================================================================
  logic                     admit;
  logic                     home;
  logic [TILES-1:0][2:0]    credit_return;

  tlr_admit u_admit (
    .clk           (clk),
    .rst           (rst),
    .port_block    (port_block),
    .scan_en       (scan_en),
    .s_valid       (s_valid),
    .s_close       (s_close),
    .s_close_copy  (s_close_copy),
    .s_count       (s_count),
    .s_entry       (s_entry),
    .s_band_mask   (s_band_mask),
    .credit_return (credit_return),
    .admit         (admit),
    .advance       (advance),
    .home          (home)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  logic [COLUMNS-1:0]       hold;
  dn_t [COLUMNS-1:0]        dispatch;
  logic                     dispatch_empty;

  tlr_disp u_disp (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s_valid      (s_valid),
    .admit        (admit),
    .hold         (hold),
    .s_entry      (s_entry),
    .s_close      (s_close),
    .s_prim       (s_prim),
    .s_draw       (s_draw),
    .s_seq        (s_seq),
    .s_band_first (s_band_first),
    .s_band_last  (s_band_last),
    .s_col_first  (s_col_first),
    .s_col_last   (s_col_last),
    .s_vtx        (s_vtx),
    .s_slope      (s_slope),
    .s_flat       (s_flat),
    .s_swap       (s_swap),
    .x_b0         (x_b0),
    .dispatch     (dispatch),
    .empty        (dispatch_empty)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  // Index [C][R] names the outputs of tile u_tile_cC_rR. Scan enable passes
  // through each tile without a register, so it has one vector a row, and a
  // simulator sees no loop through a shared array.
  logic [DW-1:0]       tile_dn      [COLUMNS][ROWS];
  logic [RW-1:0]       tile_rt      [COLUMNS][ROWS];
  logic                tile_rst_n   [COLUMNS][ROWS];
  logic [3:0]          tile_scan    [COLUMNS][ROWS];
  logic [COLUMNS-1:0]  scan_en_r0;
  logic [COLUMNS-1:0]  scan_en_r1;
  logic [COLUMNS-1:0]  scan_en_r2;
  logic [COLUMNS-1:0]  scan_en_r3;

  // Column 0
  tlr_tile u_tile_c0_r0 (
    .clk       (clk),
    .rst_n     (rst_n_tiles),
    .rst_n_o   (tile_rst_n[0][0]),
    .scan_en   (scan_en),
    .scan_en_o (scan_en_r0[0]),
    .dn_in     (dispatch[0]),
    .dn_out    (tile_dn[0][0]),
    .rt_in     (tile_rt[0][1]),
    .rt_out    (tile_rt[0][0]),
    .scan_in   (tile_scan[0][1]),
    .scan_out  (tile_scan[0][0])
  );

  tlr_tile u_tile_c0_r1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0][0]),
    .rst_n_o   (tile_rst_n[0][1]),
    .scan_en   (scan_en_r0[0]),
    .scan_en_o (scan_en_r1[0]),
    .dn_in     (tile_dn[0][0]),
    .dn_out    (tile_dn[0][1]),
    .rt_in     (tile_rt[0][2]),
    .rt_out    (tile_rt[0][1]),
    .scan_in   (tile_scan[0][2]),
    .scan_out  (tile_scan[0][1])
  );

  tlr_tile u_tile_c0_r2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0][1]),
    .rst_n_o   (tile_rst_n[0][2]),
    .scan_en   (scan_en_r1[0]),
    .scan_en_o (scan_en_r2[0]),
    .dn_in     (tile_dn[0][1]),
    .dn_out    (tile_dn[0][2]),
    .rt_in     (tile_rt[0][3]),
    .rt_out    (tile_rt[0][2]),
    .scan_in   (tile_scan[0][3]),
    .scan_out  (tile_scan[0][2])
  );

  tlr_tile u_tile_c0_r3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0][2]),
    .rst_n_o   (tile_rst_n[0][3]),
    .scan_en   (scan_en_r2[0]),
    .scan_en_o (scan_en_r3[0]),
    .dn_in     (tile_dn[0][2]),
    .dn_out    (tile_dn[0][3]),
    .rt_in     ('0),
    .rt_out    (tile_rt[0][3]),
    .scan_in   (scan_in[3:0]),
    .scan_out  (tile_scan[0][3])
  );

  // Column 1
  tlr_tile u_tile_c1_r0 (
    .clk       (clk),
    .rst_n     (rst_n_tiles),
    .rst_n_o   (tile_rst_n[1][0]),
    .scan_en   (scan_en),
    .scan_en_o (scan_en_r0[1]),
    .dn_in     (dispatch[1]),
    .dn_out    (tile_dn[1][0]),
    .rt_in     (tile_rt[1][1]),
    .rt_out    (tile_rt[1][0]),
    .scan_in   (tile_scan[1][1]),
    .scan_out  (tile_scan[1][0])
  );

  tlr_tile u_tile_c1_r1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1][0]),
    .rst_n_o   (tile_rst_n[1][1]),
    .scan_en   (scan_en_r0[1]),
    .scan_en_o (scan_en_r1[1]),
    .dn_in     (tile_dn[1][0]),
    .dn_out    (tile_dn[1][1]),
    .rt_in     (tile_rt[1][2]),
    .rt_out    (tile_rt[1][1]),
    .scan_in   (tile_scan[1][2]),
    .scan_out  (tile_scan[1][1])
  );

  tlr_tile u_tile_c1_r2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1][1]),
    .rst_n_o   (tile_rst_n[1][2]),
    .scan_en   (scan_en_r1[1]),
    .scan_en_o (scan_en_r2[1]),
    .dn_in     (tile_dn[1][1]),
    .dn_out    (tile_dn[1][2]),
    .rt_in     (tile_rt[1][3]),
    .rt_out    (tile_rt[1][2]),
    .scan_in   (tile_scan[1][3]),
    .scan_out  (tile_scan[1][2])
  );

  tlr_tile u_tile_c1_r3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1][2]),
    .rst_n_o   (tile_rst_n[1][3]),
    .scan_en   (scan_en_r2[1]),
    .scan_en_o (scan_en_r3[1]),
    .dn_in     (tile_dn[1][2]),
    .dn_out    (tile_dn[1][3]),
    .rt_in     ('0),
    .rt_out    (tile_rt[1][3]),
    .scan_in   (scan_in[7:4]),
    .scan_out  (tile_scan[1][3])
  );

  // Column 2
  tlr_tile u_tile_c2_r0 (
    .clk       (clk),
    .rst_n     (rst_n_tiles),
    .rst_n_o   (tile_rst_n[2][0]),
    .scan_en   (scan_en),
    .scan_en_o (scan_en_r0[2]),
    .dn_in     (dispatch[2]),
    .dn_out    (tile_dn[2][0]),
    .rt_in     (tile_rt[2][1]),
    .rt_out    (tile_rt[2][0]),
    .scan_in   (tile_scan[2][1]),
    .scan_out  (tile_scan[2][0])
  );

  tlr_tile u_tile_c2_r1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2][0]),
    .rst_n_o   (tile_rst_n[2][1]),
    .scan_en   (scan_en_r0[2]),
    .scan_en_o (scan_en_r1[2]),
    .dn_in     (tile_dn[2][0]),
    .dn_out    (tile_dn[2][1]),
    .rt_in     (tile_rt[2][2]),
    .rt_out    (tile_rt[2][1]),
    .scan_in   (tile_scan[2][2]),
    .scan_out  (tile_scan[2][1])
  );

  tlr_tile u_tile_c2_r2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2][1]),
    .rst_n_o   (tile_rst_n[2][2]),
    .scan_en   (scan_en_r1[2]),
    .scan_en_o (scan_en_r2[2]),
    .dn_in     (tile_dn[2][1]),
    .dn_out    (tile_dn[2][2]),
    .rt_in     (tile_rt[2][3]),
    .rt_out    (tile_rt[2][2]),
    .scan_in   (tile_scan[2][3]),
    .scan_out  (tile_scan[2][2])
  );

  tlr_tile u_tile_c2_r3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2][2]),
    .rst_n_o   (tile_rst_n[2][3]),
    .scan_en   (scan_en_r2[2]),
    .scan_en_o (scan_en_r3[2]),
    .dn_in     (tile_dn[2][2]),
    .dn_out    (tile_dn[2][3]),
    .rt_in     ('0),
    .rt_out    (tile_rt[2][3]),
    .scan_in   (scan_in[11:8]),
    .scan_out  (tile_scan[2][3])
  );

  // Column 3
  tlr_tile u_tile_c3_r0 (
    .clk       (clk),
    .rst_n     (rst_n_tiles),
    .rst_n_o   (tile_rst_n[3][0]),
    .scan_en   (scan_en),
    .scan_en_o (scan_en_r0[3]),
    .dn_in     (dispatch[3]),
    .dn_out    (tile_dn[3][0]),
    .rt_in     (tile_rt[3][1]),
    .rt_out    (tile_rt[3][0]),
    .scan_in   (tile_scan[3][1]),
    .scan_out  (tile_scan[3][0])
  );

  tlr_tile u_tile_c3_r1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3][0]),
    .rst_n_o   (tile_rst_n[3][1]),
    .scan_en   (scan_en_r0[3]),
    .scan_en_o (scan_en_r1[3]),
    .dn_in     (tile_dn[3][0]),
    .dn_out    (tile_dn[3][1]),
    .rt_in     (tile_rt[3][2]),
    .rt_out    (tile_rt[3][1]),
    .scan_in   (tile_scan[3][2]),
    .scan_out  (tile_scan[3][1])
  );

  tlr_tile u_tile_c3_r2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3][1]),
    .rst_n_o   (tile_rst_n[3][2]),
    .scan_en   (scan_en_r1[3]),
    .scan_en_o (scan_en_r2[3]),
    .dn_in     (tile_dn[3][1]),
    .dn_out    (tile_dn[3][2]),
    .rt_in     (tile_rt[3][3]),
    .rt_out    (tile_rt[3][2]),
    .scan_in   (tile_scan[3][3]),
    .scan_out  (tile_scan[3][2])
  );

  tlr_tile u_tile_c3_r3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3][2]),
    .rst_n_o   (tile_rst_n[3][3]),
    .scan_en   (scan_en_r2[3]),
    .scan_en_o (scan_en_r3[3]),
    .dn_in     (tile_dn[3][2]),
    .dn_out    (tile_dn[3][3]),
    .rt_in     ('0),
    .rt_out    (tile_rt[3][3]),
    .scan_in   (scan_in[15:12]),
    .scan_out  (tile_scan[3][3])
  );

  // Row 0 scan outputs leave the block; the top's own chains are stitched
  // by the flow
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_scan
    assign scan_out[4*c +: 4] = tile_scan[c][0];
  end

  assign scan_out[19:16] = '0;

  // ==========================================================================
  // Return path and strip output
  // ==========================================================================
  logic [COLUMNS-1:0][RW-1:0]  column_rt;
  logic                        collect_idle;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_return
    assign column_rt[c] = tile_rt[c][0];
  end

  tlr_collect u_collect (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_block),
    .scan_en       (scan_en),
    .rt_in         (column_rt),
    .hold          (hold),
    .credit_return (credit_return),
    .idle          (collect_idle),
    .record_count  (record_count),
    .strip_valid   (strip_valid),
    .strip_ready   (strip_ready),
    .strip_data    (strip_data)
  );

  // ==========================================================================
  // Block idle
  // ==========================================================================
  assign idle = home
             && in_empty
             && !x_valid
             && !b_valid
             && !s_valid
             && dispatch_empty
             && collect_idle;

endmodule
