#!/usr/bin/env python3
# ============================================================================
# tlr_model.py : bit-exact reference model of the primitive tiler
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# ============================================================================
# Parameters
# ============================================================================

TILES         = 16
COLUMNS       = 4
SLOTS         = 8
STRETCH       = 16

SEQ_MODULUS   = 1 << 20
SEQ_HALF_MASK = (1 << 19) - 1
COUNT_MAX     = 4095
FLAT_DY       = 8
ROUND_E       = 1 << 11
MASK32        = 0xFFFFFFFF
SLOPE_ONE     = 1 << 18

KIND_TRIANGLE = 0
KIND_LINE     = 1
KIND_POINT    = 2
KIND_DRAW_END = 3

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID           = 0x000
REG_STATUS       = 0x004
REG_COMMIT       = 0x008
REG_SEQUENCE     = 0x00C
REG_SCREEN       = 0x010
REG_SCISSOR_X    = 0x014
REG_SCISSOR_Y    = 0x018
REG_LINE_WIDTH   = 0x01C
REG_PRIM_COUNT   = 0x020
REG_DROP_COUNT   = 0x024
REG_RECORD_COUNT = 0x028
REG_STALL_COUNT  = 0x02C

ID_VALUE       = 0x544C5201
STATUS_IDLE    = 0x00000001
MIN_LINE_WIDTH = 0x010

# shadowed registers: field of the configuration set, writable bits
SHADOW_REGISTERS = {
    REG_SEQUENCE:   ("sequence",   0x000FFFFF),
    REG_SCREEN:     ("screen",     0x0FFF0FFF),
    REG_SCISSOR_X:  ("scissor_x",  0x0FFF0FFF),
    REG_SCISSOR_Y:  ("scissor_y",  0x0FFF0FFF),
    REG_LINE_WIDTH: ("line_width", 0x00000FFF),
}

# ============================================================================
# Open points of the specification
# ============================================================================
# The specification leaves the following open. The model's choice is stated
# here once and marked with its label where it is made.
#
# OP-1  A slot closed by a close and flushed by a later step through port A
#       is still flushed by the close, so its record has closed = 1. The
#       model drains every closed slot at the close itself, which keeps each
#       band's order.
# OP-2  The full bit of a record is the slot's full bit (count = 4095). A run
#       that reaches 4095 and is then closed carries both full and closed.
# OP-3  Draw tracking follows every accepted triangle, line and point, also
#       those that bound drops. A dropped primitive's draw id is the one that
#       the next primitive is compared with.
# OP-4  A write to SEQUENCE arms a load that the next COMMIT performs once.
#       A later COMMIT without a new SEQUENCE write loads nothing.
# OP-5  A close carried by a dropped primitive waits across register writes
#       and idle cycles for the next dispatched item. A reset discards it.
# OP-6  The model has no timing. STATUS reads as idle, and RECORD_COUNT as
#       the records flushed since reset, its value once the block is idle
#       after a draw end. STALL_COUNT depends on timing alone, so the model
#       reads it as 0 and the testbench keeps its own count.

# ============================================================================
# Number helpers
# ============================================================================


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ============================================================================
# Input primitive
# ============================================================================


@dataclass
class Primitive:
    kind:   int
    draw:   int
    x:      tuple
    y:      tuple
    slope:  tuple


def decode_primitive(word):
    x = (field_bits(word, 10, 16), field_bits(word, 42, 16), field_bits(word, 74, 16))
    y = (field_bits(word, 26, 16), field_bits(word, 58, 16), field_bits(word, 90, 16))
    slope = tuple(signed(field_bits(word, 106 + 32 * e, 32), 32) for e in range(3))
    return Primitive(field_bits(word, 0, 2), field_bits(word, 2, 8), x, y, slope)


def encode_primitive(kind, draw=0, vertices=((0, 0), (0, 0), (0, 0)), slopes=(0, 0, 0)):
    word = (kind & 3) | ((draw & 0xFF) << 2)
    for index, (x, y) in enumerate(vertices):
        if not (0 <= x <= 0xFFFF and 0 <= y <= 0xFFFF):
            raise ValueError(f"vertex ({x}, {y}) outside unsigned 12.4")
        word |= (x & 0xFFFF) << (10 + 32 * index)
        word |= (y & 0xFFFF) << (26 + 32 * index)
    for index, slope in enumerate(slopes):
        word |= (slope & MASK32) << (106 + 32 * index)
    return word


# ----------------------------------------------------------------------------
# Sender side slope
# ----------------------------------------------------------------------------
# Rounded to nearest. A slope beyond 13.18, as of an edge with no height, is
# saturated; the block never reads the slope of an edge under half a pixel.

def edge_slope(start, end):
    dx = end[0] - start[0]
    dy = end[1] - start[1]
    if dy < 0:
        dx, dy = -dx, -dy
    if dy == 0:
        if dx == 0:
            return 0
        return 0x7FFFFFFF if dx > 0 else -0x80000000
    slope = (2 * dx * SLOPE_ONE + dy) // (2 * dy)
    return max(-0x80000000, min(0x7FFFFFFF, slope))


def triangle_word(draw, v0, v1, v2):
    slopes = (edge_slope(v0, v1), edge_slope(v1, v2), edge_slope(v2, v0))
    return encode_primitive(KIND_TRIANGLE, draw, (v0, v1, v2), slopes)


def line_word(draw, v0, v1):
    return encode_primitive(KIND_LINE, draw, (v0, v1, (0, 0)), (edge_slope(v0, v1), 0, 0))


def point_word(draw, v0):
    return encode_primitive(KIND_POINT, draw, (v0, (0, 0), (0, 0)))


def draw_end_word():
    return encode_primitive(KIND_DRAW_END)


# ============================================================================
# Expansion
# ============================================================================


@dataclass
class Edge:
    xa:     int
    ya:     int
    xb:     int
    yb:     int
    slope:  int
    swap:   bool
    flat:   bool


def expand(primitive, line_width):
    """Quad vertices P0..P3 (signed 14.4) and the four edge slopes."""
    x0, x1, x2 = primitive.x
    y0, y1, y2 = primitive.y
    s0, s1, s2 = primitive.slope
    lo = line_width >> 1
    hi = line_width - lo

    if primitive.kind == KIND_TRIANGLE:
        vertices = [(x0, y0), (x1, y1), (x2, y2), (x0, y0)]
        slopes = [s0, s1, s2, 0]
    elif primitive.kind == KIND_LINE and -SLOPE_ONE <= s0 <= SLOPE_ONE:
        vertices = [(x0 - lo, y0), (x1 - lo, y1), (x1 + hi, y1), (x0 + hi, y0)]
        slopes = [s0, 0, s0, 0]
    elif primitive.kind == KIND_LINE:
        vertices = [(x0, y0 - lo), (x1, y1 - lo), (x1, y1 + hi), (x0, y0 + hi)]
        slopes = [s0, 0, s0, 0]
    else:
        vertices = [(x0 - lo, y0 - lo), (x0 + hi, y0 - lo), (x0 + hi, y0 + hi), (x0 - lo, y0 + hi)]
        slopes = [0, 0, 0, 0]

    return vertices, slopes


def quad_edges(vertices, slopes):
    edges = []
    for e in range(4):
        start = vertices[e]
        end = vertices[(e + 1) % 4]
        swap = end[1] < start[1]
        upper, lower = (end, start) if swap else (start, end)
        flat = (lower[1] - upper[1]) < FLAT_DY
        edges.append(Edge(upper[0], upper[1], lower[0], lower[1], slopes[e], swap, flat))
    return edges


# ============================================================================
# Configuration set and bound
# ============================================================================


@dataclass
class ConfigSet:
    sequence:    int = 0x00000000
    screen:      int = 0x0FFF0FFF
    scissor_x:   int = 0x0FFF0000
    scissor_y:   int = 0x0FFF0000
    line_width:  int = 0x00000010

    def copy(self):
        return ConfigSet(self.sequence, self.screen, self.scissor_x, self.scissor_y, self.line_width)

    # Lines and points take at least one pixel. The shadow keeps the value written.
    def committed(self):
        active = self.copy()
        active.line_width = max(self.line_width, MIN_LINE_WIDTH)
        return active


def bound(vertices, config):
    """Band and column ranges (b0, b1, c0, c1), or None when dropped."""
    xs = [vertex[0] for vertex in vertices]
    ys = [vertex[1] for vertex in vertices]

    width_m1 = config.screen & 0xFFF
    height_m1 = (config.screen >> 16) & 0xFFF
    sx0 = config.scissor_x & 0xFFF
    sx1 = (config.scissor_x >> 16) & 0xFFF
    sy0 = config.scissor_y & 0xFFF
    sy1 = (config.scissor_y >> 16) & 0xFFF

    b0 = max(max(min(ys) >> 9, 0), sy0 >> 5)
    b1 = min(max(max(ys) >> 9, 0), sy1 >> 5, height_m1 >> 5)
    c0 = max(max(min(xs) >> 9, 0), sx0 >> 5)
    c1 = min(max(max(xs) >> 9, 0), sx1 >> 5, width_m1 >> 5)

    if b0 > b1 or c0 > c1:
        return None
    return b0, b1, c0, c1


# ============================================================================
# Setup
# ============================================================================


def setup_x(edge, band_first):
    """x of the edge at the top of band_first, 13.18 modulo 2^32."""
    height = 512 * band_first - edge.ya
    return ((edge.xa << 14) + ((height * edge.slope) >> 4)) & MASK32


# ============================================================================
# Dispatched item
# ============================================================================


@dataclass
class Item:
    close:       bool
    prim:        bool
    draw:        int = 0
    seq:         int = 0
    band_first:  int = 0
    band_last:   int = 0
    col_first:   int = 0
    col_last:    int = 0
    edges:       list = field(default_factory=list)
    x_b0:        list = field(default_factory=list)


# ============================================================================
# Span
# ============================================================================


def span(item, band, x_top, x_bot):
    """Touched column range (lo, hi) of one band step, or None."""
    y_top = 512 * band
    y_next = 512 * (band + 1)
    candidates = []

    for e, edge in enumerate(item.edges):
        if edge.ya > y_next or edge.yb < y_top:
            continue
        if edge.ya >= y_top or edge.flat:
            candidates.append(edge.xa << 14)
        else:
            candidates.append(signed(x_top[e], 32))
        if edge.yb <= y_next or edge.flat:
            candidates.append(edge.xb << 14)
        else:
            candidates.append(signed(x_bot[e], 32))

    if not candidates:
        return None
    col_lo = (min(candidates) - ROUND_E) >> 23
    col_hi = (max(candidates) + ROUND_E) >> 23
    lo = max(col_lo, item.col_first)
    hi = min(col_hi, item.col_last)
    if lo > hi:
        return None
    return lo, hi


# ============================================================================
# Strip record
# ============================================================================


@dataclass
class Slot:
    open:       bool = False
    col_first:  int = 0
    col_last:   int = 0
    draw:       int = 0
    seq_first:  int = 0
    next_seq:   int = 0
    count:      int = 0
    full:       bool = False


def pack_record(band, slot, closed):
    # open point OP-2
    return ((1 << 63)
            | (band << 56)
            | (slot.col_first << 49)
            | (slot.col_last << 42)
            | (slot.draw << 34)
            | (slot.seq_first << 14)
            | (slot.count << 2)
            | (int(slot.full) << 1)
            | int(closed))


def unpack_record(record):
    return {
        "valid":     field_bits(record, 63, 1),
        "band":      field_bits(record, 56, 7),
        "col_first": field_bits(record, 49, 7),
        "col_last":  field_bits(record, 42, 7),
        "draw":      field_bits(record, 34, 8),
        "seq_first": field_bits(record, 14, 20),
        "count":     field_bits(record, 2, 12),
        "full":      field_bits(record, 1, 1),
        "closed":    field_bits(record, 0, 1),
    }


# ============================================================================
# Tile
# ============================================================================


class Tile:
    def __init__(self, tile_id, flush):
        self.tile_id = tile_id
        self.flush = flush
        self.slots = [Slot() for _ in range(SLOTS)]

    def process(self, item):
        if item.close:
            self.close()
        if not item.prim:
            return

        # capture
        k = (self.tile_id - item.band_first) % TILES
        first = item.band_first + k
        if first > item.band_last:
            return
        bands = ((item.band_last - first) >> 4) + 1
        x_first = [(x + k * (edge.slope << 5)) & MASK32 for x, edge in zip(item.x_b0, item.edges)]

        # step
        for j in range(bands):
            band = first + TILES * j
            x_top = [(x + j * (edge.slope << 9)) & MASK32 for x, edge in zip(x_first, item.edges)]
            x_bot = [(x + (edge.slope << 5)) & MASK32 for x, edge in zip(x_top, item.edges)]
            columns = span(item, band, x_top, x_bot)
            if columns is not None:
                self.merge(item, band, columns)

    def close(self):
        # open point OP-1: closed slots drain here, lowest slot first
        for index, slot in enumerate(self.slots):
            if slot.open:
                self.flush(self.tile_id + TILES * index, pack_record(self.tile_id + TILES * index, slot, True))
                self.slots[index] = Slot()

    def merge(self, item, band, columns):
        lo, hi = columns
        slot = self.slots[band >> 4]

        if (slot.open
                and slot.draw == item.draw
                and slot.next_seq == item.seq
                and not slot.full
                and lo <= slot.col_last + 1
                and hi + 1 >= slot.col_first):
            slot.col_first = min(slot.col_first, lo)
            slot.col_last = max(slot.col_last, hi)
            slot.count += 1
            slot.next_seq = (slot.next_seq + 1) % SEQ_MODULUS
            slot.full = slot.count == COUNT_MAX
            return

        if slot.open:
            self.flush(band, pack_record(band, slot, False))
        self.slots[band >> 4] = Slot(True, lo, hi, item.draw, item.seq, (item.seq + 1) % SEQ_MODULUS, 1, False)


# ============================================================================
# Block
# ============================================================================


class Tiler:
    """Commands in stimulus order; records per segment in flush order."""

    def __init__(self):
        self.segments = []
        self.column_log = []
        self.items = 0
        self.primitives = 0
        self.draw_ends = 0
        self.dropped = 0
        self.tallest = 0
        self.resets = 0
        self._restart()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def _restart(self):
        self.segments.append([])
        self.shadow = ConfigSet()
        self.active = ConfigSet()
        self.sequence_written = False
        self.sequence_loaded = False
        self.sequence = 0
        self.last_draw = None
        self.carried_close = False
        self.prim_count = 0
        self.drop_count = 0
        self.record_count = 0
        self.tiles = [Tile(t, self._flush) for t in range(TILES)]

    def reset(self, cycles=STRETCH):
        # open point OP-5: a carried close is lost with the pending records
        self.resets += 1
        self._restart()

    def idle(self, cycles):
        pass

    # An expectation on the bench's timing alone, with no effect on records
    def no_stall(self, count):
        pass

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write(self, address, data):
        address &= 0xFFC
        if address == REG_COMMIT:
            self.active = self.shadow.committed()
            # open point OP-4
            if self.sequence_written:
                self.sequence = self.shadow.sequence
                self.sequence_loaded = True
                self.sequence_written = False
        elif address in SHADOW_REGISTERS:
            name, mask = SHADOW_REGISTERS[address]
            setattr(self.shadow, name, data & mask)
            if address == REG_SEQUENCE:
                self.sequence_written = True

    def read(self, address):
        address &= 0xFFC
        values = {
            REG_ID:           ID_VALUE,
            REG_STATUS:       STATUS_IDLE,
            REG_SEQUENCE:     self.shadow.sequence,
            REG_SCREEN:       self.shadow.screen,
            REG_SCISSOR_X:    self.shadow.scissor_x,
            REG_SCISSOR_Y:    self.shadow.scissor_y,
            REG_LINE_WIDTH:   self.shadow.line_width,
            REG_PRIM_COUNT:   self.prim_count & MASK32,
            REG_DROP_COUNT:   self.drop_count & MASK32,
            REG_RECORD_COUNT: self.record_count & MASK32,
            REG_STALL_COUNT:  0,
        }
        return values.get(address, 0)

    # ------------------------------------------------------------------------
    # Primitive input
    # ------------------------------------------------------------------------

    def primitive(self, word):
        primitive = decode_primitive(word)
        self.items += 1

        if primitive.kind == KIND_DRAW_END:
            self.draw_ends += 1
            self.carried_close = False
            self._dispatch(Item(close=True, prim=False))
            return

        # sequence number and draw tracking
        seq = self.sequence
        self.sequence = (seq + 1) % SEQ_MODULUS
        self.primitives += 1
        self.prim_count += 1
        close = (seq & SEQ_HALF_MASK) == 0
        close |= self.last_draw is not None and self.last_draw != primitive.draw
        close |= self.sequence_loaded
        self.sequence_loaded = False
        # open point OP-3
        self.last_draw = primitive.draw

        # expansion and bound
        config = self.active
        vertices, slopes = expand(primitive, config.line_width & 0xFFF)
        edges = quad_edges(vertices, slopes)
        ranges = bound(vertices, config)
        if ranges is None:
            self.dropped += 1
            self.drop_count += 1
            self.carried_close |= close
            return
        b0, b1, c0, c1 = ranges

        # setup and dispatch
        item = Item(close or self.carried_close, True, primitive.draw, seq, b0, b1, c0, c1,
                    edges, [setup_x(edge, b0) for edge in edges])
        self.carried_close = False
        self.tallest = max(self.tallest, b1 - b0 + 1)
        self._dispatch(item)

    def _dispatch(self, item):
        for tile in self.tiles:
            tile.process(item)

    def _flush(self, band, record):
        self.segments[-1].append(record)
        self.record_count += 1
        self.column_log.append((self.items - 1, band % COLUMNS))

    # ------------------------------------------------------------------------
    # Stimulus file
    # ------------------------------------------------------------------------

    def command(self, line):
        words = line.split()
        if not words:
            return
        if words[0] == "P":
            self.primitive(int(words[1], 16))
        elif words[0] == "W":
            self.write(int(words[1], 16), int(words[2], 16))
        elif words[0] == "R":
            self.reset(int(words[1], 16))
        elif words[0] == "I":
            self.idle(int(words[1], 16))
        elif words[0] == "N":
            self.no_stall(int(words[1], 16))
        else:
            raise ValueError(f"unknown stimulus line: {line!r}")

    def run(self, lines):
        for line in lines:
            self.command(line)
        return self

    def expected_lines(self):
        lines = []
        for segment in self.segments:
            lines.append("S")
            lines.extend(f"{record:016x}" for record in segment)
        return lines

    # ------------------------------------------------------------------------
    # Statistics
    # ------------------------------------------------------------------------

    def statistics(self, window=256):
        records = sum(len(segment) for segment in self.segments)
        items = max(self.items, 1)
        per_column = [0] * COLUMNS
        per_item = [[0] * COLUMNS for _ in range(self.items + 1)]
        for item_index, column in self.column_log:
            per_column[column] += 1
            per_item[item_index][column] += 1

        # busiest column over any window of items
        span_items = min(window, items)
        peak = 0
        for column in range(COLUMNS):
            running = 0
            for index in range(self.items):
                running += per_item[index][column]
                if index >= span_items:
                    running -= per_item[index - span_items][column]
                peak = max(peak, running)

        return {
            "primitives":        self.primitives,
            "draw_ends":         self.draw_ends,
            "items":             self.items,
            "dropped":           self.dropped,
            "resets":            self.resets,
            "tallest_bands":     self.tallest,
            "records":           records,
            "flush_rate":        records / items,
            "column_records":    per_column,
            "column_rates":      [count / items for count in per_column],
            "max_column_rate":   max(per_column) / items,
            "peak_column_rate":  peak / span_items,
        }


# ============================================================================
# Expected file and band comparison
# ============================================================================


def read_expected(lines):
    segments = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if line == "S":
            segments.append([])
        elif line.startswith("C"):
            # the segment's counters: checked by the bench, not compared here
            continue
        else:
            segments[-1].append(int(line, 16))
    return segments


def band_queues(segment):
    queues = {}
    for record in segment:
        queues.setdefault(field_bits(record, 56, 7), []).append(record)
    return queues


def compare_bands(expected, actual):
    """Mismatches between two segment lists, compared band by band."""
    messages = []
    if len(expected) != len(actual):
        messages.append(f"segments: expected {len(expected)}, got {len(actual)}")
    for index, (want, got) in enumerate(zip(expected, actual)):
        want_queues = band_queues(want)
        got_queues = band_queues(got)
        for band in sorted(set(want_queues) | set(got_queues)):
            want_band = want_queues.get(band, [])
            got_band = got_queues.get(band, [])
            for position in range(max(len(want_band), len(got_band))):
                want_record = want_band[position] if position < len(want_band) else None
                got_record = got_band[position] if position < len(got_band) else None
                if want_record != got_record:
                    want_text = "none" if want_record is None else f"{want_record:016x}"
                    got_text = "none" if got_record is None else f"{got_record:016x}"
                    messages.append(f"segment {index} band {band} record {position}: "
                                    f"expected {want_text}, got {got_text}")
                    break
    return messages


# ============================================================================
# Command line
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Expected strip records of a stimulus file.")
    parser.add_argument("stimulus", help="case stimulus (.stim)")
    parser.add_argument("--compare", metavar="EXP", help="check an expected file band by band instead of printing")
    parser.add_argument("--stats", action="store_true", help="print statistics on standard error")
    arguments = parser.parse_args()

    with open(arguments.stimulus) as handle:
        model = Tiler().run(handle)

    if arguments.stats:
        for name, value in model.statistics().items():
            print(f"{name:18} {value}", file=sys.stderr)

    if arguments.compare:
        with open(arguments.compare) as handle:
            messages = compare_bands(read_expected(handle), model.segments)
        for message in messages:
            print(message)
        print(f"{arguments.compare}: {'MISMATCH' if messages else 'match'}")
        return 1 if messages else 0

    sys.stdout.write("\n".join(model.expected_lines()) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
