#!/usr/bin/env python3
# ============================================================================
# untouched.py : every net outside the patch reads as in the base
# ============================================================================
# Usage: untouched.py BASE_DEF FIX_DEF CHANGED_NETS
# Compares the entry of every net but the changed ones, connections and
# wiring, between the base's DEF and the fix's, as text. Prints one line
# and exits 1 when a net differs, is missing or is new.

import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def all_entries(path):
    """Every net's entry of a DEF's NETS section, as one string."""
    found = {}
    inside = False
    lines = None
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if lines is None:
            match = ENTRY.match(line)
            if not match:
                raise SystemExit(f"untouched: unread line in {path}: {line.rstrip()}")
            name = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            found[name] = "".join(lines)
            lines = None
    return found


def untouched_line(base_def, fix_def, changed):
    """The line of the record and whether every other net is as in the base."""
    base = all_entries(base_def)
    fix = all_entries(fix_def)
    others = [name for name in base if name not in changed]
    differ = [name for name in others if fix.get(name) != base[name]]
    added = [name for name in fix if name not in base and name not in changed]
    line = f"{len(others) - len(differ)} of {len(others)} read as in the base, {len(added)} added"
    if differ or added:
        line += f": FAIL, such as {' '.join((differ + added)[:5])}"
    return line, not (differ or added)


if __name__ == "__main__":
    changed = {name for name in open(sys.argv[3]).read().split() if name}
    line, passed = untouched_line(sys.argv[1], sys.argv[2], changed)
    print(f"untouched nets: {line}")
    sys.exit(0 if passed else 1)
