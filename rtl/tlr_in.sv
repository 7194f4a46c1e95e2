// ============================================================================
// tlr_in.sv : primitive input, skid buffer and sequence numbers
// ============================================================================

module tlr_in
  import tlr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_block,
  input  logic                     scan_en,

  // Primitive port
  input  logic                     prim_valid,
  output logic                     prim_ready,
  input  logic [255:0]             prim_data,

  // Configuration epoch and sequence load
  input  logic                     epoch,
  input  logic                     seq_load,
  input  logic [SEQ_W-1:0]         seq_load_value,

  // Head of the buffer, to expansion
  input  logic                     advance,
  output logic                     head_valid,
  output logic [1:0]               head_kind,
  output logic [DRAW_W-1:0]        head_draw,
  output logic [2:0][15:0]         head_x,
  output logic [2:0][15:0]         head_y,
  output logic [2:0][SLOPE_W-1:0]  head_slope,
  output logic [SEQ_W-1:0]         head_seq,
  output logic                     head_epoch,
  output logic                     head_seq_loaded,

  // Status
  output logic [1:0]               epoch_held,
  output logic                     empty,
  output logic [31:0]              prim_count,
  output logic [31:0]              stall_count
);

  // Primitive fields below the reserved bits, in the order of prim_t
  typedef struct packed {
    logic [2:0][31:0]   slope;
    logic [15:0]        y2;
    logic [15:0]        x2;
    logic [15:0]        y1;
    logic [15:0]        x1;
    logic [15:0]        y0;
    logic [15:0]        x0;
    logic [DRAW_W-1:0]  draw;
    logic [1:0]         kind;
  } fields_t;

  typedef struct packed {
    logic                seq_loaded;
    logic                epoch;
    logic [SEQ_W-1:0]    seq;
    fields_t             fields;
  } entry_t;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  // A beat taken at an edge with rst_n low is dropped by the internal reset
  // that follows before it can reach a tile, so rst_n need not gate it here.
  logic  accept;
  logic  accept_prim;

  assign accept      = prim_valid && prim_ready;
  assign accept_prim = accept && (prim_data[1:0] != KIND_DRAW_END);

  // --------------------------------------------------------------------------
  // Sequence numbers
  // --------------------------------------------------------------------------
  // The number of a beat is formed from registers alone: the base of the last
  // cycle plus one if a primitive was taken at the last edge. A commit flips
  // the epoch at an aligned edge; the clk edge after it sees the change once
  // and applies an armed sequence load to the next primitive.
  logic              epoch_seen;
  logic              load_now;
  logic              load_pending;
  logic              loaded_current;
  logic              taken;
  logic [SEQ_W-1:0]  seq_base;
  logic [SEQ_W-1:0]  seq_current;

  assign load_now       = (epoch != epoch_seen) && seq_load;
  assign seq_current    = load_now ? seq_load_value : seq_base + SEQ_W'(taken);
  assign loaded_current = load_now || load_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_seen   <= 1'b0;
      load_pending <= 1'b0;
      taken        <= 1'b0;
      seq_base     <= '0;
    end else begin
      epoch_seen   <= epoch;
      load_pending <= loaded_current && !accept_prim;
      taken        <= accept_prim;
      seq_base     <= seq_current;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  // The slot under the write pointer loads prim_data at every edge at which
  // prim_ready is high, so that the port reaches the register through no
  // enable logic; prim_valid only marks the slot occupied.
  entry_t      slot [2];
  entry_t      incoming;
  logic [1:0]  occupied;
  logic [1:0]  occupied_next;
  logic        write_slot;
  logic        read_slot;
  logic        pop;

  assign incoming.seq_loaded = loaded_current;
  assign incoming.epoch      = epoch;
  assign incoming.seq        = seq_current;
  assign incoming.fields     = fields_t'(prim_data[$bits(fields_t)-1:0]);

  for (genvar i = 0; i < 2; i++) begin : gen_slot
    logic    slot_clk;
    entry_t  stored;

    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (prim_ready && (write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= incoming;
    end

    assign slot[i] = stored;
  end

  assign head_valid = occupied[read_slot];
  assign pop        = advance && head_valid;

  always_comb begin
    occupied_next = occupied;

    if (pop) begin
      occupied_next[read_slot] = 1'b0;
    end

    if (accept) begin
      occupied_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied   <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      occupied   <= occupied_next;
      write_slot <= write_slot ^ accept;
      read_slot  <= read_slot ^ pop;
    end
  end

  // Ready while a slot stays free for the beat that may arrive next cycle
  always_ff @(posedge clk) begin
    prim_ready <= !port_block && !(&occupied_next);
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  entry_t head;

  assign head = slot[read_slot];

  assign head_kind       = head.fields.kind;
  assign head_draw       = head.fields.draw;
  assign head_x          = {head.fields.x2, head.fields.x1, head.fields.x0};
  assign head_y          = {head.fields.y2, head.fields.y1, head.fields.y0};
  assign head_slope      = head.fields.slope;
  assign head_seq        = head.seq;
  assign head_epoch      = head.epoch;
  assign head_seq_loaded = head.seq_loaded;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign epoch_held[1] = (occupied[0] && slot[0].epoch) || (occupied[1] && slot[1].epoch);
  assign epoch_held[0] = (occupied[0] && !slot[0].epoch) || (occupied[1] && !slot[1].epoch);

  assign empty = !(|occupied);

  // PRIM_COUNT, clocked only at reset and on a count
  logic prim_count_clk;

  tlr_clock_gate u_prim_count_gate (
    .clk         (clk),
    .enable      (rst || taken),
    .test_enable (scan_en),
    .gated_clk   (prim_count_clk)
  );

  always_ff @(posedge prim_count_clk) begin
    if (rst) begin
      prim_count <= '0;
    end else begin
      prim_count <= prim_count + 32'(taken);
    end
  end

  // STALL_COUNT
  // Counting starts at the first edge after reset at which prim_ready is
  // high, so the edges of the internal reset stretch are never counted. A
  // stalled edge is registered before it is counted, as a taken beat is for
  // PRIM_COUNT, since prim_valid arrives 400 ps into the cycle.
  logic stall_armed;
  logic stalled;
  logic stall_count_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_armed <= 1'b0;
      stalled     <= 1'b0;
    end else begin
      stall_armed <= stall_armed || prim_ready;
      stalled     <= prim_valid && !prim_ready && stall_armed;
    end
  end

  tlr_clock_gate u_stall_count_gate (
    .clk         (clk),
    .enable      (rst || stalled),
    .test_enable (scan_en),
    .gated_clk   (stall_count_clk)
  );

  always_ff @(posedge stall_count_clk) begin
    if (rst) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 32'(stalled);
    end
  end

endmodule
