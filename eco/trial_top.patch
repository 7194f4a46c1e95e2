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

# The hold cell HB2 ahead of the AXI slave's write_strobe[3] (aclk, +9.6 ps
# of flat hold at FF in the stage's timing of the base) taken out, its D
# joined to the AO32's output, so that the stage's hold repair must add
# delay from spares only. (A spare BUFx2 in its place, 23 um away, gave
# more hold than the HB2, +10.4 ps, and no repair.)
retire  hold18630
connect u_axi.write_strobe[3]$_DFFE_PP_/D _21534_
