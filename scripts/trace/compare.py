#!/usr/bin/env python3
# ============================================================================
# compare.py : port traces of two RTL copies, run by run
# ============================================================================
"""Usage: compare.py REFERENCE_DIR NEW_DIR

Passes only if every bench run printed BENCH PASS on both copies, wrote a
whole trace on both, and the two traces are equal. Prints the first
difference of each run that differs.
"""

import sys
from pathlib import Path


def read_runs(folder):
    """Run number and plusargs of each run, from the run list."""
    runs = []
    listing = folder / "runs" / "plusargs.txt"
    if not listing.exists():
        return runs
    for line in listing.read_text().splitlines():
        number, _, args = line.partition(" ")
        runs.append((number, args))
    return runs


def bench_problem(folder, number):
    """Why a run's log does not show a passing bench, or None."""
    log = folder / "runs" / f"{number}.log"
    if not log.exists():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    if "exit 0" not in lines:
        exits = [line for line in lines if line.startswith("exit ")]
        return f"simulator {exits[-1] if exits else 'did not finish'}"
    if "BENCH PASS" not in lines:
        fails = [line for line in lines if line.startswith("BENCH FAIL")]
        return fails[0] if fails else "no BENCH PASS"
    if any(line.startswith("PORT TRACE FAIL") for line in lines):
        return "the trace monitor wrote no file"
    return None


def read_trace(folder, number):
    """The trace's lines, or a reason why it can't be used."""
    path = folder / "runs" / f"{number}.trace"
    if not path.exists():
        return None, "no trace"
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("END "):
        return None, "trace cut short (no END line)"
    return lines, None


def counts(lines):
    cycles = int(lines[-1].split()[1])
    beats = sum(1 for line in lines if line.startswith("S "))
    responses = sum(1 for line in lines if line.startswith(("B ", "R ")))
    return cycles, beats, responses


def compare_run(reference, new, number):
    """A line of the report and whether the run passed."""
    problems = []
    for name, folder in (("reference", reference), ("new", new)):
        problem = bench_problem(folder, number)
        if problem:
            problems.append(f"{name}: {problem}")
    traces = {}
    for name, folder in (("reference", reference), ("new", new)):
        lines, problem = read_trace(folder, number)
        if problem:
            problems.append(f"{name}: {problem}")
        traces[name] = lines
    if traces["reference"] is None or traces["new"] is None:
        return "; ".join(problems), False

    first, second = traces["reference"], traces["new"]
    for index in range(min(len(first), len(second))):
        if first[index] != second[index]:
            cycle = first[index].split()[1]
            problems.append(f"first difference at clk cycle {cycle} (trace line {index + 1}): "
                            f"reference '{first[index]}', new '{second[index]}'")
            break
    else:
        if len(first) != len(second):
            index = min(len(first), len(second))
            longer = first if len(first) > len(second) else second
            problems.append(f"one trace ends at line {index}, the other goes on with '{longer[index]}'")

    if problems:
        return "; ".join(problems), False
    cycles, beats, responses = counts(first)
    return f"equal, {cycles} clk cycles, {beats} strip beats, {responses} AXI responses", True


LEGEND = ("trace lines: C cycle rst_n,prim_valid,prim_ready,strip_valid,strip_ready; "
          "S cycle beat; A cycle AW W B AR R valid,ready; B cycle bresp; R cycle rdata rresp")


def main():
    reference, new = Path(sys.argv[1]), Path(sys.argv[2])
    runs = read_runs(reference)
    if not runs:
        print(f"TRACE FAIL: no run list in {reference}/runs")
        return 1
    if runs != read_runs(new):
        print(f"TRACE FAIL: the run lists of {reference} and {new} differ")
        return 1

    passed = 0
    for number, args in runs:
        text, ok = compare_run(reference, new, number)
        print(f"{'PASS' if ok else 'FAIL'} run {number} ({args}): {text}")
        passed += ok

    verdict = "PASS" if passed == len(runs) else "FAIL"
    if verdict == "FAIL":
        print(LEGEND)
    print(f"TRACE {verdict}: {passed} of {len(runs)} runs equal with BENCH PASS on both")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
