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
