#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : IR drop of both levels summed per rail
# ============================================================================
# Usage: python3 scripts/ir_sum.py [TOP_REPORT] [TILE_REPORT] [LIMIT_PCT]
# Reads the static drop of each supply rail from the sign-off reports of the
# top and of the tile, and fails when the top's drop to the tile pins plus the
# tile's own drop exceeds the limit on any rail. A missing report, check or
# rail, or a figure that can't be read, is a failure.

import json
import re
import sys

top_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/tlr/report.json"
tile_path = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/tlr_tile/report.json"
limit_pct = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0


def fail(message):
    print(f"FAIL  ir_sum: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Drop of each rail in one report
# ----------------------------------------------------------------------------
# The ir check gives one item a rail, named drop/NET, whose text starts with
# the drop in percent of the supply.
def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check in {path} did not finish ({check.get('status')})")

    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            fail(f"unread drop in {path}: {item}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        fail(f"the ir check in {path} gives no rail")
    return drops


top = rail_drops(top_path)
tile = rail_drops(tile_path)

# ----------------------------------------------------------------------------
# Sum a rail
# ----------------------------------------------------------------------------
if set(top) != set(tile):
    fail(f"the levels name different rails: top {sorted(top)}, tile {sorted(tile)}")

failed = 0
for rail in sorted(top):
    total = top[rail] + tile[rail]
    verdict = "PASS" if total <= limit_pct else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  ir_sum {rail}: top {top[rail]:.2f}% + tile {tile[rail]:.2f}% "
          f"= {total:.2f}% (at most {limit_pct:.1f}%)")

sys.exit(1 if failed else 0)
