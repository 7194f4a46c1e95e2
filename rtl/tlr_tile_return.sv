// ============================================================================
// tlr_tile_return.sv : tile feedthrough registers and return slots
// ============================================================================

module tlr_tile_return
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Feedthrough
  input  logic [DW-1:0]                dn_in,
  output logic [DW-1:0]                dn_out,
  output dn_t                          dn,
  input  logic [RW-1:0]                rt_in,
  output logic [RW-1:0]                rt_out,

  // Record queue head
  input  record_t                      head,
  output logic                         head_taken,

  // Credits returned at once
  input  logic [3:0]                   credit_return
);

  // --------------------------------------------------------------------------
  // Down register
  // --------------------------------------------------------------------------
  // Valid, hold and tile id stay on the free clock. The payload loads only
  // with a valid item, so it holds the last item while the bus is idle.
  typedef logic [DW-7:0] down_payload_t;

  dn_t           dn_bus;
  logic          dn_valid;
  logic          dn_hold;
  logic [3:0]    dn_tile;
  down_payload_t dn_payload;
  logic          down_clk;

  assign dn_bus = dn_t'(dn_in);

  always_ff @(posedge clk) begin
    dn_valid <= dn_bus.valid;
    dn_hold  <= dn_bus.hold;
    dn_tile  <= dn_bus.tile;
  end

  tlr_clock_gate u_down_gate (
    .clk         (clk),
    .enable      (dn_bus.valid),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  always_ff @(posedge down_clk) begin
    dn_payload <= dn_in[DW-7:0];
  end

  assign dn = {dn_valid, dn_hold, dn_tile, dn_payload};

  // Next tile up
  dn_t dn_next;

  always_comb begin
    dn_next      = dn;
    dn_next.tile = dn.tile + 4'd4;
  end

  assign dn_out = dn_next;

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------
  // Credits and slot valids stay on the free clock. Each slot's record loads
  // only when that slot arrives valid. The row-3 tiles' return inputs are
  // tied off, so their slot gates never open.
  typedef logic [$bits(record_t)-2:0] slot_payload_t;

  rt_t                  rt_bus;
  rt_t                  rt;
  logic [ROWS-1:0][1:0] rt_credit;
  logic [1:0]           rt_slot_valid;
  slot_payload_t [1:0]  rt_slot_payload;

  assign rt_bus = rt_t'(rt_in);

  always_ff @(posedge clk) begin
    rt_credit        <= rt_bus.credit;
    rt_slot_valid[0] <= rt_bus.slot[0].valid;
    rt_slot_valid[1] <= rt_bus.slot[1].valid;
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic          slot_clk;
    slot_payload_t payload;

    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rt_bus.slot[k].valid),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= rt_bus.slot[k][$bits(record_t)-2:0];
    end

    assign rt_slot_payload[k] = payload;
  end

  always_comb begin
    rt.credit  = rt_credit;
    rt.slot[0] = {rt_slot_valid[0], rt_slot_payload[0]};
    rt.slot[1] = {rt_slot_valid[1], rt_slot_payload[1]};
  end

  // --------------------------------------------------------------------------
  // Credit counter
  // --------------------------------------------------------------------------
  typedef logic [$clog2(RQ_DEPTH+1)-1:0] credit_count_t;

  credit_count_t credit_count;
  credit_count_t credit_count_next;
  logic [1:0]    credit_send;

  assign credit_send       = (credit_count >= 3) ? 2'd3 : credit_count[1:0];
  assign credit_count_next = credit_count - credit_count_t'(credit_send) + credit_count_t'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Return slots
  // --------------------------------------------------------------------------
  logic [1:0] row;
  rt_t        rt_next;

  assign row        = dn.tile[3:2];
  assign head_taken = head.valid && !dn.hold && !(rt.slot[0].valid && rt.slot[1].valid);

  always_comb begin
    rt_next             = rt;
    rt_next.credit[row] = credit_send;

    if (head_taken && !rt.slot[0].valid) begin
      rt_next.slot[0] = head;
    end

    if (head_taken && rt.slot[0].valid) begin
      rt_next.slot[1] = head;
    end
  end

  assign rt_out = rt_next;

endmodule
