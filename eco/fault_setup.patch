# ============================================================================
# fault_setup.patch : bad input of the fix stage's setup check
# ============================================================================
# Not a fix: make fix-fault applies it to the tile's routed base and passes
# only if the stage fails on it. A spare delay cell goes ahead of the D pin
# of u_return.dn_payload[344], one of the tile's worst setup endpoints
# between registers (+16.7 ps at SS in the stage's timing of the base), so
# the patch reaches an endpoint that then misses setup. Names are those of
# the current tile base, as in the trial's patch.
spare   late dly
net     fault_late
connect u_return.dn_payload[344]$_DFF_P_/D fault_late
connect late/A net4125
connect late/Y fault_late
