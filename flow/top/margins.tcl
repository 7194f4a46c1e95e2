# ============================================================================
# margins.tcl : the top's placement density and setup margin on wires
# ============================================================================
# Flat timing with the tiles' netlists and parasitics reads the top's own
# register-to-register paths up to 16 ps worse at SS than the flow's
# extraction with the tiles' timing views does: on release 1.2's first
# routed top (run r17) the flow's worst setup slack was +3.1 ps and the flat
# report's -12.5 ps, on the strip queue's stored count. The top's repair
# after detailed routing therefore keeps 15 ps of setup margin; the tile
# keeps 10 ps (its own margins file).
set routed_setup_margin 15

# The strip's centre (the expansion, bound, setup and input units around
# x = 100 to 170 um) packs its arithmetic at the placer's 70% per bin, and
# global routing there ran 45% more gcell edges over their adjusted
# capacity than release 2.0's top (3,499 against 2,406): the detailed router
# detoured an 11 um net of the expansion's adder by about 76 um, repair then
# buffered the detour from a channel, and setup missed by 42 ps (run r23).
# At 62% per bin the strip, which the cells fill to about 40% on average,
# spreads that centre, and the same top met setup by 16.7 ps in the flow.
set place_density 0.62
