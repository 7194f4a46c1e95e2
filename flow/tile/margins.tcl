# ============================================================================
# margins.tcl : the tile's setup and hold margins on extracted wires
# ============================================================================
# The sign-off read the tile's dn_in inputs 8 ps worse at SS than the
# flow's extraction did (run r21): the flow's routed timing gave +4.3 ps and
# the sign-off -3.4 ps, on the port buffer's wire into its hold cells. The
# tile's repair after detailed routing therefore keeps 10 ps of setup
# margin; the hold cells on those inputs had 20 to 31 ps of hold slack at FF.
set routed_setup_margin 10

# The sign-off read hold at FF down to -2.7 ps on dn_in[91] and 16 other
# dn_in paths that the flow's routed timing gave +3.8 ps or more (run r26):
# the sign-off counts the port budget from a register 3.1 ps earlier than
# the flow's pick, and reads the hold cells about 1.3 ps faster. The tile's
# routed repair therefore pads hold to 8 ps.
set routed_hold_margin 8
