.. ==========================================================================
.. verification.rst : model, testbench and test cases
.. ==========================================================================

=================================
Jamesonite-TLR: verification plan
=================================

The reference model in ``model/`` computes, from a stream of primitives and
register writes, each band's record stream, bit for bit. The testbench
``tb/tlr_tb.sv`` drives the whole top with its sixteen tiles from a case file
and compares what leaves ``strip_data`` with the model's expected file, band
by band. The bench has no model of its own and does not reach inside the
design.

1. Case files
=============

Each case is a pair of text files in ``tests/cases/``, written by
``model/gen_cases.py`` and committed with it.

1.1 Stimulus, ``NAME.stim``
---------------------------

One command a line, fields in hexadecimal.

============================ ==============================================
Line                         Meaning
============================ ==============================================
``P <64 digits>``            offer this 256-bit primitive
``W <3 digits> <8 digits>``  AXI write of a register; the bench first waits
                             until every primitive offered so far is accepted,
                             then writes with prim_valid low, waits for the
                             response and goes on
``R <2 digits>``             reset: rst_n low for this many clk cycles, at
                             once, with traffic in flight
``I <4 digits>``             offer nothing for this many cycles
============================ ==============================================

1.2 Expected records, ``NAME.exp``
----------------------------------

One record a line, 16 hexadecimal digits, in the order in which the model
flushes them. A line ``S`` starts a segment: the model restarts from reset
after each ``R`` of the stimulus, so the first segment starts the file and
each ``R`` starts another. Records of a segment that the reset abandoned are
not expected; the bench discards what is left of a segment at its reset.

A line ``C <8 digits> <8 digits> <8 digits>`` ends each segment. It gives
the model's PRIM_COUNT, DROP_COUNT and RECORD_COUNT at the end of the
segment, in hexadecimal.

The bench keeps one queue a band per segment and checks every record on
``strip_data`` against the head of its band's queue. At the end of the
stimulus it waits for STATUS.IDLE; every queue must then be empty. It then
reads the three counters, which must equal the last segment's ``C`` line,
as must its own counts of accepted primitives and received records.

2. Scan shift test
==================

``make scan-test`` simulates the routed netlists in ``shift`` mode
(specification, section 2.3): the top's netlist, with the tile's netlist in
each of the sixteen tile instances. ``scan_en`` is high, ``clk`` and
``aclk`` run together at 10 ns, and every functional input is low. Cells
take the kit's Verilog models without delays, so the test checks the chains'
connections and the shift timing is left to sign-off in ``shift`` mode. Every
flop starts unknown. The register files take their model in ``rtl/macros``.
Fill and tap cells, which have no pins, are left out of the simulated copy.

2.1 Method
----------

Every chain is first flushed with zeros for 256 cycles more than the longest
expected chain. A pseudo-random pattern of 96 bits that starts with a one
then enters all 20 chains at once, and zeros follow until the whole pattern
has left. The length of a chain is the number of cycles from the pattern's
first bit at ``scan_in`` to its first effect at ``scan_out``. The scan flop
has an inverted output only, so a chain of odd length inverts. A chain
passes when its level after the flush is known, every pattern bit arrives
with exactly the inversion that its length gives, and the length equals the
planned one. The lengths must also add up to the number of scan flops in the
two netlists, with the tile's counted sixteen times, so that a flop left off
every chain is found.

The planned lengths are read from the stitch stages' logs of the build.
Tile chain K has the length that the tile's restitch stage reports. Column
chain 4C + K runs through tile chain K of the four tiles of column C
(integration notes, section 5), so it is four times as long. Chains 16 to 19
have the lengths that the top's stitch stage reports.

2.2 Results
-----------

The following table gives the chains of the routed layouts that the
sign-off runs ``tlr_final`` and ``tlr_tile_final`` judged, as ``make
scan-test`` measured them.

================================== =========================== ======= ========
Chains                             Flops                       Planned Measured
================================== =========================== ======= ========
0, 4, 8, 12                        tile chain 0 of each column 5,812   5,812
1 to 3, 5 to 7, 9 to 11, 13 to 15  tile chains 1 to 3          5,808   5,808
16, 17                             top, ``clk`` flops          3,244   3,244
18                                 top, ``clk`` flops          3,245   3,245
19                                 top, ``aclk`` flops         324     324
================================== =========================== ======= ========

All 103,001 scan flops lie on the 20 chains: 5,809 in each tile and 10,057
in the top. The run shifts 12,232 cycles and takes 18 s, 15 s of it in
simulation. The netlists that the sign-off command writes from
the same layouts pass as well.

2.3 Bad inputs
--------------

The test was run once on each of the following bad inputs, and failed each
time with the lines shown.

=============================================== ==================================================
Input                                           Result
=============================================== ==================================================
one link of tile chain 2 skips a flop           FAIL on chains 2, 6, 10 and 14 (length 5,804,
                                                expected 5,808), and on the flop count
one link of chain 16 tied low in the top        FAIL on chain 16 (no pattern bit seen), and on the
                                                flop count
the top's stitch log gives chain 19 as 325      FAIL on chain 19 (length 324, expected 325)
=============================================== ==================================================

The first two faults are written by ``tests/cases/scan_fault.py``. The
sign-off configuration of the top lists both as planted faults, so that its
faults check runs the test on a copy of the project and build, and requires
it to pass as built and to fail with each fault.
