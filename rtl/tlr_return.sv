// ============================================================================
// tlr_return.sv : column return register, credits and landing FIFO
// ============================================================================

module tlr_return
  import tlr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              port_rst,
  input  logic                              scan_en,
  input  logic [RW-1:0]                     rt_in,
  input  logic                              queue_hold,
  input  logic [1:0]                        land_pop,
  output logic                              hold,
  output logic [ROWS-1:0][2:0]              credit,
  output logic [$clog2(LAND_DEPTH+1)-1:0]   land_count,
  output logic [1:0][62:0]                  land_head,
  output logic                              empty
);

  localparam int POINTER_W    = $clog2(LAND_DEPTH);
  localparam int LAND_COUNT_W = $clog2(LAND_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------

  // The valid bit of a landed record is always set, so only bits 62:0 of a
  // record are stored from here to the output register.
  rt_t                         rt_bus;
  logic [1:0]                  slot_valid_q;
  logic [ROWS-1:0][1:0]        lane_q;
  logic [1:0][62:0]            slot_data_q;

  assign rt_bus = rt_t'(rt_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      lane_q       <= '0;
    end else begin
      slot_valid_q[0] <= rt_bus.slot[0].valid;
      slot_valid_q[1] <= rt_bus.slot[1].valid;
      lane_q          <= rt_bus.credit;
    end
  end

  // A slot's record is read only while its valid bit is set
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic slot_clk;

    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rt_bus.slot[s].valid),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data_q[s] <= rt_bus.slot[s][62:0];
    end
  end

  // --------------------------------------------------------------------------
  // Credit extraction
  // --------------------------------------------------------------------------

  // Column C carries only bands with band mod 4 = C, so band bits 3:2 name
  // the row of the record's tile.
  logic [1:0][BAND_W-1:0]      slot_band;
  logic [ROWS-1:0][2:0]        credit_next;

  assign slot_band[0] = slot_data_q[0][62:56];
  assign slot_band[1] = slot_data_q[1][62:56];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      credit_next[row] = {1'b0, lane_q[row]};
      credit_next[row] = credit_next[row] + 3'((slot_valid_q[0] && slot_band[0][3:2] == 2'(row)));
      credit_next[row] = credit_next[row] + 3'((slot_valid_q[1] && slot_band[1][3:2] == 2'(row)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Landing FIFO write
  // --------------------------------------------------------------------------

  // Slot 0 lands ahead of slot 1
  logic [1:0]                  arrivals;
  logic [62:0]                 first_record;
  logic [62:0]                 second_record;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        write_pointer_next1;
  logic [LAND_DEPTH-1:0]       entry_enable;
  logic [LAND_DEPTH-1:0]       entry_clock;
  logic [LAND_DEPTH-1:0][62:0] entry;

  assign arrivals            = 2'(slot_valid_q[0]) + 2'(slot_valid_q[1]);
  assign first_record        = slot_valid_q[0] ? slot_data_q[0] : slot_data_q[1];
  assign second_record       = slot_data_q[1];
  assign write_pointer_next1 = write_pointer + POINTER_W'(1);

  // The two records of an edge go to entries of opposite parity, so every
  // even entry loads one word and every odd entry the other.
  logic [62:0]                 even_record;
  logic [62:0]                 odd_record;

  assign even_record = write_pointer[0] ? second_record : first_record;
  assign odd_record  = write_pointer[0] ? first_record : second_record;

  always_comb begin
    for (int e = 0; e < LAND_DEPTH; e++) begin
      entry_enable[e] = (write_pointer == POINTER_W'(e) && arrivals != 2'd0)
                     || (write_pointer_next1 == POINTER_W'(e) && arrivals == 2'd2);
    end
  end

  for (genvar e = 0; e < LAND_DEPTH; e++) begin : gen_entry
    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [62:0] word;

    always_ff @(posedge entry_clock[e]) begin
      word <= (e % 2 == 0) ? even_record : odd_record;
    end

    assign entry[e] = word;
  end

  // --------------------------------------------------------------------------
  // Landing FIFO pointers and count
  // --------------------------------------------------------------------------
  logic [POINTER_W-1:0]        read_pointer;
  logic [LAND_COUNT_W:0]       count_next;

  assign count_next = (LAND_COUNT_W+1)'(land_count) + (LAND_COUNT_W+1)'(arrivals) - (LAND_COUNT_W+1)'(land_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      land_count    <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(arrivals);
      read_pointer  <= read_pointer + POINTER_W'(land_pop);
      land_count    <= LAND_COUNT_W'(count_next);
    end
  end

  // --------------------------------------------------------------------------
  // Landing FIFO read
  // --------------------------------------------------------------------------

  // The two oldest entries always differ in parity, so each is read from an
  // eight-entry half and a swap puts them in order. This halves the read
  // multiplexers of two full 16-entry reads.
  logic [POINTER_W-2:0]        even_index;
  logic [POINTER_W-2:0]        odd_index;
  logic [62:0]                 even_word;
  logic [62:0]                 odd_word;

  assign even_index = read_pointer[POINTER_W-1:1] + (POINTER_W-1)'(read_pointer[0]);
  assign odd_index  = read_pointer[POINTER_W-1:1];
  assign even_word  = entry[{even_index, 1'b0}];
  assign odd_word   = entry[{odd_index, 1'b1}];

  assign land_head[0] = read_pointer[0] ? odd_word : even_word;
  assign land_head[1] = read_pointer[0] ? even_word : odd_word;

  // --------------------------------------------------------------------------
  // Hold
  // --------------------------------------------------------------------------

  // The landing FIFO never overflows. A non-empty FIFO gains at most two
  // records an edge and gives up at least one, so the count first reaches
  // LAND_HOLD at exactly LAND_HOLD. The hold register is set at the next
  // edge, and records placed before the tiles see it land at that edge and
  // the 10 after (row 3). The count therefore stays within LAND_HOLD + 11,
  // which is 15 of LAND_DEPTH (16).
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= (land_count >= LAND_COUNT_W'(LAND_HOLD)) || queue_hold;
    end
  end

  assign empty = (slot_valid_q == 2'b00) && (land_count == '0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Judged only once the port block has fallen, after the first reset
  always_ff @(posedge clk) begin
    if (!port_rst) begin
      assert ((LAND_COUNT_W+1)'(land_pop) <= (LAND_COUNT_W+1)'(land_count));
      assert (count_next <= (LAND_COUNT_W+1)'(LAND_DEPTH));
    end
  end

endmodule
