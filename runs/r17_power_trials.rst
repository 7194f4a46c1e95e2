.. ==========================================================================
.. r17_power_trials.rst : baselines and trials of the power recovery
.. ==========================================================================

===================================================
Run r17: baselines and trials of the power recovery
===================================================

1. Purpose
==========

Run r17 holds the measurements that decided release 1.2 before its
release run: the proof of the folded RTL, release 1.1's power by unit and
class on the workload and in the idle window, and the layout trials of the
clock gates. It ran on 2026-12-21 in the project's build folder and in
build folders of its own, on commits 7f2771f to 0e969e7. Each figure below
names the sign-off output folder (under ``build/signoff/``) or the report
that gave it.

2. Fold of ECO 1
================

``scripts/fold_equiv.sh build/fold`` proved the folded RTL of commit
7f2771f equal to release 1.0's RTL (d09bcf1) with ECO 1's RTL patch
(6c70167): the tile's 18,438 equivalence cells in 18 s, and the top's
385,939 (with its sixteen tiles and the register files' models) in 45
minutes on one core, all proven and none left
(``runs/excerpts/r17/fold_equiv.txt``).

3. Release 1.1's power
======================

``scripts/power_table.py`` summed release 1.1's sign-off power tables (run
r16, workload, TT) by unit and class. The tables are in
``runs/excerpts/r17/power_r16_tlr_tile.txt`` and ``power_r16_tlr.txt``.

============================== ========== =========================================
Group                          Power      Note
============================== ========== =========================================
block                          146.2 mW   16 tiles 87.1, four banks 36.8, top 22.3
tile                           5.444 mW   flops 2.275, clock tree 0.982,
                                          combinational 1.478, port buffers 0.684
tile ``u_return.dn``           823.0 uW   408 flops, 2.02 uW a flop
tile ``u_return.rt``           202.2 uW   136 flops, 1.49 uW a flop
tile ``u_stepper.step_low``,   248.9 uW   160 flops, 1.56 uW a flop
``step_high``
top's own cells                22.35 mW   flops 8.26, clock tree 5.17,
                                          combinational 8.67
top ``u_disp`` payload         2.64 mW    1,608 flops, 1.64 uW a flop
top return slot data           0.75 mW    504 flops, 1.48 uW a flop
top ``u_admit`` state          0.87 mW    609 flops
register files                 24.8 mW    timing views, 6.2 mW a bank; 3.0 mW a
                                          bank is added by the sign-off analysis
============================== ========== =========================================

``scripts/release11_idle.sh`` took commit 6c70167 from git, added the idle
case ahead of ``one_column`` and ran the power check on release 1.1's
layouts of run r16 in the window from 1,000 to 7,000 ns
(``runs/excerpts/r17/power_r17_idle11_tlr_tile.txt``, ``..._tlr.txt``):

- tile: 2.146 mW, of it ``u_return`` 1.278 (``dn`` 593.8 uW, ``rt``
  192.6 uW) and the stepper 0.458;
- block: 77.08 mW: sixteen tiles at 2.146 mW (34.3), the four banks 36.7
  (timing views 24.7 and 12.0 assumed), the top's own cells 6.03.

Release 1.2's goals follow: tile at most 4.89 mW and block at most 135.0
mW on the workload; tile at most 1.43 mW and block at most 51.38 mW idle.

4. Trials
=========

4.1 Register file clock gates
-----------------------------

A register file's timing view gives 1.345 pJ at each edge of ``rclk`` and
``wclk``, so the banks' 24.8 mW is clock power. Gates in the bank wrapper
clocked ``rclk`` only at reads and ``wclk`` only at writes. On release
1.1's other RTL (``build/signoff/try_banks``) the block fell from 146.2 to
127.4 mW and the banks' timing-view power from 24.8 to 5.9 mW; setup at SS
missed by 2.4 ps on a path of the expansion stage.

With the tile's and the top's gates added (``build/signoff/integ_top``),
global routing's congestion in the 25 um squares from x 225 to 250 um, y 0
to 75 um, beside bank 2's pin edge and the strip output pins, rose from
2,405 to 5,057 (sum of the congestion report's overflows), and detailed
routing left 2,205 violations. Setup missed by 27.5 ps, hold by 4.7 ps and
slew on eight pins, all on the strip queue's nets. Without the bank gates
(``build/signoff/integ_top2``) the same squares summed 2,162 and detailed
routing left none. The bank gates were taken out (specification, section
11.4).

4.2 Tile gates
--------------

The tile's ``dn`` payload (402 flops), its two ``rt`` slot payloads (63
flops each), the step payload (211 flops) and the span payload (48 flops)
were put behind gates enabled by their valid bits. With release 1.1's top
RTL driving it (``build/signoff/tile_try`` in the tile's build folder) the
tile drew 4.573 mW; the ``dn`` group fell only from 823.0 to 704.3 uW,
since ``dn`` valid is high in about 81% of the workload's cycles. With the
top's dispatch gates in front (``build/signoff/integ_tile``), whose payload
then changes only when a tile of the column takes the item, the tile drew
4.071 mW. Setup at SS +4.7 ps and hold at FF +6.6 ps. The tile's mean
clock arrival moved from 182.4 to 180.5 ps at SS and from 107.3 to 106.2 ps
at FF; the top's tree builder balances the sixteen tile clock pins to the
new timing views.

4.3 Top gates
-------------

Each column's dispatch payload behind a gate enabled when a tile of the
column takes the item, each return slot's record behind its valid, each
tile's admission credits and mask and its FIFO mirror behind their update
(reset in both enables), and the four status counters behind their count
edges: the top's own cells fell from 22.35 to 19.24 mW with release 1.1's
tiles and register files. The dispatch payload fell from 2.64 to 1.85 mW,
the return slot data from 0.75 to 0.11 mW, admission from 0.87 to
0.43 mW.

4.4 Top closure
---------------

On the first routed top without the bank gates (``build/signoff/integ_top2``)
setup at SS missed by 48.8 ps at ``u_in.prim_ready``, behind the hold cell
that the top's ECO stage had placed there since release 1.0. Flat timing
gave that endpoint +49.6 ps of hold at FF with the cell and -41.1 ps of
setup at SS; the cell takes 66 ps at SS. The ECO stage no longer places it.
Flat timing at SS then read -12.5 ps on the strip queue's stored count,
where the flow's own extraction read +3.1 ps, so the top's repair after
detailed routing keeps 15 ps of setup margin (``flow/top/margins.tcl``).
The routed top then had +19.1 ps of setup in the flow, flat timing +16.2 ps
of setup at SS and +8.7 / +6.3 ps of hold at SS / FF, and the sign-off's
slack check passed (``build/signoff/integ_top4``).

5. Checks of the RTL
====================

On commit 0e969e7's RTL, and again on 0870da6's after the change of run
r18 (section 3), ``make trace-compare`` gave TRACE PASS, 12 of 12 runs
with equal port traces and BENCH PASS on both RTLs, and
``make gate-enables`` GATES PASS, 184 gates (964 instances) toggling, with
the row-3 return slot gates and row 2's slot 1 gate listed by instance.
