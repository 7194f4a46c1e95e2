#!/usr/bin/env python3
# ============================================================================
# credit_stress.py : record credit stress case, run r26
# ============================================================================
# Writes one_column.stim and one_column.exp, in the case format of the
# verification plan (section 1), to the folder given as the argument:
# 6,156 primitives and a draw end, 6,436 records, from the reset
# configuration. The case is named one_column so that the bench reads it in
# place of the committed case. It was run on the bench binary (BENCH) of a
# sign-off bench build, once on each RTL (commits b03c01d and 9d565c9), as
#
#     python3 runs/r26/credit_stress.py FOLDER
#     BENCH +case=one_column +case_dir=FOLDER +period_ns=0.8
#
# This probe is not part of the bench's run list or of CI (verification
# plan, section 12).

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases as g  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("usage: credit_stress.py FOLDER")
folder = sys.argv[1]

case = g.Case("one_column", "stress", 5)

# Draws 2 to 251, then again from 2
draw = [2]


def next_draw():
    draw[0] = 2 + (draw[0] - 1) % 250
    return draw[0]


# Close streams on every tile, 200 points each
for tile in range(16):
    for n in range(200):
        if n % 8 == 0:
            number = next_draw()
        band = tile + 16 * (n % 8)
        case.point(number, (g.px(2064), g.px(32 * band + 16)))

# Draws of 9 to 24 points: the first eight open slots, the rest merge
for tile in (15, 11, 7):
    for length in (9, 12, 16, 24):
        for repeat in range(12):
            number = next_draw()
            for n in range(length):
                band = tile + 16 * (n % 8)
                case.point(number, (g.px(2064), g.px(32 * band + 16)))

# Points alternating tiles 11 and 15 of column 3
for repeat in range(30):
    number = next_draw()
    for n in range(16):
        tile = 11 if n % 2 else 15
        band = tile + 16 * (n // 2)
        case.point(number, (g.px(2064), g.px(32 * band + 16)))

# Two-band lines over tiles 15 and 0, two records a primitive
for repeat in range(40):
    number = next_draw()
    for k in range(7):
        top = 32 * (15 + 16 * k) + 16
        case.line(number, (g.px(2064), g.px(top)), (g.px(2064), g.px(top + 32)))

case.draw_end()
case.build()
os.makedirs(folder, exist_ok=True)
case.write_files(folder)
print(case.stats["primitives"], case.stats["records"], case.stats["flush_rate"], case.stats["column_rates"])
