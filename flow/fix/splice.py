#!/usr/bin/env python3
# ============================================================================
# splice.py : the changed nets' new wiring put into the patched DEF
# ============================================================================
# Usage: splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
# Every line of PATCHED_DEF is kept but the entries of the changed nets in
# its NETS section, which are taken from ROUTED_DEF, and the via
# definitions that the router added, which join its VIAS section. A changed
# net that the router left without wiring, or a via name defined two ways,
# is an error. A changed net that neither DEF has was removed by the patch.

import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def read_lines(path):
    with open(path) as f:
        return f.read().split("\n")


def section(lines, name):
    """Index of the section's first line and of its END line."""
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Each entry of a section by name, as its list of lines. An entry ends
    with the first line that ends in ';'."""
    found = {}
    order = []
    i = start + 1
    while i < end:
        match = ENTRY.match(lines[i])
        if not match:
            raise SystemExit(f"splice: unread line {i + 1}: {lines[i]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        found[match.group(1)] = lines[first:i + 1]
        order.append(match.group(1))
        i += 1
    return found, order


patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
patched = read_lines(patched_path)
routed = read_lines(routed_path)
changed = [name for name in open(changed_path).read().split() if name]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
net_start, net_end = section(patched, "NETS")
patched_nets, net_order = entries(patched, net_start, net_end)
routed_start, routed_end = section(routed, "NETS")
routed_nets, _ = entries(routed, routed_start, routed_end)

removed = 0
for name in changed:
    if name not in patched_nets:
        # The patch removed a net that it left without pins
        if name in routed_nets:
            raise SystemExit(f"splice: changed net {name} is routed but not in {patched_path}")
        removed += 1
        continue
    if name not in routed_nets:
        raise SystemExit(f"splice: changed net {name} is not a routed net of {routed_path}")
    new = routed_nets[name]
    pins = sum(line.count("( ") for line in patched_nets[name] if "ROUTED" not in line and "NEW" not in line)
    if pins > 1 and not any("+ ROUTED" in line for line in new):
        raise SystemExit(f"splice: the router left net {name} without wiring")
    patched_nets[name] = new

net_lines = [patched[net_start]]
for name in net_order:
    net_lines += patched_nets[name]
net_lines.append(patched[net_end])

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
via_start, via_end = section(patched, "VIAS")
vias, via_order = entries(patched, via_start, via_end)
routed_via_start, routed_via_end = section(routed, "VIAS")
routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
added = []
for name in routed_via_order:
    if name in vias:
        if vias[name] != routed_vias[name]:
            raise SystemExit(f"splice: via {name} is defined two ways")
        continue
    vias[name] = routed_vias[name]
    via_order.append(name)
    added.append(name)

via_lines = [f"VIAS {len(via_order)} ;"]
for name in via_order:
    via_lines += vias[name]
via_lines.append(patched[via_end])

# ----------------------------------------------------------------------------
# Output: the VIAS section comes before NETS
# ----------------------------------------------------------------------------
out = patched[:via_start] + via_lines + patched[via_end + 1:net_start] + net_lines + patched[net_end + 1:]
with open(out_path, "w") as f:
    f.write("\n".join(out))
print(f"splice: {len(changed) - removed} nets spliced, {removed} removed, {len(added)} vias added"
      f"{': ' + ' '.join(added) if added else ''}")
