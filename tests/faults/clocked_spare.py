#!/usr/bin/env python3
# ============================================================================
# clocked_spare.py : deliberate test bug, a free spare flop on the clock tree
# ============================================================================
# Moves the clock pin of the top's spare flop spare_c00_dff_clk from its
# cluster's tie-low net to a leaf of the clk tree in build/tlr/final.v, and
# leaves its output open. The clock report must fail on it (specification,
# section 12.4): a spare on a tree is clocked for nothing and costs idle
# power. Exits 1 if the netlist does not hold the line it edits.
import re
import sys

path = "build/tlr/final.v"
text = open(path).read()
pattern = r"(SDFHx1_ASAP7_75t_L spare_c00_dff_clk \(\.CLK\()spare_c00_lo(\))"
leaf = re.search(r"\.CLK\((clknet_leaf_\d+_clk)\)", text)
if leaf is None:
    sys.exit("clocked_spare: no leaf net of clk in " + path)
text, count = re.subn(pattern, r"\g<1>" + leaf.group(1) + r"\g<2>", text)
if count != 1:
    sys.exit("clocked_spare: spare_c00_dff_clk with its clock pin tied low not found in " + path)
open(path, "w").write(text)
print(f"clocked_spare: spare_c00_dff_clk/CLK joined to {leaf.group(1)}")
