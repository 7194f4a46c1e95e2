.. ==========================================================================
.. r23_port_hold_recovery.rst : tile port paths trade hold for setup
.. ==========================================================================

================================================
Run r23: tile port paths trade hold for setup
================================================

1. Purpose
==========

Release 2.0 signed the tile off at +2.2 ps of setup and +3.5 ps of hold,
and its worst setup paths were the ``dn_in`` and ``rt_in`` inputs behind
three hold cells. Run r23 found why those cells carry more hold than the
port budget needs, and added a stage that gives the excess back to setup.
It ran on 2026-12-22 on the tile of commit 3e1bdae (release 2.0 with spare
cells) and its successors, with ``make PNR_THREADS=4 tile-finish`` and
``signoff run signoff/tlr_tile.toml --only slack,electrical -j 4`` into
``build/signoff/m0`` to ``m9``. Path figures are from the sign-off's own
parasitics and Liberty files, read again for every port endpoint.

2. Cause
========

On the spare-bearing tile (``m0``) the sign-off read +8.6 ps of setup at SS
and +3.65 ps of hold at FF. All 226 port endpoints under 18 ps of setup
were ``dn_in`` and ``rt_in`` registers, and the worst had 13 to 16 ps of
hold at FF:

========================== ========== =========== ===========================
Endpoint in ``u_return``   Setup (SS) Hold (FF)   Port buffer and hold cells
========================== ========== =========== ===========================
``dn_payload[187]``        +8.6 ps    +14.2 ps    BUFx6f_SL, BUFx2, HB4, HB4
``dn_payload[43]``         +8.6 ps    +16.0 ps    BUFx2, HB4, HB4
``g_slot[1].payload[34]``  +9.3 ps    +16.2 ps    HB1, HB4, HB2, BUFx2
========================== ========== =========== ===========================

The excess is made behind the tree. Timed on the estimates of that stage,
these endpoints already had 13 to 21 ps of hold at FF after its repair
(median 13 ps over the 547 port endpoints), against a margin of 6 ps. Hold
repair inserts whole delay cells, and an HB4 is 39 ps at FF, so a path ends
up to one cell past its margin; it also made 280 port buffers HB1 delay
cells. Each picosecond of hold at FF costs about 2.3 ps of setup at SS in an HB cell. The
later stages did not add the excess: on the final layout the flow's
global-route estimates read these endpoints' hold within 3 ps of the
sign-off, and routed repair cannot undo a hold cell, so at detailed
routing it sized port buffers up (to BUFx6f_SL on ``dn_in[187]``) and hold
repair answered with a BUFx2.

Two smaller effects were measured and are not changed here:

- The port budgets count from the register nearest the tree's mean arrival,
  picked when the constraints are read. The stages read them before any
  wire is estimated, so the pick lies 3.8 ps ahead of the mean at SS and
  2.4 ps at FF on the placement estimates (1.9 and 1.8 ps on extracted
  wires). The flow therefore reads port hold up to 2.4 ps worse and port
  setup up to 3.8 ps better than it is.
- The flow's extraction gives 15 to 20% more capacitance than the
  sign-off's on the long wires from the ``rt_in`` pins to their hold cells
  (2.68 against 2.34 fF on ``net1833``). On those paths it reads setup up to
  10 ps worse and hold up to 3.8 ps better than the sign-off. The first
  effect happens to cover most of the second.

3. Fix
======

Stage ``16_hold_recovery`` (tile only; finish is now ``17_finish``) runs on
the routed tile. It extracts the wires before it reads the constraints, so
that the budgets count from the mean (the flow then read
``dn_payload[187]`` within 0.7 ps of the sign-off, and the changed paths'
hold within 1.8 ps). For every port path under 18 ps of
setup, the worst setup between registers at sign-off, it times each choice
for each cell on the path alone: a hold cell may become another HB cell,
a BUFx2 or go, and a port buffer any plain LVT or SLVT buffer. The sums
over the path are ranked, and the set that reaches 18 ps with fewest
changes, fewest new SLVT cells and most hold is made and timed in full at
SS, TT and FF. It stays if every register behind the port keeps 6 ps of
hold at FF (or the hold it had, if less) and none falls under 18 ps of
setup. Only the changed cells may move, and only their nets are routed
again.

4. Results
==========

The following table compares the base with the stage (``m0`` and ``m5``).

=================================== ================ ================
Figure                              Base (``m0``)    Stage (``m5``)
=================================== ================ ================
tile setup, SS                      +8.6 ps          +16.9 ps
tile hold, FF                       +3.65 ps         +3.65 ps
tile hold, TT                       +15.2 ps         +15.2 ps
worst ``dn_in`` setup / FF hold     +8.6 / +4.2 ps   +16.9 / +4.2 ps
worst ``rt_in`` setup / FF hold     +9.3 / +3.65 ps  +17.1 / +3.65 ps
port endpoints under 18 ps (SS)     226 of 547       12 of 547
worst setup between registers       +18.1 ps         +18.1 ps
least FF hold of a changed path     (none)           +5.9 ps
cell area, 10_repair                3,293 um2, 61.5% 3,293 um2, 61.5%
cell area, final                    3,496 um2        3,498 um2
cells / SLVT share, final           18,166 / 20.02%  18,166 / 20.08%
leakage, TT                         55.93 uW         56.37 uW
=================================== ================ ================

The stage changed 293 cells on 264 of 266 paths (226 port buffers, 67
hold cells; no cell removed), in 3 minutes. Detailed routing of the changed
nets left no violation. Electrical, placement, routing and clocks passed
(``m5``, ``m9``; port register skew 8.3 ps at SS against 40 ps). The worst hold stays on ``rt_in[1]``, which the stage
does not touch. The leakage is Liberty's at TT without activity; the power
check was not run.

5. Trials not taken
===================

=============================================== ============= ==============
Trial                                           Setup (SS)    Hold (FF)
=============================================== ============= ==============
first stage, neighbours free to move (``m1``)   +14.4 ps      +2.8 ps
LVT choices only (``m2``)                       +14.2 ps      +3.67 ps
SLVT choices, sets ranked by hold (``m3``)      +11.1 ps      +3.4 ps
budgets picked on estimated wires (``m6``)      +17.3 ps      +1.4 ps
the same, routed hold margin 4 ps (``m7``)      +17.3 ps      +1.8 ps
routed setup margin 2 ps, not 10 (``m8``)       +15.9 ps      +3.5 ps
=============================================== ============= ==============

In ``m1`` legalisation moved 205 neighbours, a register among them; the
tree's arrivals shifted and the sign-off picked another reference register,
which took 0.8 ps of hold from every port path. In ``m3`` sets of three and
four changes lost their gain once placed and routed (``dn_payload[356]``
fell from +8.6 to +7.8 ps in the flow's routed timing). ``m6`` and ``m7`` picked the budgets' register on
estimated wires in every stage behind the tree: the flow then repaired
less hold, and on the long ``rt_in`` wires the extraction's excess
capacitance left the sign-off at +1.4 ps. That pick stays as it was until
the flow's extraction matches the sign-off's on long wires. ``m8`` gained
nothing over the routed setup margin of 10 ps.

6. Not run
==========

The full sign-off, the power check on the bench and the top's flat timing
were not run. The top is unchanged, and the tile's hold at FF and TT and
the hold of every internal path are the base's, so the top's flat hold is
not expected to move.
