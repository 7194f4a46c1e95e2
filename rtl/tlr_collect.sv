// ============================================================================
// tlr_collect.sv : return path from the tile columns to the strip port
// ============================================================================

module tlr_collect
  import tlr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,
  input  logic                   scan_en,
  input  logic [3:0][RW-1:0]     rt_in,
  output logic [3:0]             hold,
  output logic [15:0][2:0]       credit_return,
  output logic                   idle,
  output logic [31:0]            record_count,
  output logic                   strip_valid,
  input  logic                   strip_ready,
  output logic [127:0]           strip_data
);

  localparam int LAND_COUNT_W = $clog2(LAND_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Column returns
  // --------------------------------------------------------------------------
  logic                                       queue_hold;
  logic [COLUMNS-1:0][1:0]                    land_pop;
  logic [COLUMNS-1:0][ROWS-1:0][2:0]          credit;
  logic [COLUMNS-1:0][LAND_COUNT_W-1:0]       land_count;
  logic [COLUMNS-1:0][1:0][62:0]              land_head;
  logic [COLUMNS-1:0]                         return_empty;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    tlr_return u_return (
      .clk        (clk),
      .rst        (rst),
      .port_rst   (port_rst),
      .scan_en    (scan_en),
      .rt_in      (rt_in[c]),
      .queue_hold (queue_hold),
      .land_pop   (land_pop[c]),
      .hold       (hold[c]),
      .credit     (credit[c]),
      .land_count (land_count[c]),
      .land_head  (land_head[c]),
      .empty      (return_empty[c])
    );

    for (genvar r = 0; r < ROWS; r++) begin : gen_row
      assign credit_return[ROWS*r + c] = credit[c][r];
    end
  end

  // --------------------------------------------------------------------------
  // Strip queue
  // --------------------------------------------------------------------------
  logic [1:0][62:0]    head_data;
  logic [1:0]          head_count;
  logic                head_take;
  logic                queue_empty;
  logic                out_empty;

  tlr_strip_q u_strip_q (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (port_rst),
    .scan_en    (scan_en),
    .land_count (land_count),
    .land_head  (land_head),
    .land_pop   (land_pop),
    .queue_hold (queue_hold),
    .head_data  (head_data),
    .head_count (head_count),
    .head_take  (head_take),
    .empty      (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Strip output
  // --------------------------------------------------------------------------
  tlr_out u_out (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .scan_en      (scan_en),
    .head_data    (head_data),
    .head_count   (head_count),
    .head_take    (head_take),
    .strip_valid  (strip_valid),
    .strip_ready  (strip_ready),
    .strip_data   (strip_data),
    .record_count (record_count),
    .empty        (out_empty)
  );

  assign idle = (&return_empty) && queue_empty && out_empty;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Column C returns only the bands with band mod 4 = C
  // Judged only once the port block has fallen, after the first reset
  always_ff @(posedge clk) begin
    if (!port_rst) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int s = 0; s < 2; s++) begin
          assert (!rt_in[c][64*s + 63] || rt_in[c][64*s + 57 -: 2] == 2'(c));
        end
      end
    end
  end

endmodule
