#!/usr/bin/env python3
# ============================================================================
# compare.py : a fix's endpoint slacks against the base's
# ============================================================================
# Usage: compare.py BASE_PREFIX FIX_PREFIX CORNER...
# Reads PREFIX_corner.setup.txt, .hold.txt, .summary.txt and .touched.txt
# of the base and the fix (timing.tcl writes them) and prints, per corner,
# the worst setup and hold of both and the largest slack change on the
# endpoints that the patch does not reach in either layout. An endpoint
# missing from one side, or a report line that can't be read, is an error.

import re
import sys

LINE = re.compile(r"^(\S+) .*\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(max_delay/setup|min_delay/hold|recovery|removal|\s*Required|Endpoint|-+$|\s*$)")


def slacks(path):
    """Worst slack of each endpoint, in ps."""
    found = {}
    for number, line in enumerate(open(path), 1):
        if SKIP.match(line) or line.startswith(("max_delay", "min_delay", "path group", "Group")):
            continue
        match = LINE.match(line.rstrip())
        if not match:
            sys.exit(f"compare: unread line {number} of {path}: {line.rstrip()}")
        name, slack = match.group(1), float(match.group(4))
        found[name] = min(slack, found.get(name, slack))
    if not found:
        sys.exit(f"compare: no endpoint in {path}")
    return found


def touched(path):
    return {line.strip() for line in open(path) if line.strip()}


def references(path):
    """Reference register of each clock's port budgets, from the summary."""
    found = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "reference":
            found[words[1]] = words[2]
    return found


def largest(base, fix, names):
    change, worst_name = 0.0, "-"
    for name in names:
        delta = fix[name] - base[name]
        if abs(delta) > abs(change):
            change, worst_name = delta, name
    return change, worst_name


def table(base_prefix, fix_prefix, corners):
    """Lines of the comparison, one a corner and check."""
    lines = [f"{'corner':6} {'check':5} {'base':>8} {'fix':>8} {'registers':>9} {'change':>8}  "
             f"{'ports':>5} {'change':>8}  largest change at (register, port)"]
    for corner in corners:
        base_of = lambda part: f"{base_prefix}_{corner}.{part}.txt"
        fix_of = lambda part: f"{fix_prefix}_{corner}.{part}.txt"
        reached = touched(base_of("touched")) | touched(fix_of("touched"))
        port_ends = touched(base_of("ports")) | touched(fix_of("ports"))
        for check in ("setup", "hold"):
            base = slacks(base_of(check))
            fix = slacks(fix_of(check))
            differ = (set(fix) ^ set(base)) - reached
            if differ:
                sys.exit(f"compare: endpoints of {check} at {corner} differ outside the patch: {sorted(differ)[:5]}")
            kept = [name for name in base if name in fix and name not in reached]
            registers = [name for name in kept if name not in port_ends]
            ports = [name for name in kept if name in port_ends]
            register_change, register_name = largest(base, fix, registers)
            port_change, port_name = largest(base, fix, ports)
            lines.append(f"{corner:6} {check:5} {min(base.values()):8.2f} {min(fix.values()):8.2f} "
                         f"{len(registers):9d} {register_change:+8.2f}  {len(ports):5d} {port_change:+8.2f}  "
                         f"{register_name}, {port_name}")
        base_references = references(base_of("summary"))
        fix_references = references(fix_of("summary"))
        for clock in sorted(base_references):
            if base_references[clock] != fix_references.get(clock):
                lines.append(f"{corner:6} reference register of {clock} moved from {base_references[clock]} "
                             f"to {fix_references.get(clock)}")
    return lines


if __name__ == "__main__":
    print("\n".join(table(sys.argv[1], sys.argv[2], sys.argv[3:])))
