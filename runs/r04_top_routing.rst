.. ==========================================================================
.. r04_top_routing.rst : top strip congestion and register-file pins
.. ==========================================================================

=======================================
Run r04: first routing of the top
=======================================

1. Failures
===========

- Global routing of the first top floorplan (strip 38.88 um high) overflowed
  along the whole strip: the 408-bit down bus is copied into four dispatch
  register sets and every register file needs about five hold buffers on each
  input.
- Detailed routing then stopped with 836 register-file pins that had no
  access point: the banks were placed off the M4 track grid.
- With the pins on tracks, 1,748 markers remain on M4 at the register-file
  pins, and sign-off LVS finds 35 shorts there.

2. Fixes
========

The strip was raised to 49.68 um and the gaps between register files to
40 um; the banks are now placed so their M4 pins sit on tracks. Global
routing then had no overflow.

3. Open
=======

The kit's ``fakeregfile_128x64`` abstract puts each signal pin 24 nm from the
end of its own M4 supply stripe, and the end-of-line rule is 25 nm, so every
access on M4 breaks that rule. An access from M5 through a via onto the pin,
or a halo that keeps other wires off the stripe ends, has not been tried.
The markers are listed as pending.
