#!/usr/bin/env python3
# ============================================================================
# fault_patch.py : the fix stage's fault patch for the base as built
# ============================================================================
# Usage: fault_patch.py PATCH NETLIST INSTANCE PIN > OUT
# Net names change whenever a level is built again, so the fault patch names
# the net on INSTANCE/PIN as @NET@; this writes the patch with the name that
# the routed netlist gives. Exits 1 if the instance or its pin is not found.
import re
import sys

patch, netlist, instance, pin = sys.argv[1:5]
text = open(netlist).read()
escaped = "\\" + instance + " " if not instance.startswith("_") else instance + " "
start = text.find(" " + escaped)
if start < 0:
    sys.exit(f"fault_patch: {instance} not in {netlist}")
end = text.find(";", start)
found = re.search(r"\." + re.escape(pin) + r"\((\S+?)\)", text[start:end])
if found is None:
    sys.exit(f"fault_patch: {instance} has no pin {pin} in {netlist}")
sys.stdout.write(open(patch).read().replace("@NET@", found.group(1)))
