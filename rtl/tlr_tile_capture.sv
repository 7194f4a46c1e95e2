// ============================================================================
// tlr_tile_capture.sv : own band range and first-band edge x
// ============================================================================

module tlr_tile_capture
  import tlr_pkg::*;
(
  input  dn_t                          dn,

  // Primitive FIFO entry
  output logic                         write,
  output logic                         entry_close,
  output logic                         entry_band,
  output logic [2:0]                   entry_slot,
  output logic [2:0]                   entry_last_step,
  output logic [DRAW_W-1:0]            entry_draw,
  output logic [SEQ_W-1:0]             entry_seq,
  output logic [COL_W-1:0]             entry_col_first,
  output logic [COL_W-1:0]             entry_col_last,
  output vertex_t [3:0]                entry_vtx,
  output logic [3:0]                   entry_flat,
  output logic [3:0]                   entry_swap,
  output logic [2:0][SLOPE_W-6:0]      entry_slope,
  output logic [2:0][X_W-1:5]          entry_x_first
);

  // --------------------------------------------------------------------------
  // Own bands
  // --------------------------------------------------------------------------
  logic [3:0]        skip;
  logic [BAND_W:0]   first_band;
  logic [2:0]        last_slot;
  logic              has_band;

  assign skip       = dn.tile - dn.band_first[3:0];
  assign first_band = {1'b0, dn.band_first} + {4'b0, skip};
  assign has_band   = first_band <= {1'b0, dn.band_last};

  // Slot of the last own band up to band_last
  assign last_slot  = dn.band_last[6:4] - {2'b0, dn.band_last[3:0] < dn.tile};

  assign write           = dn.valid && ((dn.prim && has_band) || dn.close);
  assign entry_close     = dn.close;
  assign entry_band      = dn.prim && has_band;
  assign entry_slot      = first_band[6:4];
  assign entry_last_step = entry_band ? last_slot - first_band[6:4] : 3'd0;

  // --------------------------------------------------------------------------
  // Edge x at the top of the first band
  // --------------------------------------------------------------------------
  // Slope bits 31:27 and x bits 4:0 never reach a column: the tile only adds
  // slope << 5 and its multiples modulo 2^32, and columns read x[31:11].
  // Both are dropped here, so x is carried as x[31:5] and slope as slope[26:0].
  // Edge 3's slope is zero for every kind of primitive, so only edges 0 to 2
  // are stepped; the stepper takes edge 3's x from its vertices.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      entry_slope[e]   = dn.slope[e][SLOPE_W-6:0];
      entry_x_first[e] = dn.x_b0[e][X_W-1:5]
                       + ({(X_W-5){skip[0]}} & entry_slope[e])
                       + ({(X_W-5){skip[1]}} & (entry_slope[e] << 1))
                       + ({(X_W-5){skip[2]}} & (entry_slope[e] << 2))
                       + ({(X_W-5){skip[3]}} & (entry_slope[e] << 3));
    end
  end

  // --------------------------------------------------------------------------
  // Fields carried as they are
  // --------------------------------------------------------------------------
  assign entry_draw      = dn.draw;
  assign entry_seq       = dn.seq;
  assign entry_col_first = dn.col_first;
  assign entry_col_last  = dn.col_last;
  assign entry_vtx       = dn.vtx;
  assign entry_flat      = dn.flat;
  assign entry_swap      = dn.swap;

endmodule
