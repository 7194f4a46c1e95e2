.. ==========================================================================
.. r08_clean_rebuild.rst : both levels rebuilt from a clean clone
.. ==========================================================================

============================================
Run r08: clean rebuild of both levels
============================================

1. Purpose
==========

The first full pass signed off layouts that were built before two script
changes (tile) and outside make (top). This run rebuilds both levels from a
clean clone of commit 548e0f5, whose synthesis and layout stages equal those
of commit 32b27fe, and compares every result with those layouts.

2. Run
======

``make PNR_THREADS=4 SYNTH_THREADS=4 tile-gds tile-abstract``, then
``make PNR_THREADS=4 SYNTH_THREADS=4 top-gds``, in an empty build folder.
The tile took about 10 minutes and the top about 12.

3. Result
=========

1. Tile: ``synth.v``, ``15_finish.odb``, ``final.def``, ``tlr_tile.lef``
   and ``tlr_tile_ss.lib`` are byte for byte equal to those of the first
   full pass (built with 8 threads). Worst slack at the flow's last stage:
   setup +7.4 ps, hold +6.9 ps.
2. Top: ``synth.v``, ``9_repair.odb``, ``10_cts.odb``, ``14_finish.odb``
   and ``final.def`` are byte for byte equal. Worst slack at the flow's last
   stage: setup +19.4 ps, hold +5.9 ps.
3. The thread count does not change the result, and the sign-off runs of the
   first full pass (``tlr_tile_final``, ``tlr_final``) judge the layouts that
   commit 548e0f5 builds.
