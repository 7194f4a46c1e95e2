.. ==========================================================================
.. r18_record.rst : release 1.2's figures recorded
.. ==========================================================================

==================================
Run r18: release 1.2's figures recorded
==================================

1. Command
==========

On the layouts of commit 0e969e7's RTL and flow, built in the project's
build folder on 2026-12-21, two sign-off runs renewed the figures of
``runs/signoff.csv``:

- ``signoff run signoff/tlr_tile.toml --record -j 10``: the whole tile
  configuration, SIGNOFF PASS with 28 checks passed and frozen, macros,
  antenna, levels, faults and record not applicable; 17 figures written.
- ``signoff run signoff/tlr.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record --out build/signoff/record_top -j 10``:
  the top's checks that give the recorded figures, all 8 passed; 22
  figures written. The top's whole run is the release run's (run r19).

The rows of release 1.1's ECO configuration were taken out of the file;
they stay in commit 6c70167.

2. Figures
==========

============================== ============== ============== ===============
Figure                         tlr_tile       tlr            release 1.1
============================== ============== ============== ===============
power_mw (workload, TT)        4.071          120.78         5.444, 146.2
setup_slack_ns (SS)            +0.0047        +0.0246        +0.0082, +0.0069
hold_slack_ns (FF)             +0.0066        +0.0084        +0.0057, +0.0055
synth_cells                    13,328         29,556         13,360, 29,127
cell_area_um2                  3,391.1        7,766.6        3,385.3, 7,932.1
wire_length_um                 140,904        576,818        139,456, 598,040
timed_endpoints                24,438         58,030         24,430, 57,934
bench_cycles (workload)        4,297          4,297          4,297
============================== ============== ============== ===============

The idle power of the same layouts, by ``make idle-power``: tile 0.451 mW
(goal at most 1.43 mW; release 1.1 2.146 mW) and block 47.80 mW (goal at
most 51.38 mW; release 1.1 77.08 mW), with the goals check passing at both
levels.
