# ============================================================================
# trial_top.patch : qualification trial of the fix stage on the top
# ============================================================================
# Not a release fix: the change keeps the function.

# Bit 0 of the AXI slave's shadow screen height (aclk): its OAI22 made
# again as a spare OAI22, 330 ps of setup slack at SS.
spare   height_gate oai22
connect height_gate/A1 net11370
connect height_gate/A2 _21009_
connect height_gate/B1 net5555
connect height_gate/B2 _00081_
retire  _41986_
connect height_gate/Y  _21077_
