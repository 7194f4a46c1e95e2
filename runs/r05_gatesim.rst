.. ==========================================================================
.. r05_gatesim.rst : gate-level simulation from random starts
.. ==========================================================================

==========================================
Run r05: tile sign-off, gate-level runs
==========================================

1. Failure
==========

The tile's first whole sign-off (commit d65254f's RTL) passed 25 checks and
failed gatesim: from each of the three random starts, the synthesised and the
final netlists stopped at time 0 on the return path's column assertion::

    %Error: tlr_collect.sv:106: Assertion failed in tlr_tb.dut.u_collect...

2. Diagnosis
============

The top's internal reset is a register. From a random start it can read 0
before the bench's reset has reached it, and the assertion then judged the
random contents of the return bus. The run from all ones passed only because
the reset register started asserted.

3. Fix and result
=================

The top's assertions are judged only once the port block has fallen; the
port block rises with ``rst_n`` itself, which the bench holds low from time
0. The tile has no such signal, so its three bound assertions were removed;
the top's admission assertions check the same bounds on the mirror and the
credits. gatesim then passed, 2 of 2 items, on the same netlists (commit
07ee4a7).
