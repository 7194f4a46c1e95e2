# ============================================================================
# tlr_tile_idle.toml : the tile's idle power
# ============================================================================
# The tile's sign-off configuration with the power check's activity taken
# from the idle case: reset, one commit, then 8,192 clk cycles with no
# traffic (tests/cases/idle.stim, first case of the run
# '+case=idle,one_column'). The bench's log of that run puts the end of the
# commit at or before cycle 103 (the idle case ends at cycle 8,359, after
# the 8,192 idle cycles and 64 settling cycles), so the window from 1,000 ns
# to 7,000 ns (6,749 cycles of 0.889 ns) lies inside the idle lines.
# Only the power check and the goals, with the checks that give the goals'
# figures, are run on it (make idle-power).

include = "signoff/tlr_tile.toml"

[power]
workload = "+case=idle,one_column"
from_ns  = 1000
to_ns    = 7000

# Idle power at least a third below release 1.1's 2.146 mW a tile (its idle
# run, scripts/release11_idle.sh)
[[goal]]
figure = "power_mw"
max    = 1.43
