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
to_ns    = 6000
macro_mw.tlr_tile = TILE_IDLE_MW

# Idle power at 800 ps: energy per cycle of the logic at most 5% above
# release 1.2's 47.74 mW, less the 12.0 mW assumed for the register files:
# (47.74 - 12.0) x 889 / 800 x 1.05 + 12.0 = 53.70 mW
[[goal]]
figure = "power_mw"
max    = 53.70
