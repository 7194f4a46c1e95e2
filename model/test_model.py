# ============================================================================
# test_model.py : worked cases of the tiler reference model
# ============================================================================

import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import tlr_model as tlr  # noqa: E402

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")

WIDEST = 0xFFF


# ============================================================================
# Helpers
# ============================================================================


def record(band, first, last, draw, seq, count, full=0, closed=0):
    """Strip record packed from its fields, as laid out in the format table."""
    return ((1 << 63) | (band << 56) | (first << 49) | (last << 42) | (draw << 34)
            | (seq << 14) | (count << 2) | (full << 1) | closed)


def records_by_band(model, segment=0):
    bands = {}
    for value in model.segments[segment]:
        bands.setdefault((value >> 56) & 0x7F, []).append(value)
    return bands


def single_records(model):
    """Band to record, for a run in which every band has one record."""
    bands = records_by_band(model)
    assert all(len(values) == 1 for values in bands.values())
    return {band: values[0] for band, values in bands.items()}


def column_triangle(draw, column, band=0):
    """Triangle inside one tile column of one band (x and y 2 to 28 pixels in)."""
    left = column * 512
    top = band * 512
    return tlr.encode_primitive(tlr.KIND_TRIANGLE, draw,
                                ((left + 32, top + 32), (left + 448, top + 32), (left + 32, top + 448)),
                                (0, -0x40000, 0))


def configured(**registers):
    model = tlr.Tiler()
    for address, value in registers.items():
        model.write(getattr(tlr, "REG_" + address.upper()), value)
    model.write(tlr.REG_COMMIT, 0)
    return model


# ============================================================================
# Expansion
# ============================================================================


def test_expansion_triangle_row():
    primitive = tlr.Primitive(tlr.KIND_TRIANGLE, 0, (10, 30, 50), (20, 40, 60), (1, 2, 3))
    vertices, slopes = tlr.expand(primitive, WIDEST)
    assert vertices == [(10, 20), (30, 40), (50, 60), (10, 20)]
    assert slopes == [1, 2, 3, 0]


def test_expansion_line_x_row():
    # w = 4095: lo = 2047, hi = 2048; s0 = 2^18 is 45 degrees, still offset in x
    primitive = tlr.Primitive(tlr.KIND_LINE, 0, (5000, 7000, 0), (6000, 9000, 0), (1 << 18, 0, 0))
    vertices, slopes = tlr.expand(primitive, WIDEST)
    assert vertices == [(2953, 6000), (4953, 9000), (9048, 9000), (7048, 6000)]
    assert slopes == [1 << 18, 0, 1 << 18, 0]


def test_expansion_line_y_row():
    primitive = tlr.Primitive(tlr.KIND_LINE, 0, (5000, 7000, 0), (6000, 9000, 0), ((1 << 18) + 1, 0, 0))
    vertices, slopes = tlr.expand(primitive, WIDEST)
    assert vertices == [(5000, 3953), (7000, 6953), (7000, 11048), (5000, 8048)]
    assert slopes == [(1 << 18) + 1, 0, (1 << 18) + 1, 0]


@pytest.mark.parametrize("slope, offset_in_x", [
    (1 << 18, True), ((1 << 18) + 1, False), (-(1 << 18), True), (-(1 << 18) - 1, False), (0, True),
    (0x7FFFFFFF, False), (-0x80000000, False),
])
def test_expansion_line_direction(slope, offset_in_x):
    primitive = tlr.Primitive(tlr.KIND_LINE, 0, (100, 200, 0), (300, 400, 0), (slope, 0, 0))
    vertices, _ = tlr.expand(primitive, 16)
    if offset_in_x:
        assert vertices == [(92, 300), (192, 400), (208, 400), (108, 300)]
    else:
        assert vertices == [(100, 292), (200, 392), (200, 408), (100, 308)]


def test_expansion_point_row():
    primitive = tlr.Primitive(tlr.KIND_POINT, 0, (0, 0, 0), (0, 0, 0), (77, 88, 99))
    vertices, slopes = tlr.expand(primitive, WIDEST)
    assert vertices == [(-2047, -2047), (2048, -2047), (2048, 2048), (-2047, 2048)]
    assert slopes == [0, 0, 0, 0]


@pytest.mark.parametrize("width, low, high", [(0, 0, 0), (1, 0, 1), (2, 1, 1), (16, 8, 8), (4095, 2047, 2048)])
def test_expansion_half_widths(width, low, high):
    primitive = tlr.Primitive(tlr.KIND_POINT, 0, (1000, 0, 0), (2000, 0, 0), (0, 0, 0))
    vertices, _ = tlr.expand(primitive, width)
    assert vertices[0] == (1000 - low, 2000 - low)
    assert vertices[2] == (1000 + high, 2000 + high)


def test_swap_and_flat_per_edge():
    # P0 (0,0), P1 (100,4), P2 (50,500), P3 = P0
    edges = tlr.quad_edges([(0, 0), (100, 4), (50, 500), (0, 0)], [5, 6, 7, 0])
    assert [(e.xa, e.ya, e.xb, e.yb) for e in edges] == [(0, 0, 100, 4), (100, 4, 50, 500),
                                                        (0, 0, 50, 500), (0, 0, 0, 0)]
    assert [e.swap for e in edges] == [False, False, True, False]
    assert [e.flat for e in edges] == [True, False, False, True]


@pytest.mark.parametrize("height, flat", [(7, True), (8, False), (-7, True), (-8, False), (0, True)])
def test_flat_threshold(height, flat):
    edges = tlr.quad_edges([(0, 100), (50, 100 + height), (0, 0), (0, 0)], [0, 0, 0, 0])
    assert edges[0].flat == flat


# ============================================================================
# Bound and setup
# ============================================================================


def test_bound_rounds_outward_and_clamps():
    # point of width 4 at (1,1): x and y -1 to 3 pixels, -16 >>> 9 = -1 limited to 0
    assert tlr.bound([(-16, -16), (48, -16), (48, 48), (-16, 48)], tlr.ConfigSet()) == (0, 0, 0, 0)


def test_bound_screen_and_scissor():
    config = tlr.ConfigSet(screen=1079 | (2399 << 16), scissor_x=1000 | (1060 << 16), scissor_y=0 | (4095 << 16))
    # x 0 to 4095.9375 pixels, y 0 to 4095.9375: columns 1000>>5 = 31 to 1060>>5 = 33, bands 0 to 2399>>5 = 74
    assert tlr.bound([(0, 0), (65535, 0), (0, 65535), (0, 0)], config) == (0, 74, 31, 33)


def test_bound_drop():
    config = tlr.ConfigSet(scissor_x=2000 | (999 << 16))
    assert tlr.bound([(0, 0), (65535, 0), (0, 65535), (0, 0)], config) is None
    below_screen = tlr.ConfigSet(screen=1079 | (2399 << 16))
    # y 2450 pixels is band 76, beyond band 74 of the screen
    assert tlr.bound([(0, 39200), (100, 39200), (0, 39300), (0, 39200)], below_screen) is None


def test_setup_floor_rounding():
    # 512*1 - 1000 = -488; -488 * -3 = 1464; 1464 >>> 4 = 91
    edge = tlr.Edge(100, 1000, 0, 0, -3, False, False)
    assert tlr.setup_x(edge, 1) == 100 * 16384 + 91
    # -488 * 3 = -1464; -1464 >>> 4 = -92 (toward minus infinity)
    edge = tlr.Edge(100, 1000, 0, 0, 3, False, False)
    assert tlr.setup_x(edge, 1) == 100 * 16384 - 92


def test_setup_full_product_modulo():
    # xa = -2047, ya = -2047, b0 = 0: height 2047, slope 2^31 - 1.
    # 2047 * 2147483647 = 4395899025409, >>> 4 = 274743689088, plus -2047 << 14 = -33538048
    # gives 274710151040 = 63 * 2^32 + 4127211392
    edge = tlr.Edge(-2047, -2047, 0, 0, 0x7FFFFFFF, False, False)
    assert tlr.setup_x(edge, 0) == 4127211392


# ============================================================================
# Span and stepping
# ============================================================================


def test_vertex_on_column_and_band_boundary():
    # triangle (32,32) px, (64,32), (32,64): bands 1 to 2, clip columns 1 to 2.
    # band 1: candidates 32 and 64 px: (2^23 - 2048) >> 23 = 0 -> 1, (2^24 + 2048) >> 23 = 2.
    # band 2: only the vertex row y = 64 px, edge e1 at x 32 px and edge e2: columns 0..1 -> 1..1.
    model = tlr.Tiler()
    model.primitive(tlr.encode_primitive(tlr.KIND_TRIANGLE, 3, ((512, 512), (1024, 512), (512, 1024)),
                                         (0x7FFFFFFF, -0x40000, 0)))
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {
        1: record(1, 1, 2, 3, 0, 1, closed=1),
        2: record(2, 1, 1, 3, 0, 1, closed=1),
    }


def test_horizontal_vertical_and_zero_length_edges():
    model = tlr.Tiler()
    # seq 0: zero-length line at (700,700) px, width 1: every edge flat at y = 11200 (band 21),
    # x 699.5 to 700.5 px (11192 to 11208), column 21
    model.primitive(tlr.line_word(1, (11200, 11200), (11200, 11200)))
    # seq 1: vertical line x = 800 px, y 700 to 1000 px: x 799.5 to 800.5 px, columns 24 to 25,
    # bands 11200 >> 9 = 21 to 16000 >> 9 = 31
    model.primitive(tlr.line_word(1, (12800, 11200), (12800, 16000)))
    # seq 2: horizontal line y = 800 px, x 700 to 900 px, offset in y: y 799.5 to 800.5 px,
    # bands 24 to 25, columns 11200 >> 9 = 21 to 14400 >> 9 = 28
    model.primitive(tlr.line_word(1, (11200, 12800), (14400, 12800)))
    model.primitive(tlr.draw_end_word())

    bands = records_by_band(model)
    assert sorted(bands) == list(range(21, 32))
    assert bands[21] == [record(21, 21, 21, 1, 0, 1), record(21, 24, 25, 1, 1, 1, closed=1)]
    assert bands[24] == [record(24, 21, 28, 1, 1, 2, closed=1)]
    assert bands[25] == [record(25, 21, 28, 1, 1, 2, closed=1)]
    for band in (22, 23, 26, 27, 28, 29, 30, 31):
        assert bands[band] == [record(band, 24, 25, 1, 1, 1, closed=1)]


def test_triangle_with_repeated_vertex():
    # v0 = v1: edge e0 has zero length; the shape is the edge v1-v2 and v2-v0 (a line)
    # from (64,64) px to (300,640) px. Band 2 (y 64 to 96) reaches x 64 to 77.1 px: columns 2..2.
    model = tlr.Tiler()
    model.primitive(tlr.triangle_word(1, (1024, 1024), (1024, 1024), (4800, 10240)))
    model.primitive(tlr.draw_end_word())
    bands = single_records(model)
    assert bands[2] == record(2, 2, 2, 1, 0, 1, closed=1)
    assert sorted(bands) == list(range(2, 21))


def test_tall_triangle_128_bands():
    # (0,0), (4095.9375,0), (0,4095.9375): hypotenuse x = 4095.9375 - y, slope exactly -1.
    # band b: x at its top is 65535 - 512 b (12.4), so col_hi = 127 - b; columns 0 to 127 - b.
    model = tlr.Tiler()
    model.primitive(tlr.encode_primitive(tlr.KIND_TRIANGLE, 7, ((0, 0), (65535, 0), (0, 65535)),
                                         (0x7FFFFFFF, -0x40000, 0)))
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {band: record(band, 0, 127 - band, 7, 0, 1, closed=1) for band in range(128)}


def test_widest_vertical_line_128_bands():
    # x = 0, y 0 to 4095.9375, width 255.9375: x -127.9375 to 128 px, columns 0 to 4 in all 128 bands
    model = configured(line_width=WIDEST)
    model.primitive(tlr.line_word(2, (0, 0), (0, 65535)))
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {band: record(band, 0, 4, 2, 0, 1, closed=1) for band in range(128)}


@pytest.mark.parametrize("vertex, bands, columns", [
    ((0, 0), range(0, 5), (0, 4)),
    ((65535, 0), range(0, 5), (124, 127)),
    ((0, 65535), range(124, 128), (0, 4)),
    ((65535, 65535), range(124, 128), (124, 127)),
    ((32768, 0), range(0, 5), (60, 68)),
    ((0, 32768), range(60, 69), (0, 4)),
])
def test_widest_point_at_screen_edges(vertex, bands, columns):
    # corners at vertex - 2047 and vertex + 2048 (12.4): 2048 >> 9 = 4, 63488 >> 9 = 124,
    # 67583 >> 9 = 131 limited to 127, 30721 >> 9 = 60, 34816 >> 9 = 68
    model = configured(line_width=WIDEST)
    model.primitive(tlr.point_word(4, vertex))
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {band: record(band, columns[0], columns[1], 4, 0, 1, closed=1)
                                     for band in bands}


@pytest.mark.parametrize("start, end, bands, columns", [
    ((0, 0), (65535, 0), range(0, 5), (0, 127)),
    ((0, 65535), (65535, 65535), range(124, 128), (0, 127)),
    ((65535, 0), (65535, 65535), range(0, 128), (124, 127)),
    ((0, 65535), (0, 0), range(0, 128), (0, 4)),
])
def test_widest_line_along_screen_edges(start, end, bands, columns):
    model = configured(line_width=WIDEST)
    model.primitive(tlr.line_word(5, start, end))
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {band: record(band, columns[0], columns[1], 5, 0, 1, closed=1)
                                     for band in bands}


def test_widest_line_on_small_screen_corner():
    # 1080 x 2400: last column 33, last band 74. Zero-length line at (1079,2399) px, offset in x:
    # x 951.0625 to 1207 px (15217 to 19312) on the row y = 2399 px, band 74, columns 29 to 37 -> 33
    model = configured(screen=1079 | (2399 << 16), line_width=WIDEST)
    model.primitive(tlr.line_word(6, (17264, 38384), (17264, 38384)))
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {74: record(74, 29, 33, 6, 0, 1, closed=1)}


# ============================================================================
# Review cases
# ============================================================================


def test_dr1_columns_31_to_33():
    # screen 1080 x 2400, scissor x 1000 to 1060: clip columns 31 to 33, bands 0 to 9.
    # hypotenuse v2-v0 from (1000,0): slope 2/3 = 174763 (13.18); x_b0 = 16000 << 14 = 262144000.
    # band b: x_top = 262144000 + b * 32 * 174763 = 262144000 + b * 5592416
    #   b=1 267736416 -> col 31; b=2 273328832 -> 32; b=3 278921248 -> 33; b=4 284513664 -> 33;
    #   b=5 290106080 -> 34 > 33: empty, so bands 5 to 9 are not touched.
    model = configured(screen=1079 | (2399 << 16), scissor_x=1000 | (1060 << 16))
    model.primitive(tlr.encode_primitive(tlr.KIND_TRIANGLE, 1, ((16000, 0), (19200, 0), (19200, 4800)),
                                         (0x7FFFFFFF, 0, 174763)))
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {
        0: record(0, 31, 33, 1, 0, 1, closed=1),
        1: record(1, 31, 33, 1, 0, 1, closed=1),
        2: record(2, 32, 33, 1, 0, 1, closed=1),
        3: record(3, 33, 33, 1, 0, 1, closed=1),
        4: record(4, 33, 33, 1, 0, 1, closed=1),
    }


def test_dr4_point_and_line_at_the_left_edge():
    # point (1,1) width 4: corners -1 and 3 px: band 0, column 0.
    model = configured(line_width=64)
    model.primitive(tlr.point_word(1, (16, 16)))
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [record(0, 0, 0, 1, 0, 1, closed=1)]

    # line (2,0)-(66,640) width 8: slope 0.1 = 26214, offset in x, left edge from x = -2 px.
    # band 10: left x_top = (-32 << 14) + 10 * 32 * 26214 = 7864192 (30 px) -> column 0;
    #          right x_bot = (96 << 14) + 11 * 32 * 26214 = 10800192 (41.2 px) -> column 1.
    # band 20: left edge ends at (62,640) px, bottom row y = 640 px: columns 1 to 2 (62 to 70 px).
    model = configured(line_width=128)
    model.primitive(tlr.encode_primitive(tlr.KIND_LINE, 2, ((32, 0), (1056, 10240), (0, 0)), (26214, 0, 0)))
    model.primitive(tlr.draw_end_word())
    bands = single_records(model)
    assert sorted(bands) == list(range(0, 21))
    assert bands[0] == record(0, 0, 0, 2, 0, 1, closed=1)
    assert bands[10] == record(10, 0, 1, 2, 0, 1, closed=1)
    assert bands[20] == record(20, 1, 2, 2, 0, 1, closed=1)


def test_near_horizontal_edge():
    # (0,31.9375), (4000,32.0625), (0,64): edge v0-v1 is 2 sub-pixels high, so it is flat and
    # gives both endpoints (0 and 4000 px) in bands 0 and 1, where it is active.
    # col_hi = (64000 << 14 + 2048) >> 23 = 125. The triangle reaches x = 2000 px (column 62)
    # in band 0, so columns 0 to 62 must be covered; the saturated slope alone stopped at 16.
    model = tlr.Tiler()
    model.primitive(tlr.triangle_word(1, (0, 511), (64000, 513), (0, 1024)))
    model.primitive(tlr.draw_end_word())
    bands = single_records(model)
    assert bands == {
        0: record(0, 0, 125, 1, 0, 1, closed=1),
        1: record(1, 0, 125, 1, 0, 1, closed=1),
        2: record(2, 0, 0, 1, 0, 1, closed=1),
    }
    band_0 = tlr.unpack_record(bands[0])
    assert band_0["col_first"] <= 0 and band_0["col_last"] >= 62


def test_dr2_full_screen_strip_merges():
    # one strip of 16 bands (0 to 511.9375 px), 64 quads of 64 px: every triangle touches all
    # 16 bands, so each band holds one record of 128 primitives over columns 0 to 127
    model = tlr.Tiler()
    for quad in range(64):
        left = quad * 1024
        right = min(left + 1024, 65535)
        model.primitive(tlr.triangle_word(1, (left, 0), (right, 0), (left, 8191)))
        model.primitive(tlr.triangle_word(1, (right, 0), (right, 8191), (left, 8191)))
    assert model.segments[0] == []
    model.primitive(tlr.draw_end_word())
    assert single_records(model) == {band: record(band, 0, 127, 1, 0, 128, closed=1) for band in range(16)}


# ============================================================================
# Merge and flush
# ============================================================================


def test_merge_overlap_adjacency_and_gap():
    model = tlr.Tiler()
    for column in (0, 2, 3, 1):
        model.primitive(column_triangle(1, column))
    # seq 4 in band 3 leaves a gap in band 0
    model.primitive(column_triangle(1, 1, band=3))
    model.primitive(column_triangle(1, 1))
    model.primitive(tlr.draw_end_word())

    bands = records_by_band(model)
    assert bands[0] == [
        record(0, 0, 0, 1, 0, 1),             # column 2 is not adjacent to 0
        record(0, 1, 3, 1, 1, 3),             # 2, then 3 adjacent, then 1 adjacent; seq 5 is not next
        record(0, 1, 1, 1, 5, 1, closed=1),
    ]
    assert bands[3] == [record(3, 1, 1, 1, 4, 1, closed=1)]


def test_count_full_cut_and_close():
    # 8190 primitives in band 0: two runs of 4095; the second is closed at full count
    model = tlr.Tiler()
    word = column_triangle(1, 0)
    for _ in range(4096):
        model.primitive(word)
    assert model.segments[0] == [record(0, 0, 0, 1, 0, 4095, full=1)]
    for _ in range(4094):
        model.primitive(word)
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [record(0, 0, 0, 1, 0, 4095, full=1),
                                 record(0, 0, 0, 1, 4095, 4095, full=1, closed=1)]


def test_sequence_wrap_with_closes():
    model = tlr.Tiler()
    model.primitive(column_triangle(1, 0))                  # seq 0, pending
    model.write(tlr.REG_SEQUENCE, 0xFFFFD)
    model.write(tlr.REG_COMMIT, 0)
    for _ in range(5):
        model.primitive(column_triangle(1, 0))              # FFFFD (load closes), FFFFE, FFFFF, 0 (closes), 1
    model.write(tlr.REG_COMMIT, 0)                          # no new SEQUENCE write: no load, no close
    model.primitive(column_triangle(1, 0))                  # seq 2 merges
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [
        record(0, 0, 0, 1, 0x00000, 1, closed=1),
        record(0, 0, 0, 1, 0xFFFFD, 3, closed=1),
        record(0, 0, 0, 1, 0x00000, 3, closed=1),
    ]


def test_sequence_half_range_close():
    model = configured(sequence=0x7FFFE)
    for _ in range(4):
        model.primitive(column_triangle(2, 5))              # 7FFFE, 7FFFF, 80000 (closes), 80001
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [record(0, 5, 5, 2, 0x7FFFE, 2, closed=1),
                                 record(0, 5, 5, 2, 0x80000, 2, closed=1)]


def test_draw_change_closes_every_band():
    model = tlr.Tiler()
    model.primitive(column_triangle(1, 0, band=0))          # seq 0
    model.primitive(column_triangle(1, 0, band=40))         # seq 1
    model.primitive(column_triangle(2, 0, band=40))         # seq 2: new draw closes bands 0 and 40
    model.primitive(tlr.draw_end_word())
    model.primitive(column_triangle(2, 0, band=40))         # seq 3: same draw after a draw end, no close
    model.primitive(column_triangle(2, 0, band=40))         # seq 4 merges
    model.primitive(tlr.draw_end_word())
    bands = records_by_band(model)
    assert bands[0] == [record(0, 0, 0, 1, 0, 1, closed=1)]
    assert bands[40] == [record(40, 0, 0, 1, 1, 1, closed=1),
                         record(40, 0, 0, 2, 2, 1, closed=1),
                         record(40, 0, 0, 2, 3, 2, closed=1)]


def test_dropped_primitive_carries_close():
    model = configured(scissor_y=0 | (1000 << 16))
    model.primitive(column_triangle(1, 0))                  # seq 0, draw 1
    model.primitive(column_triangle(2, 0, band=100))        # seq 1, draw 2, below the scissor: dropped
    assert model.segments[0] == []
    model.write(tlr.REG_LINE_WIDTH, 32)
    model.primitive(column_triangle(2, 0))                  # seq 2, same draw as the dropped one
    assert model.segments[0] == [record(0, 0, 0, 1, 0, 1, closed=1)]
    model.primitive(tlr.draw_end_word())
    assert model.segments[0][1] == record(0, 0, 0, 2, 2, 1, closed=1)
    assert model.read(tlr.REG_PRIM_COUNT) == 3
    assert model.read(tlr.REG_DROP_COUNT) == 1
    assert model.read(tlr.REG_RECORD_COUNT) == 2


def test_dropped_primitive_uses_its_number():
    # R2-6: scissor x 0 to 999 pixels, so column 40 lies right of it
    model = configured(scissor_x=0 | (999 << 16))
    model.primitive(column_triangle(1, 2, band=3))          # seq 0
    model.primitive(column_triangle(1, 40, band=3))         # seq 1, same draw and band: dropped
    model.primitive(column_triangle(1, 2, band=3))          # seq 2: the slot waits for 1, so no merge
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [record(3, 2, 2, 1, 0, 1),
                                 record(3, 2, 2, 1, 2, 1, closed=1)]
    assert model.read(tlr.REG_PRIM_COUNT) == 3
    assert model.read(tlr.REG_DROP_COUNT) == 1


def test_carried_close_is_lost_at_reset():
    model = configured(scissor_y=0 | (1000 << 16))
    model.primitive(column_triangle(1, 0))
    model.primitive(column_triangle(2, 0, band=100))        # dropped, close carried
    model.reset(3)
    model.primitive(column_triangle(2, 0))
    model.primitive(column_triangle(2, 0))
    model.primitive(tlr.draw_end_word())
    assert model.segments == [[], [record(0, 0, 0, 2, 0, 2, closed=1)]]


# ============================================================================
# Registers and reset
# ============================================================================


def test_register_reset_values_and_masks():
    model = tlr.Tiler()
    assert [model.read(address) for address in range(0, 0x30, 4)] == [
        0x544C5201, 0x00000001, 0, 0, 0x0FFF0FFF, 0x0FFF0000, 0x0FFF0000, 0x10, 0, 0, 0, 0]
    for address in (tlr.REG_SEQUENCE, tlr.REG_SCREEN, tlr.REG_SCISSOR_X, tlr.REG_SCISSOR_Y, tlr.REG_LINE_WIDTH):
        model.write(address, 0xFFFFFFFF)
    model.write(tlr.REG_ID, 0)
    model.write(0x100, 0x1234)
    assert [model.read(address) for address in (0x00, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x100)] == [
        0x544C5201, 0xFFFFF, 0x0FFF0FFF, 0x0FFF0FFF, 0x0FFF0FFF, 0xFFF, 0]
    model.reset(1)
    assert [model.read(address) for address in (0x0C, 0x10, 0x14, 0x18, 0x1C)] == [
        0, 0x0FFF0FFF, 0x0FFF0000, 0x0FFF0000, 0x10]


def test_shadow_until_commit():
    # width 4 written but not committed: the point keeps width 1 (x 99.5 to 100.5 px, column 3)
    model = tlr.Tiler()
    model.write(tlr.REG_LINE_WIDTH, 0xFFF)
    model.primitive(tlr.point_word(1, (1600, 1600)))
    model.write(tlr.REG_COMMIT, 0)
    model.primitive(tlr.point_word(2, (1600, 1600)))        # x and y -27.9375 to 228 px
    model.primitive(tlr.draw_end_word())
    bands = records_by_band(model)
    assert bands[3] == [record(3, 3, 3, 1, 0, 1, closed=1), record(3, 0, 7, 2, 1, 1, closed=1)]
    assert sorted(bands) == list(range(0, 8))


def test_reset_restores_configuration_and_sequence():
    model = configured(screen=1079 | (2399 << 16), line_width=0xFFF, sequence=0x55555)
    model.primitive(column_triangle(1, 40))                 # column 40 is off the 1080 screen: dropped
    assert model.read(tlr.REG_DROP_COUNT) == 1
    model.reset(20)
    model.primitive(column_triangle(1, 40))                 # seq 0 on the 4096 screen
    model.primitive(tlr.draw_end_word())
    assert model.segments == [[], [record(0, 40, 40, 1, 0, 1, closed=1)]]


# ============================================================================
# Minimum line width
# ============================================================================


@pytest.mark.parametrize("width", [0x000, 0x008, 0x00F, 0x010, 0x018, 0xFFF])
def test_line_width_reads_back_as_written(width):
    model = configured(line_width=width)
    assert model.read(tlr.REG_LINE_WIDTH) == width
    assert model.active.line_width == max(width, 0x010)
    model.reset(1)
    assert model.read(tlr.REG_LINE_WIDTH) == 0x010


# Point at (x, 3.5 bands): the clamp to 16 sixteenths at commit moves its
# first or last column across the boundary at 512 (1 pixel is 16 units)
@pytest.mark.parametrize("width, x, first, last", [
    (0x000, 507, 0, 1),                                     # 499 to 515; unclamped 507 alone
    (0x008, 507, 0, 1),                                     # 499 to 515; unclamped 503 to 511
    (0x00F, 519, 0, 1),                                     # 511 to 527; unclamped 512 to 527
    (0x010, 519, 0, 1),
    (0x018, 523, 0, 1),                                     # 511 to 535, its own width
    (0x010, 523, 1, 1),
])
def test_minimum_width_of_points_and_steep_lines(width, x, first, last):
    model = configured(line_width=width)
    model.primitive(tlr.point_word(1, (x, 1792)))
    model.primitive(tlr.line_word(2, (x, 1600), (x, 1980)))
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [record(3, first, last, 1, 0, 1, closed=1),
                                 record(3, first, last, 2, 1, 1, closed=1)]


@pytest.mark.parametrize("width, y, bands", [
    (0x000, 507, [0, 1]), (0x008, 507, [0, 1]), (0x00F, 519, [0, 1]), (0x010, 519, [0, 1]),
    (0x018, 523, [0, 1]), (0x010, 523, [1]),
])
def test_minimum_width_of_shallow_lines(width, y, bands):
    model = configured(line_width=width)
    model.primitive(tlr.line_word(1, (600, y), (1400, y)))
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [record(band, 1, 2, 1, 0, 1, closed=1) for band in bands]


def test_expansion_itself_is_not_clamped():
    primitive = tlr.Primitive(tlr.KIND_POINT, 0, (519, 0, 0), (1792, 0, 0), (0, 0, 0))
    vertices, _ = tlr.expand(primitive, 0x00F)
    assert vertices[0] == (512, 1785)


@pytest.mark.parametrize("width", [0x000, 0x008, 0x00F])
def test_triangles_ignore_the_width(width):
    triangle = tlr.triangle_word(1, (512, 1600), (900, 1600), (512, 1980))
    narrow = configured(line_width=width)
    wide = configured(line_width=0xFFF)
    for model in (narrow, wide):
        model.primitive(triangle)
        model.primitive(tlr.draw_end_word())
    assert narrow.segments == wide.segments == [[record(3, 1, 1, 1, 0, 1, closed=1)]]


def test_commit_clamps_only_the_set_it_fills():
    # the point before the commit keeps the reset width; LINE_WIDTH 0 reads back
    model = tlr.Tiler()
    model.write(tlr.REG_LINE_WIDTH, 0)
    model.primitive(tlr.point_word(1, (519, 1792)))
    assert model.read(tlr.REG_LINE_WIDTH) == 0
    model.write(tlr.REG_COMMIT, 0)
    model.write(tlr.REG_LINE_WIDTH, 0x00F)
    model.primitive(tlr.point_word(2, (507, 1792)))
    model.primitive(tlr.draw_end_word())
    assert model.segments[0] == [record(3, 0, 1, 1, 0, 1, closed=1), record(3, 0, 1, 2, 1, 1, closed=1)]
    assert model.read(tlr.REG_STALL_COUNT) == 0


# ============================================================================
# Stimulus, statistics and the band check
# ============================================================================


def test_stimulus_lines_and_statistics():
    lines = [
        f"P {column_triangle(1, 0):064x}",
        f"P {column_triangle(1, 5):064x}",
        "I 0004",
        "W 01c 00000020",
        "N 0001",
        f"P {column_triangle(1, 0, band=1):064x}",
        f"P {tlr.draw_end_word():064x}",
        "R 02",
        f"P {tlr.draw_end_word():064x}",
    ]
    model = tlr.Tiler().run(lines)
    assert model.expected_lines() == [
        "S",
        f"{record(0, 0, 0, 1, 0, 1):016x}",
        f"{record(0, 5, 5, 1, 1, 1, closed=1):016x}",
        f"{record(1, 0, 0, 1, 2, 1, closed=1):016x}",
        "S",
    ]
    stats = model.statistics()
    assert stats["primitives"] == 3
    assert stats["items"] == 5
    assert stats["records"] == 3
    assert stats["column_records"] == [2, 1, 0, 0]
    assert stats["flush_rate"] == pytest.approx(0.6)
    assert stats["max_column_rate"] == pytest.approx(0.4)


def test_band_check_reports_a_corrupted_record():
    model = tlr.Tiler()
    model.primitive(column_triangle(1, 0))
    model.primitive(column_triangle(1, 3))
    model.primitive(tlr.draw_end_word())
    expected = [list(segment) for segment in model.segments]
    assert tlr.compare_bands(expected, model.segments) == []

    corrupted = [list(segment) for segment in model.segments]
    corrupted[0][1] ^= 1 << 42                              # col_last 3 -> 2
    messages = tlr.compare_bands(corrupted, model.segments)
    assert messages == [f"segment 0 band 0 record 1: expected {corrupted[0][1]:016x}, got {model.segments[0][1]:016x}"]

    missing = [segment[:-1] for segment in model.segments]
    assert len(tlr.compare_bands(missing, model.segments)) == 1


def test_command_line_compare_fails_on_a_corrupted_file(tmp_path):
    stimulus = tmp_path / "small.stim"
    stimulus.write_text(f"P {column_triangle(1, 0):064x}\nP {tlr.draw_end_word():064x}\n")
    script = os.path.join(MODEL_DIR, "tlr_model.py")

    printed = subprocess.run([sys.executable, script, str(stimulus)], capture_output=True, text=True, check=True)
    assert printed.stdout == f"S\n{record(0, 0, 0, 1, 0, 1, closed=1):016x}\n"

    good = tmp_path / "good.exp"
    good.write_text(printed.stdout)
    assert subprocess.run([sys.executable, script, str(stimulus), "--compare", str(good)]).returncode == 0

    bad = tmp_path / "bad.exp"
    bad.write_text(f"S\n{record(0, 0, 1, 1, 0, 1, closed=1):016x}\n")
    result = subprocess.run([sys.executable, script, str(stimulus), "--compare", str(bad)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "MISMATCH" in result.stdout


def case_names():
    return sorted(name[:-5] for name in os.listdir(CASES_DIR) if name.endswith(".stim"))


@pytest.mark.parametrize("name", case_names())
def test_generated_case_is_current(name):
    with open(os.path.join(CASES_DIR, name + ".stim")) as handle:
        model = gen_cases.CountingTiler().run(handle)
    with open(os.path.join(CASES_DIR, name + ".exp")) as handle:
        lines = handle.read().splitlines()
    assert lines == gen_cases.expected_lines(model)
    assert [line for line in lines if not line.startswith("C")] == model.expected_lines()


def test_counter_lines_per_segment():
    lines = [
        f"P {column_triangle(1, 0):064x}",
        f"P {column_triangle(1, 5, band=200 // 32):064x}",
        "W 010 00ff00ff",
        "W 008 00000000",
        f"P {column_triangle(1, 9):064x}",
        f"P {tlr.draw_end_word():064x}",
        "R 02",
        f"P {column_triangle(2, 0):064x}",
        f"P {tlr.draw_end_word():064x}",
    ]
    model = gen_cases.CountingTiler().run(lines)
    counters = [line for line in gen_cases.expected_lines(model) if line.startswith(("S", "C"))]
    assert counters == ["S", "C 00000003 00000001 00000002", "S", "C 00000001 00000000 00000001"]
