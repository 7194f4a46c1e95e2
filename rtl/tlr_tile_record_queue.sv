// ============================================================================
// tlr_tile_record_queue.sv : tile record queue with two write ports
// ============================================================================

module tlr_tile_record_queue
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Write ports, A ahead of B
  input  logic                         write_a,
  input  record_t                      record_a,
  input  logic                         write_b,
  input  record_t                      record_b,

  // Head to the return slots
  output record_t                      head,
  input  logic                         head_taken
);

  typedef logic [$clog2(RQ_DEPTH)-1:0]   pointer_t;
  typedef logic [$clog2(RQ_DEPTH)-2:0]   index_t;
  typedef logic [$clog2(RQ_DEPTH+1)-1:0] count_t;
  typedef logic [$bits(record_t)-2:0]    entry_t;

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  // Record i of the queue lies in bank i mod 2, so the two writes of a cycle
  // always meet different banks and each bank has one write bus.
  pointer_t write_ptr;
  pointer_t second_ptr;
  pointer_t read_ptr;
  count_t   count;
  logic     load;

  assign second_ptr = write_ptr + 1'b1;
  assign load       = (count != '0) && (!head.valid || head_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + pointer_t'(write_a) + pointer_t'(write_b);
      read_ptr  <= read_ptr + pointer_t'(load);
      count     <= count + count_t'(write_a) + count_t'(write_b) - count_t'(load);
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  index_t first_index;
  index_t second_index;
  entry_t bank_data [2];
  entry_t stored    [2][RQ_DEPTH/2];

  assign first_index  = index_t'(write_ptr >> 1);
  assign second_index = index_t'(second_ptr >> 1);

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic first_here;
    logic second_here;

    assign first_here  = (write_a || write_b) && (write_ptr[0] == 1'(k));
    assign second_here = write_a && write_b && (write_ptr[0] != 1'(k));
    assign bank_data[k] = (write_a && write_ptr[0] == 1'(k)) ? entry_t'(record_a) : entry_t'(record_b);

    for (genvar j = 0; j < RQ_DEPTH/2; j++) begin : g_entry
      logic entry_clk;

      tlr_clock_gate u_gate (
        .clk         (clk),
        .enable      ((first_here && first_index == index_t'(j)) || (second_here && second_index == index_t'(j))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      entry_t data;

      always_ff @(posedge entry_clk) begin
        data <= bank_data[k];
      end

      assign stored[k][j] = data;
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  // The head feeds rt_out directly, so the read mux stays off the port path.
  logic   head_valid;
  entry_t head_entry;
  logic   head_clk;

  tlr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= stored[read_ptr[0]][index_t'(read_ptr >> 1)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (head_taken) begin
      head_valid <= 1'b0;
    end
  end

  assign head = {head_valid, head_entry};

endmodule
