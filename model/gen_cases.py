#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench case files from the model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlr_model as tlr  # noqa: E402

CASES_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

PIXEL       = 16
SCREEN_MAX  = 4096 * PIXEL - 1
PHONE       = (1080, 2400)

COUNT_MAX   = 4095

# workload limits of the throughput figure
RATE_LIMIT      = 2.0
WORKLOAD_BANDS  = 16

# run at the flush-rate limit: groups of 32 primitives over 32 bands
PEAK_GROUPS     = 125
PEAK_BANDS      = 32
PEAK_RATE_LOW   = 1.9

# items for a free tile behind a full one
PFIFO_DEPTH     = 6
FREE_GROUPS     = 20
FREE_FIRST      = 2

# span margin, 2^-7 pixel in 13.18 units
MARGIN_E        = 1 << 11
FREE_FOLLOW     = 10


def px(value):
    return int(round(value * PIXEL))


def screen_value(width, height):
    return ((width - 1) & 0xFFF) | (((height - 1) & 0xFFF) << 16)


def range_value(first, last):
    return (first & 0xFFF) | ((last & 0xFFF) << 16)


def clamp(value):
    return max(0, min(SCREEN_MAX, value))


# ============================================================================
# Model with counters per segment
# ============================================================================


class CountingTiler(tlr.Tiler):
    """The model, keeping PRIM_COUNT, DROP_COUNT and RECORD_COUNT of each segment."""

    def __init__(self):
        self.counts = []
        super().__init__()

    def reset(self, cycles=tlr.STRETCH):
        self.counts.append(self.current_counts())
        super().reset(cycles)

    def current_counts(self):
        return (self.prim_count, self.drop_count, self.record_count)

    def run(self, lines):
        super().run(lines)
        self.counts.append(self.current_counts())
        return self


def expected_lines(model):
    """Each segment's records in flush order, then its counter line."""
    lines = []
    for segment, counts in zip(model.segments, model.counts):
        lines.append("S")
        lines.extend(f"{record:016x}" for record in segment)
        lines.append("C " + " ".join(f"{value & 0xFFFFFFFF:08x}" for value in counts))
    return lines


# ============================================================================
# Case builder
# ============================================================================


class Case:
    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.lines = []
        self.wanted = None      # records of a directed case, segment by segment

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def word(self, word):
        self.lines.append(f"P {word:064x}")

    def triangle(self, draw, v0, v1, v2):
        self.word(tlr.triangle_word(draw, v0, v1, v2))

    def line(self, draw, v0, v1):
        self.word(tlr.line_word(draw, v0, v1))

    def point(self, draw, v0):
        self.word(tlr.point_word(draw, v0))

    def draw_end(self):
        self.word(tlr.draw_end_word())

    def write(self, address, data):
        self.lines.append(f"W {address:03x} {data & 0xFFFFFFFF:08x}")

    def commit(self, screen=None, scissor_x=None, scissor_y=None, line_width=None, sequence=None):
        for address, value in ((tlr.REG_SCREEN, screen),
                               (tlr.REG_SCISSOR_X, scissor_x),
                               (tlr.REG_SCISSOR_Y, scissor_y),
                               (tlr.REG_LINE_WIDTH, line_width),
                               (tlr.REG_SEQUENCE, sequence)):
            if value is not None:
                self.write(address, value)
        self.write(tlr.REG_COMMIT, 0)

    def reset(self, cycles):
        self.lines.append(f"R {cycles:02x}")

    def idle(self, cycles):
        self.lines.append(f"I {cycles:04x}")

    def no_stall(self, count):
        self.lines.append(f"N {count:04x}")

    # ------------------------------------------------------------------------
    # Geometry
    # ------------------------------------------------------------------------

    def mesh(self, draw, origin, cell, cells, jitter=0, serpentine=True):
        """Grid of cells, two triangles a cell, row by row."""
        columns, rows = cells
        grid = []
        for row in range(rows + 1):
            grid_row = []
            for column in range(columns + 1):
                dx = self.random.randint(-jitter, jitter) if jitter else 0
                dy = self.random.randint(-jitter, jitter) if jitter else 0
                grid_row.append((clamp(origin[0] + column * cell[0] + dx),
                                 clamp(origin[1] + row * cell[1] + dy)))
            grid.append(grid_row)

        for row in range(rows):
            order = range(columns)
            if serpentine and row % 2:
                order = reversed(order)
            for column in order:
                a = grid[row][column]
                b = grid[row][column + 1]
                c = grid[row + 1][column]
                d = grid[row + 1][column + 1]
                self.triangle(draw, a, b, c)
                self.triangle(draw, b, d, c)

    def polyline(self, draw, start, segments, step):
        x, y = start
        for _ in range(segments):
            nx = clamp(x + self.random.randint(-step, step))
            ny = clamp(y + self.random.randint(-step, step))
            self.line(draw, (x, y), (nx, ny))
            x, y = nx, ny

    def random_triangle(self, draw, height_max, width_max, area=(SCREEN_MAX, SCREEN_MAX)):
        height = self.random.randint(0, height_max)
        top = self.random.randint(0, max(0, area[1] - height))
        left = self.random.randint(0, area[0])
        vertices = []
        for y in (top, top + self.random.randint(0, height), top + height):
            vertices.append((clamp(left + self.random.randint(-width_max, width_max)), clamp(y)))
        self.random.shuffle(vertices)
        self.triangle(draw, *vertices)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def build(self):
        self.model = CountingTiler().run(self.lines)
        self.stats = self.model.statistics()
        return self

    def write_files(self, directory):
        stimulus = "\n".join(self.lines) + "\n"
        expected = "\n".join(expected_lines(self.model)) + "\n"
        with open(os.path.join(directory, self.name + ".stim"), "w") as handle:
            handle.write(stimulus)
        with open(os.path.join(directory, self.name + ".exp"), "w") as handle:
            handle.write(expected)
        self.bytes = len(stimulus) + len(expected)


# ============================================================================
# Cases
# ============================================================================


def case_workload():
    case = Case("workload", "sustained draws of meshes, scattered triangles, sprites, lines and points", 101)

    # DR-2: full screen of merging 16-band triangles, 64 pixels a quad
    for strip in range(8):
        top = strip * 512 * PIXEL
        bottom = top + 512 * PIXEL - 1
        for quad in range(64):
            left = quad * 64 * PIXEL
            right = min(left + 64 * PIXEL, SCREEN_MAX)
            case.triangle(1, (left, top), (right, top), (left, bottom))
            case.triangle(1, (right, top), (right, bottom), (left, bottom))

    # scene objects, one draw each
    draw = 2
    for screen, objects in (((4096, 4096), 120), (PHONE, 100)):
        case.commit(screen=screen_value(*screen), line_width=px(3))
        width, height = min(screen[0] + 64, 4096), min(screen[1] + 64, 4096)
        for _ in range(objects):
            kind = case.random.random()
            if kind < 0.20:
                size = case.random.choice((8, 12, 16, 24, 32, 64, 96))
                columns = case.random.randint(3, 10)
                rows = case.random.randint(1, 4)
                origin = (case.random.randint(0, max(0, width - size * columns)) * PIXEL,
                          case.random.randint(0, max(0, height - size * rows)) * PIXEL)
                case.mesh(draw, origin, (size * PIXEL, size * PIXEL), (columns, rows), jitter=size * 2,
                          serpentine=case.random.random() < 0.5)
            elif kind < 0.60:
                area = (min(width * PIXEL, SCREEN_MAX), min(height * PIXEL, SCREEN_MAX))
                for _ in range(case.random.randint(4, 20)):
                    reach = case.random.choice((16, 48, 96, 160, 256, 400)) * PIXEL
                    case.random_triangle(draw, reach, 40 * PIXEL, area)
            elif kind < 0.82:
                left = case.random.randint(0, width - 48) * PIXEL
                top = case.random.randint(0, height - 48) * PIXEL
                size = case.random.randint(8, 48) * PIXEL
                right = clamp(left + size)
                bottom = clamp(top + size)
                case.triangle(draw, (left, top), (right, top), (left, bottom))
                case.triangle(draw, (right, top), (right, bottom), (left, bottom))
            elif kind < 0.91:
                start = (clamp(case.random.randint(0, width * PIXEL)), clamp(case.random.randint(0, height * PIXEL)))
                case.polyline(draw, start, case.random.randint(5, 20), px(24))
            else:
                for _ in range(case.random.randint(5, 20)):
                    case.point(draw, (clamp(case.random.randint(0, width * PIXEL)),
                                      clamp(case.random.randint(0, height * PIXEL))))
            draw = (draw + 1) & 0xFF
        case.draw_end()
    return case


def case_backpressure():
    case = Case("backpressure", "random mixed primitives up to 128 bands, random commits", 202)
    screens = ((4096, 4096), PHONE, (2048, 1536), (720, 1280), (1920, 1080))
    draw = 0
    for index in range(2500):
        if index % 150 == 149:
            width, height = case.random.choice(screens)
            x0 = case.random.randint(0, width // 2)
            y0 = case.random.randint(0, height // 2)
            x1 = case.random.randint(max(0, x0 - 64), 4095) if case.random.random() < 0.2 else width - 1
            y1 = case.random.randint(y0, 4095)
            case.commit(screen=screen_value(width, height), scissor_x=range_value(x0, x1),
                        scissor_y=range_value(y0, y1), line_width=case.random.randint(0, 0xFFF))
        if case.random.random() < 0.05:
            draw = case.random.randint(0, 255)
        if case.random.random() < 0.01:
            case.draw_end()
        if case.random.random() < 0.02:
            case.idle(case.random.randint(1, 40))

        choice = case.random.random()
        if choice < 0.08:
            case.random_triangle(draw, 4096 * PIXEL, 1024 * PIXEL)
        elif choice < 0.70:
            case.random_triangle(draw, case.random.choice((16, 64, 256, 512)) * PIXEL, 128 * PIXEL)
        elif choice < 0.88:
            start = (case.random.randint(0, SCREEN_MAX), case.random.randint(0, SCREEN_MAX))
            end = (clamp(start[0] + case.random.randint(-px(600), px(600))),
                   clamp(start[1] + case.random.randint(-px(600), px(600))))
            case.line(draw, start, end)
        else:
            case.point(draw, (case.random.randint(0, SCREEN_MAX), case.random.randint(0, SCREEN_MAX)))
    case.draw_end()
    return case


def case_small_draws():
    case = Case("small_draws", "draws of 2 triangles in band 5 and draws of 64 triangles", 303)
    draw = 0
    for block in range(12):
        # sprites, one draw each, in band 5
        for sprite in range(50):
            left = case.random.randint(0, 4000) * PIXEL
            width = case.random.randint(8, 48) * PIXEL
            top = case.random.randint(160, 176) * PIXEL
            bottom = top + case.random.randint(4, 191 - top // PIXEL) * PIXEL
            case.triangle(draw, (left, top), (left + width, top), (left, bottom))
            case.triangle(draw, (left + width, top), (left + width, bottom), (left, bottom))
            if sprite % 7 == 6:
                case.draw_end()
            draw = (draw + 1) & 0xFF

        # draws of 64 triangles
        for _ in range(2):
            size = case.random.choice((8, 16, 32))
            origin = (case.random.randint(0, 3500) * PIXEL, case.random.randint(0, 3900) * PIXEL)
            case.mesh(draw, origin, (size * PIXEL, size * PIXEL), (8, 4), jitter=size * 2)
            draw = (draw + 1) & 0xFF
    case.draw_end()
    return case


def case_edges():
    case = Case("edges", "screen and scissor edges, scissor bounds from 2048, widest lines and points, "
                "rounding at column boundaries, DR-1, DR-4", 404)
    widest = 0xFFF

    # DR-1: clip columns 31 to 33 on the phone screen, repeated past the credits
    case.commit(screen=screen_value(*PHONE), scissor_x=range_value(1000, 1060), scissor_y=range_value(0, 2399))
    for _ in range(40):
        case.triangle(1, (px(1000), 0), (px(1200), 0), (px(1200), px(300)))
    case.draw_end()

    # DR-4: point of width 4 at (1, 1), line of width 8
    case.commit(screen=screen_value(4096, 4096), scissor_x=range_value(0, 4095), scissor_y=range_value(0, 4095),
                line_width=px(4))
    case.point(2, (px(1), px(1)))
    case.commit(line_width=px(8))
    case.line(3, (px(2), 0), (px(66), px(640)))
    case.draw_end()

    # near-horizontal edge
    case.triangle(4, (0, px(31.9375)), (px(4000), px(32.0625)), (0, px(64)))
    case.draw_end()

    # widest lines and points at every screen edge and corner
    for width, height in ((4096, 4096), PHONE):
        right = width * PIXEL - 1
        bottom = height * PIXEL - 1
        case.commit(screen=screen_value(width, height), line_width=widest)
        corners = ((0, 0), (right, 0), (0, bottom), (right, bottom))
        middles = ((right // 2, 0), (0, bottom // 2), (right, bottom // 2), (right // 2, bottom))
        for vertex in corners + middles:
            case.point(5, vertex)
        case.draw_end()
        for start, end in ((corners[0], corners[1]), (corners[0], corners[2]), (corners[1], corners[3]),
                           (corners[2], corners[3]), (corners[0], corners[3]), (corners[1], corners[2])):
            case.line(6, start, end)
            case.line(6, end, start)
        case.draw_end()
        for vertex in corners:
            case.line(7, vertex, vertex)
        case.draw_end()

    # horizontal, vertical and zero-length edges
    case.commit(screen=screen_value(4096, 4096), line_width=px(1))
    shapes = (
        ((px(100), px(100)), (px(300), px(100)), (px(200), px(400))),
        ((px(100), px(100)), (px(100), px(700)), (px(400), px(300))),
        ((px(64), px(64)), (px(64), px(64)), (px(300), px(640))),
        ((px(500), px(500)), (px(500), px(500)), (px(500), px(500))),
        ((px(32), px(32)), (px(64), px(32)), (px(64), px(64))),
        ((px(0), px(0)), (px(4095.9375), px(0)), (px(0), px(4095.9375))),
        ((px(4095.9375), px(0)), (px(4095.9375), px(4095.9375)), (px(0), px(4095.9375))),
        ((px(100), px(200)), (px(200), px(300)), (px(300), px(400))),
        ((px(1024), px(511.9375)), (px(2048), px(512)), (px(1024), px(512.0625))),
    )
    for index, shape in enumerate(shapes):
        case.triangle(8 + index, *shape)
    case.line(20, (px(700), px(700)), (px(700), px(700)))
    case.line(21, (px(700), px(800)), (px(900), px(800)))
    case.line(22, (px(800), px(700)), (px(800), px(1000)))
    case.draw_end()

    # triangles across every edge of the screen and of a scissor, on the
    # phone screen and with bit 11 set in each scissor bound
    scissors = ((PHONE, (0, 4095, 0, 4095)), (PHONE, (100, 899, 200, 1999)), (PHONE, (33, 1046, 17, 2370)),
                ((4096, 4096), (2048, 4095, 2048, 4095)), ((4096, 4096), (2080, 3100, 2050, 3333)),
                ((4096, 4096), (100, 2047, 3071, 4000)), ((4096, 4096), (3000, 4094, 100, 2049)))
    for screen, scissor in scissors:
        case.commit(screen=screen_value(*screen), scissor_x=range_value(scissor[0], scissor[1]),
                    scissor_y=range_value(scissor[2], scissor[3]))
        left, right = scissor[0], min(scissor[1], screen[0] - 1)
        top, bottom = scissor[2], min(scissor[3], screen[1] - 1)
        for x in (left, right + 1, (left + right) // 2):
            for y in (top, bottom + 1, (top + bottom) // 2):
                for reach in (16, 80, 300):
                    case.triangle(30, (clamp(px(x - reach)), clamp(px(y - reach // 2))),
                                  (clamp(px(x + reach)), clamp(px(y - reach))),
                                  (clamp(px(x)), clamp(px(y + reach))))
        # wholly outside
        case.triangle(31, (px(1100), px(100)), (px(1300), px(100)), (px(1200), px(300)))
        case.triangle(31, (px(100), px(2450)), (px(300), px(2450)), (px(200), px(2600)))
        case.triangle(31, (0, 0), (px(20), 0), (0, px(10)))
        case.draw_end()

    # band and column boundaries hit exactly
    case.commit(screen=screen_value(4096, 4096), scissor_x=range_value(0, 4095), scissor_y=range_value(0, 4095))
    for k in range(1, 8):
        edge = 32 * k * PIXEL
        case.triangle(40, (edge, edge), (edge + 512, edge), (edge, edge + 512))
        case.triangle(40, (edge - 16, edge - 16), (edge, edge - 16), (edge - 16, edge))
        case.line(40, (edge, 0), (edge, edge))
        case.point(40, (edge, edge))
    case.draw_end()

    # An edge of slope 1 - 2^-13 gains 2^-8 pixel on a column every band.
    # From a vertex on a column boundary, or 1/16 pixel beside one, the
    # crossing one or fifteen bands down lies 2^-8 pixel inside a column
    # boundary, where the outward rounding adds a column. The crossing is the
    # band's left or right end, at the band's bottom or top, on edge 0, 1 or
    # 2 in either direction, in a band of every tile. The draw changes at
    # every triangle, so that no record merges two of them.
    draw = 41
    for tile in range(16):
        band = 16 + tile
        column = 40 + tile * 3
        x = column * 512
        y = band * 512
        up = y - 15 * 512
        shapes = (((x, y), (x + 8191, y + 8192), (x, y + 8192)),
                  ((x, y), (x - 8191, y + 8192), (x, y + 8192)),
                  ((x - 1, up), (x - 1 - 8191, up + 8192), (x - 1 - 12287, up + 8192)),
                  ((x + 1, up), (x + 1 + 8191, up + 8192), (x + 1 + 12287, up + 8192)))
        for a, b, c in shapes:
            for order in ((a, b, c), (c, a, b), (b, c, a), (b, a, c), (c, b, a), (a, c, b)):
                draw = 83 - draw
                case.triangle(draw, *order)
    case.draw_end()

    # A vertex 2^b units right of a column boundary, b = 0 to 8, that is the
    # left end of the band above it but not of the triangle: one bit flipped
    # in any copy of the vertex moves it onto the boundary, where the outward
    # rounding takes a column more. As v0, v1 and v2, in a band of every tile.
    for tile in range(16):
        top = (tile + 33) * 512
        for bit in range(9):
            x = (8 + tile * 7 + bit) * 512 + (1 << bit)
            a = (x, top)
            b = (x + px(40), top - px(20))
            c = (x - px(20), top + px(40))
            for order in ((a, b, c), (c, a, b), (b, c, a)):
                draw = 83 - draw
                case.triangle(draw, *order)
    case.draw_end()

    # random geometry near edges under random screens and scissors
    for _ in range(10):
        width = case.random.randint(64, 4096)
        height = case.random.randint(64, 4096)
        x0 = case.random.randint(0, width - 1)
        y0 = case.random.randint(0, height - 1)
        case.commit(screen=screen_value(width, height),
                    scissor_x=range_value(x0, case.random.randint(x0, 4095)),
                    scissor_y=range_value(y0, case.random.randint(y0, 4095)),
                    line_width=case.random.randint(0, widest))
        for _ in range(30):
            x = case.random.choice((0, x0, width)) * PIXEL + case.random.randint(-px(40), px(40))
            y = case.random.choice((0, y0, height)) * PIXEL + case.random.randint(-px(40), px(40))
            kind = case.random.random()
            if kind < 0.6:
                case.triangle(50, (clamp(x), clamp(y)),
                              (clamp(x + case.random.randint(-px(90), px(90))), clamp(y + case.random.randint(-px(90), px(90)))),
                              (clamp(x + case.random.randint(-px(90), px(90))), clamp(y + case.random.randint(-px(90), px(90)))))
            elif kind < 0.8:
                case.line(51, (clamp(x), clamp(y)),
                          (clamp(x + case.random.randint(-px(200), px(200))), clamp(y + case.random.randint(-px(200), px(200)))))
            else:
                case.point(52, (clamp(x), clamp(y)))
        case.draw_end()

    # Widest points and shallow lines all over the screen. Each covers eight
    # or nine bands, and in its middle bands only the quad's vertical edges
    # give columns, so every tile and every FIFO entry steps such a band.
    case.commit(screen=screen_value(4096, 4096), scissor_x=range_value(0, 4095), scissor_y=range_value(0, 4095),
                line_width=widest)
    for index in range(192):
        x = case.random.randint(0, SCREEN_MAX)
        y = case.random.randint(0, SCREEN_MAX)
        if index % 4 == 3:
            case.line(53, (x, y), (clamp(x + case.random.choice((-1, 1)) * px(600)),
                                   clamp(y + case.random.randint(-px(200), px(200)))))
        else:
            case.point(53, (x, y))
    case.draw_end()
    return case


def case_commit():
    case = Case("commit", "commits between primitives, two-word scissor and commits with admission stalled "
                "(DR-5), SEQUENCE load", 505)
    case.commit(scissor_x=range_value(0, 999), scissor_y=range_value(0, 999))

    def burst(draw, count, left, top):
        for index in range(count):
            x = left + (index % 40) * px(12)
            y = top + (index // 40) * px(12)
            case.triangle(draw, (x, y), (x + px(12), y), (x, y + px(12)))

    # 24-band triangles and lines that alternate between far columns, so no
    # two in a row merge and each flushes a record in every band
    def heavy(draw, count):
        top = px(600)
        bottom = top + px(24 * 32 - 1)
        for index in range(count):
            left = px(200) if index % 2 == 0 else px(3000)
            if index % 4 == 3:
                case.line(draw, (left, top), (left + px(40), bottom))
            else:
                case.triangle(draw, (left, top), (left + px(20), top), (left, bottom))

    for round_index in range(3):
        regions = ((px(100), px(100)), (px(2100), px(2100)), (px(2100), px(100)), (px(100), px(2100)))

        # DR-5: new scissor written in two words with primitives between them
        burst(1, 200, *regions[0])
        case.write(tlr.REG_SCISSOR_X, range_value(2000, 2999))
        for left, top in regions:
            burst(1, 40, left, top)
        case.write(tlr.REG_SCISSOR_Y, range_value(2000, 2999))
        for left, top in regions:
            burst(1, 40, left, top)
        case.commit()
        for left, top in regions:
            burst(1, 40, left, top)

        # line width change between lines
        for width in (px(1), px(3.5), px(17), 0xFFF, 0):
            case.commit(line_width=width)
            for index in range(10):
                case.line(2, (px(2100 + 20 * index), px(2100)), (px(2110 + 20 * index), px(2300)))

        # SEQUENCE load, then commits with nothing new
        case.commit(sequence=0x12345 + round_index * 0x10000)
        burst(3, 40, *regions[1])
        case.commit()
        burst(3, 40, *regions[1])
        case.commit()
        case.commit()
        burst(3, 40, *regions[1])

        # screen change back and forth
        case.commit(screen=screen_value(2048, 2048), scissor_x=range_value(0, 4095), scissor_y=range_value(0, 4095))
        burst(4, 80, px(1900), px(1900))
        case.commit(screen=screen_value(4096, 4096), scissor_x=range_value(0, 999), scissor_y=range_value(0, 999))
        burst(4, 80, px(1900), px(1900))

        # DR-5 with admission stalled: the held output fills the block with
        # records, the new set is written while primitives of the old set
        # still wait ahead of admission, and each COMMIT must wait for them
        case.commit(scissor_x=range_value(0, 4095), scissor_y=range_value(0, 4095))
        heavy(5, 48)
        case.write(tlr.REG_SCREEN, screen_value(2048, 1024))
        case.write(tlr.REG_SCISSOR_X, range_value(300, 4095))
        case.write(tlr.REG_SCISSOR_Y, range_value(700, 4095))
        case.write(tlr.REG_LINE_WIDTH, px(40))
        heavy(5, 2)
        case.write(tlr.REG_COMMIT, 0)
        heavy(6, 2)
        case.write(tlr.REG_COMMIT, 0)
        case.write(tlr.REG_COMMIT, 0)
        heavy(6, 4)
        case.commit(screen=screen_value(4096, 4096), scissor_x=range_value(0, 999), scissor_y=range_value(0, 999),
                    line_width=0)
    case.draw_end()
    return case


def case_one_band():
    case = Case("one_band", "5,000 and 4,095 merging primitives in band 40, sequence wrap and half range", 606)

    def sweep(draw, count, start):
        top = px(1282)
        bottom = px(1308)
        step = px(8)
        for index in range(start, start + count):
            lap, position = divmod(index // 2, 500)
            column = position if lap % 2 == 0 else 499 - position
            left = px(40) + column * step
            if index % 2 == 0:
                case.triangle(draw, (left, top), (left + step, top), (left, bottom))
            else:
                case.triangle(draw, (left + step, top), (left + step, bottom), (left, bottom))

    # count full at 4095, DR-6
    sweep(9, 5000, 0)
    case.draw_end()

    # a full run closed by the draw end
    sweep(11, 4095, 0)
    case.draw_end()

    # pending record across the wrap of the sequence number
    case.commit(sequence=(1 << 20) - 40)
    sweep(9, 100, 0)
    case.draw_end()

    # pending record across half of the range
    case.commit(sequence=(1 << 19) - 25)
    sweep(10, 60, 0)
    case.draw_end()
    return case


def case_reset():
    case = Case("reset", "resets of 1 to 20 cycles in traffic, reset values afterwards", 707)
    lengths = (1, 20, 2, 16, 3, 17, 5, 8, 15, 1, 19)
    draw = 0

    def traffic(count):
        nonlocal draw
        for index in range(count):
            if index % 37 == 36:
                draw = (draw + 1) & 0xFF
            kind = case.random.random()
            if kind < 0.7:
                case.random_triangle(draw, case.random.choice((32, 256, 600)) * PIXEL, 64 * PIXEL)
            elif kind < 0.85:
                start = (case.random.randint(0, SCREEN_MAX), case.random.randint(0, SCREEN_MAX))
                case.line(draw, start, (clamp(start[0] + px(90)), clamp(start[1] + px(40))))
            else:
                case.point(draw, (case.random.randint(0, SCREEN_MAX), case.random.randint(0, SCREEN_MAX)))

    for index, cycles in enumerate(lengths):
        # non-reset configuration, so that the reset values are seen afterwards
        case.commit(screen=screen_value(*PHONE), scissor_x=range_value(64, 1000), scissor_y=range_value(64, 2000),
                    line_width=px(40), sequence=0x80000 + index)
        traffic(120)
        if index % 3 == 1:
            case.idle(case.random.randint(1, 30))
        if index % 4 == 2:
            # dropped primitive with a carried close just before the reset
            case.triangle((draw + 1) & 0xFF, (px(3000), px(3000)), (px(3100), px(3000)), (px(3000), px(3100)))
        case.reset(cycles)
        traffic(60)
        case.draw_end()
    return case


def close_stream(case, tile_band, first_draw, points):
    """Draws of eight points, one in each slot of one tile, in column 64.

    Point n lies in band tile_band + 16 (n mod 8), so each draw opens one
    record in each of the tile's eight slots, and the first point of the
    next draw closes them: the tile flushes one record a cycle, half of what
    specification 7.5 allows, while the block must take a point a cycle.
    """
    for n in range(points):
        band = tile_band + 16 * (n % 8)
        case.point(first_draw + n // 8, (px(2064), px(32 * band + 16)))


def case_one_column():
    case = Case("one_column", "800 points closing eight records of tile 15 (row 3) every eight points, 800 for "
                "tile 10 (row 2), then lines (0,0)-(159,159) and (159,0)-(0,159) moved down by C bands, "
                "return rate of column C", 808)

    # Closes that flush one record a cycle from one tile of rows 3 and 2,
    # from the first cycle after reset with the reset configuration
    close_stream(case, 15, 2, 800)
    close_stream(case, 10, 102, 800)

    direction = False
    for column in range(4):
        top = column * px(32)
        down = ((0, top), (px(159), top + px(159)))
        up = ((px(159), top), (0, top + px(159)))
        for index in range(500):
            if index % 4 != 3:
                direction = not direction
            case.line(1 + column, *(down if direction else up))
    case.draw_end()
    return case


def case_draw_rate():
    case = Case("draw_rate", "16-band primitives every cycle, a new draw every ten", 909)
    top = px(256)
    bottom = px(767.9375)
    for index in range(2000):
        draw = (index // 10) & 0xFF
        left = px(100) + (index % 10) * px(40) + (index // 10 % 8) * px(400)
        if index % 2 == 0:
            case.triangle(draw, (left, top), (left + px(40), top), (left, bottom))
        else:
            case.triangle(draw, (left + px(40), top), (left + px(40), bottom), (left - px(40), bottom))
    case.draw_end()
    return case


def case_tall():
    case = Case("tall", "primitives 17 to 128 bands tall, single and merging, 4,100 full-height merges, "
                "17-band merges from bands 0 to 15", 1010)
    draw = 0
    count = 0
    while count < 500:
        draw = (draw + 1) & 0xFF
        bands = case.random.randint(17, 128)
        top = case.random.randint(0, 128 - bands) * 512 + case.random.randint(0, 511)
        bottom = clamp(top + (bands - 1) * 512 + case.random.randint(0, 511))

        # strip of adjacent triangles
        if case.random.random() < 0.5:
            width = case.random.randint(16, 200) * PIXEL
            left = case.random.randint(0, 1000) * PIXEL
            for index in range(case.random.randint(4, 16)):
                x = clamp(left + index * width)
                case.triangle(draw, (x, top), (clamp(x + width), top), (x, bottom))
                case.triangle(draw, (clamp(x + width), top), (clamp(x + width), bottom), (x, bottom))
                count += 2
            continue

        # single triangles and lines
        for _ in range(case.random.randint(1, 10)):
            if case.random.random() < 0.8:
                left = case.random.randint(0, SCREEN_MAX)
                vertices = [(left, top),
                            (clamp(left + case.random.randint(-px(800), px(800))), case.random.randint(top, bottom)),
                            (clamp(left + case.random.randint(-px(800), px(800))), bottom)]
                case.random.shuffle(vertices)
                case.triangle(draw, *vertices)
            else:
                x = case.random.randint(0, SCREEN_MAX)
                case.line(draw, (x, top), (clamp(x + case.random.randint(-px(300), px(300))), bottom))
            count += 1
    case.draw_end()

    # One full-height triangle 4,100 times: every slot of every tile reaches
    # a full count, and eight steps a primitive let the FIFO mirrors, not the
    # records, set the admission rate.
    for _ in range(COUNT_MAX + 5):
        case.triangle((draw + 1) & 0xFF, (px(1000), 0), (px(1040), 0), (px(1000), SCREEN_MAX))

    # 17-band triangles from band t: tile t steps twice and every other tile
    # once, so tile t's mirror alone sets the admission rate
    for tile in range(16):
        top = tile * 512 + 8
        bottom = (tile + 17) * 512 - 8
        for _ in range(40):
            case.triangle((draw + 2 + tile) & 0xFF, (px(2000), top), (px(2100), top), (px(2000), bottom))
    case.draw_end()
    return case


def case_peak_flush():
    case = Case("peak_flush", "primitives 1 to 16 bands tall over bands 0 to 31, no two in a row merging, "
                "64 records every 32 primitives", 1111)

    # Heights of each group of 32 primitives: 64 bands in all. Consecutive
    # primitives lie 50 columns apart, so every band that a primitive touches
    # flushes the band's previous record, and the flush rate is the mean
    # height, two records a primitive.
    heights = [16, 8, 4, 3, 3, 2, 2, 2] + [1] * 24
    for group in range(PEAK_GROUPS):
        case.random.shuffle(heights)
        for position, bands in enumerate(heights):
            index = group * len(heights) + position
            band = case.random.randint(0, PEAK_BANDS - bands)
            top = px(32 * band + case.random.randint(0, 8))
            bottom = px(32 * (band + bands - 1) + case.random.randint(20, 31))
            left = px(case.random.randint(0, 60) + (1600 if index % 2 else 0))
            right = left + px(case.random.randint(24, 64))
            case.triangle(1, (left, top), (right, top), (left, bottom))
    case.draw_end()
    return case


def case_drop_gap():
    case = Case("drop_gap", "a primitive dropped by the scissor between two that would merge (R2-6)", 1212)
    case.commit(scissor_x=range_value(0, 999))

    # Column 40 lies right of the scissor. The dropped primitive uses up
    # sequence number 1, so the third one does not merge with the first.
    top = px(3 * 32)
    for column in (2, 40, 2):
        left = px(column * 32)
        case.triangle(1, (left + px(2), top + px(2)), (left + px(28), top + px(2)), (left + px(2), top + px(28)))
    case.draw_end()
    case.wanted = [[tlr.pack_record(3, tlr.Slot(True, 2, 2, 1, 0, 1, 1), False),
                    tlr.pack_record(3, tlr.Slot(True, 2, 2, 1, 2, 3, 1), True)]]
    return case


def case_free_tile():
    case = Case("free_tile", "17-band triangles fill tile 0's FIFO, then after a gap triangles for "
                "tile 5 alone and one for tile 0 as it drains, which must not wait", 1313)

    # Six 17-band triangles back to back cost tile 0 two steps each and every
    # other tile one, so tile 0's mirror reaches the FIFO depth with the
    # sixth, with seven step cycles to run (specification 7.2). A one-cycle
    # gap follows, then one-band triangles in band 21, which only tile 5
    # owns. Tile 5 steps at most once a cycle and its merges return their
    # credits, so it can take every one of them, and admission must not hold
    # them behind tile 0 (specification 4.6). After the first two, tile 0's
    # step cycles are down to three or four, below the depth, so one more
    # 17-band triangle must not wait either. The last ten give tile 0 time
    # to empty before the next group.
    full = ((px(1000), px(8)), (px(1040), px(8)), (px(1000), px(520)))
    free = ((px(2000), px(676)), (px(2040), px(676)), (px(2000), px(700)))
    for _ in range(FREE_GROUPS):
        for _ in range(PFIFO_DEPTH):
            case.triangle(1, *full)
        case.idle(1)
        case.no_stall(FREE_FIRST + 1 + FREE_FOLLOW)
        for _ in range(FREE_FIRST):
            case.triangle(1, *free)
        case.triangle(1, *full)
        for _ in range(FREE_FOLLOW):
            case.triangle(1, *free)
    case.draw_end()
    return case


def margin_edge(column, offset, rising):
    """Upper and lower endpoints of an edge whose x at the top of band 5 is
    column * 2^23 + offset in 13.18 units, with a slope rounded as a sender
    rounds it. The upper endpoint lies one pixel above that band."""
    target = column * (1 << 23) + offset
    top = 512 * 4 + 496
    starts = range(column * 32 - 40, column * 32 - 2) if rising else range(column * 32 + 2, column * 32 + 40)
    for start in starts:
        upper = (start * PIXEL, top)
        slope = target - (upper[0] << 14)
        for height in range(4000, 60000):
            lower = (upper[0] + (slope * height + (1 << 17)) // (1 << 18), top + height)
            if 0 <= lower[0] <= SCREEN_MAX and tlr.edge_slope(upper, lower) == slope:
                return upper, lower
    raise ValueError(f"no edge reaches column {column} offset {offset}")


def case_margin():
    case = Case("margin", "edge crossings within two units of the margin E from a tile column boundary, "
                "on each edge of a triangle", 1414)

    # The crossing of one edge at the top of band 5 lies at
    # column * 2^23 +- E + delta, with delta from -2 to 1, so that an error
    # of two units in that edge's x_b0 moves the record's first or last
    # column (specification 5.4). A rising edge is the left side of its
    # triangle and sets col_lo, a falling one the right side and sets
    # col_hi. Each edge of the triangle takes the role in turn.
    edge_offsets = [(column, MARGIN_E + delta, True) for column in (12, 20) for delta in (-2, -1, 0, 1)]
    edge_offsets += [(column, -MARGIN_E + delta, False) for column in (28, 36) for delta in (-2, -1, 0, 1)]
    for column, offset, rising in edge_offsets:
        upper, lower = margin_edge(column, offset, rising)
        third = (upper[0] + (px(100) if rising else -px(100)), upper[1])
        for role in range(3):
            corners = [None, None, None]
            corners[role] = upper
            corners[(role + 1) % 3] = lower
            corners[(role + 2) % 3] = third
            case.triangle(1 + role, *corners)
            case.draw_end()
    return case


def vertex_orders(a, b, c):
    """The six orders of a triangle's vertices, so that each edge takes each
    role in both directions."""
    return ((a, b, c), (c, a, b), (b, c, a), (b, a, c), (c, b, a), (a, c, b))


def case_flat_edges():
    case = Case("flat_edges", "edges 2 sub-pixels high across a band boundary, as each edge of a triangle "
                "in both directions, through every FIFO entry of every tile", 1515)

    # The flat edge runs from one sub-pixel above the bottom of one of the
    # tile's bands to one sub-pixel below it and 200 pixels right, so its
    # slope is representable and its crossing lies 100 pixels in. A flat
    # edge gives its endpoints (specification 5.4), so the record of the
    # band that holds only one of them still reaches the other's column.
    # The third vertex lies nearly straight below or above the left one.
    # The draw changes at every item, so every tile writes one entry an
    # item, and the orders rotate against the six FIFO entries so that each
    # order meets each entry.
    draw = 1
    for tile in range(16):
        upper_band = tile + 16 * (tile % 7)
        boundary = (upper_band + 1) * 512
        left = (100 + 180 * tile) * PIXEL
        a = (left, boundary - 1)
        b = (left + px(200), boundary + 1)
        c = (left + PIXEL, boundary + 600) if tile % 2 == 0 else (left + PIXEL, boundary - 600)
        orders = vertex_orders(a, b, c)
        for turn in range(PFIFO_DEPTH):
            for index in range(len(orders)):
                draw = 3 - draw
                case.triangle(draw, *orders[(index + turn) % len(orders)])
    case.draw_end()
    return case


def case_wide_caps():
    case = Case("wide_caps", "widest points and shallow lines whose vertical edges cross whole bands, six "
                "in a row about a band of each tile", 1616)

    # Width 255.9375 pixels: the quad's vertical edges cover whole bands, in
    # which no other edge is active, so both must be active there
    # (specification 5.4). Six items in a row have their middle band in one
    # tile, and the draw changes at every item, so the tile writes one entry
    # an item and every FIFO entry holds one of them.
    case.commit(line_width=0xFFF)
    draw = 1
    for tile in range(16):
        middle = tile + 16 * ((tile * 3) % 7) + 8
        y = middle * 512 + 256
        for index in range(PFIFO_DEPTH):
            x = (300 + 200 * tile + 30 * index) * PIXEL
            draw = 3 - draw
            if index % 3 == 0:
                case.point(draw, (x, y))
            elif index % 3 == 1:
                case.line(draw, (x, y), (x + px(600), y + px(20)))
            else:
                case.line(draw, (x + px(600), y), (x, y - px(20)))
    case.draw_end()
    return case


def case_multi_step():
    case = Case("multi_step", "triangles 17 to 113 bands tall from several first bands, two to eight steps "
                "an entry in every tile", 1717)

    # A triangle over bands f to f + n - 1 gives each tile ceil(n / 16) or
    # floor(n / 16) steps (specification 5.3), each 16 bands further down.
    # Its left edge leans, so every band has its own columns. The draw
    # changes at every triangle, so none merges.
    draw = 1
    for first in (0, 5, 16, 27):
        for bands in range(17, 129 - first, 16):
            top = first * 512 + 100
            bottom = (first + bands - 1) * 512 + 400
            for shift in (0, 7):
                left = (200 + 40 * shift + bands) * PIXEL
                draw = 3 - draw
                case.triangle(draw, (left, top), (left + px(60), top), (left + px(1500), bottom))
    case.draw_end()
    return case


def case_untouched():
    case = Case("untouched", "128-band diagonal triangles cut by a scissor, so that steps of every slot of "
                "every tile touch no column, each followed by a close", 1818)

    # Under a scissor of a half or a quarter of the screen the diagonal's
    # steps outside it touch no column. Their slots are in the close mask
    # and not open at the draw end, so each gives its credit back there
    # (specification 5.6), and STATUS.IDLE must be set once the block is
    # drained.
    diagonal = ((0, 0), (px(96), 0), (SCREEN_MAX, SCREEN_MAX))
    anti = ((SCREEN_MAX, 0), (SCREEN_MAX - px(96), 0), (0, SCREEN_MAX))
    for scissor in ((2048, 4095), (0, 2047), (0, 1023), (3072, 4095)):
        case.commit(scissor_x=range_value(*scissor))
        for draw, shape in enumerate((diagonal, anti)):
            case.triangle(1 + draw, *shape)
            case.draw_end()
    return case


def case_min_width():
    case = Case("min_width", "points and lines of width 0, 0.5, 0.9375, 1 and 1.5 pixels beside tile column "
                "and band boundaries, where the minimum width of one pixel moves the first or last column "
                "or band, and triangles beside them", 1919)

    # Each primitive lies beside a tile boundary, offset from it by the
    # sixteenths below, so that the clamp of LINE_WIDTH to 0x010 at commit
    # moves its first column (point and steep line) or band (shallow line)
    # across the boundary. At 0.9375 only the low half-width changes (7
    # against 8 sixteenths), so that case sits on the low edge. Width 1.5 is
    # above the minimum and keeps its own half-widths.
    placements = ((0x000, -5), (0x008, -5), (0x00F, 7), (0x010, 7), (0x018, 11))
    wanted = []
    sequence = 0
    draw = 0

    def expect(bands, columns):
        nonlocal sequence
        for band in sorted(range(bands[0], bands[1] + 1), key=lambda number: (number % tlr.TILES, number)):
            wanted.append(tlr.pack_record(band, tlr.Slot(True, columns[0], columns[1], draw, sequence,
                                                          sequence + 1, 1, False), True))
        sequence += 1

    for index, (width, offset) in enumerate(placements):
        case.commit(line_width=width)
        used = max(width, tlr.MIN_LINE_WIDTH)
        low = used >> 1
        high = used - low

        # point and steep line at column boundaries 1 + 4i and 3 + 4i
        for kind, boundary in (("point", 1 + 4 * index), ("line", 3 + 4 * index)):
            band = 2 + 4 * index
            x = 512 * boundary + offset
            draw += 1
            if kind == "point":
                case.point(draw, (x, 512 * band + 256))
            else:
                case.line(draw, (x, 512 * band + 64), (x, 512 * band + 448))
            expect((band, band), ((x - low) >> 9, (x + high) >> 9))
            case.draw_end()

        # shallow line at band boundary 21 + 4i
        boundary = 21 + 4 * index
        y = 512 * boundary + offset
        left = 512 * (1 + 4 * index) + 64
        right = 512 * (2 + 4 * index) + 448
        draw += 1
        case.line(draw, (left, y), (right, y))
        expect(((y - low) >> 9, (y + high) >> 9), (left >> 9, right >> 9))
        case.draw_end()

        # triangle with a vertex on the same boundary, which no width moves
        draw += 1
        case.triangle(draw, (512 * (3 + 4 * index), 512 * 30 + 64), (512 * (3 + 4 * index) + 400, 512 * 30 + 64),
                      (512 * (3 + 4 * index), 512 * 30 + 400))
        expect((30, 30), (3 + 4 * index, 3 + 4 * index))
        case.draw_end()

    case.wanted = [wanted]
    return case


IDLE_CYCLES = 0x2000


def case_idle():
    case = Case("idle", f"reset, one commit of a phone-sized screen, then {IDLE_CYCLES} cycles with no traffic: "
                "the window of the idle power figure", 2020)
    case.commit(screen=screen_value(*PHONE), scissor_x=range_value(0, PHONE[0] - 1),
                scissor_y=range_value(0, PHONE[1] - 1), line_width=px(1))
    case.idle(IDLE_CYCLES)
    return case


DRAINED_FILL    = 8
DRAINED_GAP     = 32
DRAINED_TALL    = PFIFO_DEPTH - 2
DRAINED_DROPPED = 16
DRAINED_SETTLE  = 64


def case_drained_tile():
    case = Case("drained_tile", "for each tile, one-band triangles, a gap that drains its FIFO mirror, then four "
                "81-band triangles from its band, one more for it and 16 dropped ones, none of which may wait", 2121)
    case.commit(scissor_x=range_value(0, 999))

    # The mirror's N must clear when W reaches zero (specification 7.2).
    # Eight one-band triangles in a row keep the tile's W at one, and the
    # gap brings it to zero and returns every credit. Each triangle over
    # 16 * (depth - 1) + 1 bands from the tile's own band then costs the tile
    # depth step cycles and every other tile one less, so W stays at the
    # depth or above while N counts depth - 2 of them and the one-band
    # triangle after them up to depth - 1. Admission may hold none of them
    # (specification 4.6), and the tile's credits cover them. Had N kept its
    # count from before the gap, each tall triangle would wait until W fell
    # below the depth. The dropped triangles right of the scissor fill the
    # stages ahead of admission, so that such a wait reaches prim_ready.
    for tile in range(tlr.TILES):
        draw = 1 + tile
        band = 16 * (tile * 3 % 8) + tile
        left = px(40 * tile + 100)
        top = px(32 * band + 2)
        small = ((left, top), (left + px(24), top), (left, top + px(26)))
        tall_top = px(32 * tile + 4)
        tall_bottom = px(32 * (tile + 16 * (PFIFO_DEPTH - 1)) + 28)
        tall = ((left + px(100), tall_top), (left + px(140), tall_top), (left + px(100), tall_bottom))
        dropped = ((px(2000), top), (px(2024), top), (px(2000), top + px(26)))
        for _ in range(DRAINED_FILL):
            case.triangle(draw, *small)
        case.idle(DRAINED_GAP)
        case.no_stall(DRAINED_TALL + 1 + DRAINED_DROPPED)
        for _ in range(DRAINED_TALL):
            case.triangle(draw, *tall)
        case.triangle(draw, *small)
        for _ in range(DRAINED_DROPPED):
            case.triangle(draw, *dropped)
        case.idle(DRAINED_SETTLE)
    case.draw_end()
    return case


CLOSE_RUN_LONGEST = 8
CLOSE_RUN_BANDS   = 33
CLOSE_RUN_TALL    = 4
CLOSE_RUN_SETTLE  = 160


def case_close_run():
    case = Case("close_run", "a 128-band triangle, or for each tile four 33-band triangles from its band, followed "
                "by runs of draw ends, close-only entries that reach the tiles while they step", 2222)

    # A close-only item writes an entry into every tile with no step to run.
    # Its entry still holds the tile's stepper for one cycle, so the mirror
    # charges it one step cycle, as it does a step (specification 7.2). Had
    # a close-only entry cost no step cycle, W would fall below the depth
    # while the tile still steps older entries, every draw end would be
    # taken at once, and the tile's FIFO would be written while full. Where
    # that overwrites an entry that the tile has still to step, records are
    # lost or wrong, which the bench sees.
    #
    # Part 1, every tile at once. A 128-band triangle costs every tile eight
    # step cycles, and the mirror must hold the sixth draw end behind it
    # until an entry leaves. Runs of one to eight draw ends, each twice, at
    # two columns.
    top = 0
    bottom = SCREEN_MAX
    for run in range(1, CLOSE_RUN_LONGEST + 1):
        for repeat in range(2):
            left = px(200 * run + 100 * repeat)
            case.triangle(run, (left, top), (left + px(60), top), (left + px(20), bottom))
            for _ in range(run):
                case.draw_end()
            case.idle(CLOSE_RUN_SETTLE)

    # Part 2, one tile at a time. Four 33-band triangles from tile t's band
    # cost tile t three step cycles each and every other tile two, so W is
    # 9 in tile t and 5 in the others. Eight draw ends follow. They keep the
    # other tiles' W at 5, below the depth, so those tiles stay free, and
    # only tile t's mirror holds the draw ends from the third on. Had a
    # close-only entry cost tile t nothing, its W would fall below the depth
    # while tile t still steps the triangles, and its FIFO would be written
    # while full, so a mirror that is wrong in one tile alone is seen too.
    for tile in range(tlr.TILES):
        draw = CLOSE_RUN_LONGEST + 1 + tile
        left = px(40 * tile + 1000)
        first = px(32 * tile + 8)
        triangle = ((left, first), (left + px(40), first), (left, first + px(32 * CLOSE_RUN_BANDS - 32)))
        for _ in range(CLOSE_RUN_TALL):
            case.triangle(draw, *triangle)
        for _ in range(CLOSE_RUN_LONGEST):
            case.draw_end()
        case.idle(CLOSE_RUN_SETTLE)
    return case


CASES = (case_workload, case_backpressure, case_small_draws, case_edges, case_commit,
         case_one_band, case_reset, case_one_column, case_draw_rate, case_tall, case_peak_flush, case_drop_gap,
         case_free_tile, case_margin, case_flat_edges, case_wide_caps, case_multi_step, case_untouched,
         case_min_width, case_idle, case_drained_tile, case_close_run)


# ============================================================================
# Index of the cases
# ============================================================================


def readme(cases):
    rows = [(case.name, str(case.stats["primitives"]), str(case.stats["dropped"]), str(case.stats["records"]),
             f"{case.stats['flush_rate']:.3f}", f"{case.stats['max_column_rate']:.3f}",
             f"{case.stats['peak_column_rate']:.3f}", str(case.stats["tallest_bands"]), str(case.bytes))
            for case in cases]
    header = ("Case", "Primitives", "Dropped", "Records", "Flush rate", "Column rate", "Column peak", "Bands",
              "Bytes")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    content_rule = "=" * widths[0] + " " + "=" * max(len(case.summary) for case in cases)

    def format_row(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [
        ".. " + "=" * 74,
        ".. README.rst : generated testbench cases of the primitive tiler",
        ".. " + "=" * 74,
        "",
        "=========================",
        "Jamesonite-TLR test cases",
        "=========================",
        "",
        "Every case file in this folder is generated by ``model/gen_cases.py`` from",
        "the reference model and must not be edited by hand. Run",
        "``python3 model/gen_cases.py`` from the repository root to write them again.",
        "The generator uses fixed seeds, so the files are the same on every run.",
        "The formats of ``NAME.stim`` and ``NAME.exp`` are given in the verification",
        "plan, section 1.",
        "",
        "1. Cases",
        "========",
        "",
        "The following table lists the cases.",
        "",
        content_rule,
        "Case".ljust(widths[0]) + " Content",
        content_rule,
    ]
    for case in cases:
        lines.append(f"{case.name.ljust(widths[0])} {case.summary}")
    lines += [content_rule, ""]

    lines += [
        "2. Figures",
        "==========",
        "",
        "The following table gives the model's figures for each case, as printed by",
        "the generator's run that wrote the files. Dropped counts the primitives",
        "that bound drops, over all segments. Flush rate is records per accepted",
        "item and column rate that of the busiest tile column. Column peak is the",
        "busiest column's rate over any 256 consecutive items, and bands the height",
        "of the tallest dispatched primitive.",
        "",
        rule,
        format_row(header),
        rule,
    ]
    lines += [format_row(row) for row in rows]
    lines += [rule, ""]

    lines += [
        "3. Scan faults",
        "==============",
        "",
        "``scan_fault.py`` breaks one link of a scan chain in a copy of a routed",
        "netlist, so that the scan shift test can be seen to fail (verification",
        "plan, section 6). With ``skip``, the first scan flop that is fed straight",
        "by another one takes that flop's shift input instead, and its chain is one",
        "flop shorter. With ``open``, the same flop's shift input is tied low.",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    cases = []
    total_primitives = 0
    total_bytes = 0

    for make in CASES:
        case = make().build()
        case.write_files(CASES_DIR)
        stats = case.stats
        columns = " ".join(f"{rate:.3f}" for rate in stats["column_rates"])
        print(f"{case.name:13} primitives {stats['primitives']:5}  records {stats['records']:5}  "
              f"flush {stats['flush_rate']:.3f}  columns {columns}  "
              f"peak {stats['peak_column_rate']:.3f}  bands {stats['tallest_bands']:3}  bytes {case.bytes}")
        total_primitives += stats["primitives"]
        total_bytes += case.bytes
        cases.append(case)

    # limits of the throughput workload
    workload = cases[0].stats
    if workload["flush_rate"] > RATE_LIMIT or workload["max_column_rate"] > RATE_LIMIT:
        sys.exit("workload: flush rate above two records a primitive")
    if workload["tallest_bands"] > WORKLOAD_BANDS:
        sys.exit("workload: primitive taller than 16 bands")

    # limits of the run at the flush-rate limit
    peak = next(case.stats for case in cases if case.name == "peak_flush")
    if not PEAK_RATE_LOW <= peak["flush_rate"] <= RATE_LIMIT or peak["max_column_rate"] > RATE_LIMIT:
        sys.exit("peak_flush: flush rate outside 1.9 to 2 records a primitive")
    if peak["tallest_bands"] > WORKLOAD_BANDS:
        sys.exit("peak_flush: primitive taller than 16 bands")

    # directed cases
    for case in cases:
        if case.wanted is not None and case.model.segments != case.wanted:
            sys.exit(f"{case.name}: the model's records differ from the case's own")

    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write(readme(cases))
    print(f"total         primitives {total_primitives}  bytes {total_bytes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
