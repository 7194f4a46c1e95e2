#!/usr/bin/env python3
# ============================================================================
# dropin_fault.py : copies of the drop-in references, one pin moved
# ============================================================================
# Usage: python3 scripts/dropin_fault.py LEF PINS OUT_DIR
# Writes OUT_DIR/same_tile.lef and same_pins.txt, unchanged copies, and
# moved_tile.lef and moved_pins.txt, in which one pin lies one M5 track
# (0.048 um) east of its place: dn_in[0] of the tile and prim_data[0] of
# the top.

import os
import sys
from decimal import Decimal

TRACK = Decimal("0.048")
TILE_PIN = "dn_in[0]"
TOP_PIN = "prim_data[0]"


def shifted(value):
    return format(Decimal(value) + TRACK, "f")


# First RECT of the pin's first port, both x edges moved
def move_lef_pin(lines):
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", TILE_PIN]:
            inside = True
        elif inside and words and words[0] == "RECT":
            words[1] = shifted(words[1])
            words[3] = shifted(words[3])
            lines[index] = "        " + " ".join(words) + "\n"
            return lines
    sys.exit(f"dropin_fault: no RECT of PIN {TILE_PIN}")


# Placement x of the pin's every shape
def move_list_pin(lines):
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == TOP_PIN:
            words[9] = shifted(words[9])
            lines[index] = " ".join(words) + "\n"
            moved += 1
    if moved == 0:
        sys.exit(f"dropin_fault: no line of pin {TOP_PIN}")
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: dropin_fault.py LEF PINS OUT_DIR")
    lef_path, pins_path, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    with open(lef_path) as handle:
        lef = handle.readlines()
    with open(pins_path) as handle:
        pins = handle.readlines()

    outputs = {
        "same_tile.lef": lef,
        "same_pins.txt": pins,
        "moved_tile.lef": move_lef_pin(list(lef)),
        "moved_pins.txt": move_list_pin(list(pins)),
    }
    for name, lines in outputs.items():
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.writelines(lines)
    print(f"moved {TILE_PIN} in moved_tile.lef and {TOP_PIN} in moved_pins.txt by {TRACK} um")


if __name__ == "__main__":
    main()
