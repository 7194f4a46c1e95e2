// ============================================================================
// tlr_tb.sv : self-checking testbench of the primitive tiler
// ============================================================================

module tlr_tb;

  import tlr_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  localparam int          FIRST_RESET   = 4;          // clk cycles of the reset at time zero
  localparam int          IDLE_LIMIT    = 4000;       // clk cycles without progress
  localparam longint      CYCLE_LIMIT   = 4000000;    // clk cycles of a whole run
  localparam int          READY_LIMIT   = 256;        // clk cycles for prim_ready after a reset
  localparam int          AXI_LIMIT     = 4096;       // aclk cycles for one AXI transfer
  localparam int          DRAIN_LIMIT   = 2000;       // clk cycles without a record at the end
  localparam int          HOLD_TRICKLE  = 4;          // stalled clk cycles before a held output takes a beat
  localparam int          HOLD_FIRM     = 16;         // the same close to a register write
  localparam int          HOLD_NEAR     = 8;          // stimulus lines before a write held firmly
  localparam int          RACE_OFFSETS  = 8;          // reset pulse offsets against one AXI write
  localparam int          SETTLE_CYCLES = 64;
  localparam int          RUN_MIN       = 256;        // identical primitives in a run whose rate is checked

  // clk edges after the last one that samples rst_n low up to which the ports
  // stay closed at least: the sampling register, the stretch, the top's two
  // stages and one register a tile row
  localparam int          PORT_RESET    = 1 + STRETCH + 2 + ROWS;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_COMMIT    = 12'h008;
  localparam logic [11:0] REG_SEQUENCE  = 12'h00C;
  localparam logic [11:0] REG_SCREEN    = 12'h010;
  localparam logic [11:0] REG_SCISSOR_X = 12'h014;
  localparam logic [11:0] REG_SCISSOR_Y = 12'h018;
  localparam logic [11:0] REG_WIDTH     = 12'h01C;
  localparam logic [11:0] REG_PRIMS     = 12'h020;
  localparam logic [11:0] REG_DROPS     = 12'h024;
  localparam logic [11:0] REG_RECORDS   = 12'h028;
  localparam logic [11:0] REG_STALLS    = 12'h02C;

  localparam logic [31:0] ID_VALUE      = 32'h544C_5201;
  localparam logic [31:0] SCREEN_MASK   = 32'h0FFF_0FFF;
  localparam logic [31:0] SCISSOR_RESET = 32'h0FFF_0000;

  // AXI transfer outcome
  localparam int          AXI_DONE      = 0;
  localparam int          AXI_ABANDONED = 1;
  localparam int          AXI_TIMEOUT   = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  logic         prim_valid = 1'b0;
  wire          prim_ready;
  logic [255:0] prim_data = '0;

  wire          strip_valid;
  logic         strip_ready = 1'b1;
  wire  [127:0] strip_data;

  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  tlr dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .strip_valid   (strip_valid),
    .strip_ready   (strip_ready),
    .strip_data    (strip_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================
  string       case_list[$];                // cases of this run, in order
  string       case_name    = "";
  string       case_dir     = "tests/cases";
  string       test_name    = "";
  int          bp_strip_pct = 0;
  int          bp_prim_pct  = 0;
  int unsigned seed         = 1;
  bit          hold_strip   = 1'b0;
  bit          stall_check  = 1'b1;             // STALL_COUNT compared with the bench's count
  int          max_errors   = 8;
  int          error_count  = 0;
  bit          failed       = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk toggles in the same statement group as the rising clk edge, so both
  // clocks rise in one time step. edge_aligned tells the monitors that aclk
  // rose with this clk edge.
  real         period_ns    = 0.889;
  int          period_ps;
  int          low_ps;
  int          high_ps;
  bit          edge_aligned = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps    = period_ps / 2;
    high_ps   = period_ps - low_ps;
    forever begin
      #(low_ps * 1ps);
      edge_aligned = !aclk;
      aclk         = !aclk;
      clk          = 1'b1;
      #(high_ps * 1ps);
      clk          = 1'b0;
    end
  end

  // ==========================================================================
  // Case storage
  // ==========================================================================
  typedef struct packed {
    logic [7:0]   kind;
    logic [255:0] data;
    logic [31:0]  first;
    logic [31:0]  second;
  } line_t;

  line_t       stim[$];
  bit          near_write[$];
  int          last_write    = -1;
  logic [63:0] expected[$];
  int          segment_start[$];
  logic [2:0][31:0] segment_counts[$];   // PRIM_COUNT, DROP_COUNT, RECORD_COUNT at the end of each segment

  logic [63:0] band_queue[BANDS][$];
  int          expected_left = 0;
  int          segment       = 0;

  // ==========================================================================
  // Monitor state
  // ==========================================================================
  longint       cycle             = 0;
  longint       run_start         = 0;
  longint       last_progress     = 0;
  longint       last_beat         = 0;

  // Reset episodes: rst_n low and the stretch after it
  bit           reset_seen        = 1'b0;
  bit           episode           = 1'b0;
  longint       episode_first     = 0;
  longint       episode_last      = 0;
  bit           episode_axi       = 1'b0;      // the AXI slave has seen this episode
  int           axi_resets        = 0;

  // Primitive input and strip output
  bit           prim_accepted     = 1'b0;
  bit           beat_taken        = 1'b0;
  bit           beat_waiting      = 1'b0;      // a beat was offered and not taken
  logic [127:0] beat_offered      = '0;
  int           stall_count       = 0;       // clk cycles without a transfer
  longint       accepted_total    = 0;
  longint       offered_total     = 0;
  longint       records_total     = 0;
  longint       segment_prims     = 0;
  longint       segment_records   = 0;

  // STALL_COUNT as counted at the ports
  bit           stalls_armed      = 1'b0;    // prim_ready seen high since the last reset
  longint       stalls_counted    = 0;
  int           stall_reads       = 0;       // STALL_COUNT reads in a reset
  int           stall_reads_low   = 0;       // the same, issued while rst_n is low

  // Measuring window, first to last accepted primitive
  bit           window_open       = 1'b0;
  longint       window_first      = 0;
  longint       window_last       = 0;
  longint       offered_before    = 0;
  longint       accepted_before   = 0;
  longint       records_before    = 0;
  longint       accepted_at_last  = 0;
  longint       offered_at_last   = 0;
  longint       records_at_last   = 0;
  int           accept_pct        = 0;
  bit           rate_measured     = 1'b0;    // a run of the throughput of specification 7.5
  string        rate_missed       = "";      // measured cases below one primitive a cycle

  // Run of identical accepted primitives
  logic [255:0] run_data          = '0;
  longint       run_first         = 0;
  longint       run_last          = 0;
  int           run_length        = 0;

  // AXI slave at the last aligned edge
  bit           seen_aw           = 1'b0;
  bit           seen_w            = 1'b0;
  bit           seen_b            = 1'b0;
  bit           seen_ar           = 1'b0;
  bit           seen_r            = 1'b0;
  bit           seen_bvalid       = 1'b0;
  bit           seen_rvalid       = 1'b0;
  logic [1:0]   seen_bresp        = '0;
  logic [31:0]  seen_rdata        = '0;
  logic [1:0]   seen_rresp        = '0;
  bit           bvalid_waiting    = 1'b0;
  bit           rvalid_waiting    = 1'b0;
  logic [31:0]  rdata_waiting     = '0;
  int           writes_open       = 0;
  int           reads_open        = 0;
  longint       writes_taken      = 0;
  longint       writes_done       = 0;
  longint       write_taken_at    = 0;
  longint       write_answered    = 0;

  // ==========================================================================
  // Driver state
  // ==========================================================================
  int unsigned  strip_random      = 32'h1;
  int unsigned  prim_random       = 32'h1;
  bit           hold_active       = 1'b0;
  bit           hold_firm         = 1'b0;
  int           hold_trickle      = HOLD_TRICKLE;
  int           response_delay    = 0;       // aclk cycles before BREADY or RREADY follow a response

  // Each AXI channel serves its users in the order they ask
  int           write_ticket      = 0;
  int           write_turn        = 0;
  int           read_ticket       = 0;
  int           read_turn         = 0;

  // Commit statistics
  int           last_offer_wait   = 0;
  bit           hold_stall_seen   = 1'b0;
  int           writes_held       = 0;
  int           writes_stalled    = 0;
  int           writes_after_wait = 0;
  int           commits_waited    = 0;
  longint       commit_wait_max   = 0;       // aclk cycles beyond the two of a commit that waits for nothing
  int           busy_checks       = 0;

  // Primitives that must be taken at the first edge at which they are offered
  int           no_stall_left     = 0;
  int           no_stall_checked  = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (band %0d cols %0d..%0d draw %0d seq %0d count %0d full %0d closed %0d)",
                     record, record[62:56], record[55:49], record[48:42], record[41:34],
                     record[33:14], record[13:2], record[1], record[0]);
  endfunction

  // $finish ends the run only once the calling process yields, so the main
  // sequence also checks failed before it prints its verdict.
  task automatic report_error(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      failed = 1'b1;
      $finish;
    end
  endtask

  task automatic stop_failed(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // xorshift32; the caller stores the new state
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Case reading
  // ==========================================================================
  task automatic read_stimulus(input string path);
    int           file;
    string        text;
    line_t        entry;
    int           fields;
    logic [255:0] data;
    logic [31:0]  first;
    logic [31:0]  second;
    file = $fopen(path, "r");
    if (file == 0)
      stop_failed($sformatf("cannot open %s", path));
    while ($fgets(text, file) > 0) begin
      if (text.len() == 0 || text.getc(0) == "\n" || text.getc(0) == "#")
        continue;
      // scanned into plain variables: Verilator loses a wide struct member
      data   = '0;
      first  = '0;
      second = '0;
      case (text.getc(0))
        "P":     fields = $sscanf(text, "P %h", data);
        "W":     fields = $sscanf(text, "W %h %h", first, second) - 1;
        "R":     fields = $sscanf(text, "R %h", first);
        "I":     fields = $sscanf(text, "I %h", first);
        "N":     fields = $sscanf(text, "N %h", first);
        default: fields = 0;
      endcase
      if (fields != 1)
        stop_failed($sformatf("%s line %0d unreadable: %s", path, stim.size() + 1, text));
      entry.kind   = text.getc(0);
      entry.data   = data;
      entry.first  = first;
      entry.second = second;
      stim.push_back(entry);
    end
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int          file;
    string       text;
    logic [63:0] record;
    logic [31:0] prims;
    logic [31:0] drops;
    logic [31:0] records;
    file = $fopen(path, "r");
    if (file == 0)
      stop_failed($sformatf("cannot open %s", path));
    while ($fgets(text, file) > 0) begin
      if (text.len() == 0 || text.getc(0) == "\n" || text.getc(0) == "#")
        continue;
      if (text.getc(0) == "S") begin
        segment_start.push_back(expected.size());
        continue;
      end
      if (text.getc(0) == "C") begin
        if ($sscanf(text, "C %h %h %h", prims, drops, records) != 3
            || segment_counts.size() + 1 != segment_start.size())
          stop_failed($sformatf("%s counter line out of place or unreadable: %s", path, text));
        segment_counts.push_back({records, drops, prims});
        continue;
      end
      if ($sscanf(text, "%h", record) != 1)
        stop_failed($sformatf("%s record %0d unreadable: %s", path, expected.size() + 1, text));
      if (segment_start.size() == 0)
        segment_start.push_back(0);
      expected.push_back(record);
    end
    $fclose(file);
    if (segment_start.size() == 0)
      segment_start.push_back(0);
  endtask

  // Segment expectations
  task automatic load_segment(input int index);
    int last;
    foreach (band_queue[b])
      band_queue[b].delete();
    expected_left = 0;
    if (index >= segment_start.size())
      return;
    last = (index + 1 < segment_start.size()) ? segment_start[index + 1] : expected.size();
    for (int i = segment_start[index]; i < last; i++) begin
      band_queue[expected[i][62:56]].push_back(expected[i]);
      expected_left++;
    end
  endtask

  // Register writes and resets of the stimulus
  task automatic scan_case();
    int resets;
    resets = 0;
    foreach (stim[i]) begin
      near_write.push_back(1'b0);
      if (stim[i].kind == "R")
        resets++;
      if (stim[i].kind == "W") begin
        last_write = i;
        for (int j = (i > HOLD_NEAR) ? i - HOLD_NEAR : 0; j <= i; j++)
          near_write[j] = 1'b1;
      end
    end
    if (segment_start.size() != resets + 1)
      stop_failed($sformatf("case %s: %0d resets but %0d expected segments",
                            case_name, resets, segment_start.size()));
    if (segment_counts.size() != segment_start.size())
      stop_failed($sformatf("case %s: %0d expected segments but %0d counter lines",
                            case_name, segment_start.size(), segment_counts.size()));
  endtask

  task automatic report_leftovers();
    foreach (band_queue[b])
      if (band_queue[b].size() > 0)
        report_error($sformatf("segment %0d band %0d: %0d records never arrived, first expected %s",
                               segment, b, band_queue[b].size(), record_text(band_queue[b][0])));
  endtask

  // ==========================================================================
  // Record check
  // ==========================================================================
  task automatic take_record(input logic [63:0] record, input int slot);
    logic [63:0] wanted;
    int          band;
    band = int'(record[62:56]);
    records_total++;
    segment_records++;
    if (band_queue[band].size() == 0) begin
      report_error($sformatf("segment %0d band %0d slot %0d: unexpected record %s",
                             segment, band, slot, record_text(record)));
      return;
    end
    wanted = band_queue[band].pop_front();
    expected_left--;
    if (record !== wanted)
      report_error($sformatf("segment %0d band %0d slot %0d: expected %s got %s",
                             segment, band, slot, record_text(wanted), record_text(record)));
  endtask

  // ==========================================================================
  // Rate of a run of identical triangles
  // ==========================================================================
  // Identical triangles of one draw merge, so they flush almost no record.
  // A triangle n bands tall costs ceil(n / 16) stepper cycles in its busiest
  // tile (specification 7.5), and a long run of them must be accepted at that
  // rate. Only a case without register writes is checked, so that the
  // screen and scissor are the reset ones and n follows from the vertices.
  task automatic check_run();
    prim_t  triangle;
    int     bands[3];
    int     band_first;
    int     band_last;
    int     steps;
    longint allowed;
    longint taken;
    triangle = prim_t'(run_data);
    if (run_length < RUN_MIN || last_write >= 0 || triangle.kind != KIND_TRIANGLE)
      return;
    bands[0]   = int'(triangle.y0 >> 9);
    bands[1]   = int'(triangle.y1 >> 9);
    bands[2]   = int'(triangle.y2 >> 9);
    band_first = bands[0];
    band_last  = bands[0];
    foreach (bands[i]) begin
      if (bands[i] < band_first)
        band_first = bands[i];
      if (bands[i] > band_last)
        band_last = bands[i];
    end
    steps   = (band_last - band_first + 16) / 16;
    allowed = longint'(steps) * (run_length - 1);
    taken   = run_last - run_first;
    $display("bench: %0d identical triangles %0d bands tall accepted in %0d cycles, %0d at one per %0d cycles",
             run_length, band_last - band_first + 1, taken, allowed, steps);
    if (taken > allowed + allowed / 100)
      report_error($sformatf("%0d identical triangles %0d bands tall took %0d cycles, over 1%% more than %0d (specification 7.5)",
                             run_length, band_last - band_first + 1, taken, allowed));
  endtask

  // ==========================================================================
  // Monitor at each rising clk edge
  // ==========================================================================
  // Bench inputs change only at falling clk edges, and the design's outputs
  // are registers, so every value read here is the one sampled at this edge.
  always @(posedge clk) begin
    cycle = cycle + 1;

    // reset episodes
    if (!rst_n) begin
      if (!episode) begin
        episode       = 1'b1;
        episode_first = cycle;
        episode_axi   = 1'b0;
      end
      episode_last = cycle;
      reset_seen   = 1'b1;
    end else if (episode && cycle > episode_last + longint'(STRETCH)) begin
      episode = 1'b0;
    end

    // stall edges, from the first edge after reset at which prim_ready is high
    if (!rst_n) begin
      stalls_armed   = 1'b0;
      stalls_counted = 0;
    end else begin
      if (stalls_armed && prim_valid && prim_ready === 1'b0)
        stalls_counted++;
      if (prim_ready === 1'b1)
        stalls_armed = 1'b1;
    end

    prim_accepted = 1'b0;
    beat_taken    = 1'b0;
    seen_aw       = 1'b0;
    seen_w        = 1'b0;
    seen_b        = 1'b0;
    seen_ar       = 1'b0;
    seen_r        = 1'b0;
    seen_bvalid   = 1'b0;
    seen_rvalid   = 1'b0;

    if (reset_seen) begin

      // ports held until the internal reset of every tile has ended
      if (cycle > episode_first && cycle <= episode_last + longint'(PORT_RESET)) begin
        if (prim_ready !== 1'b0)
          report_error($sformatf("prim_ready %b during reset (rst_n low from cycle %0d to %0d)",
                                 prim_ready, episode_first, episode_last));
        if (strip_valid !== 1'b0)
          report_error($sformatf("strip_valid %b during reset (rst_n low from cycle %0d to %0d)",
                                 strip_valid, episode_first, episode_last));
      end

      // primitive input
      if (rst_n && prim_valid) begin
        offered_total++;
        if (prim_ready === 1'b1) begin
          prim_accepted = 1'b1;
          accepted_total++;
          if (prim_data[1:0] != KIND_DRAW_END)
            segment_prims++;
          if (!window_open) begin
            window_open     = 1'b1;
            window_first    = cycle;
            offered_before  = offered_total - 1;
            accepted_before = accepted_total - 1;
            records_before  = records_total;
          end
        end
      end

      // strip output, which keeps an offered beat until it is taken
      if (beat_waiting && rst_n && !episode && (strip_valid !== 1'b1 || strip_data !== beat_offered))
        report_error($sformatf("offered beat %032h withdrawn or changed to valid %b data %032h",
                               beat_offered, strip_valid, strip_data));
      beat_waiting = rst_n && !episode && strip_valid === 1'b1 && !strip_ready;
      beat_offered = strip_data;
      if (rst_n && strip_valid === 1'b1 && strip_ready && !(episode && cycle > episode_first)) begin
        beat_taken = 1'b1;
        last_beat  = cycle;
        if (strip_data[63] !== 1'b1)
          report_error($sformatf("beat without a record in bits 63:0: %032h", strip_data));
        else
          take_record(strip_data[63:0], 0);
        if (strip_data[127] === 1'b1)
          take_record(strip_data[127:64], 1);
        else if (strip_data[127] !== 1'b0)
          report_error($sformatf("strip_data bit 127 unknown: %032h", strip_data));
      end

      if (prim_accepted) begin
        window_last      = cycle;
        accepted_at_last = accepted_total;
        offered_at_last  = offered_total;
        records_at_last  = records_total;
        if (run_length > 0 && prim_data === run_data) begin
          run_length++;
          run_last = cycle;
        end else begin
          check_run();
          run_data   = prim_data;
          run_first  = cycle;
          run_last   = cycle;
          run_length = 1;
        end
      end
      if (!rst_n)
        run_length = 0;

      // AXI slave at aligned edges
      if (edge_aligned) begin
        if (episode && !episode_axi) begin
          episode_axi    = 1'b1;
          axi_resets++;
          writes_open    = 0;
          reads_open     = 0;
          bvalid_waiting = 1'b0;
          rvalid_waiting = 1'b0;
        end else if (episode) begin
          if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
              || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
            report_error($sformatf("AXI slave active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end else begin
          if (bvalid_waiting && s_axi_bvalid !== 1'b1)
            report_error("BVALID withdrawn before BREADY");
          if (rvalid_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== rdata_waiting))
            report_error($sformatf("RVALID or RDATA changed before RREADY: rvalid %b rdata 0x%08h, offered 0x%08h",
                                   s_axi_rvalid, s_axi_rdata, rdata_waiting));
          bvalid_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
          rvalid_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
          rdata_waiting  = s_axi_rdata;

          // handshakes
          seen_bvalid = s_axi_bvalid === 1'b1;
          seen_rvalid = s_axi_rvalid === 1'b1;
          seen_aw     = s_axi_awvalid && s_axi_awready === 1'b1;
          seen_w      = s_axi_wvalid && s_axi_wready === 1'b1;
          seen_b      = s_axi_bready && s_axi_bvalid === 1'b1;
          seen_ar     = s_axi_arvalid && s_axi_arready === 1'b1;
          seen_r      = s_axi_rready && s_axi_rvalid === 1'b1;
          seen_bresp  = s_axi_bresp;
          seen_rdata  = s_axi_rdata;
          seen_rresp  = s_axi_rresp;

          // slave rules
          if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
            report_error($sformatf("BRESP %b RRESP %b, expected OKAY always", s_axi_bresp, s_axi_rresp));
          if (seen_aw != seen_w)
            report_error($sformatf("write address and data taken apart: awready %b wready %b",
                                   s_axi_awready, s_axi_wready));
          if (seen_bvalid && writes_open == 0)
            report_error("BVALID with no write outstanding");
          if (seen_rvalid && reads_open == 0)
            report_error("RVALID with no read outstanding");

          // transfers in flight
          if (seen_b) begin
            writes_open--;
            writes_done++;
            write_answered = cycle;
          end
          if (seen_aw) begin
            writes_open++;
            writes_taken++;
            write_taken_at = cycle;
          end
          if (seen_r)
            reads_open--;
          if (seen_ar)
            reads_open++;
        end
      end

      // progress and the held output's trickle
      if (prim_accepted || beat_taken || seen_aw || seen_b || seen_ar || seen_r || !rst_n)
        last_progress = cycle;
      if (prim_accepted || beat_taken || seen_aw || seen_b)
        stall_count = 0;
      else
        stall_count++;

      if (cycle - last_progress > longint'(IDLE_LIMIT))
        stop_failed($sformatf("watchdog: no progress for %0d cycles (%0d records outstanding)",
                              IDLE_LIMIT, expected_left));
    end

    if (cycle > CYCLE_LIMIT)
      stop_failed($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // ==========================================================================
  // Strip receiver
  // ==========================================================================
  always @(negedge clk) begin
    if (hold_active)
      strip_ready = stall_count >= (hold_firm ? HOLD_FIRM : hold_trickle);
    else if (bp_strip_pct > 0) begin
      strip_random = next_random(strip_random);
      strip_ready  = (strip_random % 100) >= bp_strip_pct;
    end else
      strip_ready = 1'b1;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // The master drives at the falling clk edge that follows an aligned edge
  // and reads there what the monitor saw at that aligned edge.
  task automatic axi_tick();
    do
      @(negedge clk);
    while (!aclk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int outcome, output logic [1:0] response);
    int resets;
    int waited;
    int delayed;
    int my_ticket;
    bit address_taken;
    bit data_taken;
    my_ticket = write_ticket;
    write_ticket++;
    wait (write_turn == my_ticket);
    if (!aclk)
      axi_tick();
    resets        = axi_resets;
    waited        = 0;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    response      = '0;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = response_delay == 0;
    delayed       = 0;
    outcome       = -1;
    while (outcome < 0) begin
      axi_tick();
      waited++;
      if (axi_resets != resets) begin
        outcome = AXI_ABANDONED;
      end else begin
        if (seen_b) begin
          if (!(address_taken && data_taken))
            report_error($sformatf("write response to 0x%03h before the write was taken", address));
          response = seen_bresp;
          outcome  = AXI_DONE;
        end
        if (seen_aw) begin
          address_taken = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (seen_w) begin
          data_taken   = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (seen_bvalid && !s_axi_bready) begin
          delayed++;
          if (delayed >= response_delay)
            s_axi_bready = 1'b1;
        end
        if (outcome < 0 && waited > AXI_LIMIT)
          outcome = AXI_TIMEOUT;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    write_turn++;
    if (outcome == AXI_TIMEOUT)
      stop_failed($sformatf("AXI write of 0x%08h to 0x%03h got no response in %0d aclk cycles",
                            data, address, AXI_LIMIT));
    if (outcome == AXI_DONE && response !== 2'b00)
      report_error($sformatf("AXI write to 0x%03h answered BRESP %b", address, response));
  endtask

  task automatic axi_read(input logic [11:0] address, output int outcome, output logic [31:0] data);
    int resets;
    int waited;
    int delayed;
    int my_ticket;
    bit address_taken;
    my_ticket = read_ticket;
    read_ticket++;
    wait (read_turn == my_ticket);
    if (!aclk)
      axi_tick();
    resets        = axi_resets;
    waited        = 0;
    address_taken = 1'b0;
    data          = '0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = response_delay == 0;
    delayed       = 0;
    outcome       = -1;
    while (outcome < 0) begin
      axi_tick();
      waited++;
      if (axi_resets != resets) begin
        outcome = AXI_ABANDONED;
      end else begin
        if (seen_r) begin
          if (!address_taken)
            report_error($sformatf("read data from 0x%03h before the address was taken", address));
          if (seen_rresp !== 2'b00)
            report_error($sformatf("AXI read of 0x%03h answered RRESP %b", address, seen_rresp));
          data    = seen_rdata;
          outcome = AXI_DONE;
        end
        if (seen_ar) begin
          address_taken = 1'b1;
          s_axi_arvalid = 1'b0;
        end
        if (seen_rvalid && !s_axi_rready) begin
          delayed++;
          if (delayed >= response_delay)
            s_axi_rready = 1'b1;
        end
        if (outcome < 0 && waited > AXI_LIMIT)
          outcome = AXI_TIMEOUT;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    read_turn++;
    if (outcome == AXI_TIMEOUT)
      stop_failed($sformatf("AXI read of 0x%03h got no data in %0d aclk cycles", address, AXI_LIMIT));
  endtask

  // A register read that must complete with a known value
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    int          outcome;
    logic [31:0] data;
    axi_read(address, outcome, data);
    if (outcome != AXI_DONE)
      report_error($sformatf("read of %s (0x%03h) abandoned", what, address));
    else if (data !== value)
      report_error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    int         outcome;
    logic [1:0] response;
    axi_write(address, value, strobe, outcome, response);
    if (outcome != AXI_DONE)
      report_error($sformatf("write of 0x%08h to 0x%03h abandoned", value, address));
  endtask

  // The first access after each reset reads ID while the stretch still runs
  task automatic read_id_after_reset();
    int          outcome;
    logic [31:0] data;
    axi_read(REG_ID, outcome, data);
    if (outcome == AXI_DONE && data !== ID_VALUE)
      report_error($sformatf("ID reads 0x%08h after reset, expected 0x%08h", data, ID_VALUE));
  endtask

  // STALL_COUNT in a reset: issued once the AXI slave is in reset, or in
  // the first aclk cycle after rst_n rises, and answered after the stretch
  task automatic read_stalls_in_reset(input int resets_before, input string what);
    wait (axi_resets != resets_before);
    stall_reads++;
    if (!rst_n)
      stall_reads_low++;
    expect_register(REG_STALLS, 32'h0, {"STALL_COUNT ", what});
  endtask

  // STALL_COUNT against the bench's own count, and unchanged by a write
  task automatic check_stall_count();
    logic [31:0] counted;
    if (!stall_check)
      return;
    counted = 32'(stalls_counted);
    expect_register(REG_STALLS, counted, "STALL_COUNT");
    write_register(REG_STALLS, ~counted, 4'hF);
    expect_register(REG_STALLS, counted, "STALL_COUNT after a write");
    $display("bench: segment %0d STALL_COUNT %0d checked", segment, counted);
  endtask

  // ==========================================================================
  // Primitive driver
  // ==========================================================================
  task automatic offer(input int index, input bit allow_gap);
    int waited;
    if (allow_gap && bp_prim_pct > 0) begin
      prim_random = next_random(prim_random);
      while ((prim_random % 100) < bp_prim_pct) begin
        prim_valid = 1'b0;
        @(negedge clk);
        prim_random = next_random(prim_random);
      end
    end
    prim_data  = stim[index].data;
    prim_valid = 1'b1;
    waited     = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!prim_accepted);
    last_offer_wait = waited;
    if (hold_active && waited > hold_trickle)
      hold_stall_seen = 1'b1;

    // Admission is the only stall point, and it holds an item only for a
    // tile that the item needs (specification 4.6)
    if (no_stall_left > 0) begin
      no_stall_left--;
      no_stall_checked++;
      if (waited != 1)
        report_error($sformatf("stimulus line %0d: primitive waited %0d cycles, but every tile that it needs can take it (specification 4.6)",
                               index + 1, waited - 1));
    end
  endtask

  task automatic wait_prim_ready();
    int waited;
    waited = 0;
    while (prim_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > READY_LIMIT)
        stop_failed($sformatf("prim_ready still low %0d cycles after reset", READY_LIMIT));
    end
  endtask

  // ==========================================================================
  // Stimulus commands
  // ==========================================================================
  // STATUS is read once a COMMIT is taken. A read answered two aclk cycles
  // before the commit's response was sampled while the commit waited.
  task automatic check_commit_busy(input longint taken_before, input longint done_before);
    int          outcome;
    int          resets;
    logic [31:0] data;
    longint      answered;
    longint      taken;
    longint      wait_aclk;
    resets = axi_resets;
    while (writes_taken == taken_before && axi_resets == resets)
      axi_tick();
    taken = write_taken_at;
    axi_read(REG_STATUS, outcome, data);
    answered = cycle;
    while (writes_done == done_before && axi_resets == resets)
      axi_tick();
    if (axi_resets != resets)
      return;

    // taken at aligned edge A, active at A+1 at the earliest, answered at A+2
    wait_aclk = (write_answered - taken) / 2 - 2;
    if (wait_aclk > 0)
      commits_waited++;
    if (wait_aclk > commit_wait_max)
      commit_wait_max = wait_aclk;
    if (outcome == AXI_DONE && write_answered >= answered + 4 && data[1] !== 1'b1)
      report_error($sformatf("STATUS reads 0x%08h at cycle %0d while a COMMIT waited for its response until cycle %0d",
                             data, answered, write_answered));
    if (outcome == AXI_DONE && write_answered >= answered + 4)
      busy_checks++;
  endtask

  task automatic do_write(input int index);
    int         outcome;
    logic [1:0] response;
    prim_valid = 1'b0;
    if (stim[index].first[11:0] == REG_COMMIT) begin
      fork
        check_commit_busy(writes_taken, writes_done);
      join_none
    end
    if (hold_active && index > 0 && stim[index - 1].kind == "P" && last_offer_wait > hold_trickle)
      writes_after_wait++;
    axi_write(stim[index].first[11:0], stim[index].second, 4'hF, outcome, response);
    if (outcome != AXI_DONE)
      stop_failed($sformatf("stimulus line %0d: write of 0x%08h to 0x%03h abandoned",
                            index + 1, stim[index].second, stim[index].first[11:0]));
    if (hold_active) begin
      writes_held++;
      if (hold_stall_seen)
        writes_stalled++;
      hold_stall_seen = 1'b0;
    end
  endtask

  task automatic do_idle(input int index);
    prim_valid = 1'b0;
    repeat (stim[index].first) begin
      @(negedge clk);
      last_progress = cycle;
    end
  endtask

  // Reset in traffic. The next primitive is offered throughout, so that it
  // is taken in the first cycle in which prim_ready rises.
  task automatic do_reset(input int index);
    int  length;
    bit  next_prim;
    int  resets_before;
    length        = (stim[index].first > 0) ? stim[index].first : 1;
    next_prim     = index + 1 < stim.size() && stim[index + 1].kind == "P";
    resets_before = axi_resets;
    rst_n         = 1'b0;
    if (next_prim) begin
      prim_data  = stim[index + 1].data;
      prim_valid = 1'b1;
    end else begin
      prim_valid = 1'b0;
    end
    @(negedge clk);
    if (expected_left > 0)
      $display("bench: cycle %0d reset at stimulus line %0d discards %0d records of segment %0d",
               cycle, index + 1, expected_left, segment);
    segment++;
    load_segment(segment);
    segment_prims   = 0;
    segment_records = 0;

    // STALL_COUNT read across every other reset, else in the first aclk
    // cycle after it, ahead of the ID read
    if (stall_check && segment % 2 == 1) begin
      fork
        read_stalls_in_reset(resets_before, "read across a reset in traffic");
      join_none
    end
    repeat (length - 1)
      @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        if (stall_check && segment % 2 == 0)
          read_stalls_in_reset(resets_before, "read in the first aclk cycle after a reset");
        read_id_after_reset();
      end
    join_none
    if (!next_prim)
      wait_prim_ready();
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================
  // STATUS is polled from the last stimulus line on. Every expected record
  // was flushed by an accepted item, so a record still to come when IDLE
  // reads 1 was inside the block, or its cause was. Once IDLE is set every
  // credit is home (design review DR-1).
  task automatic wait_idle();
    int          outcome;
    logic [31:0] data;
    longint      since;
    since = cycle;
    forever begin
      axi_read(REG_STATUS, outcome, data);
      if (outcome == AXI_DONE && data[0] === 1'b1) begin
        if (expected_left > 0) begin
          report_leftovers();
          stop_failed($sformatf("STATUS.IDLE reads 1 with %0d expected records not received", expected_left));
        end
        if (data !== 32'h1)
          report_error($sformatf("STATUS reads 0x%08h when idle, expected 0x00000001", data));
        return;
      end
      if (last_beat > since)
        since = last_beat;
      if (cycle - since > longint'(DRAIN_LIMIT)) begin
        report_leftovers();
        stop_failed($sformatf("STATUS.IDLE still 0 (0x%08h) after %0d cycles without output, %0d expected records not received",
                              data, DRAIN_LIMIT, expected_left));
      end
    end
  endtask

  // The model's counts of the last segment, which the bench's own counts of
  // accepted primitives and received records must also match
  task automatic check_counters();
    logic [2:0][31:0] wanted;
    wanted = segment_counts[segment];
    if (32'(segment_prims) != wanted[0] || 32'(segment_records) != wanted[2])
      report_error($sformatf("segment %0d: %0d primitives accepted and %0d records received, the case expects %0d and %0d",
                             segment, segment_prims, segment_records, wanted[0], wanted[2]));
    expect_register(REG_PRIMS, wanted[0], "PRIM_COUNT");
    expect_register(REG_DROPS, wanted[1], "DROP_COUNT");
    expect_register(REG_RECORDS, wanted[2], "RECORD_COUNT");
    $display("bench: segment %0d PRIM_COUNT %0d DROP_COUNT %0d RECORD_COUNT %0d checked",
             segment, wanted[0], wanted[1], wanted[2]);
    check_stall_count();
  endtask

  task automatic print_figures();
    longint cycles;
    longint offered;
    longint records;
    int     flush_rate;
    string  prefix;
    cycles     = window_last - window_first + 1;
    offered    = offered_at_last - offered_before;
    records    = records_at_last - records_before;
    accept_pct = (offered > 0) ? int'(((accepted_at_last - accepted_before) * 100) / offered) : 0;
    flush_rate = (cycles > 0) ? int'((records * 100) / cycles) : 0;
    $display("bench: accepted %0d in %0d offered cycles, window cycles %0d to %0d, records in window %0d",
             accepted_at_last - accepted_before, offered, window_first, window_last, records);
    rate_measured = 1'b1;
    if (test_name == "workload" || case_name == "workload")
      prefix = "";
    else if (case_name == "one_column" || case_name == "draw_rate" || case_name == "peak_flush")
      prefix = {case_name, "_"};
    else
      rate_measured = 1'b0;
    if (rate_measured) begin
      $display("FIGURE %saccept_pct %0d", prefix, accept_pct);
      $display("FIGURE %sflush_rate %0d", prefix, flush_rate);
      if (accept_pct < 100)
        rate_missed = {rate_missed, " ", case_name};
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic check_registers();
    logic [31:0] expected_value;

    // reset values, after a reset of two cycles
    rst_n = 1'b0;
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    wait_prim_ready();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS after reset");
    expect_register(REG_SEQUENCE, 32'h0000_0000, "SEQUENCE after reset");
    expect_register(REG_SCREEN, 32'h0FFF_0FFF, "SCREEN after reset");
    expect_register(REG_SCISSOR_X, SCISSOR_RESET, "SCISSOR_X after reset");
    expect_register(REG_SCISSOR_Y, SCISSOR_RESET, "SCISSOR_Y after reset");
    expect_register(REG_WIDTH, 32'h0000_0010, "LINE_WIDTH after reset");
    expect_register(REG_PRIMS, 32'h0, "PRIM_COUNT after reset");
    expect_register(REG_DROPS, 32'h0, "DROP_COUNT after reset");
    expect_register(REG_RECORDS, 32'h0, "RECORD_COUNT after reset");
    if (stall_check) begin
      expect_register(REG_STALLS, 32'h0, "STALL_COUNT after reset");
      write_register(REG_STALLS, 32'hFFFF_FFFF, 4'hF);
      expect_register(REG_STALLS, 32'h0, "STALL_COUNT after a write");
    end

    // unmapped addresses and ignored address bits
    expect_register(12'h030, 32'h0, "unmapped 0x030");
    expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    write_register(12'h800, 32'hFFFF_FFFF, 4'hF);
    expect_register(12'h800, 32'h0, "unmapped 0x800 after a write");
    expect_register(12'h003, ID_VALUE, "ID at 0x003");
    expect_register(12'h006, 32'h0000_0001, "STATUS at 0x006");

    // unused bits
    write_register(REG_SEQUENCE, 32'hFFFF_FFFF, 4'hF);
    write_register(REG_SCISSOR_X, 32'hFFFF_FFFF, 4'hF);
    write_register(REG_SCISSOR_Y + 12'h2, 32'hFFFF_FFFF, 4'hF);
    write_register(REG_WIDTH, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_SEQUENCE, 32'h000F_FFFF, "SEQUENCE written with ones");
    expect_register(REG_SCISSOR_X, 32'h0FFF_0FFF, "SCISSOR_X written with ones");
    expect_register(REG_SCISSOR_Y, 32'h0FFF_0FFF, "SCISSOR_Y written with ones at 0x01A");
    expect_register(REG_WIDTH, 32'h0000_0FFF, "LINE_WIDTH written with ones");

    // a width below the minimum reads back as written, also after its commit
    write_register(REG_WIDTH, 32'h0000_0007, 4'hF);
    write_register(REG_COMMIT, 32'h0, 4'hF);
    expect_register(REG_WIDTH, 32'h0000_0007, "LINE_WIDTH below the minimum after a commit");

    // byte strobes, with responses taken late
    response_delay = 3;
    write_register(REG_SCREEN, 32'h0ABC_0DEF, 4'hF);
    write_register(REG_SCREEN, 32'h1234_5678, 4'b0101);
    expected_value = ((32'h0ABC_0DEF & 32'hFF00_FF00) | (32'h1234_5678 & 32'h00FF_00FF)) & SCREEN_MASK;
    expect_register(REG_SCREEN, expected_value, "SCREEN after a strobed write");
    write_register(REG_SCREEN, 32'hFFFF_FFFF, 4'b1010);
    expected_value = (expected_value | 32'hFF00_FF00) & SCREEN_MASK;
    expect_register(REG_SCREEN, expected_value, "SCREEN after a second strobed write");
    response_delay = 0;
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS after register writes without a commit");
  endtask

  // A write is raced by a one-cycle reset pulse at each offset from its
  // start, so the pulse meets each aclk phase and each step of the write.
  task automatic check_reset_race();
    int          outcome;
    int          read_outcome;
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] value;
    string       outcomes;
    outcomes = "";
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      axi_tick();
      fork
        axi_write(REG_SCISSOR_Y, 32'h0123_0456, 4'hF, outcome, response);
        begin
          axi_read(REG_ID, read_outcome, data);
          if (read_outcome == AXI_DONE && data !== ID_VALUE)
            report_error($sformatf("ID reads 0x%08h in a reset race", data));
        end
        begin
          repeat (offset)
            @(negedge clk);
          rst_n = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      outcomes = {outcomes, (outcome == AXI_DONE) ? " answered" : " abandoned"};

      // first accesses after the pulse, issued while the stretch runs
      value = 32'h0ABC_0DE0 + offset;
      fork
        write_register(REG_SCREEN, value, 4'hF);
        expect_register(REG_SCREEN, value & SCREEN_MASK, "SCREEN read beside the first write after reset");
      join
      expect_register(REG_SCISSOR_Y, SCISSOR_RESET, "SCISSOR_Y after a reset that raced its write");
      wait_prim_ready();
    end
    $display("bench: writes raced by a reset pulse at offsets 0 to %0d:%s", RACE_OFFSETS - 1, outcomes);
    expect_register(REG_STATUS, 32'h1, "STATUS after the reset races");
    expect_register(REG_PRIMS, 32'h0, "PRIM_COUNT after the reset races");
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================
  // Each case of a run starts from its own reset and ends drained, with its
  // counters and figures checked, so that one run can hold several cases.
  task automatic clear_case();
    stim.delete();
    near_write.delete();
    expected.delete();
    segment_start.delete();
    segment_counts.delete();
    last_write        = -1;
    segment           = 0;
    segment_prims     = 0;
    segment_records   = 0;
    window_open       = 1'b0;
    rate_measured     = 1'b0;
    run_length        = 0;
    hold_stall_seen   = 1'b0;
    writes_held       = 0;
    writes_stalled    = 0;
    writes_after_wait = 0;
    commits_waited    = 0;
    commit_wait_max   = 0;
    busy_checks       = 0;
    no_stall_left     = 0;
    no_stall_checked  = 0;
    stall_reads       = 0;
    stall_reads_low   = 0;
  endtask

  task automatic run_case();
    string path;
    bit    after_reset;
    clear_case();

    // case files
    path = {case_dir, "/", case_name, ".stim"};
    read_stimulus(path);
    path = {case_dir, "/", case_name, ".exp"};
    read_expected(path);
    scan_case();
    $display("bench: case %s, %0d stimulus lines, %0d expected records in %0d segments, period %0d ps",
             case_name, stim.size(), expected.size(), segment_start.size(), period_ps);
    load_segment(0);

    // first reset, with the first primitive already offered
    rst_n = 1'b0;
    if (stim.size() > 0 && stim[0].kind == "P") begin
      prim_data  = stim[0].data;
      prim_valid = 1'b1;
    end else begin
      prim_valid = 1'b0;
    end
    repeat (FIRST_RESET)
      @(negedge clk);
    rst_n = 1'b1;
    if (run_start < 0)
      run_start = cycle;
    fork
      read_id_after_reset();
    join_none
    if (!(stim.size() > 0 && stim[0].kind == "P"))
      wait_prim_ready();

    // stimulus, with the output held up to the last register write. The
    // held output takes a beat after a short stall, or after a long one in
    // the last lines before a write, so that writes meet a stalled admission.
    for (int i = 0; i < stim.size(); i++) begin
      hold_active = hold_strip && i <= last_write;
      hold_firm   = near_write[i];
      after_reset = (i == 0) ? 1'b1 : stim[i - 1].kind == "R";
      case (stim[i].kind)
        "P": offer(i, !after_reset);
        "W": do_write(i);
        "R": do_reset(i);
        "I": do_idle(i);
        "N": no_stall_left = int'(stim[i].first);
        default: ;
      endcase
    end
    prim_valid  = 1'b0;
    hold_active = 1'b0;

    // drain, idle and counters
    check_run();
    run_length = 0;
    wait_idle();
    repeat (SETTLE_CYCLES)
      @(negedge clk);
    check_counters();
    if (expected_left != 0)
      report_leftovers();
    $display("bench: %0d commits waited for older primitives, the longest %0d aclk cycles, COMMIT_BUSY read during %0d of them",
             commits_waited, commit_wait_max, busy_checks);
    if (case_name == "commit") begin
      $display("FIGURE commit_wait_aclk %0d", commit_wait_max);
      if (commits_waited == 0 || busy_checks == 0)
        report_error($sformatf("case commit: %0d commits waited and COMMIT_BUSY was read during %0d; design review DR-5 needs both",
                               commits_waited, busy_checks));
    end
    if (stall_reads > 0)
      $display("bench: STALL_COUNT read as 0 in %0d resets, %0d times issued while rst_n was low",
               stall_reads, stall_reads_low);
    if (no_stall_checked > 0)
      $display("bench: %0d primitives taken at the edge at which they were offered, as required", no_stall_checked);
    if (no_stall_left > 0)
      report_error($sformatf("case %s: %0d primitives of an N line never offered", case_name, no_stall_left));
    if (hold_strip)
      $display("bench: %0d register writes under a held output, %0d after an input stall, %0d right after a stalled primitive",
               writes_held, writes_stalled, writes_after_wait);
    print_figures();
    $display("bench: case %s done at cycle %0d with %0d errors so far", case_name, cycle, error_count);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    string names;
    int    from;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", names))
      names = test_name;
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("bp_strip=%d", bp_strip_pct));
    void'($value$plusargs("bp_prim=%d", bp_prim_pct));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    hold_strip = $test$plusargs("hold_strip");
    stall_check = !$test$plusargs("no_stall_check");
    void'($value$plusargs("trickle=%d", hold_trickle));
    if (bp_strip_pct > 95 || bp_prim_pct > 95)
      stop_failed("backpressure above 95 percent");
    strip_random = seed * 32'h9E37_79B9 + 32'h1234_5679;
    prim_random  = seed * 32'h85EB_CA6B + 32'h2545_F491;
    if (strip_random == 0)
      strip_random = 1;
    if (prim_random == 0)
      prim_random = 1;

    // +case=NAME or +case=NAME,NAME,...
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        if (i == from)
          stop_failed($sformatf("no case given, or an empty name in +case=%s", names));
        case_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end

    // cases, then resets and registers
    run_start = -1;
    foreach (case_list[k]) begin
      case_name = case_list[k];
      run_case();
    end
    $display("FIGURE cycles %0d", cycle - run_start);
    check_reset_race();
    check_registers();
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    // verdict
    if (failed) begin
      $finish;
    end else if (error_count > 0) begin
      stop_failed($sformatf("%0d errors", error_count));
    end else if (rate_missed != "") begin
      $display("BENCH FAIL accept_pct of case%s is below the 100 that specification 7.5 promises", rate_missed);
      $finish;
    end else begin
      $display("bench: cases %s passed at cycle %0d", names, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
