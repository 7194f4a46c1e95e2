// ============================================================================
// tlr_pkg.sv : Jamesonite-TLR parameters, bus and record formats
// ============================================================================

package tlr_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int PFIFO_DEPTH = 6;      // primitive FIFO entries per tile (2 to 6)
  localparam int RQ_DEPTH    = 32;     // record queue entries per tile, credits per tile
  localparam int LAND_DEPTH  = 16;     // landing FIFO entries per column at the top
  localparam int LAND_HOLD   = 4;      // landing entries at which a column's hold is raised
  localparam int SQ_DEPTH    = 512;    // strip queue entries, four SRAM banks of 128
  localparam int SQ_HOLD     = 160;    // free strip queue entries at or below which every column holds
  localparam int STRETCH     = 16;     // least reset length in clk cycles

  localparam int COLUMNS     = 4;
  localparam int ROWS        = 4;
  localparam int TILES       = COLUMNS * ROWS;
  localparam int SLOTS       = 8;      // pending records per tile, one per owned band
  localparam int BANDS       = 128;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  localparam int SEQ_W       = 20;     // sequence number
  localparam int COUNT_W     = 12;     // primitives per record
  localparam int COUNT_MAX   = 4095;
  localparam int DRAW_W      = 8;
  localparam int BAND_W      = 7;
  localparam int COL_W       = 7;
  localparam int VTX_W       = 18;     // signed 14.4 after expansion
  localparam int SLOPE_W     = 32;     // signed 13.18
  localparam int X_W         = 32;     // signed 13.18, modulo 2^32
  localparam int FLAT_DY     = 8;      // edges under half a pixel high use their endpoints
  localparam int ROUND_E     = 2048;   // outward rounding margin, 2^-7 pixel in 2^-18 units

  // Input primitive kinds
  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] KIND_LINE     = 2'd1;
  localparam logic [1:0] KIND_POINT    = 2'd2;
  localparam logic [1:0] KIND_DRAW_END = 2'd3;

  // --------------------------------------------------------------------------
  // Input primitive, 256 bits (prim_data)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [53:0]        reserved;
    logic [2:0][31:0]   slope;        // slope[2] edge v2-v0, [1] v1-v2, [0] v0-v1
    logic [15:0]        y2;
    logic [15:0]        x2;
    logic [15:0]        y1;
    logic [15:0]        x1;
    logic [15:0]        y0;
    logic [15:0]        x0;
    logic [DRAW_W-1:0]  draw;
    logic [1:0]         kind;
  } prim_t;

  // --------------------------------------------------------------------------
  // Strip record, 64 bits
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic               valid;
    logic [BAND_W-1:0]  band;
    logic [COL_W-1:0]   col_first;
    logic [COL_W-1:0]   col_last;
    logic [DRAW_W-1:0]  draw;
    logic [SEQ_W-1:0]   seq_first;
    logic [COUNT_W-1:0] count;
    logic               full;         // flushed at COUNT_MAX primitives
    logic               closed;       // flushed by a close
  } record_t;

  // --------------------------------------------------------------------------
  // Quad vertex, signed 14.4
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic signed [VTX_W-1:0] x;
    logic signed [VTX_W-1:0] y;
  } vertex_t;

  // --------------------------------------------------------------------------
  // Down bus, one beat per cycle per column
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                     valid;
    logic                     hold;        // column return hold, valid or not
    logic [3:0]               tile;        // id of the receiving tile
    logic                     close;       // close pending records before this item
    logic                     prim;        // 1: primitive, 0: close only
    logic [DRAW_W-1:0]        draw;
    logic [SEQ_W-1:0]         seq;
    logic [BAND_W-1:0]        band_first;
    logic [BAND_W-1:0]        band_last;
    logic [COL_W-1:0]         col_first;
    logic [COL_W-1:0]         col_last;
    vertex_t [3:0]            vtx;
    logic [3:0]               flat;        // edge less than FLAT_DY high
    logic [3:0]               swap;        // edge's upper endpoint is vertex e+1
    logic [2:0][SLOPE_W-1:0]  slope;       // edges 0 to 2; edge 3's slope is always zero
    logic [2:0][X_W-1:0]      x_b0;        // x at the top of band_first, upper endpoint based
  } dn_t;

  // --------------------------------------------------------------------------
  // Return bus, one beat per cycle per column
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [ROWS-1:0][1:0]     credit;      // credits returned by each row's tile
    record_t [1:0]            slot;        // two record slots
  } rt_t;

  localparam int DW = $bits(dn_t);
  localparam int RW = $bits(rt_t);

endpackage
