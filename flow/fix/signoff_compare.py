#!/usr/bin/env python3
# ============================================================================
# signoff_compare.py : a fix's endpoint slacks at sign-off against the base's
# ============================================================================
# Usage: signoff_compare.py BASE_RUN FIX_RUN TIMING_PREFIX MODE CORNER...
# Reads the slack lines of timing/MODE/CORNER/sta.tsv in two sign-off output
# folders (the base's, run with --only slack on the level's own
# configuration, and the fix's) and prints, per corner, the worst setup and
# hold of both and the largest change on the endpoints that the patch does
# not reach. TIMING_PREFIX names the fix stage's own timing files of that
# level, whose touched and ports lists sort the endpoints.

import os
import sys


def slacks(path):
    """Worst slack of each check and endpoint, in ps."""
    found = {}
    for line in open(path):
        if not line.startswith("slack\t"):
            continue
        words = line.rstrip("\n").split("\t")
        key = (words[2], words[5])
        value = float(words[4]) * 1000.0
        found[key] = min(value, found.get(key, value))
    if not found:
        sys.exit(f"signoff_compare: no slack line in {path}")
    return found


def names(path):
    return {line.strip() for line in open(path) if line.strip()}


def largest(base, fix, keys):
    change, worst = 0.0, "-"
    for key in keys:
        delta = fix[key] - base[key]
        if abs(delta) > abs(change):
            change, worst = delta, key[1]
    return change, worst


base_run, fix_run, prefix, mode = sys.argv[1:5]
corners = sys.argv[5:]
print(f"{'corner':6} {'check':5} {'base':>8} {'fix':>8} {'registers':>9} {'change':>8}  "
      f"{'ports':>5} {'change':>8}  largest change at (register, port)")
for corner in corners:
    base = slacks(f"{base_run}/timing/{mode}/{corner}/sta.tsv")
    fix = slacks(f"{fix_run}/timing/{mode}/{corner}/sta.tsv")
    reached = names(f"{prefix}_{corner}.touched.txt")
    ports = names(f"{prefix}_{corner}.ports.txt")
    folder, name = os.path.split(prefix)
    base_prefix = os.path.join(folder, "base_" + name.removeprefix("fix_"))
    reached |= names(f"{base_prefix}_{corner}.touched.txt")
    ports |= names(f"{base_prefix}_{corner}.ports.txt")
    for check in ("setup", "hold"):
        kept = [key for key in base if key[0] == check and key in fix and key[1] not in reached]
        registers = [key for key in kept if key[1] not in ports]
        port_ends = [key for key in kept if key[1] in ports]
        register_change, register_name = largest(base, fix, registers)
        port_change, port_name = largest(base, fix, port_ends)
        worst_base = min(value for key, value in base.items() if key[0] == check)
        worst_fix = min(value for key, value in fix.items() if key[0] == check)
        print(f"{corner:6} {check:5} {worst_base:8.2f} {worst_fix:8.2f} {len(registers):9d} {register_change:+8.2f}  "
              f"{len(port_ends):5d} {port_change:+8.2f}  {register_name}, {port_name}")
