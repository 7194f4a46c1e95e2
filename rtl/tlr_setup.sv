// ============================================================================
// tlr_setup.sv : first-band edge x and per-tile band counts
// ============================================================================

module tlr_setup
  import tlr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          advance,

  // Bound register
  input  logic                          b_valid,
  input  logic                          b_close,
  input  logic                          b_prim,
  input  logic [DRAW_W-1:0]             b_draw,
  input  logic [SEQ_W-1:0]              b_seq,
  input  logic [BAND_W-1:0]             b_band_first,
  input  logic [BAND_W-1:0]             b_band_last,
  input  logic [COL_W-1:0]              b_col_first,
  input  logic [COL_W-1:0]              b_col_last,
  input  vertex_t [3:0]                 b_vtx,
  input  logic [2:0][SLOPE_W-1:0]       b_slope,
  input  logic [3:0]                    b_flat,
  input  logic [3:0]                    b_swap,
  input  logic [2:0][VTX_W:0]           b_rise_base,

  // Setup register, the admission stage
  output logic                          s_valid,
  output logic                          s_close,
  output logic [TILES-1:0]              s_close_copy,
  output logic                          s_prim,
  output logic [DRAW_W-1:0]             s_draw,
  output logic [SEQ_W-1:0]              s_seq,
  output logic [BAND_W-1:0]             s_band_first,
  output logic [BAND_W-1:0]             s_band_last,
  output logic [COL_W-1:0]              s_col_first,
  output logic [COL_W-1:0]              s_col_last,
  output vertex_t [3:0]                 s_vtx,
  output logic [2:0][SLOPE_W-1:0]       s_slope,
  output logic [3:0]                    s_flat,
  output logic [3:0]                    s_swap,
  output logic [TILES-1:0][3:0]         s_count,
  output logic [TILES-1:0]              s_entry,
  output logic [TILES-1:0][SLOTS-1:0]   s_band_mask,

  // Second stage, carry-propagate add
  output logic [2:0][X_W-1:0]           x_b0
);

  // Product bits kept: x_b0 is bits 35:4 of the product plus xa << 18
  localparam int PRODUCT_W = X_W + 4;
  localparam int HEIGHT_W  = VTX_W + 1;
  localparam int DIGITS    = (HEIGHT_W + 1) / 2;

  function automatic logic [2*PRODUCT_W-1:0] carry_save (input logic [PRODUCT_W-1:0] a,
                                                          input logic [PRODUCT_W-1:0] b,
                                                          input logic [PRODUCT_W-1:0] c);
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // ==========================================================================
  // Stage 1: Booth partial products and carry-save tree
  // ==========================================================================
  // The product is kept modulo 2^36. Booth digits 0 to 3 read only the low
  // nine bits of the height, which come from a register, so their partial
  // products are reduced while b0 is still being added in. Each digit's
  // negation bit rides in the empty low bits of the next partial product.
  // Digit 9 is -1, 0 or +1 and lies at bit 18, where xa << 18 also starts:
  // xa + s and xa - s are formed ahead and one of the three is selected, so
  // the tree takes ten operands, the late eight in four levels. Edge 3 has
  // slope zero, so it needs no multiplier.
  logic [2:0][PRODUCT_W-1:0] cs_sum;
  logic [2:0][PRODUCT_W-1:0] cs_carry;

  for (genvar e = 0; e < 3; e++) begin : gen_edge
    // ------------------------------------------------------------------------
    // Upper endpoint and height above band b0
    // ------------------------------------------------------------------------
    // b_rise_base is -ya, so the low nine bits of the height need no adder
    logic [VTX_W-1:0]       upper_x;
    logic [HEIGHT_W-1:0]    height;

    assign upper_x = b_swap[e] ? b_vtx[(e + 1) % 4].x : b_vtx[e].x;
    assign height  = {3'b000, b_band_first, 9'b0} + b_rise_base[e];

    // ------------------------------------------------------------------------
    // Radix-4 Booth partial products
    // ------------------------------------------------------------------------
    logic [PRODUCT_W-1:0]   multiplicand;
    logic [2*DIGITS:0]      recode;
    logic [VTX_W-1:0]       top_plus;
    logic [VTX_W-1:0]       top_minus;
    logic [PRODUCT_W-1:0]   operand [DIGITS];

    assign multiplicand = PRODUCT_W'($signed(b_slope[e]));
    assign recode       = {height[HEIGHT_W-1], height, 1'b0};
    assign top_plus     = upper_x + b_slope[e][VTX_W-1:0];
    assign top_minus    = upper_x - b_slope[e][VTX_W-1:0];

    always_comb begin
      logic negate;

      negate = 1'b0;

      for (int i = 0; i < DIGITS - 1; i++) begin
        logic [2:0]            triple;
        logic                  one;
        logic                  two;
        logic [PRODUCT_W-1:0]  magnitude;

        triple     = recode[2*i +: 3];
        one        = triple[0] ^ triple[1];
        two        = (triple == 3'b100) || (triple == 3'b011);
        magnitude  = one ? multiplicand : (two ? multiplicand << 1 : '0);
        operand[i] = (triple[2] ? ~magnitude : magnitude) << (2 * i);

        if (i > 0) begin
          operand[i][2*i - 2] = negate;
        end

        negate = triple[2];
      end

      // Digit 9: the triple is (h18, h18, h17), worth h17 - h18
      case (recode[2*DIGITS-1 -: 2])
        2'b01:   operand[DIGITS - 1] = {top_plus, 18'b0};
        2'b10:   operand[DIGITS - 1] = {top_minus, 18'b0};
        default: operand[DIGITS - 1] = {upper_x, 18'b0};
      endcase

      operand[DIGITS - 1][2*DIGITS - 4] = negate;
    end

    // ------------------------------------------------------------------------
    // Carry-save tree
    // ------------------------------------------------------------------------
    logic [PRODUCT_W-1:0] early1 [2];
    logic [PRODUCT_W-1:0] early2 [2];
    logic [PRODUCT_W-1:0] level1 [6];
    logic [PRODUCT_W-1:0] level2 [4];
    logic [PRODUCT_W-1:0] level3 [3];

    // Digits 0 to 3
    assign {early1[1], early1[0]} = carry_save(operand[0], operand[1], operand[2]);
    assign {early2[1], early2[0]} = carry_save(early1[0], early1[1], operand[3]);

    // Digits 4 to 9 and the early pair
    assign {level1[1], level1[0]} = carry_save(operand[4], operand[5], operand[6]);
    assign {level1[3], level1[2]} = carry_save(operand[7], operand[8], operand[9]);
    assign level1[4]              = early2[0];
    assign level1[5]              = early2[1];

    assign {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    assign {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);

    assign {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    assign level3[2]              = level2[3];

    assign {cs_carry[e], cs_sum[e]} = carry_save(level3[0], level3[1], level3[2]);
  end

  // --------------------------------------------------------------------------
  // Bands per tile
  // --------------------------------------------------------------------------
  // With k = (t - b0) mod 16 and L = b1 - b0 + 1, tile t owns (L + 15 - k) >> 4
  // bands, the first in slot (b0 + k) >> 4.
  logic [BAND_W:0]                length;
  logic [TILES-1:0][3:0]          count;
  logic [TILES-1:0]               entry;
  logic [TILES-1:0][SLOTS-1:0]    band_mask;

  assign length = {1'b0, b_band_last} - {1'b0, b_band_first} + 1'b1;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [3:0]       skip;
      logic [3:0]       slot_first;

      skip       = 4'(t) - b_band_first[3:0];
      count[t]   = b_prim ? 4'((length + (BAND_W + 1)'(15) - (BAND_W + 1)'(skip)) >> 4) : 4'd0;
      entry[t]   = (count[t] != 4'd0) || b_close;
      slot_first = {1'b0, b_band_first[6:4]} + 4'(4'(t) < b_band_first[3:0]);

      for (int j = 0; j < SLOTS; j++) begin
        band_mask[t][j] = (4'(j) >= slot_first) && (4'(j) < slot_first + count[t]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Setup register
  // --------------------------------------------------------------------------
  logic stage_clk;

  tlr_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance && b_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else if (advance) begin
      s_valid <= b_valid;
    end
  end

  logic [2:0][PRODUCT_W-1:0] s_sum;
  logic [2:0][PRODUCT_W-1:0] s_carry;

  always_ff @(posedge stage_clk) begin
    s_close      <= b_close;
    s_close_copy <= {TILES{b_close}};
    s_prim       <= b_prim;
    s_draw       <= b_draw;
    s_seq        <= b_seq;
    s_band_first <= b_band_first;
    s_band_last  <= b_band_last;
    s_col_first  <= b_col_first;
    s_col_last   <= b_col_last;
    s_vtx        <= b_vtx;
    s_slope      <= b_slope;
    s_flat       <= b_flat;
    s_swap       <= b_swap;
    s_count      <= count;
    s_entry      <= entry;
    s_band_mask  <= band_mask;
    s_sum        <= cs_sum;
    s_carry      <= cs_carry;
  end

  // ==========================================================================
  // Stage 2: carry-propagate add into the dispatch registers
  // ==========================================================================
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      x_b0[e] = X_W'((s_sum[e] + s_carry[e]) >> 4);
    end
  end

endmodule
