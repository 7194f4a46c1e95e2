#!/usr/bin/env python3
# ============================================================================
# gate_enables.py : clock gate enable counts over the bench runs
# ============================================================================
"""Usage: gate_enables.py RUN_DIR CONSTANT_LIST [TABLE]

Reads the GATE_ENABLE lines of every run log in RUN_DIR/runs: per gate
instance, the clk cycles at which its enable was high and low. The sixteen
tile instances are counted together under one name (u_tile_c*_r*); every
other instance, generate index included, is its own gate. A gate passes if
its enable was high at some cycle and low at another over all runs; a gate
on the constant list may be constant, with its reason. A tile gate that is
constant in some tile instances only must have those instances on the list
too (an entry that names the tiles, such as u_tile_c?_r3..., with its
reason), and a listed instance must be constant. The table also goes to
TABLE if given.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

TILE = re.compile(r"u_tile_c\d_r\d")


def gate_name(path):
    """Instance path of the gate, without the bench and the monitor."""
    return path.removeprefix("tlr_tb.dut.").removesuffix(".u_enable_count")


def instance_pattern(name):
    """A list entry as a regular expression: ? and * match, all else is literal."""
    text = "".join({"?": ".", "*": ".*"}.get(c, re.escape(c)) for c in name)
    return re.compile(text + "$")


def is_instance_entry(name):
    """An entry that names tile instances rather than the sixteen together."""
    return TILE.search(name.replace("?", "0")) is not None and "u_tile_c*_r*" not in name


def read_constant_list(path):
    listed = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            raise SystemExit(f"GATES FAIL: entry without a reason in {path}: {line}")
        listed[name] = reason.strip()
    return listed


def read_runs(folder):
    """Counts per instance, summed over runs, and the problems of the runs."""
    instances = defaultdict(lambda: [0, 0])
    problems = []
    listing = folder / "runs" / "plusargs.txt"
    if not listing.exists():
        return instances, [f"no run list in {folder}/runs"], 0
    runs = [line.split(" ", 1)[0] for line in listing.read_text().splitlines()]
    gate_sets = set()
    for number in runs:
        log = folder / "runs" / f"{number}.log"
        if not log.exists():
            problems.append(f"run {number}: no log")
            continue
        lines = log.read_text(errors="replace").splitlines()
        if "exit 0" not in lines:
            problems.append(f"run {number}: the simulator did not end normally")
        if "BENCH PASS" not in lines:
            problems.append(f"run {number}: no BENCH PASS")
        seen = set()
        for line in lines:
            if line.startswith("GATE_ENABLE "):
                _, path, high, low = line.split()
                counts = instances[gate_name(path)]
                counts[0] += int(high)
                counts[1] += int(low)
                seen.add(gate_name(path))
        if not seen:
            problems.append(f"run {number}: no gate counts")
        gate_sets.add(frozenset(seen))
    if len(gate_sets) > 1:
        problems.append("the runs do not list the same gates")
    return instances, problems, len(runs)


def main():
    folder = Path(sys.argv[1])
    entries = read_constant_list(sys.argv[2])
    listed = {name: reason for name, reason in entries.items() if not is_instance_entry(name)}
    listed_instances = {name: reason for name, reason in entries.items() if is_instance_entry(name)}
    table_path = Path(sys.argv[3]) if len(sys.argv) > 3 else None

    instances, problems, run_count = read_runs(folder)

    # Tile instances under one name
    gates = defaultdict(lambda: [0, 0, 0])
    constant_instances = defaultdict(list)
    for path, (high, low) in instances.items():
        name = TILE.sub("u_tile_c*_r*", path)
        gates[name][0] += 1
        gates[name][1] += high
        gates[name][2] += low
        if high == 0 or low == 0:
            constant_instances[name].append(TILE.search(path).group(0) if TILE.search(path) else path)

    rows = [f"{'gate':<72} {'inst':>4} {'cycles high':>12} {'cycles low':>12}  verdict"]
    failed = 0
    for name in sorted(gates):
        count, high, low = gates[name]
        toggles = high > 0 and low > 0
        if name in listed:
            verdict = "FAIL listed as constant but toggles" if toggles else f"LISTED {listed[name]}"
        else:
            verdict = "PASS" if toggles else f"FAIL enable always {'high' if low == 0 else 'low'}"
        failed += verdict.startswith("FAIL")
        rows.append(f"{name:<72} {count:>4} {high:>12} {low:>12}  {verdict}")
    for name in listed:
        if name not in gates:
            rows.append(f"{name:<72} {'':>4} {'':>12} {'':>12}  FAIL listed but not found")
            failed += 1

    # Per-instance view: a gate constant in some tile instances only needs
    # each of them on the list, and each listed instance must be constant
    notes = []
    for name in sorted(constant_instances):
        count = gates[name][0]
        if count > 1 and len(constant_instances[name]) < count:
            for tile in sorted(constant_instances[name]):
                path = name.replace("u_tile_c*_r*", tile)
                reasons = [reason for entry, reason in listed_instances.items() if instance_pattern(entry).match(path)]
                if reasons:
                    notes.append(f"LISTED {path}: constant, {reasons[0]}")
                else:
                    notes.append(f"FAIL {path}: constant in this instance and not on the list")
                    failed += 1
    for entry in listed_instances:
        matched = [path for path in instances if instance_pattern(entry).match(path)]
        if not matched:
            notes.append(f"FAIL {entry}: listed but not found")
            failed += 1
        for path in matched:
            high, low = instances[path]
            if high > 0 and low > 0:
                notes.append(f"FAIL {path}: listed as constant but toggles")
                failed += 1

    table = "\n".join(rows + notes)
    print(table)
    if table_path:
        table_path.write_text(table + "\n")

    for problem in problems:
        print(f"FAIL {problem}")
    total_instances = sum(gate[0] for gate in gates.values())
    verdict = "PASS" if not problems and not failed and gates else "FAIL"
    print(f"GATES {verdict}: {len(gates)} gates ({total_instances} instances) over {run_count} runs, "
          f"{failed} failing, {len(listed)} listed as constant, {len(listed_instances)} entries of tile instances")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
