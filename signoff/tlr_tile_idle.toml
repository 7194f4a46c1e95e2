# ============================================================================
# tlr_tile_idle.toml : the tile's idle power
# ============================================================================
# The tile's sign-off configuration with the power check's activity taken
# from the idle case: reset, one commit, then 8,192 clk cycles with no
# traffic (tests/cases/idle.stim, first case of the run
# '+case=idle,one_column'). The bench's log of that run puts the end of the
# commit at or before cycle 103 (the idle case ends at cycle 8,359, after
# the 8,192 idle cycles and 64 settling cycles), so the window from 1,000 ns
# to 6,000 ns (cycles 1,250 to 7,500 of 0.800 ns) lies inside the idle lines.
# Release 1.2 took 1,000 to 7,000 ns at 0.889 ns (cycles 1,125 to 7,874).
# Only the power check and the goals, with the checks that give the goals'
# figures, are run on it (make idle-power).

include = "signoff/tlr_tile.toml"

[power]
workload = "+case=idle,one_column"
from_ns  = 1000
to_ns    = 6000

# Idle power at 800 ps: energy per cycle at most 5% above release 1.2's
# 0.451 mW a tile at 889 ps, so 0.451 x 889 / 800 x 1.05 = 0.53 mW
[[goal]]
figure = "power_mw"
max    = 0.53
