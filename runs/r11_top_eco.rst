.. ==========================================================================
.. r11_top_eco.rst : hold at the primitive input, timed flat
.. ==========================================================================

==============================================
Run r11: top ECO for two flat hold misses
==============================================

1. Failure
==========

The layouts that commit fa9f4fb builds passed the top's own sign-off timing
(setup +11.1 ps at SS, hold +5.5 ps at FF). The flat timing report on the
same layouts, with both levels' extracted parasitics, missed hold at FF::

    hold   WNS     -5.0 ps  VIOLATED prim_valid -> u_in.write_slot$_DFF_P_/D

A second endpoint, ``u_in.prim_ready``, missed by 0.4 ps. No other endpoint
was within 0 ps.

2. Cause
========

The primitive input's budget counts from the mean clock arrival of the
registers. Timed flat, that mean also covers the 92,944 registers inside
the tiles, and the reference pin that the constraint picks is a tile
register clocked at 252.8 ps at FF. The input registers of ``u_in`` are clocked at 304.1 ps, so
flat timing leaves them about 50 ps less hold than the top's own view does.

3. Fix
======

``flow/top/eco.tcl``, a stage between detailed routing and finish, puts one
``HB3xp67`` delay cell at the D pin of each of the two endpoints, moves no
other cell, and routes the changed nets again. The endpoints had 159 and
217 ps of setup slack at SS, flat.

================================ ================ =================
Figure                           before (fa9f4fb) after (754d5a6)
================================ ================ =================
flat hold at FF, worst           -5.0 ps          +3.2 ps (flow SPEF)
router violations after ECO      0                0
flow estimate, setup / hold      +2.9 / +6.2 ps   +2.9 / +6.2 ps
================================ ================ =================

The "after" column was read on the flow's own extraction. With it the flat
report at SS reads -6.3 ps of setup on ``u_setup`` to ``u_disp``, where the
sign-off extraction of commit fa9f4fb's layout read +3.3 ps; the ECO does
not touch that path. On the sign-off extraction of the ECO layout (run r12)
flat timing gives setup +3.3 ps at SS and hold +1.5 ps at FF, now at
``u_in.taken``, and passes.
