// ============================================================================
// tlr_admit.sv : FIFO mirrors, record credits and admission
// ============================================================================

module tlr_admit
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_block,
  input  logic                         scan_en,

  // Setup register
  input  logic                         s_valid,
  input  logic                         s_close,
  input  logic [TILES-1:0]             s_close_copy,
  input  logic [TILES-1:0][3:0]        s_count,
  input  logic [TILES-1:0]             s_entry,
  input  logic [TILES-1:0][SLOTS-1:0]  s_band_mask,

  // Return path
  input  logic [TILES-1:0][2:0]        credit_return,

  output logic                         admit,
  output logic                         advance,
  output logic                         home
);

  // Credits carry a sign bit and one spare bit for the range checks
  localparam int CREDIT_W = $clog2(RQ_DEPTH + 1) + 2;
  localparam int ENTRY_W  = $clog2(PFIFO_DEPTH + 1);
  localparam int CYCLE_W  = $clog2(SLOTS * PFIFO_DEPTH + 1);
  localparam int MASK_W   = $clog2(SLOTS + 1);

  typedef logic signed [CREDIT_W-1:0] credit_t;

  function automatic logic [MASK_W-1:0] popcount (input logic [SLOTS-1:0] bits);
    logic [MASK_W-1:0] total;

    total = '0;

    for (int j = 0; j < SLOTS; j++) begin
      total = total + MASK_W'(bits[j]);
    end

    return total;
  endfunction

  // --------------------------------------------------------------------------
  // State per tile
  // --------------------------------------------------------------------------
  // credit      record credits held by the top
  // spare       credit less the close mask's size, what a close may use
  // mask        slots stepped since the tile's last close
  // cycles, entries, free   FIFO mirror W, N and min(N, W) < PFIFO_DEPTH
  credit_t                     credit      [TILES];
  credit_t                     spare       [TILES];
  logic [SLOTS-1:0]            mask        [TILES];
  logic [MASK_W-1:0]           mask_size   [TILES];
  logic [CYCLE_W-1:0]          cycles      [TILES];
  logic [ENTRY_W-1:0]          entries     [TILES];
  logic                        free        [TILES];

  // --------------------------------------------------------------------------
  // Admission decision
  // --------------------------------------------------------------------------
  // A step is charged a credit only when its slot is in the tile's close
  // mask (stepped since the last close). A step into a slot outside the mask
  // meets a free slot, which writes no entry, or a closed one, whose record
  // the close has already paid for, so it never writes an entry of its own.
  // The steps of a closing item all come after the close, so such an item
  // needs only its close mask's credits: spare, which is credit less the
  // mask's size, must not be negative. Other items need a credit for each
  // step into the mask; with at most one step a tile (primitives up to 16
  // bands) that is the step count whenever the band mask meets the mask,
  // and for taller primitives the step count is an upper bound.
  //
  // Every operand is a register, so the path is a compare and a 16-way AND.
  // Each tile reads its own copy of the close bit, which else fans out to the
  // whole next-state logic ahead of the decision.
  logic [TILES-1:0] fits;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic spare_ok;
      logic credit_ok;

      spare_ok  = spare[t] >= credit_t'(0);
      credit_ok = ((s_band_mask[t] & mask[t]) == '0) || (credit[t] >= credit_t'(s_count[t]));
      fits[t]   = !s_entry[t] || (free[t] && (s_close_copy[t] ? spare_ok : credit_ok));
    end
  end

  assign admit   = s_valid && (&fits);
  assign advance = !s_valid || (&fits);

  // --------------------------------------------------------------------------
  // Next state, both outcomes formed ahead of the decision
  // --------------------------------------------------------------------------
  credit_t                     credit_next    [TILES];
  credit_t                     spare_next     [TILES];
  logic [SLOTS-1:0]            mask_next      [TILES];
  logic [MASK_W-1:0]           mask_size_next [TILES];
  logic [CYCLE_W-1:0]          cycles_next    [TILES];
  logic [ENTRY_W-1:0]          entries_next   [TILES];
  logic                        free_next      [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      credit_t             credit_kept;
      credit_t             need;
      logic [SLOTS-1:0]    mask_taken;
      logic [MASK_W-1:0]   mask_size_taken;
      logic [CYCLE_W-1:0]  cycles_left;
      logic [ENTRY_W-1:0]  entries_left;
      logic [CYCLE_W-1:0]  cost;
      logic [CYCLE_W-1:0]  cycles_taken;
      logic [ENTRY_W-1:0]  entries_taken;

      // Credits: a close pays one for each slot in its mask and nothing for
      // its steps; any other item pays one for each step into the mask
      credit_kept     = credit[t] + credit_t'(credit_return[t]);
      need            = s_close ? credit_t'(mask_size[t]) : credit_t'(popcount(s_band_mask[t] & mask[t]));
      mask_taken      = (s_close ? '0 : mask[t]) | s_band_mask[t];
      mask_size_taken = popcount(mask_taken);

      // Mirror: W falls one a cycle, N clears when W reaches zero. N saturates
      // at PFIFO_DEPTH: with W below the depth it can grow without bound, and
      // only its comparison with the depth is read.
      cycles_left   = cycles[t] - CYCLE_W'(cycles[t] != '0);
      entries_left  = (cycles_left == '0) ? '0 : entries[t];
      cost          = (s_count[t] == 4'd0) ? CYCLE_W'(1) : CYCLE_W'(s_count[t]);
      cycles_taken  = cycles_left + cost;
      entries_taken = entries_left + ENTRY_W'(32'(entries_left) < PFIFO_DEPTH);

      if (admit) begin
        credit_next[t]    = credit_kept - need;
        spare_next[t]     = credit_kept - need - credit_t'(mask_size_taken);
        mask_next[t]      = mask_taken;
        mask_size_next[t] = mask_size_taken;
      end else begin
        credit_next[t]    = credit_kept;
        spare_next[t]     = spare[t] + credit_t'(credit_return[t]);
        mask_next[t]      = mask[t];
        mask_size_next[t] = mask_size[t];
      end

      if (admit && s_entry[t]) begin
        cycles_next[t]  = cycles_taken;
        entries_next[t] = entries_taken;
        free_next[t]    = (32'(entries_taken) < PFIFO_DEPTH) || (32'(cycles_taken) < PFIFO_DEPTH);
      end else begin
        cycles_next[t]  = cycles_left;
        entries_next[t] = entries_left;
        free_next[t]    = (32'(entries_left) < PFIFO_DEPTH) || (32'(cycles_left) < PFIFO_DEPTH);
      end
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------
  // Each tile's state is clocked only when it can change. The credits and
  // the mask change on a return or on an item that the tile takes; with
  // neither, the next state equals the state, because a tile without an
  // entry has a zero count and band mask, and spare is always credit less
  // the mask's size. The mirror changes while W is above zero or when the
  // tile takes an item; at W of zero, N is zero and the tile is free. Reset
  // opens both gates, so the synchronous reset is always clocked in.
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    logic credit_clk;
    logic mirror_clk;
    logic taken;

    assign taken = s_valid && s_entry[t];

    tlr_clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (rst || taken || (credit_return[t] != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (credit_clk)
    );

    tlr_clock_gate u_mirror_gate (
      .clk         (clk),
      .enable      (rst || taken || (cycles[t] != '0)),
      .test_enable (scan_en),
      .gated_clk   (mirror_clk)
    );

    // Each tile's state is a register of its own, not an element of an
    // array written under two clocks, which synthesis would take for a
    // memory.
    credit_t             credit_q;
    credit_t             spare_q;
    logic [SLOTS-1:0]    mask_q;
    logic [MASK_W-1:0]   mask_size_q;
    logic [CYCLE_W-1:0]  cycles_q;
    logic [ENTRY_W-1:0]  entries_q;
    logic                free_q;

    always_ff @(posedge credit_clk) begin
      if (rst) begin
        credit_q    <= credit_t'(RQ_DEPTH);
        spare_q     <= credit_t'(RQ_DEPTH);
        mask_q      <= '0;
        mask_size_q <= '0;
      end else begin
        credit_q    <= credit_next[t];
        spare_q     <= spare_next[t];
        mask_q      <= mask_next[t];
        mask_size_q <= mask_size_next[t];
      end
    end

    always_ff @(posedge mirror_clk) begin
      if (rst) begin
        cycles_q  <= '0;
        entries_q <= '0;
        free_q    <= 1'b1;
      end else begin
        cycles_q  <= cycles_next[t];
        entries_q <= entries_next[t];
        free_q    <= free_next[t];
      end
    end

    assign credit[t]    = credit_q;
    assign spare[t]     = spare_q;
    assign mask[t]      = mask_q;
    assign mask_size[t] = mask_size_q;
    assign cycles[t]    = cycles_q;
    assign entries[t]   = entries_q;
    assign free[t]      = free_q;
  end

  // --------------------------------------------------------------------------
  // Credits home and mirrors empty
  // --------------------------------------------------------------------------
  logic [TILES-1:0] tile_home;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_home[t] = (credit[t] == credit_t'(RQ_DEPTH)) && (cycles[t] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      home <= 1'b1;
    end else begin
      home <= &tile_home;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Checked only once port_block has fallen: it rises with rst_n itself, so
  // the random state before the first reset is never judged.
  always_ff @(posedge clk) begin
    if (!port_block) begin
      for (int t = 0; t < TILES; t++) begin
        assert (credit_next[t] >= 0);
        assert (credit_next[t] <= credit_t'(RQ_DEPTH));
        assert (32'(entries_next[t]) <= PFIFO_DEPTH);
        assert (32'(cycles_next[t]) <= SLOTS * PFIFO_DEPTH);
      end
    end
  end

endmodule
