// ============================================================================
// tlr_tile_return.sv : tile feedthrough registers and return slots
// ============================================================================

module tlr_tile_return
  import tlr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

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
  // Feedthrough registers
  // --------------------------------------------------------------------------
  rt_t rt;

  always_ff @(posedge clk) begin
    dn <= dn_t'(dn_in);
    rt <= rt_t'(rt_in);
  end

  // Next tile up
  dn_t dn_next;

  always_comb begin
    dn_next      = dn;
    dn_next.tile = dn.tile + 4'd4;
  end

  assign dn_out = dn_next;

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
