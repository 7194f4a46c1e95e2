--- a/design.json
+++ b/design.json
@@ -1,31 +1,31 @@
 {
   "top": "tlr",
   "files": [
-    "rtl/tlr_pkg.sv",
-    "rtl/macros/fakeregfile_128x64.sv",
-    "rtl/tlr_clock_gate.sv",
-    "rtl/tlr_sram.sv",
-    "rtl/tlr_tile_capture.sv",
-    "rtl/tlr_tile_fifo.sv",
-    "rtl/tlr_tile_stepper.sv",
-    "rtl/tlr_tile_span.sv",
-    "rtl/tlr_tile_merge.sv",
-    "rtl/tlr_tile_record_queue.sv",
-    "rtl/tlr_tile_return.sv",
-    "rtl/tlr_tile.sv",
-    "rtl/tlr_reset.sv",
-    "rtl/tlr_in.sv",
-    "rtl/tlr_expand.sv",
-    "rtl/tlr_bound.sv",
-    "rtl/tlr_setup.sv",
-    "rtl/tlr_admit.sv",
-    "rtl/tlr_disp.sv",
-    "rtl/tlr_return.sv",
-    "rtl/tlr_strip_q.sv",
-    "rtl/tlr_out.sv",
-    "rtl/tlr_collect.sv",
-    "rtl/tlr_axi.sv",
-    "rtl/tlr.sv"
+    "build/eco1/src/rtl/tlr_pkg.sv",
+    "build/eco1/src/rtl/macros/fakeregfile_128x64.sv",
+    "build/eco1/src/rtl/tlr_clock_gate.sv",
+    "build/eco1/src/rtl/tlr_sram.sv",
+    "build/eco1/src/rtl/tlr_tile_capture.sv",
+    "build/eco1/src/rtl/tlr_tile_fifo.sv",
+    "build/eco1/src/rtl/tlr_tile_stepper.sv",
+    "build/eco1/src/rtl/tlr_tile_span.sv",
+    "build/eco1/src/rtl/tlr_tile_merge.sv",
+    "build/eco1/src/rtl/tlr_tile_record_queue.sv",
+    "build/eco1/src/rtl/tlr_tile_return.sv",
+    "build/eco1/src/rtl/tlr_tile.sv",
+    "build/eco1/src/rtl/tlr_reset.sv",
+    "build/eco1/src/rtl/tlr_in.sv",
+    "build/eco1/src/rtl/tlr_expand.sv",
+    "build/eco1/src/rtl/tlr_bound.sv",
+    "build/eco1/src/rtl/tlr_setup.sv",
+    "build/eco1/src/rtl/tlr_admit.sv",
+    "build/eco1/src/rtl/tlr_disp.sv",
+    "build/eco1/src/rtl/tlr_return.sv",
+    "build/eco1/src/rtl/tlr_strip_q.sv",
+    "build/eco1/src/rtl/tlr_out.sv",
+    "build/eco1/src/rtl/tlr_collect.sv",
+    "build/eco1/src/rtl/tlr_axi.sv",
+    "build/eco1/src/rtl/tlr.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,31 +48,31 @@
   "bench": {
     "top": "tlr_tb",
     "files": [
-      "tb/tlr_tb.sv"
+      "build/eco1/src/tb/tlr_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 10,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +case=workload",
-      "+case=backpressure +bp_strip=30 +bp_prim=20 +seed=1",
-      "+case=small_draws,one_band",
-      "+case=edges,drop_gap,free_tile,margin,flat_edges,wide_caps,multi_step,untouched",
-      "+case=commit +hold_strip",
-      "+case=reset",
-      "+case=one_column",
-      "+case=draw_rate",
-      "+case=peak_flush",
-      "+case=tall +bp_strip=20 +seed=2",
-      "+case=backpressure +bp_strip=60 +bp_prim=50 +seed=7",
-      "+case=backpressure +hold_strip +bp_prim=10 +seed=4"
+      "+test=workload +case=workload +case_dir=build/eco1/src/tests/cases",
+      "+case=backpressure +bp_strip=30 +bp_prim=20 +seed=1 +case_dir=build/eco1/src/tests/cases",
+      "+case=small_draws,one_band +case_dir=build/eco1/src/tests/cases",
+      "+case=edges,drop_gap,free_tile,margin,flat_edges,wide_caps,multi_step,untouched,min_width +case_dir=build/eco1/src/tests/cases",
+      "+case=commit +hold_strip +case_dir=build/eco1/src/tests/cases",
+      "+case=reset +case_dir=build/eco1/src/tests/cases",
+      "+case=one_column +case_dir=build/eco1/src/tests/cases",
+      "+case=draw_rate +case_dir=build/eco1/src/tests/cases",
+      "+case=peak_flush +case_dir=build/eco1/src/tests/cases",
+      "+case=tall +bp_strip=20 +seed=2 +case_dir=build/eco1/src/tests/cases",
+      "+case=backpressure +bp_strip=60 +bp_prim=50 +seed=7 +case_dir=build/eco1/src/tests/cases",
+      "+case=backpressure +hold_strip +bp_prim=10 +seed=4 +case_dir=build/eco1/src/tests/cases"
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/tlr_model.py",
+  "model": "build/eco1/src/model/tlr_model.py",
   "macros": [
     "fakeregfile_128x64",
     "tlr_tile"
