#!/usr/bin/env python3
# ============================================================================
# scan_fault.py : one broken scan link in a netlist
# ============================================================================
"""A deliberate test bug for the scan shift test. Usage:

    python3 tests/cases/scan_fault.py NETLIST skip|open

'skip' joins one scan flop's SI to the shift input of the flop before it, so
that its chain is one flop shorter. 'open' ties that SI low instead, so that
the chain carries no pattern past it. The netlist is changed in place.
"""

import re
import sys

# ----------------------------------------------------------------------------
# Scan flops and their shift nets
# ----------------------------------------------------------------------------
FLOP = re.compile(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# A spare flop (a name that starts with spare_) is outside the chains.
def scan_flops(text):
    flops = []
    for match in FLOP.finditer(text):
        if match.group(2).lstrip("\\").startswith("spare_"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        flops.append({"name": match.group(2), "pins": pins, "span": match.span(3)})
    return flops


def main():
    netlist, kind = sys.argv[1], sys.argv[2]
    if kind not in ("skip", "open"):
        sys.exit("scan_fault: the fault is skip or open")
    text = open(netlist).read()
    flops = scan_flops(text)
    by_output = {flop["pins"]["QN"].strip(): flop for flop in flops if "QN" in flop["pins"]}

    # The first flop fed straight by a flop that is itself fed by one
    for flop in flops:
        before = by_output.get(flop["pins"].get("SI", "").strip())
        if before is None or before["pins"].get("SI", "").strip() not in by_output:
            continue
        old = flop["pins"]["SI"]
        new = before["pins"]["SI"] if kind == "skip" else "1'b0"
        start, end = flop["span"]
        pins = text[start:end].replace(f".SI({old})", f".SI({new})", 1)
        open(netlist, "w").write(text[:start] + pins + text[end:])
        print(f"scan_fault: {flop['name']} SI from {old.strip()} to {new.strip()} ({kind}, past {before['name']})")
        return
    sys.exit("scan_fault: no scan flop fed by a chain of two")


if __name__ == "__main__":
    main()
