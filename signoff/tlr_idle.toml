# ============================================================================
# tlr_idle.toml : the top's idle power (template)
# ============================================================================
# The top's sign-off configuration with the power check's activity taken
# from the idle window, as for the tile (signoff/tlr_tile_idle.toml gives
# the case, the run and the window). Each of the sixteen tiles counts at
# the tile's own idle figure: make idle-power writes this file, with
# TILE_IDLE_MW replaced by that run's power_mw, to build/idle/tlr_idle.toml
# and runs the power check and the goals on it (with the bench, placement
# and power checks that give the goals' figures).

include = "signoff/tlr.toml"

[power]
workload = "+case=idle,one_column"
from_ns  = 1000
to_ns    = 7000
macro_mw.tlr_tile = TILE_IDLE_MW

# Idle power at least a third below release 1.1's 77.08 mW for the block
# (its idle run, scripts/release11_idle.sh)
[[goal]]
figure = "power_mw"
max    = 51.38
