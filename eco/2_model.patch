diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -955,9 +955,72 @@
     return case
 
 
+def case_min_width():
+    case = Case("min_width", "points and lines of width 0, 0.5, 0.9375, 1 and 1.5 pixels beside tile column "
+                "and band boundaries, where the minimum width of one pixel moves the first or last column "
+                "or band, and triangles beside them", 1919)
+
+    # Each primitive lies beside a tile boundary, offset from it by the
+    # sixteenths below, so that the clamp of LINE_WIDTH to 0x010 at commit
+    # moves its first column (point and steep line) or band (shallow line)
+    # across the boundary. At 0.9375 only the low half-width changes (7
+    # against 8 sixteenths), so that case sits on the low edge. Width 1.5 is
+    # above the minimum and keeps its own half-widths.
+    placements = ((0x000, -5), (0x008, -5), (0x00F, 7), (0x010, 7), (0x018, 11))
+    wanted = []
+    sequence = 0
+    draw = 0
+
+    def expect(bands, columns):
+        nonlocal sequence
+        for band in sorted(range(bands[0], bands[1] + 1), key=lambda number: (number % tlr.TILES, number)):
+            wanted.append(tlr.pack_record(band, tlr.Slot(True, columns[0], columns[1], draw, sequence,
+                                                          sequence + 1, 1, False), True))
+        sequence += 1
+
+    for index, (width, offset) in enumerate(placements):
+        case.commit(line_width=width)
+        used = max(width, tlr.MIN_LINE_WIDTH)
+        low = used >> 1
+        high = used - low
+
+        # point and steep line at column boundaries 1 + 4i and 3 + 4i
+        for kind, boundary in (("point", 1 + 4 * index), ("line", 3 + 4 * index)):
+            band = 2 + 4 * index
+            x = 512 * boundary + offset
+            draw += 1
+            if kind == "point":
+                case.point(draw, (x, 512 * band + 256))
+            else:
+                case.line(draw, (x, 512 * band + 64), (x, 512 * band + 448))
+            expect((band, band), ((x - low) >> 9, (x + high) >> 9))
+            case.draw_end()
+
+        # shallow line at band boundary 21 + 4i
+        boundary = 21 + 4 * index
+        y = 512 * boundary + offset
+        left = 512 * (1 + 4 * index) + 64
+        right = 512 * (2 + 4 * index) + 448
+        draw += 1
+        case.line(draw, (left, y), (right, y))
+        expect(((y - low) >> 9, (y + high) >> 9), (left >> 9, right >> 9))
+        case.draw_end()
+
+        # triangle with a vertex on the same boundary, which no width moves
+        draw += 1
+        case.triangle(draw, (512 * (3 + 4 * index), 512 * 30 + 64), (512 * (3 + 4 * index) + 400, 512 * 30 + 64),
+                      (512 * (3 + 4 * index), 512 * 30 + 400))
+        expect((30, 30), (3 + 4 * index, 3 + 4 * index))
+        case.draw_end()
+
+    case.wanted = [wanted]
+    return case
+
+
 CASES = (case_workload, case_backpressure, case_small_draws, case_edges, case_commit,
          case_one_band, case_reset, case_one_column, case_draw_rate, case_tall, case_peak_flush, case_drop_gap,
-         case_free_tile, case_margin, case_flat_edges, case_wide_caps, case_multi_step, case_untouched)
+         case_free_tile, case_margin, case_flat_edges, case_wide_caps, case_multi_step, case_untouched,
+         case_min_width)
 
 
 # ============================================================================
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -522,6 +522,81 @@
 
 
 # ============================================================================
+# Minimum line width
+# ============================================================================
+
+
+@pytest.mark.parametrize("width", [0x000, 0x008, 0x00F, 0x010, 0x018, 0xFFF])
+def test_line_width_reads_back_as_written(width):
+    model = configured(line_width=width)
+    assert model.read(tlr.REG_LINE_WIDTH) == width
+    assert model.active.line_width == max(width, 0x010)
+    model.reset(1)
+    assert model.read(tlr.REG_LINE_WIDTH) == 0x010
+
+
+# Point at (x, 3.5 bands): the clamp to 16 sixteenths at commit moves its
+# first or last column across the boundary at 512 (1 pixel is 16 units)
+@pytest.mark.parametrize("width, x, first, last", [
+    (0x000, 507, 0, 1),                                     # 499 to 515; unclamped 507 alone
+    (0x008, 507, 0, 1),                                     # 499 to 515; unclamped 503 to 511
+    (0x00F, 519, 0, 1),                                     # 511 to 527; unclamped 512 to 527
+    (0x010, 519, 0, 1),
+    (0x018, 523, 0, 1),                                     # 511 to 535, its own width
+    (0x010, 523, 1, 1),
+])
+def test_minimum_width_of_points_and_steep_lines(width, x, first, last):
+    model = configured(line_width=width)
+    model.primitive(tlr.point_word(1, (x, 1792)))
+    model.primitive(tlr.line_word(2, (x, 1600), (x, 1980)))
+    model.primitive(tlr.draw_end_word())
+    assert model.segments[0] == [record(3, first, last, 1, 0, 1, closed=1),
+                                 record(3, first, last, 2, 1, 1, closed=1)]
+
+
+@pytest.mark.parametrize("width, y, bands", [
+    (0x000, 507, [0, 1]), (0x008, 507, [0, 1]), (0x00F, 519, [0, 1]), (0x010, 519, [0, 1]),
+    (0x018, 523, [0, 1]), (0x010, 523, [1]),
+])
+def test_minimum_width_of_shallow_lines(width, y, bands):
+    model = configured(line_width=width)
+    model.primitive(tlr.line_word(1, (600, y), (1400, y)))
+    model.primitive(tlr.draw_end_word())
+    assert model.segments[0] == [record(band, 1, 2, 1, 0, 1, closed=1) for band in bands]
+
+
+def test_expansion_itself_is_not_clamped():
+    primitive = tlr.Primitive(tlr.KIND_POINT, 0, (519, 0, 0), (1792, 0, 0), (0, 0, 0))
+    vertices, _ = tlr.expand(primitive, 0x00F)
+    assert vertices[0] == (512, 1785)
+
+
+@pytest.mark.parametrize("width", [0x000, 0x008, 0x00F])
+def test_triangles_ignore_the_width(width):
+    triangle = tlr.triangle_word(1, (512, 1600), (900, 1600), (512, 1980))
+    narrow = configured(line_width=width)
+    wide = configured(line_width=0xFFF)
+    for model in (narrow, wide):
+        model.primitive(triangle)
+        model.primitive(tlr.draw_end_word())
+    assert narrow.segments == wide.segments == [[record(3, 1, 1, 1, 0, 1, closed=1)]]
+
+
+def test_commit_clamps_only_the_set_it_fills():
+    # the point before the commit keeps the reset width; LINE_WIDTH 0 reads back
+    model = tlr.Tiler()
+    model.write(tlr.REG_LINE_WIDTH, 0)
+    model.primitive(tlr.point_word(1, (519, 1792)))
+    assert model.read(tlr.REG_LINE_WIDTH) == 0
+    model.write(tlr.REG_COMMIT, 0)
+    model.write(tlr.REG_LINE_WIDTH, 0x00F)
+    model.primitive(tlr.point_word(2, (507, 1792)))
+    model.primitive(tlr.draw_end_word())
+    assert model.segments[0] == [record(3, 0, 1, 1, 0, 1, closed=1), record(3, 0, 1, 2, 1, 1, closed=1)]
+    assert model.read(tlr.REG_STALL_COUNT) == 0
+
+
+# ============================================================================
 # Stimulus, statistics and the band check
 # ============================================================================
 
diff -ruN a/model/tlr_model.py b/model/tlr_model.py
--- a/model/tlr_model.py
+++ b/model/tlr_model.py
@@ -44,9 +44,11 @@
 REG_PRIM_COUNT   = 0x020
 REG_DROP_COUNT   = 0x024
 REG_RECORD_COUNT = 0x028
+REG_STALL_COUNT  = 0x02C
 
-ID_VALUE     = 0x544C5201
-STATUS_IDLE  = 0x00000001
+ID_VALUE       = 0x544C5201
+STATUS_IDLE    = 0x00000001
+MIN_LINE_WIDTH = 0x010
 
 # shadowed registers: field of the configuration set, writable bits
 SHADOW_REGISTERS = {
@@ -78,7 +80,8 @@
 #       and idle cycles for the next dispatched item. A reset discards it.
 # OP-6  The model has no timing. STATUS reads as idle, and RECORD_COUNT as
 #       the records flushed since reset, its value once the block is idle
-#       after a draw end.
+#       after a draw end. STALL_COUNT depends on timing alone, so the model
+#       reads it as 0 and the testbench keeps its own count.
 
 # ============================================================================
 # Number helpers
@@ -231,6 +234,12 @@
     def copy(self):
         return ConfigSet(self.sequence, self.screen, self.scissor_x, self.scissor_y, self.line_width)
 
+    # Lines and points take at least one pixel. The shadow keeps the value written.
+    def committed(self):
+        active = self.copy()
+        active.line_width = max(self.line_width, MIN_LINE_WIDTH)
+        return active
+
 
 def bound(vertices, config):
     """Band and column ranges (b0, b1, c0, c1), or None when dropped."""
@@ -481,7 +490,7 @@
     def write(self, address, data):
         address &= 0xFFC
         if address == REG_COMMIT:
-            self.active = self.shadow.copy()
+            self.active = self.shadow.committed()
             # open point OP-4
             if self.sequence_written:
                 self.sequence = self.shadow.sequence
@@ -506,6 +515,7 @@
             REG_PRIM_COUNT:   self.prim_count & MASK32,
             REG_DROP_COUNT:   self.drop_count & MASK32,
             REG_RECORD_COUNT: self.record_count & MASK32,
+            REG_STALL_COUNT:  0,
         }
         return values.get(address, 0)
 
