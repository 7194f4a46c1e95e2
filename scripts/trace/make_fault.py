#!/usr/bin/env python3
# ============================================================================
# make_fault.py : copy of an RTL tree with one planted fault
# ============================================================================
"""Usage:
  make_fault.py SRC DST delay_strip
  make_fault.py SRC DST swap_records
  make_fault.py SRC DST tie_gate FILE INSTANCE

SRC and DST hold rtl/ and design.json. delay_strip and swap_records rename
the copy's top to tlr_core and put fault_delay_strip.sv or
fault_swap_records.sv around it. tie_gate ties the enable of the clock gate
INSTANCE in rtl/FILE to 1'b1, in every instance of that file's module. The
copy is for the fault demonstrations only.
"""

import json
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def copy_tree(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    shutil.copytree(source / "rtl", target / "rtl")
    shutil.copy(source / "design.json", target / "design.json")


def wrap_top(target, wrapper, message):
    """Rename the copy's top to tlr_core and add a wrapper named tlr."""
    top = target / "rtl" / "tlr.sv"
    text, count = re.subn(r"^module tlr\b", "module tlr_core", top.read_text(), count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"FAULT FAIL: no 'module tlr' in {top}")
    top.write_text(text)
    shutil.copy(HERE / wrapper, target / "rtl" / f"tlr_{wrapper}")
    design = json.loads((target / "design.json").read_text())
    design["files"].append(f"rtl/tlr_{wrapper}")
    (target / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"FAULT {message} in {target}")


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("FAULT FAIL: unbalanced parentheses")


def tie_gate(target, file_name, instance):
    path = target / "rtl" / file_name
    text = path.read_text()
    found = re.search(rf"\btlr_clock_gate\s+{re.escape(instance)}\s*\(", text)
    if not found:
        raise SystemExit(f"FAULT FAIL: no tlr_clock_gate {instance} in {path}")
    connections_end = closing_paren(text, found.end() - 1)
    enable = re.compile(r"\.enable\s*\(").search(text, found.end(), connections_end)
    if not enable:
        raise SystemExit(f"FAULT FAIL: {instance} in {path} has no .enable connection")
    value_end = closing_paren(text, enable.end() - 1)
    old = text[enable.end():value_end]
    text = text[:enable.end()] + "1'b1" + text[value_end:]
    path.write_text(text)
    print(f"FAULT enable of {instance} in {file_name} tied to 1'b1 (was {' '.join(old.split())})")


def main():
    source, target, kind = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    copy_tree(source, target)
    if kind == "delay_strip":
        wrap_top(target, "fault_delay_strip.sv", "strip_valid and strip_data one register later")
    elif kind == "swap_records":
        wrap_top(target, "fault_swap_records.sv", "the first beat with two records of one band swaps them")
    elif kind == "tie_gate":
        tie_gate(target, sys.argv[4], sys.argv[5])
    else:
        raise SystemExit(f"FAULT FAIL: unknown fault {kind}")


if __name__ == "__main__":
    main()
