#!/usr/bin/env python3
# ============================================================================
# eco_layers.py : layers that an ECO changed
# ============================================================================
"""Compares two DEF files of one design, the start of an ECO and its end,
and lists what changed: cells added, removed or moved (the base layers and
the cells' own metal), and for each routing and via layer the nets whose
wires on it differ. Power wires are compared as a whole.

Usage: eco_layers.py START.def FINAL.def
"""

import re
import sys
from collections import defaultdict

FILLER = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def read_def(path):
    """Returns (components, wires, special): components maps a name to
    (cell, place); wires maps a net to {layer: sorted segments and vias};
    special maps a layer to its sorted special wiring."""
    components = {}
    wires = defaultdict(lambda: defaultdict(list))
    special = defaultdict(list)
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith(("COMPONENTS", "NETS", "SPECIALNETS")) and stripped.endswith(";"):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text)
            if match:
                name, cell, _, x, y, orient = match.groups()
                components[name] = (cell, f"{x} {y} {orient}")
            continue
        net = text.split()[1]
        for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ SHIELD \S+ | NEW ", text)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            shape = " ".join(words[1:]).split(" + ")[0].rstrip(" ;")
            if section == "NETS":
                wires[net][layer].append(shape)
            else:
                special[layer].append(net + " " + shape)
    for net in wires:
        for layer in wires[net]:
            wires[net][layer].sort()
    for layer in special:
        special[layer].sort()
    return components, wires, special


def main():
    start, final = sys.argv[1:3]
    start_cells, start_wires, start_special = read_def(start)
    final_cells, final_wires, final_special = read_def(final)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILLER.match(value[0])}

    old = logic(start_cells)
    new = logic(final_cells)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    moved = sorted(name for name in set(old) & set(new) if old[name][1] != new[name][1])
    resized = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    fill_changed = sum(1 for name in set(start_cells) ^ set(final_cells) if FILLER.match(
        (start_cells.get(name) or final_cells.get(name))[0]))

    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print(f"fill and tap cells added or removed {fill_changed}")

    changed_by_layer = defaultdict(set)
    for net in set(start_wires) | set(final_wires):
        layers = set(start_wires.get(net, {})) | set(final_wires.get(net, {}))
        for layer in layers:
            if start_wires.get(net, {}).get(layer, []) != final_wires.get(net, {}).get(layer, []):
                changed_by_layer[layer].add(net)
    nets_changed = set().union(*changed_by_layer.values()) if changed_by_layer else set()
    print(f"signal nets whose wiring changed {len(nets_changed)}")
    print("layer      nets changed")
    for layer in sorted(changed_by_layer, key=lambda name: (len(name), name)):
        print(f"{layer:<10} {len(changed_by_layer[layer])}")

    special_changed = sorted(layer for layer in set(start_special) | set(final_special)
                             if start_special.get(layer) != final_special.get(layer))
    print("power wiring changed on: " + (", ".join(special_changed) if special_changed else "no layer"))


if __name__ == "__main__":
    main()
