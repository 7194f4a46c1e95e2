diff -ruN a/rtl/tlr.sv b/rtl/tlr.sv
--- a/rtl/tlr.sv
+++ b/rtl/tlr.sv
@@ -80,6 +80,7 @@
   logic [31:0]              prim_count;
   logic [31:0]              drop_count;
   logic [31:0]              record_count;
+  logic [31:0]              stall_count;
 
   tlr_axi u_axi (
     .aclk              (aclk),
@@ -108,6 +109,7 @@
     .prim_count        (prim_count),
     .drop_count        (drop_count),
     .record_count      (record_count),
+    .stall_count       (stall_count),
     .epoch             (epoch),
     .seq_load          (seq_load),
     .seq_load_value    (seq_load_value),
@@ -158,7 +160,8 @@
     .head_seq_loaded (head_seq_loaded),
     .epoch_held      (in_epoch_held),
     .empty           (in_empty),
-    .prim_count      (prim_count)
+    .prim_count      (prim_count),
+    .stall_count     (stall_count)
   );
 
   // ==========================================================================
diff -ruN a/rtl/tlr_axi.sv b/rtl/tlr_axi.sv
--- a/rtl/tlr_axi.sv
+++ b/rtl/tlr_axi.sv
@@ -35,6 +35,7 @@
   input  logic [31:0]              prim_count,
   input  logic [31:0]              drop_count,
   input  logic [31:0]              record_count,
+  input  logic [31:0]              stall_count,
 
   // Configuration sets and epoch
   output logic                     epoch,
@@ -63,9 +64,12 @@
   localparam logic [9:0] ADDR_PRIM_COUNT   = 10'h008;
   localparam logic [9:0] ADDR_DROP_COUNT   = 10'h009;
   localparam logic [9:0] ADDR_RECORD_COUNT = 10'h00A;
+  localparam logic [9:0] ADDR_STALL_COUNT  = 10'h00B;
 
   localparam logic [31:0] BLOCK_ID = 32'h544C_5201;
 
+  localparam logic [11:0] MIN_LINE_WIDTH = 12'h010;
+
   // Bits 31:28 belong to no field
   function automatic logic [27:0] merge (input logic [27:0] current,
                                          input logic [27:0] data,
@@ -210,9 +214,13 @@
   // --------------------------------------------------------------------------
   // The commit overwrites the set that items of the older epoch read, so it
   // waits until none of them is left ahead of the bound register.
-  logic old_held;
+  logic        old_held;
+  logic [11:0] committed_line_width;
 
   assign old_held    = in_epoch_held[!epoch] || expand_epoch_held[!epoch];
+
+  // LINE_WIDTH reads back as written; lines and points take at least one pixel
+  assign committed_line_width = (shadow_line_width < MIN_LINE_WIDTH) ? MIN_LINE_WIDTH : shadow_line_width;
   assign commit_fire = commit_pending && !old_held;
 
   always_ff @(posedge aclk) begin
@@ -241,7 +249,7 @@
       epoch                  <= !epoch;
       seq_load               <= shadow_seq_written;
       seq_load_value         <= shadow_seq;
-      line_width[!epoch]     <= shadow_line_width;
+      line_width[!epoch]     <= committed_line_width;
       width_m1[!epoch]       <= shadow_width_m1;
       height_m1[!epoch]      <= shadow_height_m1;
       scissor_x0[!epoch]     <= shadow_x0;
@@ -286,6 +294,7 @@
       ADDR_PRIM_COUNT:   read_value = prim_count;
       ADDR_DROP_COUNT:   read_value = drop_count;
       ADDR_RECORD_COUNT: read_value = record_count;
+      ADDR_STALL_COUNT:  read_value = stall_count;
       default:           read_value = '0;
     endcase
   end
diff -ruN a/rtl/tlr_in.sv b/rtl/tlr_in.sv
--- a/rtl/tlr_in.sv
+++ b/rtl/tlr_in.sv
@@ -35,7 +35,8 @@
   // Status
   output logic [1:0]               epoch_held,
   output logic                     empty,
-  output logic [31:0]              prim_count
+  output logic [31:0]              prim_count,
+  output logic [31:0]              stall_count
 );
 
   // Primitive fields below the reserved bits, in the order of prim_t
@@ -204,4 +205,24 @@
     end
   end
 
+  // STALL_COUNT
+  // Counting starts at the first edge after reset at which prim_ready is
+  // high, so the edges of the internal reset stretch are never counted. A
+  // stalled edge is registered before it is counted, as a taken beat is for
+  // PRIM_COUNT, since prim_valid arrives 400 ps into the cycle.
+  logic stall_armed;
+  logic stalled;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_armed <= 1'b0;
+      stalled     <= 1'b0;
+      stall_count <= '0;
+    end else begin
+      stall_armed <= stall_armed || prim_ready;
+      stalled     <= prim_valid && !prim_ready && stall_armed;
+      stall_count <= stall_count + 32'(stalled);
+    end
+  end
+
 endmodule
