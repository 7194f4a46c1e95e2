# ============================================================================
# fault_setup.patch : bad input of the fix stage's setup check
# ============================================================================
# Not a fix: make fix-fault applies it to the tile's routed base and passes
# only if the stage fails on it. Spare delay cells go ahead of the D pin
# of u_return.dn_payload[344], one of the tile's worst setup endpoints
# between registers (+12.1 ps at SS in the stage's timing of the release
# base), so the patch reaches an endpoint that then misses setup. Two spare
# delay cells go in series, so that the miss does not hang on the
# endpoint's slack in one build. @NET@ stands for the net on the register's D pin,
# whose name changes with each build; make fix-fault puts it in
# (scripts/fault_patch.py).
spare   late dly
spare   later dly
net     fault_late
net     fault_later
connect u_return.dn_payload[344]$_DFF_P_/D fault_later
connect late/A @NET@
connect late/Y fault_late
connect later/A fault_late
connect later/Y fault_later
