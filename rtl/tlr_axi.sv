// ============================================================================
// tlr_axi.sv : AXI4-Lite registers and configuration sets
// ============================================================================

module tlr_axi
  import tlr_pkg::*;
(
  input  logic                     aclk,
  input  logic                     rst,
  input  logic                     axi_block,

  // AXI4-Lite slave
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // Status, from clk registers
  input  logic [1:0]               in_epoch_held,
  input  logic [1:0]               expand_epoch_held,
  input  logic                     idle,
  input  logic [31:0]              prim_count,
  input  logic [31:0]              drop_count,
  input  logic [31:0]              record_count,
  input  logic [31:0]              stall_count,

  // Configuration sets and epoch
  output logic                     epoch,
  output logic                     seq_load,
  output logic [SEQ_W-1:0]         seq_load_value,
  output logic [1:0][11:0]         line_width,
  output logic [1:0][11:0]         width_m1,
  output logic [1:0][11:0]         height_m1,
  output logic [1:0][11:0]         scissor_x0,
  output logic [1:0][11:0]         scissor_x1,
  output logic [1:0][11:0]         scissor_y0,
  output logic [1:0][11:0]         scissor_y1
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_COMMIT       = 10'h002;
  localparam logic [9:0] ADDR_SEQUENCE     = 10'h003;
  localparam logic [9:0] ADDR_SCREEN       = 10'h004;
  localparam logic [9:0] ADDR_SCISSOR_X    = 10'h005;
  localparam logic [9:0] ADDR_SCISSOR_Y    = 10'h006;
  localparam logic [9:0] ADDR_LINE_WIDTH   = 10'h007;
  localparam logic [9:0] ADDR_PRIM_COUNT   = 10'h008;
  localparam logic [9:0] ADDR_DROP_COUNT   = 10'h009;
  localparam logic [9:0] ADDR_RECORD_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_STALL_COUNT  = 10'h00B;

  localparam logic [31:0] BLOCK_ID = 32'h544C_5201;

  localparam logic [11:0] MIN_LINE_WIDTH = 12'h010;

  // Bits 31:28 belong to no field
  function automatic logic [27:0] merge (input logic [27:0] current,
                                         input logic [27:0] data,
                                         input logic [3:0]  strobe);
    logic [27:0] result;

    result[7:0]   = strobe[0] ? data[7:0]   : current[7:0];
    result[15:8]  = strobe[1] ? data[15:8]  : current[15:8];
    result[23:16] = strobe[2] ? data[23:16] : current[23:16];
    result[27:24] = strobe[3] ? data[27:24] : current[27:24];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  // Ready rises for one cycle once both valids are seen, and the write is
  // applied at the edge that completes the handshake. Only the ready and
  // response registers see axi_block: a write or commit applied at an edge
  // with the block set is undone by the internal reset, which follows before
  // the slave takes another transfer.
  logic         write_ready;
  logic         write_response;
  logic         commit_pending;
  logic         write_busy;
  logic         write_offered;
  logic         write_take;
  logic         write_apply;
  logic [9:0]   write_address;
  logic [27:0]  write_data;
  logic [3:0]   write_strobe;
  logic         commit_fire;

  assign write_busy    = write_ready || write_response || commit_pending;
  assign write_offered = s_axi_awvalid && s_axi_wvalid && !write_busy;
  assign write_take    = write_offered && !axi_block;
  assign write_apply   = write_ready;

  always_ff @(posedge aclk) begin
    if (write_offered) begin
      write_address <= s_axi_awaddr[11:2];
      write_data    <= s_axi_wdata[27:0];
      write_strobe  <= s_axi_wstrb;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_block) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready    <= write_take;
      write_response <= (write_response && !s_axi_bready)
                     || (write_apply && write_address != ADDR_COMMIT)
                     || commit_fire;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_bvalid  = write_response;
  assign s_axi_bresp   = 2'b00;

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------
  logic [SEQ_W-1:0]  shadow_seq;
  logic              shadow_seq_written;
  logic [11:0]       shadow_width_m1;
  logic [11:0]       shadow_height_m1;
  logic [11:0]       shadow_x0;
  logic [11:0]       shadow_x1;
  logic [11:0]       shadow_y0;
  logic [11:0]       shadow_y1;
  logic [11:0]       shadow_line_width;

  logic [31:0]       view_seq;
  logic [31:0]       view_screen;
  logic [31:0]       view_scissor_x;
  logic [31:0]       view_scissor_y;
  logic [31:0]       view_line_width;
  logic [27:0]       merged;

  assign view_seq        = 32'(shadow_seq);
  assign view_screen     = {4'b0, shadow_height_m1, 4'b0, shadow_width_m1};
  assign view_scissor_x  = {4'b0, shadow_x1, 4'b0, shadow_x0};
  assign view_scissor_y  = {4'b0, shadow_y1, 4'b0, shadow_y0};
  assign view_line_width = {20'b0, shadow_line_width};

  always_comb begin
    case (write_address)
      ADDR_SEQUENCE:   merged = merge(view_seq[27:0], write_data, write_strobe);
      ADDR_SCREEN:     merged = merge(view_screen[27:0], write_data, write_strobe);
      ADDR_SCISSOR_X:  merged = merge(view_scissor_x[27:0], write_data, write_strobe);
      ADDR_SCISSOR_Y:  merged = merge(view_scissor_y[27:0], write_data, write_strobe);
      default:         merged = merge(view_line_width[27:0], write_data, write_strobe);
    endcase
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      shadow_seq         <= '0;
      shadow_seq_written <= 1'b0;
      shadow_width_m1    <= 12'hFFF;
      shadow_height_m1   <= 12'hFFF;
      shadow_x0          <= 12'h000;
      shadow_x1          <= 12'hFFF;
      shadow_y0          <= 12'h000;
      shadow_y1          <= 12'hFFF;
      shadow_line_width  <= 12'h010;
    end else begin
      if (write_apply && write_address == ADDR_SEQUENCE) begin
        shadow_seq         <= merged[SEQ_W-1:0];
        shadow_seq_written <= 1'b1;
      end else if (commit_fire) begin
        shadow_seq_written <= 1'b0;
      end

      if (write_apply && write_address == ADDR_SCREEN) begin
        shadow_width_m1  <= merged[11:0];
        shadow_height_m1 <= merged[27:16];
      end

      if (write_apply && write_address == ADDR_SCISSOR_X) begin
        shadow_x0 <= merged[11:0];
        shadow_x1 <= merged[27:16];
      end

      if (write_apply && write_address == ADDR_SCISSOR_Y) begin
        shadow_y0 <= merged[11:0];
        shadow_y1 <= merged[27:16];
      end

      if (write_apply && write_address == ADDR_LINE_WIDTH) begin
        shadow_line_width <= merged[11:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  // The commit overwrites the set that items of the older epoch read, so it
  // waits until none of them is left ahead of the bound register.
  logic        old_held;
  logic [11:0] committed_line_width;

  assign old_held    = in_epoch_held[!epoch] || expand_epoch_held[!epoch];

  // LINE_WIDTH reads back as written; lines and points take at least one pixel
  assign committed_line_width = (shadow_line_width < MIN_LINE_WIDTH) ? MIN_LINE_WIDTH : shadow_line_width;
  assign commit_fire = commit_pending && !old_held;

  always_ff @(posedge aclk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (write_apply && write_address == ADDR_COMMIT) begin
      commit_pending <= 1'b1;
    end else if (commit_fire) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      epoch          <= 1'b0;
      seq_load       <= 1'b0;
      seq_load_value <= '0;
      line_width     <= {2{12'h010}};
      width_m1       <= {2{12'hFFF}};
      height_m1      <= {2{12'hFFF}};
      scissor_x0     <= {2{12'h000}};
      scissor_x1     <= {2{12'hFFF}};
      scissor_y0     <= {2{12'h000}};
      scissor_y1     <= {2{12'hFFF}};
    end else if (commit_fire) begin
      epoch                  <= !epoch;
      seq_load               <= shadow_seq_written;
      seq_load_value         <= shadow_seq;
      line_width[!epoch]     <= committed_line_width;
      width_m1[!epoch]       <= shadow_width_m1;
      height_m1[!epoch]      <= shadow_height_m1;
      scissor_x0[!epoch]     <= shadow_x0;
      scissor_x1[!epoch]     <= shadow_x1;
      scissor_y0[!epoch]     <= shadow_y0;
      scissor_y1[!epoch]     <= shadow_y1;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  // A write offered at the same edge goes first, so a read of the register
  // that it writes returns the new value.
  logic         read_ready;
  logic         read_response;
  logic         read_offered;
  logic         read_take;
  logic         read_apply;
  logic [9:0]   read_address;
  logic [31:0]  read_value;

  assign read_offered = s_axi_arvalid && !read_ready && !read_response && !write_offered;
  assign read_take    = read_offered && !axi_block;
  assign read_apply   = read_ready;

  always_ff @(posedge aclk) begin
    if (read_offered) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    case (read_address)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_STATUS:       read_value = {30'b0, commit_pending, idle};
      ADDR_SEQUENCE:     read_value = view_seq;
      ADDR_SCREEN:       read_value = view_screen;
      ADDR_SCISSOR_X:    read_value = view_scissor_x;
      ADDR_SCISSOR_Y:    read_value = view_scissor_y;
      ADDR_LINE_WIDTH:   read_value = view_line_width;
      ADDR_PRIM_COUNT:   read_value = prim_count;
      ADDR_DROP_COUNT:   read_value = drop_count;
      ADDR_RECORD_COUNT: read_value = record_count;
      ADDR_STALL_COUNT:  read_value = stall_count;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (read_apply) begin
      s_axi_rdata <= read_value;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_block) begin
      read_ready    <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready    <= read_take;
      read_response <= (read_response && !s_axi_rready) || read_apply;
    end
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rvalid  = read_response;
  assign s_axi_rresp   = 2'b00;

endmodule
