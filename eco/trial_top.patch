# ============================================================================
# trial_top.patch : qualification trial of the fix stage on the top
# ============================================================================
# Not a release fix: the change keeps the function. It names cells and nets
# of the release layouts (run r26).

# Bit 0 of the AXI slave's shadow screen height (aclk): its OAI22 made
# again as a spare OAI22.
spare   height_gate oai22
connect height_gate/A1 net5985
connect height_gate/A2 _21040_
connect height_gate/B1 net5350
connect height_gate/B2 _00081_
retire  _42378_
connect height_gate/Y  _21107_

# The HB4 hold cell hold21969 ahead of the AXI slave's write_data[17]
# (aclk) taken out, the HB1 hold26714 after it joined to the gate before
# it, so that the stage's hold repair must add delay from spares only.
retire  hold21969
connect hold26714/A _21600_
