#!/usr/bin/env python3
# ============================================================================
# repair.py : hold repair of a fix as further patch entries, spares only
# ============================================================================
# Usage: repair.py PREFIX ROUND MARGIN_PS SCOPE CORNER...
# Reads PREFIX_corner.hold_pins.txt of each corner and PREFIX_SS.setup.txt
# (timing.tcl writes them) and prints patch entries that put one spare
# buffer ahead of each endpoint that the patch reaches whose hold slack is
# under MARGIN_PS at any corner, and of any endpoint that misses hold. A resized or added cell would change the base layers, so spares
# are the only means. SCOPE top leaves out the tiles' endpoints, which only
# a fix of the tile can mend.
#
# Exit status: 0 with entries printed, 3 when every endpoint meets the
# margin, 1 when an endpoint is short and can't take a buffer (an output
# port, or too little setup slack at SS), or when an endpoint that the
# patch reaches misses setup.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare import slacks  # noqa: E402

# A spare delay cell or buffer (the nearest free of HB1xp67, BUFx2 and
# BUFx4) with its wires adds about 20 to 25 ps at SS; an endpoint that takes
# one keeps at least 10 ps of setup slack beyond that.
BUFFER_SS_PS = 25.0
SETUP_KEEP_PS = 10.0

prefix, round_number, margin, scope = sys.argv[1:5]
corners = sys.argv[5:]
margin = float(margin)

# The margin applies to the endpoints that the patch reaches; an endpoint
# that it does not reach keeps the base's own slack, which the base signed
# off and which may lie under the margin, and is repaired only if it
# misses hold outright.
reached_at = {}
for corner in corners:
    reached_at[corner] = {line.strip() for line in open(f"{prefix}_{corner}.touched.txt") if line.strip()}

short = {}
for corner in corners:
    for line in open(f"{prefix}_{corner}.hold_pins.txt"):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"repair: unread line in {prefix}_{corner}.hold_pins.txt: {line.rstrip()}")
        pin, net, slack = words[0], words[1], float(words[2])
        if scope == "top" and pin.startswith("u_tile_"):
            continue
        limit = margin if pin in reached_at[corner] else 0.0
        if slack < limit and (pin not in short or slack < short[pin][1]):
            short[pin] = (net, slack, corner)

# Setup is not repaired: an endpoint that the patch reaches and that misses
# setup at any corner fails the fix.
late = []
for corner in corners:
    reached = {line.strip() for line in open(f"{prefix}_{corner}.touched.txt") if line.strip()}
    for pin, slack in slacks(f"{prefix}_{corner}.setup.txt").items():
        if pin in reached and slack < 0:
            late.append(f"{pin}: setup {slack:+.2f} ps at {corner}")
if late:
    for reason in late[:10]:
        print(f"repair: the patch misses setup at {reason}", file=sys.stderr)
    sys.exit(1)

if not short:
    print(f"repair: every endpoint meets {margin} ps of hold", file=sys.stderr)
    sys.exit(3)

setup = slacks(f"{prefix}_SS.setup.txt")
entries = []
failed = []
for number, pin in enumerate(sorted(short)):
    net, slack, corner = short[pin]
    if "/" not in pin:
        failed.append(f"{pin}: hold {slack:+.2f} ps at {corner}, an output port")
        continue
    if setup.get(pin, 0.0) < BUFFER_SS_PS + SETUP_KEEP_PS:
        failed.append(f"{pin}: hold {slack:+.2f} ps at {corner}, setup only {setup.get(pin, 0.0):+.2f} ps at SS")
        continue
    alias = f"hold_{round_number}_{number}"
    new_net = f"fix_hold_{round_number}_{number}"
    entries += [
        f"# {pin}: hold {slack:+.2f} ps at {corner}, setup {setup[pin]:+.2f} ps at SS",
        f"spare   {alias} dly|buf2|buf4",
        f"net     {new_net}",
        f"connect {alias}/A {net}",
        f"connect {pin} {new_net}",
        f"connect {alias}/Y {new_net}",
    ]

for reason in failed:
    print(f"repair: cannot repair {reason}", file=sys.stderr)
if failed:
    sys.exit(1)
print(f"# Hold repair, round {round_number}")
print("\n".join(entries))
print(f"repair: round {round_number}, {len(short)} spare buffers", file=sys.stderr)
