.. ==========================================================================
.. r18_record.rst : release 1.2's figures recorded
.. ==========================================================================

=======================================
Run r18: release 1.2's figures recorded
=======================================

1. Command
==========

On the layouts built in the project's build folder on 2026-12-21, sign-off
runs renewed the figures of ``runs/signoff.csv``. The tile's layout is that
of commit 0e969e7's RTL and flow; the top's is that of commit 2dee46e with
admission's per-tile state written as registers of their own (section 3):

- ``signoff run signoff/tlr_tile.toml --record -j 10``: the whole tile
  configuration, SIGNOFF PASS with 28 checks passed and frozen, macros,
  antenna, levels, faults and record not applicable; 17 figures written.
- ``signoff run signoff/tlr.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,rtl,clocks,electrical --record --out build/signoff/record_top2 -j 12``:
  the top's checks that give the recorded figures, with the RTL, clock and
  electrical checks, all 11 passed; 22 figures written. The top's whole
  run is the release run's (run r19).

The rows of release 1.1's ECO configuration were taken out of the file;
they stay in commit 6c70167.

2. Figures
==========

============================== ============== ============== ===============
Figure                         tlr_tile       tlr            release 1.1
============================== ============== ============== ===============
power_mw (workload, TT)        4.071          121.74         5.444, 146.2
setup_slack_ns (SS)            +0.0047        +0.0308        +0.0082, +0.0069
hold_slack_ns (FF)             +0.0066        +0.0070        +0.0057, +0.0055
synth_cells                    13,328         29,556         13,360, 29,127
cell_area_um2                  3,391.1        8,117.2        3,385.3, 7,932.1
wire_length_um                 140,904        593,020        139,456, 598,040
timed_endpoints                24,438         58,030         24,430, 57,934
bench_cycles (workload)        4,297          4,297          4,297
============================== ============== ============== ===============

The idle power of the first of these top layouts, by ``make idle-power``:
tile 0.451 mW (goal at most 1.43 mW; release 1.1 2.146 mW) and block
47.80 mW (goal at most 51.38 mW; release 1.1 77.08 mW), with the goals
check passing at both levels.

3. The top's RTL check
======================

The first release run on commit 2dee46e stopped at the top: the sign-off's
RTL check could not read admission's per-tile state, which was written as
elements of arrays under two gated clocks, so that synthesis took each
array for a memory (``$mem_v2``) that no library cell maps. Each tile's
state is now a register of its own inside the generate loop, with the
arrays as wires. The port traces stayed equal to release 1.1's on all
twelve bench runs and every gate's enable toggled (``make trace-compare``,
``make gate-enables``); the top was laid out again and its figures above
recorded, with the RTL check passing.
