# ============================================================================
# margins.tcl : the top's setup margin on extracted wires
# ============================================================================
# Flat timing with the tiles' netlists and parasitics reads the top's own
# register-to-register paths up to 16 ps worse at SS than the flow's
# extraction with the tiles' timing views does: on release 1.2's first
# routed top (run r17) the flow's worst setup slack was +3.1 ps and the flat
# report's -12.5 ps, on the strip queue's stored count. The top's repair
# after detailed routing therefore keeps 15 ps of setup margin; the tile
# keeps the shared stage's 2 ps.
set routed_setup_margin 15
