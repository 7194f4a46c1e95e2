.. ==========================================================================
.. r02_mutants.rst : mutant survivors and the tests that answer them
.. ==========================================================================

=======================================
Run r02: mutants on the first bench
=======================================

1. Failure
==========

The sign-off mutant check on commit 803e18b caught 25 of 30 mutants over all
modules, one short of the bar of 26. The survivors were real test gaps:

- the full-count bit of slot 5 in ``u_tile_c0_r3`` (band 92): only band 40
  ever reached a count of 4,095;
- bit 11 of the scissor's y0: no case set a scissor bound at 2048 or above;
- tile 15's FIFO mirror: no case made one tile's mirror the only limit;
- the active screen width written without a commit: admission never stalled
  behind the commit case's few records;
- a strip-queue grant term: the one-column case loaded column 0 only.

2. Fix
======

The cases were extended, not the design: identical full-height triangles
merged past 4,095 in every slot of every tile, scissor bounds with bit 11
set, merging 17-band triangles from every first band, record-heavy bursts
ahead of back-to-back commits with the output held, and the one-column stream
on each column in turn. The bench now fails workload, one_column and
draw_rate below 100% acceptance, checks the three counters exactly, and
checks the port reset window.

3. Result
=========

The following table compares the mutant check before and after, on the same
RTL.

================ ================ ================ ==================
Draw             Before           After            Bar
================ ================ ================ ==================
default, all     25 of 30         30 of 30         26 of 30
default, control 16 of 20         17 of 20         14 of 20
seed 2, all      24 of 30         27 of 30         26 of 30
seed 2, control  not run          20 of 20         14 of 20
================ ================ ================ ==================

The remaining survivors change only the order of records of different bands
(allowed by the specification, section 7.6), the buffering of one tile's
FIFO mirror without changing its rate, or one bit that an exact rounding
threshold alone would show. Bench time rose from 8.5 s to about 12.5 s.
