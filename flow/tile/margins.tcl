# ============================================================================
# margins.tcl : the tile's setup margin on extracted wires
# ============================================================================
# The sign-off read the tile's dn_in inputs 8 ps worse at SS than the
# flow's extraction did (run r21): the flow's routed timing gave +4.3 ps and
# the sign-off -3.4 ps, on the port buffer's wire into its hold cells. The
# tile's repair after detailed routing therefore keeps 10 ps of setup
# margin; the hold cells on those inputs had 20 to 31 ps of hold slack at FF.
set routed_setup_margin 10
