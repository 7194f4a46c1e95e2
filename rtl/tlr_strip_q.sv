// ============================================================================
// tlr_strip_q.sv : ordered strip queue over four SRAM banks
// ============================================================================

module tlr_strip_q
  import tlr_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           port_rst,
  input  logic                                           scan_en,
  input  logic [COLUMNS-1:0][$clog2(LAND_DEPTH+1)-1:0]   land_count,
  input  logic [COLUMNS-1:0][1:0][62:0]                  land_head,
  output logic [COLUMNS-1:0][1:0]                        land_pop,
  output logic                                           queue_hold,
  output logic [1:0][62:0]                               head_data,
  output logic [1:0]                                     head_count,
  input  logic                                           head_take,
  output logic                                           empty
);

  localparam int BANKS          = 4;
  localparam int BANK_WORDS     = SQ_DEPTH / BANKS;
  localparam int ADDRESS_W      = $clog2(BANK_WORDS);
  localparam int POSITION_W     = $clog2(SQ_DEPTH);
  localparam int USED_W         = $clog2(SQ_DEPTH + 1);
  localparam int LAND_COUNT_W   = $clog2(LAND_DEPTH + 1);

  // Six prefetch entries sustain two records a beat. The read issue sees a
  // pop one edge late and the SRAM read takes one more, so two beats of
  // records are on their way while two wait for the output register.
  localparam int PREFETCH_DEPTH = 6;
  localparam int PREFETCH_W     = $clog2(PREFETCH_DEPTH);

  // --------------------------------------------------------------------------
  // Grant from the landing FIFOs
  // --------------------------------------------------------------------------

  // Every non-empty column takes one record. With three columns non-empty
  // the fourth write goes to the next column in round-robin order that
  // holds two; with two or fewer, each column that holds two takes two.
  logic [COLUMNS-1:0]          occupied;
  logic [COLUMNS-1:0]          several;
  logic [2:0]                  occupied_total;
  logic [COLUMNS-1:0]          extra;
  logic [COLUMNS-1:0]          rotation_pick;
  logic                        rotation_found;
  logic [1:0]                  rotation_next;
  logic [1:0]                  rotation;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      occupied[c] = land_count[c] != '0;
      several[c]  = land_count[c] >= LAND_COUNT_W'(2);
    end
  end

  always_comb begin
    occupied_total = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      occupied_total = occupied_total + 3'(occupied[c]);
    end
  end

  always_comb begin
    rotation_pick  = '0;
    rotation_found = 1'b0;
    rotation_next  = rotation;
    for (int i = 0; i < COLUMNS; i++) begin
      if (!rotation_found && several[2'(rotation + 2'(i))]) begin
        rotation_pick[2'(rotation + 2'(i))] = 1'b1;
        rotation_found                      = 1'b1;
        rotation_next                       = 2'(rotation + 2'(i) + 2'd1);
      end
    end
  end

  always_comb begin
    case (occupied_total)
      3'd3:    extra = rotation_pick;
      3'd4:    extra = '0;
      default: extra = several;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
    end else if (occupied_total == 3'd3) begin
      rotation <= rotation_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write crossbar
  // --------------------------------------------------------------------------

  // Columns are laid out in the queue in column order, each column's
  // records oldest first, from the write position on. Record i goes to bank
  // i mod 4, so the four writes of an edge use four different banks.
  logic [COLUMNS-1:0][2:0]     offset;
  logic [2:0]                  grant_total;
  logic [POSITION_W-1:0]       write_position;
  logic [BANKS-1:0][1:0]              bank_slot;
  logic [BANKS-1:0]                   bank_write;
  logic [BANKS-1:0][ADDRESS_W-1:0]    bank_address;
  logic [BANKS-1:0][COLUMNS-1:0][1:0] bank_select;
  logic [BANKS-1:0][62:0]             bank_data;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      land_pop[c] = {extra[c], occupied[c] && !extra[c]};
    end
  end

  assign offset[0]   = 3'd0;
  assign offset[1]   = 3'(land_pop[0]);
  assign offset[2]   = offset[1] + 3'(land_pop[1]);
  assign offset[3]   = offset[2] + 3'(land_pop[2]);
  assign grant_total = offset[3] + 3'(land_pop[3]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_slot[b]    = 2'(2'(b) - write_position[1:0]);
      bank_write[b]   = 3'(bank_slot[b]) < grant_total;
      bank_address[b] = (2'(b) >= write_position[1:0]) ? write_position[POSITION_W-1:2]
                                                       : write_position[POSITION_W-1:2] + ADDRESS_W'(1);
      for (int c = 0; c < COLUMNS; c++) begin
        bank_select[b][c][0] = (3'(bank_slot[b]) == offset[c]) && land_pop[c] != 2'd0;
        bank_select[b][c][1] = (3'(bank_slot[b]) == offset[c] + 3'd1) && land_pop[c] == 2'd2;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        for (int h = 0; h < 2; h++) begin
          bank_data[b] = bank_data[b] | ({63{bank_select[b][c][h]}} & land_head[c][h]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank write registers
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                write_enable_q;
  logic [BANKS-1:0][ADDRESS_W-1:0] write_address_q;
  logic [BANKS-1:0][62:0]          write_data_q;
  logic [BANKS-1:0]                write_clock;
  logic [2:0]                      write_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= bank_write;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_write
    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clock[b])
    );

    logic [ADDRESS_W-1:0] address;
    logic [62:0]          data;

    always_ff @(posedge write_clock[b]) begin
      address <= bank_address[b];
      data    <= bank_data[b];
    end

    assign write_address_q[b] = address;
    assign write_data_q[b]    = data;
  end

  always_comb begin
    write_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_total = write_total + 3'(write_enable_q[b]);
    end
  end

  // --------------------------------------------------------------------------
  // Queue pointers and counts
  // --------------------------------------------------------------------------

  // used counts every position from its grant until its read is issued and
  // sets the hold. stored counts the records that the SRAMs hold, so a word
  // is read at the earliest one edge after it is written.
  logic [POSITION_W-1:0]       read_position;
  logic [USED_W-1:0]           used;
  logic [USED_W-1:0]           stored;
  logic [1:0]                  read_total;
  logic [USED_W:0]             used_next;

  assign used_next = (USED_W+1)'(used) + (USED_W+1)'(grant_total) - (USED_W+1)'(read_total);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= '0;
      read_position  <= '0;
      used           <= '0;
      stored         <= '0;
    end else begin
      write_position <= write_position + POSITION_W'(grant_total);
      read_position  <= read_position + POSITION_W'(read_total);
      used           <= USED_W'(used_next);
      stored         <= stored + USED_W'(write_total) - USED_W'(read_total);
    end
  end

  // The strip queue never overflows. Free entries fall to SQ_HOLD (160) or
  // fewer at an edge that leaves at least 157, since an edge grants four
  // records at most. The hold registers are set at the next edge, and
  // records still land at that edge and the 10 after (row 3). Later grants
  // come from the landing FIFOs (4 x 15 records at most) and from those
  // landings (11 x 8), 148 in all.
  assign queue_hold = used >= USED_W'(SQ_DEPTH - SQ_HOLD);

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  logic [PREFETCH_W:0]             prefetch_space;
  logic [BANKS-1:0][1:0]           read_slot;
  logic [BANKS-1:0]                read_enable;
  logic [BANKS-1:0][ADDRESS_W-1:0] read_address;
  logic [BANKS-1:0][63:0]          read_data;

  always_comb begin
    if (stored >= USED_W'(2) && prefetch_space >= (PREFETCH_W+1)'(2)) begin
      read_total = 2'd2;
    end else if (stored != '0 && prefetch_space != '0) begin
      read_total = 2'd1;
    end else begin
      read_total = 2'd0;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_slot[b]    = 2'(2'(b) - read_position[1:0]);
      read_enable[b]  = read_slot[b] < read_total;
      read_address[b] = (2'(b) >= read_position[1:0]) ? read_position[POSITION_W-1:2]
                                                      : read_position[POSITION_W-1:2] + ADDRESS_W'(1);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM banks
  // --------------------------------------------------------------------------

  // Valid bit restored
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    tlr_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable_q[b]),
      .write_address (write_address_q[b]),
      .write_data    ({1'b1, write_data_q[b]})
    );
  end

  // --------------------------------------------------------------------------
  // Prefetch registers
  // --------------------------------------------------------------------------
  function automatic logic [PREFETCH_W-1:0] prefetch_step(input logic [PREFETCH_W-1:0] index,
                                                          input logic [1:0]            step);
    logic [PREFETCH_W:0] sum;
    sum = (PREFETCH_W+1)'(index) + (PREFETCH_W+1)'(step);
    if (sum >= (PREFETCH_W+1)'(PREFETCH_DEPTH)) begin
      sum = sum - (PREFETCH_W+1)'(PREFETCH_DEPTH);
    end
    return PREFETCH_W'(sum);
  endfunction

  logic [1:0]                  arrival_total;
  logic [1:0]                  arrival_bank;
  logic [PREFETCH_W-1:0]       prefetch_write;
  logic [PREFETCH_W-1:0]       prefetch_write_next1;
  logic [PREFETCH_W-1:0]       prefetch_read;
  logic [PREFETCH_W-1:0]       prefetch_read_next1;
  logic [PREFETCH_W:0]         prefetch_count;
  logic [62:0]                 first_arrival;
  logic [62:0]                 second_arrival;
  logic [PREFETCH_DEPTH-1:0]   prefetch_enable;
  logic [PREFETCH_DEPTH-1:0]   prefetch_clock;
  logic [PREFETCH_DEPTH-1:0][62:0] prefetch_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_total <= '0;
      arrival_bank  <= '0;
    end else begin
      arrival_total <= read_total;
      arrival_bank  <= read_position[1:0];
    end
  end

  assign first_arrival        = read_data[arrival_bank][62:0];
  assign second_arrival       = read_data[2'(arrival_bank + 2'd1)][62:0];
  assign prefetch_write_next1 = prefetch_step(prefetch_write, 2'd1);
  assign prefetch_read_next1  = prefetch_step(prefetch_read, 2'd1);

  // With an even depth the two arrivals of an edge land in entries of
  // opposite parity, so each parity loads one word.
  logic [62:0]                 even_arrival;
  logic [62:0]                 odd_arrival;

  assign even_arrival = prefetch_write[0] ? second_arrival : first_arrival;
  assign odd_arrival  = prefetch_write[0] ? first_arrival : second_arrival;

  always_comb begin
    for (int e = 0; e < PREFETCH_DEPTH; e++) begin
      prefetch_enable[e] = (prefetch_write == PREFETCH_W'(e) && arrival_total != 2'd0)
                        || (prefetch_write_next1 == PREFETCH_W'(e) && arrival_total == 2'd2);
    end
  end

  for (genvar e = 0; e < PREFETCH_DEPTH; e++) begin : gen_prefetch
    tlr_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clock[e])
    );

    logic [62:0] word;

    always_ff @(posedge prefetch_clock[e]) begin
      word <= (e % 2 == 0) ? even_arrival : odd_arrival;
    end

    assign prefetch_entry[e] = word;
  end

  // head_take comes from strip_ready late in the cycle, so it only selects
  // between next states formed without it. The space that gates the read
  // issue therefore counts a take one edge late.
  logic [PREFETCH_W-1:0]       read_taken;
  logic [PREFETCH_W:0]         count_kept;
  logic [PREFETCH_W:0]         count_taken;
  logic [PREFETCH_W:0]         space_kept;
  logic [PREFETCH_W:0]         space_taken;

  assign read_taken  = prefetch_step(prefetch_read, head_count);
  assign count_kept  = prefetch_count + (PREFETCH_W+1)'(arrival_total);
  assign count_taken = count_kept - (PREFETCH_W+1)'(head_count);
  assign space_kept  = prefetch_space - (PREFETCH_W+1)'(read_total);
  assign space_taken = space_kept + (PREFETCH_W+1)'(head_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_write <= '0;
      prefetch_read  <= '0;
      prefetch_count <= '0;
      prefetch_space <= (PREFETCH_W+1)'(PREFETCH_DEPTH);
    end else begin
      prefetch_write <= prefetch_step(prefetch_write, arrival_total);
      prefetch_read  <= head_take ? read_taken : prefetch_read;
      prefetch_count <= head_take ? count_taken : count_kept;
      prefetch_space <= head_take ? space_taken : space_kept;
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < PREFETCH_DEPTH; e++) begin
      if (prefetch_read == PREFETCH_W'(e)) begin
        head_data[0] = prefetch_entry[e];
      end
      if (prefetch_read_next1 == PREFETCH_W'(e)) begin
        head_data[1] = prefetch_entry[e];
      end
    end
  end

  assign head_count = (prefetch_count >= (PREFETCH_W+1)'(2)) ? 2'd2 : 2'(prefetch_count);

  assign empty = (used == '0) && (prefetch_space == (PREFETCH_W+1)'(PREFETCH_DEPTH));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Judged only once the port block has fallen, after the first reset
  always_ff @(posedge clk) begin
    if (!port_rst) begin
      assert (used_next <= (USED_W+1)'(SQ_DEPTH));
      for (int b = 0; b < BANKS; b++) begin
        assert (!(read_enable[b] && write_enable_q[b] && read_address[b] == write_address_q[b]));
      end
    end
  end

endmodule
