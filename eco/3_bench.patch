diff -ruN a/tb/tlr_tb.sv b/tb/tlr_tb.sv
--- a/tb/tlr_tb.sv
+++ b/tb/tlr_tb.sv
@@ -39,6 +39,7 @@
   localparam logic [11:0] REG_PRIMS     = 12'h020;
   localparam logic [11:0] REG_DROPS     = 12'h024;
   localparam logic [11:0] REG_RECORDS   = 12'h028;
+  localparam logic [11:0] REG_STALLS    = 12'h02C;
 
   localparam logic [31:0] ID_VALUE      = 32'h544C_5201;
   localparam logic [31:0] SCREEN_MASK   = 32'h0FFF_0FFF;
@@ -128,6 +129,7 @@
   int          bp_prim_pct  = 0;
   int unsigned seed         = 1;
   bit          hold_strip   = 1'b0;
+  bit          stall_check  = 1'b1;             // STALL_COUNT compared with the bench's count
   int          max_errors   = 8;
   int          error_count  = 0;
   bit          failed       = 1'b0;
@@ -208,6 +210,12 @@
   longint       segment_prims     = 0;
   longint       segment_records   = 0;
 
+  // STALL_COUNT as counted at the ports
+  bit           stalls_armed      = 1'b0;    // prim_ready seen high since the last reset
+  longint       stalls_counted    = 0;
+  int           stall_reads       = 0;       // STALL_COUNT reads in a reset
+  int           stall_reads_low   = 0;       // the same, issued while rst_n is low
+
   // Measuring window, first to last accepted primitive
   bit           window_open       = 1'b0;
   longint       window_first      = 0;
@@ -516,6 +524,17 @@
       episode = 1'b0;
     end
 
+    // stall edges, from the first edge after reset at which prim_ready is high
+    if (!rst_n) begin
+      stalls_armed   = 1'b0;
+      stalls_counted = 0;
+    end else begin
+      if (stalls_armed && prim_valid && prim_ready === 1'b0)
+        stalls_counted++;
+      if (prim_ready === 1'b1)
+        stalls_armed = 1'b1;
+    end
+
     prim_accepted = 1'b0;
     beat_taken    = 1'b0;
     seen_aw       = 1'b0;
@@ -848,6 +867,28 @@
       report_error($sformatf("ID reads 0x%08h after reset, expected 0x%08h", data, ID_VALUE));
   endtask
 
+  // STALL_COUNT in a reset: issued once the AXI slave is in reset, or in
+  // the first aclk cycle after rst_n rises, and answered after the stretch
+  task automatic read_stalls_in_reset(input int resets_before, input string what);
+    wait (axi_resets != resets_before);
+    stall_reads++;
+    if (!rst_n)
+      stall_reads_low++;
+    expect_register(REG_STALLS, 32'h0, {"STALL_COUNT ", what});
+  endtask
+
+  // STALL_COUNT against the bench's own count, and unchanged by a write
+  task automatic check_stall_count();
+    logic [31:0] counted;
+    if (!stall_check)
+      return;
+    counted = 32'(stalls_counted);
+    expect_register(REG_STALLS, counted, "STALL_COUNT");
+    write_register(REG_STALLS, ~counted, 4'hF);
+    expect_register(REG_STALLS, counted, "STALL_COUNT after a write");
+    $display("bench: segment %0d STALL_COUNT %0d checked", segment, counted);
+  endtask
+
   // ==========================================================================
   // Primitive driver
   // ==========================================================================
@@ -966,9 +1007,11 @@
   task automatic do_reset(input int index);
     int  length;
     bit  next_prim;
-    length    = (stim[index].first > 0) ? stim[index].first : 1;
-    next_prim = index + 1 < stim.size() && stim[index + 1].kind == "P";
-    rst_n     = 1'b0;
+    int  resets_before;
+    length        = (stim[index].first > 0) ? stim[index].first : 1;
+    next_prim     = index + 1 < stim.size() && stim[index + 1].kind == "P";
+    resets_before = axi_resets;
+    rst_n         = 1'b0;
     if (next_prim) begin
       prim_data  = stim[index + 1].data;
       prim_valid = 1'b1;
@@ -983,11 +1026,23 @@
     load_segment(segment);
     segment_prims   = 0;
     segment_records = 0;
+
+    // STALL_COUNT read across every other reset, else in the first aclk
+    // cycle after it, ahead of the ID read
+    if (stall_check && segment % 2 == 1) begin
+      fork
+        read_stalls_in_reset(resets_before, "read across a reset in traffic");
+      join_none
+    end
     repeat (length - 1)
       @(negedge clk);
     rst_n = 1'b1;
     fork
-      read_id_after_reset();
+      begin
+        if (stall_check && segment % 2 == 0)
+          read_stalls_in_reset(resets_before, "read in the first aclk cycle after a reset");
+        read_id_after_reset();
+      end
     join_none
     if (!next_prim)
       wait_prim_ready();
@@ -1039,6 +1094,7 @@
     expect_register(REG_RECORDS, wanted[2], "RECORD_COUNT");
     $display("bench: segment %0d PRIM_COUNT %0d DROP_COUNT %0d RECORD_COUNT %0d checked",
              segment, wanted[0], wanted[1], wanted[2]);
+    check_stall_count();
   endtask
 
   task automatic print_figures();
@@ -1091,9 +1147,14 @@
     expect_register(REG_PRIMS, 32'h0, "PRIM_COUNT after reset");
     expect_register(REG_DROPS, 32'h0, "DROP_COUNT after reset");
     expect_register(REG_RECORDS, 32'h0, "RECORD_COUNT after reset");
+    if (stall_check) begin
+      expect_register(REG_STALLS, 32'h0, "STALL_COUNT after reset");
+      write_register(REG_STALLS, 32'hFFFF_FFFF, 4'hF);
+      expect_register(REG_STALLS, 32'h0, "STALL_COUNT after a write");
+    end
 
     // unmapped addresses and ignored address bits
-    expect_register(12'h02C, 32'h0, "unmapped 0x02C");
+    expect_register(12'h030, 32'h0, "unmapped 0x030");
     expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
     write_register(12'h800, 32'hFFFF_FFFF, 4'hF);
     expect_register(12'h800, 32'h0, "unmapped 0x800 after a write");
@@ -1110,6 +1171,11 @@
     expect_register(REG_SCISSOR_Y, 32'h0FFF_0FFF, "SCISSOR_Y written with ones at 0x01A");
     expect_register(REG_WIDTH, 32'h0000_0FFF, "LINE_WIDTH written with ones");
 
+    // a width below the minimum reads back as written, also after its commit
+    write_register(REG_WIDTH, 32'h0000_0007, 4'hF);
+    write_register(REG_COMMIT, 32'h0, 4'hF);
+    expect_register(REG_WIDTH, 32'h0000_0007, "LINE_WIDTH below the minimum after a commit");
+
     // byte strobes, with responses taken late
     response_delay = 3;
     write_register(REG_SCREEN, 32'h0ABC_0DEF, 4'hF);
@@ -1193,6 +1259,8 @@
     busy_checks       = 0;
     no_stall_left     = 0;
     no_stall_checked  = 0;
+    stall_reads       = 0;
+    stall_reads_low   = 0;
   endtask
 
   task automatic run_case();
@@ -1265,6 +1333,9 @@
         report_error($sformatf("case commit: %0d commits waited and COMMIT_BUSY was read during %0d; design review DR-5 needs both",
                                commits_waited, busy_checks));
     end
+    if (stall_reads > 0)
+      $display("bench: STALL_COUNT read as 0 in %0d resets, %0d times issued while rst_n was low",
+               stall_reads, stall_reads_low);
     if (no_stall_checked > 0)
       $display("bench: %0d primitives taken at the edge at which they were offered, as required", no_stall_checked);
     if (no_stall_left > 0)
@@ -1291,6 +1362,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     hold_strip = $test$plusargs("hold_strip");
+    stall_check = !$test$plusargs("no_stall_check");
     void'($value$plusargs("trickle=%d", hold_trickle));
     if (bp_strip_pct > 95 || bp_prim_pct > 95)
       stop_failed("backpressure above 95 percent");
