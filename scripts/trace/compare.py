#!/usr/bin/env python3
# ============================================================================
# compare.py : records, register reads and port traces of two RTL copies
# ============================================================================
"""Usage: compare.py REFERENCE_DIR NEW_DIR EXACT_RUNS

Every bench run must print BENCH PASS on both copies and write a whole
trace on both. The reference alone may instead end with the bench's one
throughput verdict, "BENCH FAIL accept_pct of case ...", which the bench
prints only when every other check of the run has passed: release 1.2
waits for record credits where this RTL does not (specification 7.3), and
its records and reads are still compared. Then, run by run:

  records  each band's records as they leave strip_data, content and order,
           between resets; a stretch cut by a reset in traffic may end
           earlier on one copy, whose records must then begin the other's
  reads    every register read over AXI4-Lite, address and data, in order;
           STATUS reads made while the block drains or a commit waits are
           left out, and a STALL_COUNT read may differ only where each copy
           reads its own bench's count of stall edges
  trace    the port trace, cycle for cycle, on the runs named in EXACT_RUNS
           ("all", or run names such as test=workload,case=workload)

A run named for the trace must hold strip_ready high and show no stall
edge on the reference copy; with "all" every run is traced regardless. The
first difference of each kind is printed.
"""

import re
import sys
from pathlib import Path

STATUS = 0x004
COMMIT = 0x008
STALL_COUNT = 0x02C

DISCARD = re.compile(r"bench: cycle (\d+) reset at stimulus line \d+ discards (\d+) records")
CASE_DONE = re.compile(r"bench: case (\S+) done at cycle (\d+)")
STALLS_CHECKED = re.compile(r"bench: segment \d+ STALL_COUNT (\d+) checked")


# ----------------------------------------------------------------------------
# Run list and logs
# ----------------------------------------------------------------------------

def run_name(args):
    """The sign-off's name of a run: its plusargs without + and joined by commas."""
    return ",".join(arg.lstrip("+") for arg in args.split())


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


RATE_ONLY = "BENCH FAIL accept_pct of case"


def read_log(folder, number, rate_only_allowed=False):
    """The run's log lines, why it does not show a passing bench or None, and
    the throughput verdict that was let pass, or None."""
    log = folder / "runs" / f"{number}.log"
    if not log.exists():
        return [], "no log"
    lines = log.read_text(errors="replace").splitlines()
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    rate_only = (rate_only_allowed and "BENCH PASS" not in lines and len(fails) == 1
                 and fails[0].startswith(RATE_ONLY))
    exits = [line for line in lines if line.startswith("exit ")]
    if "exit 0" not in lines and not (rate_only and exits == ["exit 1"]):
        return lines, f"simulator {exits[-1] if exits else 'did not finish'}", None
    if "BENCH PASS" not in lines and not rate_only:
        return lines, fails[0] if fails else "no BENCH PASS", None
    if any(line.startswith("PORT TRACE FAIL") for line in lines):
        return lines, "the trace monitor wrote no file", None
    return lines, None, (fails[0] if rate_only else None)


def bench_counts(log):
    """Last cycle of each case and the bench's own count of its stall edges."""
    cases = []
    stalls = None
    for line in log:
        found = STALLS_CHECKED.match(line)
        if found:
            stalls = int(found.group(1))
        found = CASE_DONE.match(line)
        if found:
            cases.append((int(found.group(2)), stalls))
            stalls = None
    return cases


def discard_cycles(log):
    """First cycles of the resets at which the bench dropped expected records."""
    return {int(found.group(1)) for found in map(DISCARD.match, log) if found and int(found.group(2)) > 0}


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

class Trace:
    """The lines of one run's trace, parsed."""

    def __init__(self, lines):
        self.lines = lines
        self.cycles = int(lines[-1].split()[1])
        self.reset_starts = []      # first clk cycle of each reset
        self.records = []           # (cycle, record) in the order they left
        self.writes = []            # (cycle, address, data)
        self.reads = []             # (cycle, address, data)
        self.strip_ready_low = 0
        self.stall_edges = 0
        self.beats = 0
        in_reset = False
        armed = False
        for line in lines:
            fields = line.split()
            kind, cycle = fields[0], int(fields[1])
            if kind == "C":
                rst_n, prim_valid, prim_ready, _, strip_ready = fields[2]
                if rst_n == "0" and not in_reset:
                    self.reset_starts.append(cycle)
                in_reset = rst_n == "0"
                armed = armed and not in_reset
                if not in_reset:
                    self.stall_edges += armed and prim_valid == "1" and prim_ready == "0"
                    self.strip_ready_low += strip_ready == "0"
                    armed = armed or prim_ready == "1"
            elif kind == "S":
                data = int(fields[2], 16)
                self.beats += 1
                self.records.append((cycle, data & (1 << 64) - 1))
                if data >> 127:
                    self.records.append((cycle, data >> 64))
            elif kind == "W":
                self.writes.append((cycle, int(fields[2], 16), int(fields[3], 16)))
            elif kind == "R":
                address = int(fields[2], 16) if fields[2] != "---" else None
                self.reads.append((cycle, address, int(fields[3], 16)))


def read_trace(folder, number):
    """The parsed trace, or a reason why it can't be used."""
    path = folder / "runs" / f"{number}.trace"
    if not path.exists():
        return None, "no trace"
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("END "):
        return None, "trace cut short (no END line)"
    return Trace(lines), None


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def band_streams(trace):
    """Records by stretch between resets, then by band."""
    stretches = [{} for _ in range(len(trace.reset_starts) + 1)]
    index = 0
    for cycle, record in trace.records:
        while index < len(trace.reset_starts) and trace.reset_starts[index] <= cycle:
            index += 1
        stretches[index].setdefault((record >> 56) & 0x7F, []).append(record)
    return stretches


def cut_stretches(trace, discards):
    """Stretches that a reset at which the bench dropped records ended."""
    return {index for index, start in enumerate(trace.reset_starts) if start in discards}


def compare_records(reference, new, reference_log, new_log):
    """Problem or None, and the figures of the comparison."""
    first, second = band_streams(reference), band_streams(new)
    if len(first) != len(second):
        return (f"records: {len(reference.reset_starts)} resets on the reference, "
                f"{len(new.reset_starts)} on the new copy"), {}
    cut = cut_stretches(reference, discard_cycles(reference_log)) | cut_stretches(new, discard_cycles(new_log))
    bands = set()
    shortened = 0
    for index, (one, other) in enumerate(zip(first, second)):
        for band in sorted(set(one) | set(other)):
            bands.add(band)
            wanted, got = one.get(band, []), other.get(band, [])
            for position, (a, b) in enumerate(zip(wanted, got)):
                if a != b:
                    return (f"records: record stream of band {band} differs at its record {position + 1} "
                            f"after reset {index}: reference {a:016x}, new {b:016x}"), {}
            if len(wanted) != len(got):
                if index not in cut:
                    return (f"records: record stream of band {band} after reset {index} has {len(wanted)} "
                            f"records on the reference, {len(got)} on the new copy"), {}
                shortened += 1
    figures = {"records": len(reference.records), "bands": len(bands), "cut": len(cut), "shortened": shortened}
    return None, figures


# ----------------------------------------------------------------------------
# Register reads
# ----------------------------------------------------------------------------

def kept_reads(trace):
    """Reads compared in order, and the number left out.

    A STATUS read with IDLE clear is a poll while the block drains, and the
    first STATUS read after a COMMIT is taken is the bench's look at
    COMMIT_BUSY; their number and value follow the block's latency, and the
    bench checks each of them."""
    commits = [cycle for cycle, address, _ in trace.writes if address & 0xFFC == COMMIT]
    kept = []
    left_out = 0
    for cycle, address, data in trace.reads:
        word = address & 0xFFC if address is not None else None
        if word == STATUS:
            after_commit = commits and commits[0] < cycle
            while commits and commits[0] < cycle:
                commits.pop(0)
            if after_commit or not data & 1:
                left_out += 1
                continue
        kept.append((cycle, address, word, data))
    return kept, left_out


def own_count(cases, cycle):
    """The bench's count of stall edges for the case that the cycle falls in."""
    for last, stalls in cases:
        if cycle <= last:
            return stalls
    return None


def compare_reads(reference, new, reference_log, new_log):
    """Problem or None, and the figures of the comparison."""
    first, first_out = kept_reads(reference)
    second, second_out = kept_reads(new)
    cases = (bench_counts(reference_log), bench_counts(new_log))
    own = 0
    for position, (a, b) in enumerate(zip(first, second)):
        if a[1] is None or b[1] is None:
            return f"reads: read {position + 1} has data without an address taken", {}
        if a[1] != b[1]:
            return (f"reads: read {position + 1} is of 0x{a[1]:03x} on the reference "
                    f"(cycle {a[0]}), 0x{b[1]:03x} on the new copy (cycle {b[0]})"), {}
        if a[3] == b[3]:
            continue
        if a[2] == STALL_COUNT and a[3] == own_count(cases[0], a[0]) and b[3] == own_count(cases[1], b[0]):
            own += 1
            continue
        return (f"reads: read {position + 1} of 0x{a[1]:03x} gives 0x{a[3]:08x} on the reference "
                f"(cycle {a[0]}), 0x{b[3]:08x} on the new copy (cycle {b[0]})"), {}
    if len(first) != len(second):
        return f"reads: {len(first)} reads compared on the reference, {len(second)} on the new copy", {}
    figures = {"reads": len(first), "own": own, "left_out": (first_out, second_out)}
    return None, figures


# ----------------------------------------------------------------------------
# Cycle-exact trace
# ----------------------------------------------------------------------------

def compare_trace(reference, new):
    first, second = reference.lines, new.lines
    for index in range(min(len(first), len(second))):
        if first[index] != second[index]:
            cycle = first[index].split()[1]
            return (f"trace: port trace first difference at clk cycle {cycle} (trace line {index + 1}): "
                    f"reference '{first[index]}', new '{second[index]}'")
    if len(first) != len(second):
        index = min(len(first), len(second))
        longer = first if len(first) > len(second) else second
        return f"trace: one port trace ends at line {index}, the other goes on with '{longer[index]}'"
    return None


def steady_problem(trace, args):
    """Why a run named for the cycle-exact trace does not qualify, or None."""
    if "+bp_strip" in args or "+hold_strip" in args:
        return "its plusargs stall strip_ready"
    if trace.strip_ready_low:
        return f"strip_ready is low in {trace.strip_ready_low} cycles of the reference"
    if trace.stall_edges:
        return f"the reference has {trace.stall_edges} stall edges at prim_ready"
    return None


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def compare_run(reference, new, number, args, exact, steady):
    """The run's report line, whether it passed, and its figures."""
    problems = []
    logs = {}
    traces = {}
    notes = []
    for name, folder in (("reference", reference), ("new", new)):
        logs[name], problem, let_pass = read_log(folder, number, rate_only_allowed=(name == "reference"))
        if problem:
            problems.append(f"{name}: {problem}")
        if let_pass:
            notes.append(f"{name}: {let_pass}")
        traces[name], problem = read_trace(folder, number)
        if problem:
            problems.append(f"{name}: {problem}")
    applied = ["records", "reads"] + (["trace"] if exact else [])
    label = "+".join(applied)
    if traces["reference"] is None or traces["new"] is None:
        return f"[{label}] " + "; ".join(problems), False, {}

    first, second = traces["reference"], traces["new"]
    problem, records = compare_records(first, second, logs["reference"], logs["new"])
    if problem:
        problems.append(problem)
    problem, reads = compare_reads(first, second, logs["reference"], logs["new"])
    if problem:
        problems.append(problem)
    if exact:
        problem = (steady and steady_problem(first, args)) or compare_trace(first, second)
        if problem and not problem.startswith("trace:"):
            problem = f"trace: listed for the cycle-exact trace, but {problem}"
        if problem:
            problems.append(problem)
    if problems:
        return f"[{label}] " + "; ".join(problems), False, {}

    text = (f"[{label}] {records['records']} records in {records['bands']} bands equal"
            + (f" (band streams cut shorter by a reset: {records['shortened']})" if records["shortened"] else "")
            + f"; {reads['reads']} reads equal"
            + (f" ({reads['own']} STALL_COUNT reads at each bench's own count)" if reads["own"] else "")
            + f", {reads['left_out'][0]} and {reads['left_out'][1]} STATUS reads left out")
    if exact:
        text += f"; port trace equal over {first.cycles} cycles, {first.beats} beats"
    if notes:
        text += "; let pass: " + "; ".join(notes)
    figures = {"records": records["records"], "reads": reads["reads"], "exact": exact,
               "cycles": first.cycles if exact else 0}
    return text, True, figures


LEGEND = ("trace lines: C cycle rst_n,prim_valid,prim_ready,strip_valid,strip_ready; "
          "S cycle beat; A cycle AW W B AR R valid,ready; W cycle address data strobes; "
          "B cycle bresp; R cycle address rdata rresp")


def main():
    reference, new, exact_runs = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3].split()
    runs = read_runs(reference)
    if not runs:
        print(f"TRACE FAIL: no run list in {reference}/runs")
        return 1
    if runs != read_runs(new):
        print(f"TRACE FAIL: the run lists of {reference} and {new} differ")
        return 1
    names = {run_name(args) for _, args in runs}
    unknown = [name for name in exact_runs if name != "all" and name not in names]
    if not exact_runs or unknown:
        print(f"TRACE FAIL: runs named for the cycle-exact trace are not in the run list: {' '.join(unknown)}")
        return 1

    passed = 0
    let_pass = 0
    totals = {"records": 0, "reads": 0, "exact": 0, "cycles": 0}
    for number, args in runs:
        steady = run_name(args) in exact_runs
        exact = steady or "all" in exact_runs
        text, ok, figures = compare_run(reference, new, number, args, exact, steady)
        print(f"{'PASS' if ok else 'FAIL'} run {number} ({args}) {text}")
        passed += ok
        let_pass += ok and "let pass:" in text
        for key in totals:
            totals[key] += figures.get(key, 0)

    verdict = "PASS" if passed == len(runs) else "FAIL"
    if verdict == "FAIL":
        print(LEGEND)
    exact_count = sum(1 for _, args in runs if "all" in exact_runs or run_name(args) in exact_runs)
    print(f"TRACE {verdict}: {passed} of {len(runs)} runs pass, {passed - let_pass} with BENCH PASS on both and "
          f"{let_pass} with the reference's throughput verdict let pass; records and reads "
          f"compared on {len(runs)} runs, the cycle-exact trace on {exact_count}")
    if verdict == "PASS":
        print(f"TRACE figures: {totals['records']} records, {totals['reads']} register reads, "
              f"{totals['cycles']} clk cycles traced cycle for cycle")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
