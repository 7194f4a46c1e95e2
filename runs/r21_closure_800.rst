.. ==========================================================================
.. r21_closure_800.rst : trials that closed both levels at 800 ps
.. ==========================================================================

===============================================
Run r21: trials that closed both levels at 800 ps
===============================================

1. Purpose
==========

Run r21 holds the trials that took release 1.2's design from the baseline
of run r20 to the layouts of release 2.0. They ran on 2026-12-22 in the
project's build folder and in two trial worktrees, on commits 7d40fbe to
the release commit. Each trial changed one cause found in run r20 or in
the trial before it. Flow figures are the layout stages' own reports;
sign-off figures name the run's output folder.

2. Tile input budget
====================

Run r20's tile missed setup on ``dn_in`` to the ``dn`` payload (409
endpoints) and ``rt_in`` to the slot records (138), each path behind
three hold cells that 50 ps of early arrival asked for. The allowance was
derived again (specification, section 10.7): 30 ps of clk pin match and
10 ps of OCV on the 100 ps of top tree at FF that two neighbours do not
share, 40 ps in all.

============================== ============== ==============
Tile, routed                   50 ps (r20)    40 ps
============================== ============== ==============
setup (flow, SS)               -2.4 ps        +5.1 ps
hold (flow, FF)                -0.2 ps        +3.7 ps
sign-off setup / hold          -2.7 / -0.6 ps +7.8 / +3.2 ps
============================== ============== ==============

The sign-off figures are ``signoff run signoff/tlr_tile.toml --only
slack,electrical,clocks,sdc`` (``build/so_a40_tile``, all four passed).

3. Top ECO cell
===============

Run r20's top missed setup by 17.3 ps on ``prim_valid`` to
``u_in.write_slot``, behind the ECO stage's fixed HB3 delay cell (60 ps at
SS), which release 1.2 placed for a flat hold miss of 5 ps. The flow's own
hold repair already padded the path: with the cell the flat hold slack at
FF was 64 ps. The cell was taken out of the ECO stage's list. The next top
had +28.1 ps of setup and +8.2 ps of hold in the flow, and the flat report
(``scripts/run_reports.sh flat_timing``) read +7.6 ps at SS and +8.2 ps at
FF.

4. Outline
==========

The drop-in check (``make dropin-check``) failed on the first layouts
with 3,272 differences: the tile's floorplan sized the outline from the
synthesised area, which grew at 800 ps from 2,992.6 to 3,026.6 um2, so the
die came out 82.944 um wide against 82.512 um and the top 1.728 um wider.
Both outlines are now release 1.2's (tile die 82.512 x 69.120 um, the top's
strip 49.68 um). The tile then placed at 61.0% of its core against 62%, and
the drop-in check passed (1,103 tile pins, 674 top lines equal).

5. Dispatch gate enables
========================

With the fixed outline the routed top missed setup by 2.0 ps at column 0's
send gate: admission's credit register (clocked at 459 ps, deep behind its
own gate) through the sixteen-way decision to the enable of a gate whose
clock arrives at 262 ps, 197 ps ahead of it, with 54 ps of gate setup. In
run r20 the same class had +24.9 ps, so it moved by 27 ps between two
placements. The dispatch gates now open for the item that the setup
register holds (specification, section 11.2), so that their enables come
from registers.

============================== ============== ==============
Top, routed                    admitted item  held item
============================== ============== ==============
setup (flow, SS)               -2.0 ps        +15.6 ps
hold (flow, FF)                +8.2 ps        +7.2 ps
flat setup (SS) / hold (FF)    not run        +9.3 / +7.2 ps
bench cycles, workload         4,297          4,297
============================== ============== ==============

``make trace-compare`` then found all twelve bench runs equal to release
1.2's RTL cycle for cycle, and ``make gate-enables`` every gate's enable
high and low.

6. Tile power
=============

The first full sign-off of the tile (``build/signoff/tlr_tile``, 26 checks
passed) read 4.791 mW on the workload against the goal of 4.75 mW, with
rebuilt and record failing only because the hand-off views and the record
had not yet been written. ``scripts/power_table.py`` against release 1.2's
tile split the growth from 4.071 mW as follows. At 889/800 every class
would grow 11.1%.

============================== ============== ============== =========
Class                          Release 1.2    800 ps         Growth
============================== ============== ============== =========
flops                          1.580 mW       1.759 mW       11.3%
clock tree                     0.726 mW       1.002 mW       38.0%
combinational                  1.251 mW       1.462 mW       16.9%
port buffers                   0.483 mW       0.535 mW       10.8%
============================== ============== ============== =========

The tree had 389 buffers against 343, its leaves aiming at 32.6 ps of slew,
and the combinational cells were sized up for the shorter period. Two
trials, each in a worktree of its own from the same placement, measured
each cause with ``signoff run signoff/tlr_tile.toml --only bench,power``:

============================== ============== ===================================
Trial                          Tile power     Layout
============================== ============== ===================================
as built                       4.791 mW       setup +3.8 ps, hold +5.1 ps (flow)
A: spare slack to power at     4.629 mW       setup +2.6 ps, hold +6.6 ps
placement, then setup repair
to 10 ps of margin
B: leaves of the tree at       4.648 mW       setup +3.7 ps, hold +2.4 ps;
40 ps of slew                                 522 buffers, mostly BUFx4 and BUFx8
A and B                        4.607 mW       setup +2.7 ps, hold +1.5 ps; 60.5%
                                              of the core placed
============================== ============== ===================================

Both were taken. Trial A's repair step is shared with the top. Timed with
both (``signoff run signoff/tlr_tile.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,ir,goals``),
the tile met its power goal (4.607 mW) and every check but one passed:
``dn_in[407]``, the ``dn`` valid bit, fed the ``dn`` gate's enable with no
buffer between, which the electrical check's port buffer rule found.

7. Port buffers
===============

Keeping the port buffers out of the power recovery did not mend it: the
enable had been moved onto the port's own net by a repair after the tree,
to spare the enable a buffer's delay. The signal net of every port but the
clocks is now fixed after placement (``flow/repair.tcl``), so that no later
repair can take a port buffer out or hang logic on a port. The tile then
had ``dn_in[407]`` on its buffer alone, and placed at 60.3% of its core.

8. Tile setup margin
====================

The next full sign-off of the tile read -3.4 ps of setup at SS on
``dn_in[97]`` to the ``dn`` payload (20 endpoints), where the flow's routed
timing read +4.3 ps. The path is the port buffer, its wire, and hold cells
(an HB4 with 81 ps of input slew took 114 ps); the same inputs had 20 to
31 ps of hold slack at FF. The tile's routed repair now keeps 10 ps of
setup margin (``flow/tile/margins.tcl``), as the top keeps 15 ps.

============================== ============== ============== ==============
Routed repair margin           2 ps           10 ps          15 ps
============================== ============== ============== ==============
flow setup / hold              +4.3 / +2.4 ps +8.0 / +0.8 ps +7.5 / +0.9 ps
sign-off setup (SS)            -3.4 ps        +2.2 ps        +1.5 ps
sign-off hold (FF)             +6.5 ps        +3.5 ps        +4.5 ps
============================== ============== ============== ==============

The sign-off figures are ``--only slack,electrical`` runs in a trial
worktree (``build/so_m10``, ``build/so_m15``), and the first column the
full run's slack check. 15 ps gained nothing over 10, since the repair
stops at the hold cells, so 10 ps was taken.
