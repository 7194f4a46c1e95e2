#!/usr/bin/env python3
# ============================================================================
# power_table.py : power of a sign-off run by unit, cell class and register
# ============================================================================
# Reads the sign-off power check's per-instance table (power/instances.tsv)
# and the final netlist of the same run (layout/final.v), and prints:
#   1. power by unit and cell class (flops, clock gates, clock tree,
#      combinational, port buffers, macros), in mW;
#   2. power per flop of each register group, in uW.
# With --before, the same tables of an earlier run are printed beside it.
#
# Units are the first level of the instance names (u_disp, u_fifo, ...).
# Cells that synthesis and the layout stages named (gates, repair, hold and
# clock buffers) carry no unit in their names: each takes the unit that most
# of its loads have, through combinational cells and clock buffers, or else
# that of its drivers. An output port's buffer takes its drivers' unit. A register group is a register's name with its bit
# index dropped and generate indices shown as [*], so that the four columns'
# copies of one register count as one group.
#
# Usage: power_table.py RUN_DIR [--before RUN_DIR] [--groups N]
#   RUN_DIR  a sign-off run's folder (build/signoff/NAME, or --out of one)

import argparse
import collections
import os
import re
import sys

CLASSES = ["flops", "clock gates", "clock tree", "combinational", "port buffers", "macros"]

# Output pins of the kit's standard cells; every other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
GENERATE_INDEX = re.compile(r"\[\d+\]")


def cell_class(name, master):
    """The class of one instance, or None for cells that draw no power."""
    if not STANDARD_CELL.search(master):
        return "macros"
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        return None
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf_|clkload|ram_clock_driver|aclk_delay_buffer)", name):
        return "clock tree"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    return "combinational"


def named_unit(name):
    """The unit in an instance's own name, or None for a tool-made name."""
    if "." not in name:
        return None
    return name.split(".")[0]


def register_group(name):
    """u_disp.g_col[2].payload[17]$_DFF_P_ gives u_disp.g_col[*].payload."""
    base = name.split("$")[0]
    base = BIT_INDEX.sub("", base)
    return GENERATE_INDEX.sub("[*]", base)


def read_instances(path):
    """instance -> (master, total power in W)"""
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_table.py: {path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_table.py: {path}: unparsed line: {line.strip()}")
            table[fields[0]] = (fields[1], float(fields[-1]))
    return table


def read_netlist(path):
    """instance -> (master, {pin: net}), from a flat structural netlist."""
    text = open(path).read()
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {p: net.strip() for p, net in pin.findall(body)}
        cells[name.lstrip("\\").strip()] = (master, pins)
    return cells


def attribute_units(instances, cells):
    """Each instance's unit: its own name's, else its loads', else its drivers'."""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin_name, net in pins.items():
            if STANDARD_CELL.search(master) and pin_name in OUTPUT_PINS:
                drivers[net].append(name)
            else:
                loads[net].append(name)

    unit = {}
    for name in instances:
        own = named_unit(name)
        if own is not None:
            unit[name] = own
        elif not STANDARD_CELL.search(instances[name][0]):
            unit[name] = "(top level)"

    def outputs(name):
        master, pins = cells.get(name, ("", {}))
        return [net for p, net in pins.items() if p in OUTPUT_PINS]

    def inputs(name):
        master, pins = cells.get(name, ("", {}))
        return [net for p, net in pins.items() if p not in OUTPUT_PINS]

    # Forward: the most common unit among the loads, memoised, without
    # recursion (the cones are deep)
    forward = {}

    def by_loads(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit or name in forward:
                continue
            sinks = [load for net in outputs(name) for load in loads[net]]
            if not expanded:
                stack.append((name, True))
                stack.extend((s, False) for s in sinks if s not in unit and s not in forward)
                continue
            votes = collections.Counter()
            for sink in sinks:
                found = unit.get(sink) or forward.get(sink)
                if found:
                    votes[found] += 1
            forward[name] = votes.most_common(1)[0][0] if votes else ""
        return forward[start]

    named = dict(unit)

    # Backward: the most common unit among the drivers, through unnamed
    # cells, for cells whose loads are ports (output buffers) or unplaced
    backward = {}

    def by_drivers(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in backward:
                continue
            sources = [driver for net in inputs(name) for driver in drivers[net]]
            if not expanded:
                stack.append((name, True))
                stack.extend((s, False) for s in sources if s not in named and s not in backward)
                continue
            votes = collections.Counter()
            for source in sources:
                found = named.get(source) or backward.get(source)
                if found:
                    votes[found] += 1
            backward[name] = votes.most_common(1)[0][0] if votes else ""
        return backward[start]

    for name in instances:
        if name in unit:
            continue
        # An output port's buffer belongs to the register that it carries
        if name.startswith("output"):
            found = by_drivers(name) or by_loads(name) or "(top level)"
        else:
            found = by_loads(name) or by_drivers(name) or "(top level)"
        unit[name] = found
    return unit


def summarise(run_dir):
    instances = read_instances(os.path.join(run_dir, "power", "instances.tsv"))
    cells = read_netlist(os.path.join(run_dir, "layout", "final.v"))
    units = attribute_units(instances, cells)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: [0, 0.0])
    flops = collections.Counter()
    for name, (master, watts) in instances.items():
        kind = cell_class(name, master)
        if kind is None:
            continue
        by_unit[units[name]][kind] += watts * 1e3
        if kind == "flops":
            group = groups[register_group(name)]
            group[0] += 1
            group[1] += watts * 1e6
            flops[units[name]] += 1
    return by_unit, groups, flops


def unit_table(title, by_unit, flops):
    print(title)
    print()
    header = f"{'unit':24s}{'flops':>7s}" + "".join(f"{c:>15s}" for c in CLASSES) + f"{'total':>10s}"
    rule = "=" * 23 + " " + "=" * 6 + "".join(" " + "=" * 14 for c in CLASSES) + " " + "=" * 9
    print(rule)
    print(header)
    print(rule)
    totals = collections.defaultdict(float)
    order = sorted(by_unit, key=lambda u: -sum(by_unit[u].values()))
    for unit in order:
        row = by_unit[unit]
        print(f"{unit:24s}{flops[unit]:7d}" + "".join(f"{row[c]:15.3f}" for c in CLASSES)
              + f"{sum(row.values()):10.3f}")
        for c in CLASSES:
            totals[c] += row[c]
    print(rule)
    print(f"{'total':24s}{sum(flops.values()):7d}" + "".join(f"{totals[c]:15.3f}" for c in CLASSES)
          + f"{sum(totals.values()):10.3f}")
    print(rule)
    print()


def group_table(groups, before, count):
    print(f"2. Register groups, the {count} largest by power (uW; per flop in uW)")
    print()
    rule = "=" * 47 + " " + "=" * 6 + " " + "=" * 9 + " " + "=" * 8
    extra = " " + "=" * 6 + " " + "=" * 9 + " " + "=" * 8 if before else ""
    print(rule + extra)
    line = f"{'register group':48s}{'flops':>6s} {'power':>9s} {'per flop':>8s}"
    if before:
        line += f" {'flops':>6s} {'before':>9s} {'per flop':>8s}"
    print(line)
    print(rule + extra)
    names = set(groups) | (set(before) if before else set())
    largest = sorted(names, key=lambda g: -max(groups.get(g, [0, 0.0])[1],
                                                 before.get(g, [0, 0.0])[1] if before else 0.0))
    for name in largest[:count]:
        n, p = groups.get(name, [0, 0.0])
        line = f"{name[:47]:48s}{n:6d} {p:9.1f} {p / n if n else 0.0:8.2f}"
        if before:
            bn, bp = before.get(name, [0, 0.0])
            line += f" {bn:6d} {bp:9.1f} {bp / bn if bn else 0.0:8.2f}"
        print(line)
    print(rule + extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run")
    parser.add_argument("--before")
    parser.add_argument("--groups", type=int, default=30)
    args = parser.parse_args()

    by_unit, groups, flops = summarise(args.run)
    print(f"Power of {args.run} by unit and class (mW)")
    print()
    unit_table("1. Run as given", by_unit, flops)
    before_groups = None
    if args.before:
        before_units, before_groups, before_flops = summarise(args.before)
        unit_table(f"1b. Before: {args.before}", before_units, before_flops)
    group_table(groups, before_groups, args.groups)


if __name__ == "__main__":
    main()
