# ============================================================================
# trial_top.patch : qualification trial of the fix stage on the top
# ============================================================================
# Not a release fix: the change keeps the function.
# It names cells and nets of the layouts of commit 93478c1 (run r25,
# section 0) and runs only on a base built at that commit.

# Bit 0 of the AXI slave's shadow screen height (aclk): its OAI22 made
# again as a spare OAI22, 330 ps of setup slack at SS.
spare   height_gate oai22
connect height_gate/A1 net11342
connect height_gate/A2 _21009_
connect height_gate/B1 net5549
connect height_gate/B2 _00081_
retire  _41986_
connect height_gate/Y  _21077_

# The hold cell HB4 hold18260 ahead of the AXI slave's write_data[17]
# (aclk; +14.2 ps of flat hold at FF in the stage's timing of the base)
# taken out, its D joined to the gate before it, so that the stage's hold
# repair must add delay from spares only.
retire  hold18260
connect u_axi.write_data[17]$_DFFE_PP_/D _21564_
