#!/usr/bin/env python3
# ============================================================================
# record.py : the record of a metal-only fix
# ============================================================================
# Usage: record.py FIX_DIR BASE_DEF VIEWS CORNER...
# Prints the spares taken and gates retired (applied.txt), the cells whose
# pins moved and the nets rerouted (the changed nets' entries in the base
# and final DEF), the layers that their old and new wiring lies on, and for
# each timing view (VIEWS as the Makefile gives them) the worst slack of
# base and fix and the largest change on untouched endpoints.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare import table  # noqa: E402

ENTRY = re.compile(r"^\s+- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_entries(path, names):
    """Lines of the named nets' entries in a DEF's NETS section."""
    found = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = ENTRY.match(line)
        if match and current is None:
            current = match.group(1) if match.group(1) in names else ""
            if current:
                found[current] = []
        if current:
            found[current].append(line.rstrip())
        if line.rstrip().endswith(";"):
            current = None
    return found


def pins(entry):
    """Connections of a net: the lines before its wiring."""
    result = set()
    for line in entry:
        if "+ ROUTED" in line or line.lstrip().startswith("NEW"):
            break
        result |= {(inst, pin) for inst, pin in PIN.findall(line) if not inst.lstrip("-").isdigit()}
    return result


def layers(entry):
    """Metal and cut layers of a net's wiring."""
    result = set()
    for line in entry:
        words = line.split()
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW") and i + 1 < len(words):
                result.add(words[i + 1])
            via = re.match(r"^(?:VIA|via)(\d)", word)
            if via:
                result.add(f"V{via.group(1)}")
    return result


fix_dir, base_def, views = sys.argv[1:4]
corners = sys.argv[4:]
changed = [name for name in open(f"{fix_dir}/changed_nets.txt").read().split() if name]

print(f"Metal-only fix in {fix_dir}, on the routed base {base_def}")
print()
print("1. Patch")
for line in open(f"{fix_dir}/applied.txt"):
    if line.startswith(("spare ", "retire ")):
        print(f"   {line.rstrip()}")

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
base = net_entries(base_def, set(changed))
fix = net_entries(f"{fix_dir}/final.def", set(changed))
moved = set()
for name in changed:
    before = pins(base.get(name, []))
    after = pins(fix.get(name, []))
    moved |= {inst for inst, _ in before ^ after}
used_layers = set()
for name in changed:
    used_layers |= layers(base.get(name, [])) | layers(fix.get(name, []))

print()
print("2. Cells, nets and layers")
print(f"   cells reconnected  {len(moved)}: {' '.join(sorted(moved))}")
print(f"   nets rerouted      {len(changed)}: {' '.join(changed)}")
print(f"   layers changed     {' '.join(sorted(used_layers, key=lambda layer: (layer[0] != 'M', layer)))}")
print("   other nets         judged by the sign-off's frozen check (nets_rerouted)")

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
print()
print("3. Timing against the base, slack in ps")
print("   Untouched endpoints are those that the patch reaches in neither layout. Port")
print("   endpoints are reached from an input port or are outputs: their budgets count")
print("   from the SDC's reference register, the one nearest the mean clock arrival.")
for view in views.split():
    name = view.split(":")[0]
    title = "the tile alone" if name == "tile" else "the top flat with its sixteen tiles"
    print()
    print(f"   {title}")
    for line in table(f"{fix_dir}/timing/base_{name}", f"{fix_dir}/timing/fix_{name}", corners):
        print(f"   {line}")
