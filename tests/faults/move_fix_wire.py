#!/usr/bin/env python3
# ============================================================================
# move_fix_wire.py : deliberate test bug, one untouched wire of a fix moved
# ============================================================================
# Usage: move_fix_wire.py FIX_DEF CHANGED_NETS OUT_DEF
# Copies a fix's DEF with the first wire point of the first routed net
# outside the patch moved one M2 track (36 nm) north, as a router that
# moved a neighbour would leave it.

import re
import sys

fix_def, changed_path, out_def = sys.argv[1:4]
changed = {name for name in open(changed_path).read().split() if name}
lines = open(fix_def).read().split("\n")

inside = False
name = None
for i, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
        continue
    match = re.match(r"^\s+- (\S+)", line)
    if inside and match:
        name = match.group(1)
    point = re.search(r"\+ ROUTED (\S+) \( (\d+) (\d+) \)", line)
    if inside and point and name not in changed:
        y = int(point.group(3)) + 36
        lines[i] = line[:point.start(3)] + str(y) + line[point.end(3):]
        print(f"move_fix_wire: net {name} moved 36 nm north at line {i + 1}")
        break
else:
    sys.exit("move_fix_wire: no routed net outside the patch")

open(out_def, "w").write("\n".join(lines))
