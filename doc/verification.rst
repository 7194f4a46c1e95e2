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
``N <4 digits>``             each of the next this many primitives must be
                             accepted at the first edge at which it is
                             offered (section 4.2)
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

2. Bench runs
=============

The sign-off bench check builds the testbench once and runs it once for each
entry of the run list in ``design.json``. Sign-off allows twelve runs, so a
run may name several cases (``+case=small_draws,one_band``). Each case of a
run starts from its own reset, is drained to STATUS.IDLE and has its records,
counters and figures checked before the next case starts. The reset races and
register checks follow the last case. A run passes only when every case in it
passes.

The following table lists the runs.

==================================================================================================================== ===============================================
Run                                                                                                                  Purpose
==================================================================================================================== ===============================================
``+test=workload +case=workload``                                                                                    sustained throughput and the activity for power
``+case=backpressure +bp_strip=30 +bp_prim=20 +seed=1``                                                              random mixed primitives under random stalls
``+case=small_draws,one_band``                                                                                       draws of two triangles, counts to 4095,
                                                                                                                     sequence wrap and half range
``+case=edges,drop_gap,free_tile,margin,flat_edges,wide_caps,multi_step,untouched,min_width,drained_tile,close_run`` screen and scissor edges, rounding, the
                                                                                                                     directed cases of sections 4, 5.4, 5.5 and 5.6,
                                                                                                                     and the minimum line width (section 8.1)
``+case=commit +hold_strip``                                                                                         commits with admission stalled
``+case=reset``                                                                                                      resets of 1 to 20 cycles in traffic
``+case=idle,one_column``                                                                                            8,192 cycles without traffic (section 10), then
                                                                                                                     closes that flush one record a cycle from one
                                                                                                                     tile (section 12) and 1.5 records a cycle from
                                                                                                                     one column at a time
``+case=draw_rate``                                                                                                  a new draw every ten primitives
``+case=peak_flush``                                                                                                 two records a primitive over all four columns
``+case=tall +bp_strip=20 +seed=2``                                                                                  primitives 17 to 128 bands tall
``+case=backpressure +bp_strip=60 +bp_prim=50 +seed=7``                                                              heavy stalls on both ports
``+case=backpressure +hold_strip +bp_prim=10 +seed=4``                                                               register writes behind a held output
==================================================================================================================== ===============================================

The tile's sign-off configuration tests the tile through this testbench, in
all sixteen tile instances. Its run list has three runs: ``+test=workload``,
the workload case alone, ``+case=flat_edges,wide_caps,multi_step,untouched``
(section 5.4), and ``+case=idle,one_column``, whose idle case gives the
tile's idle power (section 10).

3. Throughput
=============

3.1 Measurement
---------------

The measuring window of a case runs from the first to the last accepted item.
``accept_pct`` is the accepted items in percent of the cycles in which
``prim_valid`` was high in the window. ``flush_rate`` is the records received
on ``strip_data`` in the window, per 100 window cycles. Records still inside
the block when the window closes are not counted, so ``flush_rate`` is a little
below the case's own records per item. The runs of this section hold
``strip_ready`` high and offer a primitive in every cycle. A measured case
below 100% acceptance fails its run.

3.2 Flush-rate limit
--------------------

Case ``peak_flush`` loads the block at the limit of the specification,
section 7.5. It has 4,000 triangles of one draw in bands 0 to 31. Each group
of 32 triangles has the heights 16, 8, 4, 3, 3, 2, 2, 2 and 24 of one band,
in random order and at random bands, 64 bands in all. Consecutive triangles
lie 50 tile columns apart, so no triangle merges with the one before it and
each flushes one record in every band that it touches. The model gives 8,000
records for 4,001 items (2.00 a primitive) and 0.50 a primitive in each
column. The generator fails when the case's flush rate leaves 1.9 to 2.0, a
column's exceeds 2.0, or a primitive is taller than 16 bands.

3.3 Results
-----------

The following table gives the figures of the sign-off bench check on commit
adb8889.

============== ========== ========== ============================================
Case           accept_pct flush_rate Load
============== ========== ========== ============================================
``workload``   100        102        meshes, scattered triangles, lines, points
``one_column`` 100        148        records of one column at a time
``draw_rate``  100        157        16-band primitives, a new draw every ten
``peak_flush`` 100        197        two records a primitive, up to 16 bands
============== ========== ========== ============================================

In ``peak_flush`` 4,001 items were accepted in 4,001 offered cycles (cycles
29 to 4029) and 7,911 records were received in that window. The sign-off
limits require ``peak_flush_accept_pct`` of at least 100 and
``peak_flush_flush_rate`` of at least 190.

The ``one_column`` row is of the case before its close streams (section
12.2). With them the case measured accept_pct 100 and flush_rate 127 on the
RTL of commit 9d565c9 (run r26).

4. Directed cases
=================

4.1 Dropped primitive between two mergeable ones
------------------------------------------------

Case ``drop_gap`` sets the scissor to x 0 to 999 pixels and sends three
triangles of draw 1 in band 3, then a draw end. The first and the third lie
in tile column 2. The second lies in column 40, right of the scissor, so
bound drops it. Its sequence number is used up (specification, section 4.4),
so the stored next number of band 3's record is 1 when the third triangle
(sequence 2) arrives, and the third opens a record of its own. The case
expects two records of band 3.

====== ========= ===== ====== ===================
Record seq_first count closed Flushed by
====== ========= ===== ====== ===================
1      0         1     0      the third triangle
2      2         1     1      the draw end
====== ========= ===== ====== ===================

The generator checks these two records against the model's, and
``test_dropped_primitive_uses_its_number`` in ``model/test_model.py`` checks
the model's. The case ends with PRIM_COUNT 3, DROP_COUNT 1 and RECORD_COUNT 2.
It passed in run ``+case=edges,drop_gap`` of the sign-off bench check on
commit adb8889.

4.2 Items for a free tile behind a full one
-------------------------------------------

Admission is the only stall point after the input, and it holds an item only
for a tile that the item needs (specification, sections 4.6 and 7). Case
``free_tile`` checks that a cycle with no item at admission holds nothing
behind it, even when the item before it filled a tile.

The case sends 20 groups of triangles of draw 1. Each group has six
triangles over bands 0 to 16, back to back, then a gap of one cycle, then two
one-band triangles in band 21, one more triangle over bands 0 to 16 and ten
more in band 21. A triangle over bands 0 to 16 has two bands in tile 0 and
one in every other tile (specification, section 5.2). After the sixth, tile
0's FIFO mirror holds six entries and seven step cycles, so tile 0 can take
no further item until its step cycles fall below six (specification, section
7.2). Band 21 belongs to tile 5 alone. Tile 5 gets at most one step a cycle,
so its mirror never holds more than one step cycle, and its credits cover the
loop of section 7.3 of the specification. Every triangle in band 21 can
therefore be admitted as soon as it reaches admission. So can the seventh
triangle over bands 0 to 16, since tile 0's step cycles have fallen to four
or fewer by then. An ``N`` line marks the thirteen triangles after the gap,
and the bench fails the run when any of them is not accepted at the first
edge at which it is offered. The last ten give tile 0 time to empty before
the next group.

The check was seen to fail on two bad inputs, each a copy of the RTL with one
change, simulated outside sign-off with run ``+case=free_tile``. The run
passes on the RTL as it stands, with 260 primitives taken at the first edge.

=============================================== ==================================================
Change                                          Result
=============================================== ==================================================
``advance`` in ``tlr_admit`` ignores            the gap behind the sixth triangle holds the stages
``s_valid``                                     before admission while tile 0 is full: ``stimulus
                                                line 13: primitive waited 2 cycles``
the mirror frees a tile that takes no entry     the seventh triangle over bands 0 to 16 waits:
only below two step cycles, not six             ``stimulus line 16: primitive waited 3 cycles``
=============================================== ==================================================

4.3 Crossings at the span margin
--------------------------------

Case ``margin`` puts one edge crossing of each triangle at the top of band 5
at a distance from a tile column boundary that is within two 13.18 units of
``E``, the outward margin of the span (specification, section 5.4). The crossing
lies at ``c * 2^23 + E + d`` for the left side of a triangle, which sets
``col_lo``, and at ``c * 2^23 - E + d`` for the right side, which sets
``col_hi``, with ``d`` from -2 to 1 and four columns ``c``. The edge's upper
endpoint lies one pixel above band 5, and its slope is dx/dy of its
endpoints rounded to nearest. Each of the 16 edges is sent as
edge 0, 1 and 2 of a triangle in turn, each triangle in its own draw, 48 in
all. An error of two units in any edge's ``x_b0`` moves the first or last
column of 8 of the 432 records.

The case was seen to fail on a bad input. With bit 4 of one majority term
inverted in the third carry-save level of edge 1's product in ``tlr_setup``,
which moves edge 1's ``x_b0`` by two units, run
``+case=edges,drop_gap,free_tile,margin`` fails when simulated outside
sign-off:

.. code-block:: text

   BENCH FAIL cycle 7349: segment 0 band 5 slot 1: expected 8516700800004005 (band 5 cols 11..28 draw 2 seq 1 count 1 full 0 closed 1) got 8518700800004005 (band 5 cols 12..28 draw 2 seq 1 count 1 full 0 closed 1)

5. Coverage and mutants
=======================

The sign-off coverage and mutant checks on commit 1e6ebd5 gave the figures in
the following table, for the default draw of mutants and for the draw of
``--seed 2``. Both checks run every bench run of section 2.

====================== ================= ================= ==================
Check                  Default draw      Seed 2            Limit
====================== ================= ================= ==================
line coverage          99.8% (858/860)   99.8% (858/860)   at least 90%
branch coverage        98.7% (313/317)   98.7% (313/317)   at least 90%
mutants, all           30 of 30 caught   29 of 30 caught   26 of 30
mutants, control       18 of 20 caught   20 of 20 caught   14 of 20
====================== ================= ================= ==================

The lines not reached are the two carry-save cases of ``tlr_setup`` at lines
133 and 134. The branches not reached are those two and the band and column
clamps of ``tlr_bound`` at lines 118 and 120.

5.1 Mutants caught by the directed cases
----------------------------------------

Three mutants survived every run until the cases of sections 4.2 and 4.3
were added to run ``+case=edges,drop_gap,free_tile,margin``. That run, which
now also holds the cases of section 5.4, catches each of them.

=========================== ======================= ===========================================
Draw                        Place                   Change
=========================== ======================= ===========================================
default, control            ``tlr_admit`` line 83   ``!s_valid`` held at 0 in ``advance``
seed 2, all                 ``tlr_admit`` line 142  a tile that takes no entry frees its mirror
                                                    only below two step cycles, not six
seed 2, all                 ``tlr_setup`` line 64   bit 4 of a majority term inverted in the
                                                    third carry-save level of edge 1
=========================== ======================= ===========================================

5.2 Survivors of the default draw
---------------------------------

Two control mutants survive. Both change which column takes the spare write
of the strip queue when three columns hold records (specification, section
7.4). One holds bit 1 of ``rotation`` at 0 (line 88 of ``tlr_strip_q``). The
other holds the ``several`` condition at 0 in ``rotation_next`` (line 70),
which leaves ``rotation`` at 0. Every column still gets at least one write a
cycle and at most two, so they change only the order in which the strip queue
takes records of different columns.

Neither is equivalent. Each was written into a copy of the RTL of commit
af398c0 and simulated outside sign-off with its twelve runs. Every
run passes. In nine runs records of different columns leave ``strip_data`` in
another order. In run ``+case=edges,drop_gap`` a line diff of the record
streams marks 4,426 and 4,427 of the 11,940 records. The records of every band, every counter and every
rate figure stay the same. The only timing change is in case ``edges``, at
7.1 records a primitive, far above the load of section 7.5 of the
specification: its 1,680 items take 5,432 offered cycles instead of 5,409.
The largest number of records that leave ahead of a record that the model
flushes before them stays the same in ``workload``, ``peak_flush`` and
``tall``, and falls from 386 to 384 in ``edges``.

The specification allows all of this. Section 7.6 lets records of different
bands leave in any order, and section 7.5 gives no rate above two records a
cycle. No port shows which column took the spare write, so no check drawn
from the specification can fail on these two mutants, and they stay listed
as survivors. The round-robin rule of section 7.4 is not verified at the
ports.

5.3 Survivors of the draw of seed 2
-----------------------------------

One mutant of all logic survives, and every control mutant is caught. The
survivor holds bit 6 of ``credit_kept`` at 0 where ``spare_next`` is
formed (line 125 of ``tlr_admit``). It is equivalent. After reset each
tile's credit lies between 0 and ``RQ_DEPTH`` (32), which the assertions of
``tlr_admit`` check in every run, and ``credit_return`` adds at most 7, so
``credit_kept`` lies between 0 and 39 and its bit 6 is always 0. The
sign-off proof does not decide it, because it cuts the tiles out, which
leaves ``credit_return`` free, and starts from zero credits.

5.4 Mutants of the tile
-----------------------

The tile's sign-off mutant check draws its mutants from the tile's RTL alone
and puts each one into all sixteen tile instances of the top's testbench. Its
bars are 85% of the 30 mutants of all logic and 70% of the 20 of control
logic. Its run list held the workload run alone until the run
``+case=flat_edges,wide_caps,multi_step,untouched`` was added (section 2).
The following table gives the figures of run r13 (the release bars on
commit f9584b8), of the check (``--only design,bench,coverage,mutants``) on
commit 1e95a29 of 2026-12-21, which adds the run, and of the release run
r14 (commit d09bcf1). All have the same draw, mutant by mutant, because the
RTL is the same. Mutant 96, a control mutant of ``tlr_tile_span``, is
replaced in each, as set aside in runs r13 and r14 and as proved equivalent
on commit 1e95a29.

============================= ================= ================= ==========
Run                           All logic         Control logic     Bars
============================= ================= ================= ==========
run r13, commit f9584b8       26 of 30 caught   19 of 20 caught   26, 14
commit 1e95a29                30 of 30 caught   19 of 20 caught   26, 14
run r14, commit d09bcf1       30 of 30 caught   19 of 20 caught   26, 14
============================= ================= ================= ==========

The tile's two runs took 1.0 s of simulation in that check, and its line
and branch coverage of the tile's RTL is 100%. The top's check on commit
6c19279, whose run of the directed cases holds the four new cases, gave 30 of
30 and 18 of 20 caught, 99.8% of lines and 98.7% of branches, and the same
two survivors as section 5.2. Its twelve runs took 12.4 s of simulation.

The five survivors of run r13 are given in the following table. Number
is the mutant's number in the check's list. Mutants 20 and 25 change FIFO
entry 2 only, and mutant 22 changes slot 4 only. The loop's text names no
slot, so the slot was read from the check's mutated netlist.

====== ================================ ============================================ ===========================
Number Place                            Change                                       Caught by
====== ================================ ============================================ ===========================
12     ``tlr_tile_stepper`` line 72     bit 0 of ``step_index`` inverted in          ``multi_step``
                                        ``step_index + 3'd1``
20     ``tlr_tile_fifo`` line 116       ``flat`` bit of edge 2 of FIFO entry 2       ``flat_edges``
                                        held at 0
22     ``tlr_tile_merge`` line 236      ``close && close_mask[4]`` held at 0 in      ``untouched``
                                        ``close_return``
25     ``tlr_tile_fifo`` line 116       ``swap`` bit of edge 3 of FIFO entry 2       ``wide_caps``
                                        inverted
95     ``tlr_tile_record_queue`` line   reset of ``head_valid`` lost                 none, equivalent at the
       114                                                                           block's ports
====== ================================ ============================================ ===========================

The workload missed the first four for the following reasons.

- Mutant 12 makes the step index run 0, 2, 4, 6. An entry of two or more
  steps then steps band ``first + 32`` where ``first + 16`` is due
  (specification, section 5.3), and an entry of an even number of steps never
  reaches its last step. The workload has no primitive taller than 16 bands,
  so every entry has one step and the sum is never used.
- Mutant 20 lets a flat edge 2 take its crossing from its slope in place of
  its endpoints (specification, section 5.4). The record of the band that
  holds only the edge's upper endpoint then stops at the crossing. The
  workload has no triangle whose edge 2 is flat across a band boundary and
  wider than the rest of the band's record. None of the top's twelve runs
  caught this mutant either.
- Mutant 22 keeps the credit of slot 4 at a close when the slot is in the
  close mask and not open (specification, section 5.6), so the credit never
  comes home and STATUS.IDLE stays 0 (interface, section 2). The workload
  passes with this mutant, so slot 4 is open at every close of the workload
  that has it in its mask.
- Mutant 25 swaps the endpoints of edge 3. Edge 3 is vertical for a point or
  a line offset in y, and is then active only in a band that holds it whole.
  In a band that it crosses from top to bottom, where no other edge of the
  quad is active, the record loses the columns up to that edge. For a
  triangle edge 3 has no length, and for a line offset in x it is
  horizontal, so neither changes. The workload's lines and points are 3
  pixels wide.

The four cases are generated by ``model/gen_cases.py`` like the others, and
their checks are the bench's own: every record against the model's, the
counters, and STATUS.IDLE after the drain.

============== ===== =============================================================================
Case           Items Content
============== ===== =============================================================================
``flat_edges`` 577   for each tile, a triangle with an edge 2 sub-pixels high and 200 pixels wide
                     across the bottom of one of its bands, 36 times, in the six orders of its
                     vertices
``wide_caps``  97    for each tile, six points or shallow lines 255.9375 pixels wide whose middle
                     band is one of the tile's bands
``multi_step`` 53    triangles 17 to 113 bands tall from bands 0, 5, 16 and 27, so that each tile
                     steps entries of two to eight steps
``untouched``  16    a diagonal and an anti-diagonal over all 128 bands under a scissor of either
                     half and of either outer quarter of the screen, each followed by a draw end
============== ===== =============================================================================

In ``flat_edges`` and ``wide_caps`` the draw changes at every item, so every
tile writes one FIFO entry an item, and six items in a row for one tile
reach each of its six entries. In ``flat_edges`` the vertex orders rotate
against the entries, so that each order meets each entry. In ``untouched``
the steps outside the scissor touch no column, and every slot of every tile
is in the mask of a close without being open, as the model shows.

Each new check was seen to fail on its mutant. Each mutant was written into
a copy of the RTL, outside the repository's ``rtl/``, and the run of the four
cases was simulated outside sign-off. Mutant 22 was written for slot 4
alone. The first failure of each is given below.

.. code-block:: text

   12: BENCH FAIL cycle 1680: segment 0 band 0 slot 0: expected 801e4c0400004005 (band 0 cols 15..19 draw 1 seq 1 count 1 full 0 closed 1) got 800c280800000005 (band 0 cols 6..10 draw 2 seq 0 count 1 full 0 closed 1)
   20: BENCH FAIL cycle 51: segment 0 band 0 slot 0: expected 8006240800008005 (band 0 cols 3..9 draw 2 seq 2 count 1 full 0 closed 1) got 8006180800008005 (band 0 cols 3..6 draw 2 seq 2 count 1 full 0 closed 1)
   22: BENCH FAIL cycle 5615: STATUS.IDLE still 0 (0x00000000) after 2000 cycles without output, 0 expected records not received
   25: BENCH FAIL cycle 1067: segment 0 band 5 slot 1: expected 8516780800008005 (band 5 cols 11..30 draw 2 seq 2 count 1 full 0 closed 1) got 85162c0800008005 (band 5 cols 11..11 draw 2 seq 2 count 1 full 0 closed 1)

The same copies pass the workload run. On the RTL as it stands every case
passes.

Mutant 95 is equivalent at the block's ports. Without its reset,
``head_valid`` keeps its value while the tile is in reset, so a record that
was at the head of the record queue is placed on ``rt_out`` during the
reset. The top drops every such record before it can show, for the following
reasons. Edge 0 is the edge at which the top's internal reset rises.

- A tile's reset comes only from the top's internal reset, through one
  register a tile row (specification, section 2.2), so row R is in reset
  from edge 1 + R. The top's internal reset lasts at least 17 cycles, one
  sampled cycle of ``rst_n`` and the 16 of the stretch, so the top samples
  it high at edges 1 to 17 at least.
- The dispatch register clears the column's hold bit at edge 1, and the hold
  bit is 0 in row R's ``dn`` register from edge 2 + R until the reset ends.
  From then on ``head_taken`` waits only for a free slot on ``rt``.
- The record queue's count is cleared at the first edge of the tile's reset,
  so the head loads at most one more record and then none. Each tile thus
  places at most two records during its reset. Row 3's ``rt_in`` is tied to
  zero, so row 3 never finds a slot taken and row 2 never finds both taken.
  After edge 2 at most 15 records pass row 0's ``rt`` register: 6 held by
  the registers of rows 0 to 2, 3 placed by rows 2 and 3 before their reset
  and 6 placed by rows 1 to 3 during it. Row 0 therefore finds both slots
  taken in at most 7 cycles, and row 1 in at most 5 by the same count.
  Every tile has placed its stale records by edge 11, and each reaches the
  top's return register, R + 1 edges after it is placed, by edge 12.
- The return register's valid bits and the credit registers are held clear
  while the top samples its internal reset high, so the record is dropped
  there, as the stretch drops every record in flight.

When the tile's reset ends, ``head_valid`` is 0 with or without the mutant,
and the state differs only in data registers whose valid bits are clear. Only
the tile's own ``rt_out`` shows the change, during its reset, and no port of
the block does. The copy with this mutant passes all twelve runs of section 2
as they were before this change, the resets of case ``reset`` included, and
the run of the four new cases. It stays listed as a survivor of the tile's
check.

5.5 Survivor 98 of release 1.2
------------------------------

The top's mutant check of release run r19 left three control survivors.
Survivors 94 and 110 change only the strip queue's round-robin order, as in
section 5.2. Survivor 98 holds the condition ``cycles_left == '0`` at 0
where ``entries_left`` is formed (line 119 of ``tlr_admit``), so that the
FIFO mirror's N keeps its count when W reaches zero (specification, section
7.2). The loop's text names no tile. The check's mutated netlist puts the
mutant on tile 3, in the register that ``gen_tile[3].u_mirror_gate``
clocks.

The mutant's N climbs to ``PFIFO_DEPTH`` (6) and stays there. The tile is
still free whenever W is below 6 after an admission, so the mutant changes
admission only once an entry leaves W at 6 or more, which takes a primitive
of at least 81 bands. It then holds the tile's next entry until W falls
below 6, where release 1.2 admits up to five entries after W has been zero. Case
``tall`` has such primitives, but a wait there is allowed and not checked.
A wait at admission also reaches ``prim_ready`` only once the stages ahead
of admission are full.

Case ``drained_tile`` builds the sequence for every tile t in turn. It is
generated by ``model/gen_cases.py`` like the others. After a commit of
the scissor to x 0 to 999 pixels, each of its 16 groups has the following
items, in a draw of its own.

1. Eight one-band triangles in a band of tile t, back to back, which keep
   W at one.
2. A gap of 32 cycles, which brings W to zero and lets every credit return.
3. An ``N`` line for the 21 primitives that follow (section 1.1).
4. Four triangles over 81 bands from band t. Each costs tile t 6 step
   cycles and every other tile 5, and at most 6 credits in tile t.
5. One more one-band triangle in tile t's band, so N reaches 5 and at most
   25 of tile t's credits are out.
6. Sixteen triangles right of the scissor, which bound drops. They fill the
   stages ahead of admission.
7. A gap of 64 cycles.

The case has 464 primitives (256 dropped) and a draw end, and the model
gives 1,328 records. It is joined at the end of run 4 of section 2, so the
bench keeps its twelve runs. The tile's run list does not hold run 4 and is
unchanged.

The mutant was written into a copy of the RTL and the bench was built as
the sign-off builds it (Verilator with ``--binary --timing``) and as
``scripts/trace/build.sh`` does, with the project's model of the clock gate
cell. The unchanged copy was built in ``build/design98`` in the same way.
The commands were the following, run from the repository root on commit
7d40fbe with this case added.

.. code-block:: text

   mkdir -p build/mutant98
   cp -r rtl design.json build/mutant98/
   sed -i "119s/(cycles_left == '0)/(cycles_left == '0 \&\& t != 3)/" build/mutant98/rtl/tlr_admit.sv
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --top-module tlr_tb -o bench \
       -Ibuild/mutant98/rtl -Ibuild/mutant98/rtl/macros --Mdir build/mutant98/obj \
       scripts/trace/icg_cell.sv FILES tb/tlr_tb.sv
   build/mutant98/obj/bench +verilator+seed+1 +case_dir=tests/cases +period_ns=0.800 \
       +case=edges,drop_gap,free_tile,margin,flat_edges,wide_caps,multi_step,untouched,min_width,drained_tile

``FILES`` stands for the copy's RTL files in the order of its
``design.json``. The following table gives the two outcomes of run 4.

=================== =============================================================================
Copy                Result of run 4
=================== =============================================================================
RTL as it stands    BENCH PASS. The nine earlier cases pass as before. In ``drained_tile`` all
                    336 marked primitives are taken at the first edge, 465 items in 465
                    offered cycles, STALL_COUNT 0. The run takes 13,965 cycles.
mutant 98, tile 3   BENCH FAIL. The nine earlier cases pass. ``drained_tile`` fails in the
                    groups of tiles 1, 2 and 3, from cycle 11,978, and the bench stops after
                    8 errors.
=================== =============================================================================

The first failure of the mutant is the following line.

.. code-block:: text

   BENCH FAIL cycle 11978: stimulus line 52: primitive waited 4 cycles, but every tile that it needs can take it (specification 4.6)

Tile 3 takes the four tall triangles of every group, at 5 step cycles each.
With the mutant its N keeps the count of group 0 after its W returns to
zero, so in group 1 its second tall triangle leaves N at 6 and W at 9, and
the stages ahead of admission fill behind it. The sign-off bench check
(``signoff run signoff/tlr.toml --only lock,design,bench``) passed all
twelve runs with the case added, in 20.5 s, 7.2 s of it in simulation. The
sign-off mutant check was not run again, so the survivor is shown caught by
the bench here and not yet by that check.

5.6 Close-only entries in the FIFO mirror
-----------------------------------------

The mirror charges every entry that it admits at least one step cycle
(specification, section 7.2). An entry with no step in the tile, ``s_count``
of 0, is a close-only entry: a draw end, or a closing primitive that misses
the tile. It holds the tile's stepper for one cycle, so ``tlr_admit`` costs
it one (line 132). The following one-line fault makes such an entry cost
nothing, while an entry of one step still costs one.

.. code-block:: text

   rtl/tlr_admit.sv, line 132
   RTL:   cost = (s_count[t] == 4'd0) ? CYCLE_W'(1) : CYCLE_W'(s_count[t]);
   fault: cost = (s_count[t] == 4'd1) ? CYCLE_W'(1) : CYCLE_W'(s_count[t]);

With the fault W falls by one a cycle while close-only entries arrive, so
the estimate ``min(N, W)`` drops below ``PFIFO_DEPTH`` while the tile still
steps older entries. Admission then takes draw ends one a cycle and the
tile's FIFO is written while full. The write overwrites the entry at the
read pointer. Where the tile has still to step that entry, records are lost
or carry another item's draw and columns. A copy with the fault passes the
other eleven runs of section 2 and the ten other cases of run 4
(``+verilator+seed+1``, built as below), so only ``close_run`` shows the
fault at a port.

Case ``close_run`` is generated by ``model/gen_cases.py`` like the others
and joined at the end of run 4, so the bench keeps its twelve runs. It has
two parts, each group followed by 160 idle cycles, so that every record
and credit is home before the next group.

1. A 128-band triangle, which costs every tile eight step cycles, followed
   by a run of one to eight draw ends; each run length twice, at two
   columns. The mirror must hold the sixth draw end of a run until an entry
   leaves.
2. For each tile t, four 33-band triangles from t's band and eight draw
   ends. The triangles cost tile t three step cycles each and every other
   tile two, so W is 9 in tile t and 5 in the others. The draw ends keep
   the other tiles' W at 5, below the depth, so only tile t's mirror holds
   admission, from the third draw end on. A mirror that is wrong in one tile
   alone, as the sign-off's mutant check places a fault of the loop, is
   seen there.

The case has 80 primitives and 200 draw ends, and the model gives 2,576
records. Its checks are the bench's own: every record against the model's,
the counters, and STATUS.IDLE after the drain.

The fault was written into a copy of the RTL and the bench was built as in
section 5.5, run from the repository root on commit 96c8e98:

.. code-block:: text

   mkdir -p build/fault_cost
   cp -r rtl design.json build/fault_cost/
   sed -i "132s/(s_count\[t\] == 4'd0)/(s_count[t] == 4'd1)/" build/fault_cost/rtl/tlr_admit.sv
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --top-module tlr_tb -o bench \
       -Ibuild/fault_cost/rtl -Ibuild/fault_cost/rtl/macros --Mdir build/fault_cost/obj \
       scripts/trace/icg_cell.sv FILES tb/tlr_tb.sv
   build/fault_cost/obj/bench +verilator+seed+1 +case_dir=tests/cases +period_ns=0.800 \
       +case=edges,drop_gap,free_tile,margin,flat_edges,wide_caps,multi_step,untouched,min_width,drained_tile,close_run

``FILES`` stands for the copy's RTL files in the order of its
``design.json``. The unchanged copy was built in the same way. The
following table gives the outcomes of run 4.

=================== =============================================================================
Copy                Result of run 4
=================== =============================================================================
RTL as it stands    BENCH PASS. The ten earlier cases pass as before. ``close_run`` takes its
                    280 items in 344 offered cycles, STALL_COUNT 64. The run takes 20,217
                    cycles.
fault, every tile   BENCH FAIL. The ten earlier cases pass. ``close_run`` fails in part 1 from
                    cycle 16,334, and the bench stops after 8 errors.
=================== =============================================================================

The first failure of the fault is the following line. The records of draw
7's triangle in bands 48 and above are missing: the tiles' entry of that
triangle was overwritten before its last steps, and each band shows draw
8's record where draw 7's is due. The outputs are kept in
``runs/excerpts/r27/fault_run4.txt``.

.. code-block:: text

   BENCH FAIL cycle 16334: segment 0 band 48 slot 0: expected b05ec01c00034005 (band 48 cols 47..48 draw 7 seq 13 count 1 full 0 closed 1) got b064cc2000038005 (band 48 cols 50..51 draw 8 seq 14 count 1 full 0 closed 1)

A second copy compared ``s_count[t]`` with 1 in one tile alone, the tile
read from a plusarg, and ran ``close_run`` alone. Each of the sixteen tiles
failed in its own group of part 2, first at cycles 2,719 (tile 0) to 5,361
(tile 15) of that run, each at the record of band t + 32, the tile's last
step, with count 3 where the model gives 4: the step of one of the four
triangles is lost. The same copy with no tile picked passed. That copy is a
probe and is not kept.

The step ``top-bench`` of ``make ci`` (``signoff run signoff/tlr.toml
--only lock,design,bench,coverage,mutants -j 4``) ran on commit 96c8e98 and
passed lock, design, bench (16 of 16 items, 51 s), coverage and mutants
(776 s). The mutant check's items read "30 of 30 caught (0 others proved
equivalent, 1 set aside)" over all logic and "18 of 20 caught (1 others
proved equivalent)" in control logic, and its note lists 14 mutants set
aside by rule and redrawn. The two control survivors are 94 and 110, the
strip queue's round-robin order of sections 5.2 and 5.5. The tile's step
``tile-bench`` passed 6 of 6 bench items; its run list does not hold run
4. The draw of the mutant check holds no mutant of line 132 of
``tlr_admit``, so that check does not show this fault; the copies above
show it. In ``make signoff`` on a clean clone of commit 96c8e98 the
sign-off's gate-level simulation passed run 4, with the case, on the
synthesised and the final netlist from three random starts and from all
ones (run r27).

6. Scan shift test
==================

``make scan-test`` simulates the routed netlists in ``shift`` mode
(specification, section 2.3): the top's netlist, with the tile's netlist in
each of the sixteen tile instances. ``scan_en`` is high, ``clk`` and
``aclk`` run together at 10 ns, and every functional input is low. Cells
take the kit's Verilog models without delays, so the test checks the chains'
connections and the shift timing is left to sign-off in ``shift`` mode. Every
flop starts unknown. The register files take their model in ``rtl/macros``.
Fill and tap cells, which have no pins, are left out of the simulated copy.

6.1 Method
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
every chain is found. Spare flops (``spare_`` names, release 2.1) stand
outside the chains by design and are left out of that count (section 11).

The planned lengths are read from the stitch stages' logs of the build.
Tile chain K has the length that the tile's restitch stage reports. Column
chain 4C + K runs through tile chain K of the four tiles of column C
(integration notes, section 5), so it is four times as long. Chains 16 to 19
have the lengths that the top's stitch stage reports.

6.2 Results
-----------

The following table gives the chains of the routed layouts that the
sign-off runs ``tlr_final`` and ``tlr_tile_final`` judged, as ``make
scan-test`` measured them.

================================== =========================== ======= ========
Chains                             Flops                       Planned Measured
================================== =========================== ======= ========
0, 4, 8, 12                        tile chain 0 of each column 5,812   5,812
1 to 3, 5 to 7, 9 to 11, 13 to 15  tile chains 1 to 3          5,808   5,808
16                                 top, ``clk`` flops          3,255   3,255
17, 18                             top, ``clk`` flops          3,256   3,256
19                                 top, ``aclk`` flops         324     324
================================== =========================== ======= ========

All 103,035 chain flops lie on the 20 chains: 5,809 in each tile and
10,091 in the top; spare flops (release 2.1) stand outside them. The table
gives release 2.0's lengths (run r22), which release 2.1's layouts keep
(run r26). Release 1.0's top chains held 3,244, 3,244 and
3,245 ``clk`` flops, 103,001 in all. The run shifts 12,232 cycles and takes 18 s, 15 s of it in
simulation. The netlists that the sign-off command writes from
the same layouts pass as well.

6.3 Bad inputs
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

7. Layout reports
=================

``make reports`` runs four reports of the project's own on the final
layouts of both levels and on the netlists and extracted parasitics of
their sign-off runs (``build/signoff/tlr_tile`` and ``build/signoff/tlr``).
Each report writes ``build/reports/NAME_CORNER.txt``, and the command exits
1 if any report fails or cannot run. ``make alignment`` and
``make neighbours`` run one report each on the levels' final views as they
stand, without a rebuild. The sign-off's fault check runs these two.

The figures below come from ``make reports`` on the layouts of commit
ed53d31 (run r12): the sign-off runs ``build/signoff/tlr_tile`` and
``build/signoff/tlr`` of 2026-12-21 and the final DEF of each level. The
release run r14 (commit d09bcf1) built the same layouts
and gave the same figures. Its outputs are kept in ``runs/excerpts/``.

7.1 Pin alignment
-----------------

The alignment report reads the routed top and tile layouts and the tile's
abstract. Every net between two tiles must join a north-edge pin of one
tile to its partner on the south edge of the tile above: ``dn_out`` to
``dn_in``, ``rt_in`` to ``rt_out``, ``scan_in`` to ``scan_out``,
``rst_n_o`` to ``rst_n`` and ``scan_en_o`` to ``scan_en``, with the same
index. The two pin centres must have the same x, the same layer, and lie on
a routing track of the top. The abstract's pin shapes must equal the tile
layout's. The report fails on any offset, a pin pair on two layers, a pin
off track, a net that joins anything else, or a net between two tiles that
is not such a pair. Whether the top's wire runs as one straight segment is
counted, not judged.

The result per channel is given in the following table.

=============== ===== ===== ====== ======= ============= ====== =========
Boundary        dn    rt    scan   reset   scan enable   nets   offset
=============== ===== ===== ====== ======= ============= ====== =========
each of 12      408   136   4      1       1             550    0.000 um
all             4,896 1,632 48     12      12            6,600  0.000 um
=============== ===== ===== ====== ======= ============= ====== =========

Every pin pair is on M5 and on the top's M5 tracks. Of the 6,600 wires,
5,984 are one straight M5 segment; the router takes the others through M3
inside the channel (491 to 507 straight wires a channel).

7.2 Neighbour timing
--------------------

The neighbour report times both levels flat, each tile linked to its own
netlist and parasitics, at SS and at FF. A boundary is one of the 16
channels (the top strip to row 0, and rows 0 to 3 of each column) in one
direction, ``dn`` north and ``rt`` south, so 32 boundaries a corner. For
each it gives setup and hold WNS and the number of endpoints timed across
it, each by its worst path. It fails on a negative slack, a boundary with
no path timed, parasitics that are estimated rather than extracted at
either level, or a wire without parasitics (section 2.4).

The worst boundaries are given in the following table.

====== ================================ =============================== =======
Corner Setup WNS                        Hold WNS                        Paths
====== ================================ =============================== =======
SS     140.6 ps, c0 top-r0 ``dn``       59.6 ps, c0 top-r0 ``rt``       17,504
FF     473.2 ps, c3 top-r0 ``dn``       21.2 ps, c0 top-r0 ``rt``       17,504
====== ================================ =============================== =======

Each boundary between two tile rows has 409 ``dn`` and 140 ``rt``
endpoints, and each between the top strip and row 0 has 405 and 136, at
setup and at hold alike.

7.3 Flat timing and clock
-------------------------

The flat timing report gives setup and hold WNS of the whole design timed
flat. The clock report gives insertion delay and skew over the registers of
both levels against the specification's limits.

========================== ========= ========= ========
Figure                     SS        FF        Limit
========================== ========= ========= ========
flat setup WNS             3.3 ps    248.1 ps  0 ps
flat hold WNS              23.3 ps   1.5 ps    0 ps
insertion, any register    455.7 ps  306.9 ps  595 ps
insertion inside a tile    167.1 ps  99.5 ps   300 ps
skew over all registers    58.9 ps   49.8 ps   100 ps
========================== ========= ========= ========

The top's tree reaches the 16 tile ``clk`` pins at up to 265.3 ps at SS
(limit 295 ps), matched within 23.8 ps (plan 30 ps). The match is a plan
figure and does not set the verdict (specification, section 10.5).

7.4 Drivers without parasitics
------------------------------

Extraction writes parasitics for wires only. A driver whose net reaches no
load, or that is on no net, has no wire, so nothing can be annotated to it.
Each timing report lists every driver without parasitics by class. A driver
that reaches a load without parasitics, or a net annotated in part, fails
every timing report.

A net through a tile pin has one wire in each level's parasitics, and the
driver count sees only the driver's side. So each side of the 17,616 tile
pins that reaches a cell must also have its own wire: the tile's parasitics
name the pin as a port, the top's name it on the tile instance. A side
without one fails every timing report as well.

On the sign-off runs' parasitics 734 drivers have none. The following table
gives their classes, with the tile's counts over its 16 copies.

============================================ ====== ===== =================
Class                                        Top    Tile  Why no wire
============================================ ====== ===== =================
input port, read by nothing                  62     0     unread input
``FAx1`` ``CON``, carry out unused           104    544   unused output
``FAx1`` ``SN``, sum out unused              4      16    unused output
``fakeregfile_128x64`` ``rdata_out[63]``     4      0     unread bit
all                                          174    560
============================================ ====== ===== =================

Three inverters and one tie cell of each tile that drove nothing in an
earlier layout (run of 2026-12-20) were cells left by repair. The repair
stage behind the tree now removes every cell whose output reaches no load,
so none is left.

The checks were seen to fail on bad inputs, each at SS. With the net
``*2381`` (a scan flop's ``QN`` to two loads) taken out of a copy of the
tile's sign-off parasitics, flat timing reported 797 drivers, of which 16
(one a tile) reach a load, and failed. The tile's ``clk`` net taken out the
same way leaves every driver annotated, since the clock buffer that drives
it lies in the top. The pin check then failed on the tile pin ``clk``. With
the top's net ``_12095_`` (``dn[5]`` from c0 r0 to c0 r1) taken out of the
top's parasitics, it failed on both tile pins of that net.

7.5 Faults
----------

The sign-off configuration of the top plants each fault of the following
table in a copy of the project and its build, and runs the report on it.
Each must pass on the clean copy and fail on the faulty one.

======================================== ========================================== ==========
Fault                                    Planted                                    Report
======================================== ========================================== ==========
``moved_tile_pin``                       tile pin ``dn_out[5]`` one M5 track east   alignment
``late_tile_clock``                      250 ps on the clock cells of tile c1 r2    neighbours
``slow_boundary_wire``                   800 ps on ``dn[7]`` from c2 r1 to c2 r2    neighbours
``tile_wire_without_parasitics``         one tile net taken out of its SPEF         neighbours
``tile_clock_wire_without_parasitics``   the tile's ``clk`` net taken out           neighbours
======================================== ========================================== ==========

``signoff run signoff/tlr.toml --only faults -j 1`` of 2026-12-20 caught
all five (5 of 5 items, 725 s). The moved pin gave a 0.048 um offset in all
12 channels. The late clock failed hold into tile c1 r2 by up to 28.6 ps at
SS and 144.3 ps at FF. The slow wire failed setup of c2 r1-r2 ``dn`` by
362.3 ps at SS and 180.5 ps at FF. The missing tile net left 16 drivers, one
a tile, that reach a load without parasitics, and the missing clock wire
failed the pin check on ``clk``.

The release run r14 (``signoff run signoff/tlr.toml --release``) caught all
seven planted faults of the top's configuration: the five above and the two
of the scan shift test (section 6.3). Each report passed on the clean copy
and failed on the faulty one with the line that its entry names.

8. Release 1.1
==============

Release 1.1 adds the minimum line width and STALL_COUNT (specification,
sections 4.2 and 8.4). From commit 7f2771f on, both changes are folded into
the RTL, the bench, the model, the cases and the design description. The
bench equals the locked bench, the model applies the clamp where a commit
copies the shadow set, and the case ``min_width`` joins the fourth run of
section 2. Release 1.0's bench, model and cases stay in its commit d09bcf1
and judge release 1.0 there.

In release 1.1 itself (commit 6c70167) the changes were patches, which make
applied to a copy of release 1.0's RTL, bench, model, cases and design
description, and the tests of this section ran on that patched copy. Its
model's 104 tests passed (80 of release 1.0 and 24 of the clamp). The
figures of this section come from run r15, the ECO's sign-off run with
``--record``, and from the make targets of commit 6c70167 that each table
names.

8.1 Width case
--------------

The width case sends lines and points of width 0, 0.5, 0.9375 and 1.0
(LINE_WIDTH 0x000, 0x008, 0x00F and 0x010), each width set by its own
commit, placed where the width decides a column or a band. Column and band
ranges round outward (specification, sections 4.4 and 5.4), so each
primitive is placed where one side of its quad crosses a boundary at one
width and not at the other. At width 0.9375 only ``lo`` differs from width
1.0, so the case places that width's primitives on their low side. At
x = 519/16 a point spans from column 1 at width 0.9375 and from column 0 at
width 1.0. On the high side (x = 507/16) widths 0 and 0.5 reach column 0
only and width 1.0 reaches column 1, while width 0.9375 gives what width 1.0
gives.

The following table gives the columns or bands that such primitives touch,
as the reference model of release 1.0 computes them on commit 5fc2e4d. The
points lie at y = 100 (band 3), and the level lines run from x = 100 to 200
(columns 3 to 6). In release 1.1 every width of the table is committed as
0x010 and gives the last column of the table.

============================= ========= ========= ========= =========
Primitive                     0x000     0x008     0x00F     0x010
============================= ========= ========= ========= =========
point at x = 507/16           col 0     col 0     col 0-1   col 0-1
point at x = 519/16           col 1     col 1     col 1     col 0-1
level line at y = 507/16      band 0    band 0    band 0-1  band 0-1
level line at y = 519/16      band 1    band 1    band 1    band 0-1
============================= ========= ========= ========= =========

The case's records must match the model of the patched copy on the patched
RTL. On release 1.0's RTL, with the bench's STALL_COUNT comparison switched
off, they must mismatch, so that the case is seen to tell the two releases
apart by its records alone (design review, case E-5). Release 1.0's RTL
reads 0x02C as 0, so with the comparison on, every run with a stall edge
would fail on it whatever the records.

The case holds a point, a steep line, a shallow line and a triangle at
each width, and at 1.5 pixels. ``make eco-width-release`` ran it with the
patched bench on both RTLs, through the sign-off's bench check.

============================================ ===================================
Run                                          Result (``make eco-width-release``)
============================================ ===================================
patched RTL, patched model                   pass, 25 records match
release 1.0's RTL, STALL_COUNT check off     fail on records alone: 9 of 25
                                             wrong or missing (six records
                                             lose their low column at widths
                                             0, 0.5 and 0.9375; three shallow
                                             lines' records never arrive)
============================================ ===================================

8.2 STALL_COUNT check
---------------------

The bench keeps its own count of stall edges. At every ``clk`` edge at which
it drives ``prim_valid`` high and samples ``prim_ready`` low, it counts one,
but only after it has sampled ``prim_ready`` high at an edge since the last
reset that it drove. It reads STALL_COUNT at the end of every case of every
run, beside the other counters (section 1.2), and compares it with its own
count. The count does not come from the model, since stalls depend on the
design's timing, so the comparison checks the register's definition and not
the number of stalls.

Release 1.0's register check reads 0x02C as an unmapped address and expects
0. The patched bench reads it as STALL_COUNT, also 0 after the check's
reset, and keeps its reads of unmapped addresses at 0xFFC and 0x800.

The following table gives the count of each run.

================================================ ==========================
Run                                              STALL_COUNT, equal to own
                                                 count at the end of each case
================================================ ==========================
``workload``                                     0
``backpressure``, seed 1                         526
``small_draws``, ``one_band``                    0, 0
directed cases (nine, ``min_width`` last)        5,027 in all, 3,729 at most
``commit``, strip held                           13,443
``reset``                                        0 in each segment
``one_column``                                   0
``draw_rate``                                    0
``peak_flush``                                   0
``tall``, seed 2                                 32,964
``backpressure``, seed 7                         1,248
``backpressure``, strip held, seed 4             11,010
================================================ ==========================

No run wraps the counter: the largest count is 32,964. The wrap at 2^32 is
not exercised.

8.3 Reads across reset
----------------------

The bench reads STALL_COUNT across reset and in the first ``aclk`` cycle
after reset ends. At every ``R`` line of a stimulus it offers the next
primitive through the reset, so ``prim_valid`` is high while reset holds
``prim_ready`` low (design review, case E-2). Each read must return 0. The
internal reset clears the count, and the edges while reset holds
``prim_ready`` low are not counted. A read whose transfer meets
the reset is abandoned (specification, section 2.2) and is not judged. In
run r15 the reset case read STALL_COUNT as 0 in 11 resets, 5 of them read
while ``rst_n`` was low.

8.4 Bad inputs
--------------

Each new check must be seen to fail once on a bad input. The following
table gives the inputs and what each must fail.

============================================ ======================== ========================
Input                                        Check that must fail     Result
============================================ ======================== ========================
release 1.0's RTL, STALL_COUNT check off     width case's records     fails, 9 of 25 records
release 1.0's RTL, check on (case margin)    STALL_COUNT comparison   fails: reads 0, expects
                                                                      10; passes with the
                                                                      check off
a copy of the patched RTL without the flag,  reads across reset in    fails, 8 errors (reads
counting from the end of the internal reset  case ``reset``           4 across a reset)
a copy of the patched RTL whose counter is   reads across and after   fails, 8 errors
not cleared by reset                         reset
============================================ ======================== ========================

The first two rows came from ``make eco-width-release``, the last two from
``make eco-bad-counter``, which also passed the reset case on the patched
copy as it was.

8.5 Coverage and mutants of the patched copy
--------------------------------------------

The sign-off configuration of release 1.1 ran the coverage and mutant
checks on the patched copy, with the top's bars of section 5. Its mutants
were drawn from the patched RTL, so they differ from those of release 1.0.
A mutant that survives gets a better test, and a survivor that no test can
catch stays listed with its reason.

====================== ===================== ==================
Check                  Patched copy, r15     Limit
====================== ===================== ==================
line coverage          99.8% (867 of 869)    at least 90%
branch coverage        98.8% (318 of 322)    at least 90%
mutants, all           30 of 30              26 of 30
mutants, control       18 of 20              14 of 20
====================== ===================== ==================

The lines and branches not reached are release 1.0's (section 4). The two
control survivors, 92 and 104, are release 1.0's round-robin mutants of
section 5.2. The draw of seed 2 caught 29 of 30 and 20 of 20; its survivor
is the equivalent mutant of section 5.3. No mutant of either draw fell on
the stall counter, the clamp or the new read-mux entry: their checks were
seen to fail on the inputs of section 8.4 instead.

8.6 Netlist and layout of the ECO
---------------------------------

The ECO's netlist and layout are checked as release 1.0's are, by the
sign-off of release 1.1 and the project's own reports. Three of these close
cases of the design review. The scan shift test of section 6 runs on the
ECO's netlist, with the new chain lengths read where the ECO writes them
(case E-4). The flat timing report of section 7.3 runs on the ECO's layout
with both levels' parasitics (case E-3). The whole sign-off run of the ECO's
configuration closes case E-1.

================================== =========================== =========================
Check                              Result, run r15             Run
================================== =========================== =========================
scan shift test, 20 chains         pass, chain 16 at 3,278     ``make eco-scan-test``
                                   flops; fails on chain 16
                                   with release 1.0's lengths
flat setup (SS) / hold (FF)        +3.3 ps / +5.5 ps           flat timing report
new endpoints, setup SS / hold FF  +6.8 ps / +19.5 ps          new-endpoint report
neighbour setup SS / hold FF       32 boundaries met at each   neighbour report
equivalence, ECO netlist to RTL    pass, against the patched   sign-off of the ECO
                                   copy's synthesis and RTL
gate-level bench                   12 runs pass on each of the sign-off of the ECO
                                   synthesised and final
                                   netlists
planted faults of the own reports  7 of 7 caught on the ECO's  sign-off of the ECO
                                   views
================================== =========================== =========================

9. Release comparison and clock gate enables
============================================

Release 1.2 adds clock gates at both levels to lower power, and its
function had to stay release 1.1's at the ports, cycle for cycle. Release
2.0 could add pipeline stages for the 1.25 GHz speed grade, and added none.
It must keep release 1.2's records, record order, registers and reset
behaviour, and its port timing may change only where an added stage needs
it. Release 2.1 keeps the same, and its port timing differs from release
1.2's where release 1.2 waits for record credits (section 12). Two checks
stand beside the locked bench. Both build the bench in Verilator with the
options of the sign-off's bench check, and bind their monitors into
``tlr`` and ``tlr_clock_gate`` from ``scripts/trace``, so the bench is not
edited and does not know about them. Each build runs every entry of the run list in
``design.json`` (section 2). The two builds take two jobs each, side by
side, and the runs go four at a time.

9.1 Comparison with release 1.2
-------------------------------

``make trace-compare`` takes release 1.2's RTL and design description from
git at commit 0870da6 (``TRACE_REFERENCE``) and the working tree's RTL.
Both run with the working tree's bench, cases and run list, and the bench
must equal that of commit 0870da6. A monitor reads the ports at each rising
``clk`` edge, as the bench does, and writes one trace a run. The following
table gives its lines.

======= ====================================================================
Line    Content
======= ====================================================================
``C``   every ``clk`` cycle: ``rst_n``, ``prim_valid``, ``prim_ready``,
        ``strip_valid`` and ``strip_ready``
``S``   each strip beat taken (valid and ready, ``rst_n`` high), with
        ``strip_data``
``A``   each ``aclk`` rising edge: valid and ready of AW, W, B, AR and R
``W``   each write address taken, with the address, data and strobes
``B``   each write response taken, with ``bresp``
``R``   each read taken, with the address of its request, ``rdata`` and
        ``rresp``
``END`` the last cycle, written when the run ends
======= ====================================================================

Each line carries its ``clk`` cycle. The AXI slave answers reads in order,
so the monitor pairs each read's data with the oldest address taken. A
transfer that a reset abandons (specification, section 2.2) gets no ``S``
or ``R`` line: a beat at an edge that samples ``rst_n`` low, and a read in
flight at the first aligned edge after ``rst_n`` is sampled low or taken at
that edge.

Three comparisons are made, as the following table gives.

================ ========================================= ==========================================
Comparison       Runs                                      Equal on both copies
================ ========================================= ==========================================
records          every run                                 each band's records as they leave
                                                           ``strip_data``, content and order, between
                                                           resets
register reads   every run                                 address and data of every read, in order,
                                                           with the exceptions of the next table
port trace       the steady runs                           every line of the trace, cycle for cycle
                 (``TRACE_EXACT_RUNS=steady``, the
                 default), or every run with
                 ``TRACE_EXACT_RUNS=all``
================ ========================================= ==========================================

Records are grouped by the resets of the run, then by band. Records of
different bands may leave in any order (specification, section 7.6), so
their interleaving is not compared. A stretch that ends in a reset at which
either copy's bench drops expected records (the ``discards`` lines of case
``reset``) may end earlier on one copy, because an added stage or a wait
for credits holds records in flight longer. Each band's shorter stream must
then be the start of the longer one.

The following table gives how each register's reads are compared.

====================================== ============================================ =============================================
Register                               Compared                                     Reason
====================================== ============================================ =============================================
ID, SEQUENCE, SCREEN, SCISSOR_X,       exactly                                      set by reset and writes alone
SCISSOR_Y, LINE_WIDTH, unmapped
PRIM_COUNT, DROP_COUNT, RECORD_COUNT   exactly                                      read only after the drain to STATUS.IDLE,
                                                                                    where the model fixes them
STALL_COUNT                            exactly; where the copies differ, each       how long admission waits for credits
                                       read must equal its own bench's count of     changes with an added stage and with the
                                       stall edges for the case (``STALL_COUNT N    credits charged (section 12), and the bench
                                       checked`` in its log)                        checks every read against its own count
STATUS                                 reads with IDLE set, except the first read   a read with IDLE clear is a poll while the
                                       after a COMMIT is taken                      block drains, and the read after a COMMIT
                                                                                    looks at COMMIT_BUSY while the commit waits.
                                                                                    Their number and value follow the block's
                                                                                    latency, and the bench checks each of them
====================================== ============================================ =============================================

The steady runs hold ``strip_ready`` high (no ``+bp_strip`` and no
``+hold_strip``), and admission never stalls in them on release 1.2's RTL.
They are listed once, in ``TRACE_STEADY_RUNS`` of the Makefile, by the
sign-off's run names. Five of the twelve runs qualify: ``workload``,
``small_draws,one_band``, ``reset``, ``draw_rate`` and ``peak_flush``.
Run ``idle,one_column`` does not, since release 1.2 waits for credits in
the close streams of case ``one_column`` (section 12). A temporary monitor
of ``tlr_admit``, bound in for one pass of the twelve runs on the RTL of
commit 183f42c and not kept, found no cycle with an item held at admission
in these five runs and in ``idle,one_column``, whose case then had no close
streams, and from 583 to 32,969 such cycles in each of the other six. The
check guards the list. A listed run fails when its plusargs stall
``strip_ready``, or when the reference trace shows ``strip_ready`` low or a
stall edge at ``prim_ready`` in any cycle.

``TRACE_EXACT_RUNS=all`` compares every run cycle for cycle. Release 2.0
adds no stage on the way to a port and charges credits as release 1.2
does, so its RTL was compared so: on commit 01b6cb8, with the dispatch
gates' new enables, all twelve runs passed, with 146,254 cycles of port
trace equal. On this RTL it fails on the seven runs in which release 1.2
waits for credits, since ``prim_ready`` is high there at edges at which
release 1.2 holds it low (section 12.4). The Makefile's default is
therefore ``steady``. The steady runs keep release 1.2's port timing only
while no added stage changes the latency to the ports. A stage that delays
the strip output moves every beat, so the cycle-exact trace then fails on
these runs as well. The specification and the interface must then give the
new latency, and the comparison of the steady runs must follow it.

A run passes when the simulator ends normally on both copies, the bench
prints BENCH PASS on both, both traces reach their ``END`` line and every
comparison that applies finds the copies equal. The reference alone may
instead end with the bench's throughput verdict (``BENCH FAIL accept_pct of
case ...``) as its only failure and exit status 1, which the bench prints
only when every other check of the run has passed. Release 1.2 waits for credits where
this RTL does not, so its acceptance can fall below 100% on a case that
this RTL takes at one primitive a cycle. A run's report line names the
comparisons that applied (``[records+reads]`` or
``[records+reads+trace]``), the reference's throughput verdict as let pass
where there is one, and, for a failing run, the first difference of each.
The summary counts the runs with a verdict let pass apart from those with
BENCH PASS on both. A missing log or trace, a run past 600 s, a trace cut
short and a listed run name that the run list does not hold all fail.

Release 1.2's check, on commit 0870da6 and before, took release 1.1's RTL
from commit 7f2771f and compared the port trace alone, cycle for cycle, on
every run. Its figures are in section 9.4.

9.2 Clock gate enable report
----------------------------

``make gate-enables`` counts, in every run of the working tree's RTL, the
``clk`` cycles at which each ``tlr_clock_gate`` instance has its enable high
and low, read at the rising edge of the gate's clock input. The sixteen tile
instances of a gate are counted together under one name, such as
``u_tile_c*_r*.u_stepper.u_gate``. Every other instance, generate index
included, is a gate of its own. A gate passes when its enable is high at
some cycle and low at another over all runs. A gate on the list of constant
gates (``scripts/trace/constant_gates.txt``) may be constant, with the reason
that the list gives. A listed gate that toggles or is not found fails, and
so does a run that does not end normally, lacks BENCH PASS or prints no
counts. A gate that is constant in some tile instances only must have
each of those instances on the list too, by an entry that names the tiles
(such as ``u_tile_c?_r3.u_return.g_slot[0].u_gate``) with its reason; an
unlisted constant instance fails, and so does a listed instance that
toggles. Two gates of the tile are such gates (specification, section 11.3;
design review, case P-2). The slot 0 gate of the ``rt`` register is
constant in the four row-3 tiles, whose ``rt_in`` is tied off. The slot 1
gate is constant in the eight tiles of rows 2 and 3, since row 3 places its
records in slot 0 only. The list holds these three entries and no gate
constant in all instances.

9.3 Bad inputs
--------------

Each check was seen to fail on a copy of the working tree's RTL with one
planted fault. The following table gives the inputs and the results of
``make trace-fault``, ``make trace-fault-swap`` and ``make gate-fault`` on
commit 5a39a59, whose RTL is release 1.2's.

============================================= ===================== ==========================================
Input                                         Check                 Result
============================================= ===================== ==========================================
``strip_valid`` and ``strip_data`` through    comparison with       fails, 11 of 12 runs. The bench passes 7
one more register (the top renamed and        release 1.2           of them (runs 1, 3, 4, 6, 7, 8 and 9). The
wrapped, ``trace-fault``)                                           port trace differs in the six runs then
                                                                    listed as steady, first in the workload
                                                                    run at cycle 1,092,
                                                                    ``strip_valid`` 1 in release 1.2 and 0 in
                                                                    the copy. Run 4 passes, since its records
                                                                    and reads are equal and it is not traced
                                                                    cycle for cycle. The five runs with a
                                                                    stalled ``strip_ready`` fail the bench (a
                                                                    beat withdrawn or changed), and their
                                                                    records and reads stop short
the two records of the first beat that        comparison with       fails, 8 of 12 runs, each on the record
carries two records of one band swapped       release 1.2           streams. In the workload run band 57
(the top renamed and wrapped,                                       differs at its sixth record after the
``trace-fault-swap``)                                               first reset. The bench fails the same 8
                                                                    runs. Runs 3, 6, 8 and 10 have no beat
                                                                    with two records of one band, so the copy
                                                                    behaves as the design there, and they pass
the stepper's gate (``tlr_tile_stepper``,     gate enables          fails on
enable ``head_valid``) tied to 1'b1                                 ``u_tile_c*_r*.u_stepper.u_gate``,
(``gate-fault``)                                                    high in all 2,340,064 instance cycles
the same copy                                 comparison with       passes, 12 of 12 runs
                                              release 1.2
============================================= ===================== ==========================================

The stepper's registers are used only while ``head_valid`` is high, so the
gate tied open changes nothing at the ports. Only the enable report sees
it. The record streams and reads do not see a strip output one cycle late
while ``strip_ready`` stays high, which is why the steady runs keep the
cycle-exact trace. The former check of section 9.1 was run on the delay and
gate faults on commit b933654 against release 1.1. The port trace then
differed in 12 of 12 runs on the delay, and the enable report failed on the
stepper's gate (2,171,040 instance cycles) while the traces stayed equal.

9.4 Results
-----------

The figures of this section are of commits before the record credits of
release 2.1, when case ``one_column`` had no close streams and run 7 was
listed as steady. Section 12.4 gives the figures of the current RTL.

The following table gives the figures of ``make trace-compare`` on commit
5a39a59, whose RTL equals release 1.2's, so the comparison runs release 1.2
against itself. Run 4 holds case ``drained_tile`` (section 5.5).

==== ============================== ======= ===== =================== ============
Run  Comparisons                    Records Reads STATUS reads        Cycles
                                                  left out, each copy traced
==== ============================== ======= ===== =================== ============
1    records, reads, port trace     4,383   49    19                  4,963
2    records, reads                 4,699   49    21                  -
3    records, reads, port trace     691     56    10                  13,083
4    records, reads                 20,681  112   329                 -
5    records, reads                 3,807   49    100                 -
6    records, reads, port trace     3,480   71    30                  3,765
7    records, reads, port trace     3,012   56    5                   11,175
8    records, reads, port trace     3,200   49    5                   2,821
9    records, reads, port trace     8,000   49    9                   4,845
10   records, reads                 7,381   49    7                   -
11   records, reads                 4,699   49    23                  -
12   records, reads                 4,699   49    44                  -
all  12 of 12 pass                  68,732  687   602                 40,652
==== ============================== ======= ===== =================== ============

The 687 reads compared are of ID (58), STATUS (59), SEQUENCE (24), SCREEN
(132), SCISSOR_X (24), SCISSOR_Y (120), LINE_WIDTH (36), PRIM_COUNT (47),
DROP_COUNT (35), RECORD_COUNT (35), STALL_COUNT (81, 22 of them not zero)
and unmapped addresses (36). Every STALL_COUNT read was equal on both
copies. With ``TRACE_EXACT_RUNS=all`` the same commit passed 12 of 12
runs, with 146,254 cycles traced cycle for cycle. ``make trace-compare``
took 33 s from an empty build folder (both builds and 24 runs, 4 jobs at
most) and 6 s with both builds unchanged. ``make trace-fault`` and ``make
trace-fault-swap`` took 25 s and 27 s after it. ``make gate-enables`` on
the same commit passed, with 184 gates (964 instances) each high and low.

The following table gives the figures of release 1.2's two checks, its
port trace comparison with release 1.1 and the enable report, on two
commits. The RTL of commit b933654 is still release
1.1's, so there the comparison runs release 1.1 against itself. The RTL of
commit 0870da6 is release 1.2's, with every gate of the specification,
section 11.2, and there the comparison shows that the gates keep release
1.1's behaviour at the ports on every bench run. On 0870da6 run 7 also
holds the idle case (section 10).

=============================== ============================ ============================
Figure                          b933654                      0870da6
=============================== ============================ ============================
bench runs                      12 on each copy, BENCH PASS  12 on each copy, BENCH PASS
                                in every one                 in every one
``clk`` cycles traced           135,690 a copy (2,821 to     144,044 a copy (2,821 to
                                39,047 a run)                39,047 a run)
strip beats, AXI responses      34,723 and 2,156 a copy      34,723 and 2,169 a copy
port trace                      12 of 12 runs equal          12 of 12 runs equal
clock gates                     132 (852 instances), each    184 (964 instances), each
                                enable high and low          enable high and low; 12
                                                             tile instances constant and
                                                             listed (design review, P-2)
wall time, ``trace-compare``    59 s from an empty build     40 s, release 1.2's build
                                folder (both builds and 24   only; 5 s with both builds
                                runs, 4 jobs at most), 7 s   unchanged
                                with both builds unchanged
wall time, all four targets     2 min 12 s from an empty     not run
                                build folder
=============================== ============================ ============================

10. Release 1.2: idle case
==========================

Release 1.2 has a goal on idle power: clocks running, reset released, the
configuration committed and no traffic (integration notes, section 13.2).
The locked bench has no idle run, so the idle stimulus is a case file that
the bench reads, and no bench file is edited (design review, case P-3).

10.1 Case
---------

``tests/cases/idle.stim`` and ``tests/cases/idle.exp`` are generated by
``model/gen_cases.py`` and committed with it, like every other case. The
stimulus writes SCREEN, SCISSOR_X, SCISSOR_Y and LINE_WIDTH for a screen
of 1080 x 2400 pixels, commits them, and then offers nothing for 8,192
``clk`` cycles (``I 2000``). The expected file holds one segment with no
record and all three counters at zero. As for every case, the bench starts
the case with its own reset, waits for STATUS.IDLE after the stimulus,
waits 64 more cycles and checks the counters.

The case is joined ahead of ``one_column`` in bench run 7
(``+case=idle,one_column``), so the bench keeps its twelve runs. It is the
first case of the run, so its cycles count from the run's start. The tile's
sign-off configuration has the same run (section 2), so both levels take
their idle activity from one run.

10.2 Window
-----------

The power check takes its activity from a window of a bench run, given in
ns. The window was chosen from the bench log of run 7, which puts the end
of the idle case at cycle 8,359 (``bench: case idle done at cycle 8359``).
That is 8,192 idle cycles and 64 settling cycles after a commit that ends
by cycle 103. The idle lines therefore cover at least cycles 103 to 8,192.
The window from 1,000 to 7,000 ns holds 6,749 cycles of 0.889 ns, about
cycles 1,125 to 7,874, and lies inside the idle lines with a margin of more
than 300 cycles at each end. The same window is used for releases 1.1 and
1.2. At 800 ps release 2.0 takes 1,000 to 6,000 ns, cycles 1,250 to 7,500,
since 7,000 ns would reach cycle 8,750, past the idle lines.

``make idle-power`` runs the power check on this window, the tile first and
then the top with each of its sixteen tiles at the tile's idle figure.
``scripts/release11_idle.sh`` does the same on release 1.1's layouts from
its commit 6c70167, with the idle case added to that commit's cases and
joined to its run 7. The following table gives the figures.

=========== ============================ ============================
Level       Release 1.1 (run r17)        Release 1.2
=========== ============================ ============================
tile        2.146 mW                     0.451 mW (run r19)
block       77.08 mW                     47.74 mW (run r19)
=========== ============================ ============================

The release 1.2 figures come from ``make idle-power`` on the layouts of its
release run r19, whose goals check found both within their goals.

11. Spare cells and the metal-only fix stage (release 2.1)
==========================================================

Release 2.1 is release 2.0 with spare cells at both levels, a stage that
makes a fix in the metal and via layers alone (specification, section 12)
and the record credits of section 12 of this plan. The spares and the fix
stage change neither the RTL, the bench nor the cases. This section gives
the checks that they add and the run or commit that gave each figure.

The first layouts with spares are those of commit 3e1bdae. The spare plan
changed after them (commit 249a00b: 32 clusters of 453 cells in the tile,
1,217 cells at the top), and the tile gained its hold recovery stage
(commit a5074d8). Figures of 3e1bdae's layouts are named as such. The
release layouts of release 2.1 are built from the sources of commit
ab3dec3 (run r26). Their figures come from the record run of run r26
(``make signoff SIGNOFF_FLAGS=--record``), and the trials' figures from
the trials that ran on those layouts after it.

11.1 Spare name rule and the floorplan and scan targets check
-------------------------------------------------------------

A spare flop is a scan flop outside the chains. Every scan stage and check
takes the chain members by one rule: a scan flop whose instance name starts
with ``spare_`` is a spare, and every other scan flop belongs to a chain.
Stitching, the tile's restitch after the tree, the floorplan and scan
targets check, the clock report and the scan shift test apply the rule. At
the top the chains are stitched before the spare stage and are not
stitched again.

The floorplan and scan targets check (``make tile-check``, in CI, and
``make top-check``) follows each chain from its ``scan_in`` to its
``scan_out`` and fails unless the flops reached are exactly the level's
chain flops. It lists spare flops and spare clock gates apart. A spare flop
must have CLK, D, SE and SI on a net driven by a tie-low cell and QN open,
and a spare clock gate must have CLK, ENA and SE tied low and GCLK open. A
level without any spare flop fails. At the top the channel check counts
every flop and clock gate above the strip, spare or not, so a spare flop
in a channel fails it.

The following table gives the check's figures on 3e1bdae's placed layouts
(commit 3474b4a).

===== ====================== =========== =================
Level Chain flops in chains  Spare flops Spare clock gates
===== ====================== =========== =================
tile  5,809 of 5,809         35          5
top   10,091 of 10,091       46          6
===== ====================== =========== =================

``make scan-spare-fault`` writes two copies of the placed tile's DEF, one
unchanged and one in which the first spare flop's SE is taken off its tie
net. It passes only when the check passes on the first copy and fails on
the second, naming that flop's SE. On 3e1bdae's placed tile the check
failed on the second copy naming ``spare_c00_dff_clk`` SE (commit
3474b4a).

The tile's restitch stage compares its walk down the clock tree with the
chain flops and stops when it finds a spare on the tree. On 3e1bdae's tile
the rule left the restitched database unchanged byte for byte (one chain
of 1,453 flops and three of 1,452), and a copy with
``spare_c00_dff_clk`` on ``clk`` stopped with ``spare spare_c00_dff_clk is
on the clock tree`` (commit 82c6e7e).

The clock report counts spare flops apart, since their clock pins are tied
low, and fails on a spare flop that has a clock. On 3e1bdae's routed
layouts it had failed with 606 clock pins without arrival before the rule
and passed after it at SS and FF (insertion 469.8 and 288.2 ps, skew 69.5
and 39.9 ps). A copy of the top's netlist with ``spare_c00_dff_clk`` on
``clk`` failed (commit bc5feb9). Since commit 81551fa a spare flop whose
output drives a net counts as a register, since a fix has taken it; a
spare on a clock with its output open still fails. The top's sign-off holds
that case as the planted fault ``clocked_spare`` (``spare_c00_dff_clk``
joined to a ``clk`` leaf, output open), and its faults check requires the
clock report to fail on it with "spare flops on a clock tree" (``make
clocks``). In the record run of the release layouts (run r26) the top's
faults check passed 8 of 8, and the clock report passed at SS and FF with
595 spare flops outside the trees, their clock pins tied low (35 in each
tile and 35 in the top).

On the release layouts (run r26) ``make tile-check`` passed with 5,809 of
5,809 scan flops in the tile's four chains (1,452, 1,452, 1,452 and 1,453
flops) and 35 spare flops and 5 spare clock gates outside them, inputs
tied low and outputs open. ``make top-check`` passed with 10,091 of 10,091
top scan flops in chains 16 to 19 and 35 spare flops and 6 spare clock
gates outside them. ``make scan-spare-fault`` on the release tile took
``spare_c00_dff_clk``'s SE off its tie. The check passed on the unchanged
copy and failed on the faulty one with "spare_c00_dff_clk SE not tied
low".

11.2 Scan shift test
--------------------

Spares do not join the chains, so the chains and their lengths are release
2.0's: tile chains of 1,452, 1,452, 1,452 and 1,453 flops, column chains of
5,808 and 5,812 flops, top chains of 3,255, 3,256, 3,256 and 324 flops,
103,035 chain flops in all and 12,232 shift cycles (run r22). The test's
count of section 6.1 leaves out the spare flops: the chain lengths must add
up to the scan flops of both netlists whose names do not start with
``spare_``, with the tile's counted sixteen times, and the test prints the
spare flops of each netlist. The planted link faults of section 6.3 never
pick a spare. The spare flops are in the simulated netlists with their
inputs and clock pins tied low, so the test does not judge their ties.

On 3e1bdae's routed layouts ``make scan-test`` passed, with 103,035 flops
on the 20 chains at release 2.0's lengths, and left out 35 spare flops in
each tile and 46 in the top. Both planted faults still failed with ``FAIL
chain`` (commit cebc25f).

On the release layouts (run r26) ``make scan-test`` gave SCAN PASS: 20
chains at release 2.0's lengths, 103,035 flops on the chains and in the
netlists, 35 spare flops in the tile and 35 in the top left out, and
12,232 shift cycles at 10 ns. The top's faults check in the same run
plants both link faults of section 6.3 in those netlists and passed, so
the test failed on each.

11.3 Equivalence with spares
----------------------------

The sign-off's equivalence check needs no entry for spares. It is the
sign-off's own check, and the project configures it and does not test it.

The project's own proof is ``make tile-proof``, a step of CI. It proves the
placed tile's netlist (stage ``10_repair``, after the spare stage) equal to
the RTL with scan shift held off. The netlist is proved with its spares and
no setting of their own. The proof takes registers as free stores rather
than pairing them one to one, and nothing reads a spare, so no compare
point sees one. The equivalence checker refuses registers that nothing reads
only under a per-register reset rule, which the tile's job does not set.
Its setting that accepts such registers is not limited to ``spare_`` names,
and it is refused beside the job's treatment of the reference's unknown
values. A netlist written without spares would prove less than the
netlist that is built.

On 3e1bdae's placed tile, with 35 spare flops and 5 spare clock gates, the
unchanged job gave EQUIVALENT on 702 of 702 compare points in 4.5 s. The
netlist had 5,901 stores against the reference's 5,861, 40 more, as many
as its spare flops and clock gates. The same job with the setting that
accepts unread registers was refused as a bad configuration (commits
1c505e0 and 89b54a1, the proof's excerpt in ``tools/``, section 4). A copy
with ``spare_c00_dff_clk`` clocked by ``clk`` also gave EQUIVALENT: the
proof does not see a spare on a clock, which the checks of section 11.1
and the spare report do. ``make ci`` on commit 5f7e745, with an empty
HOME, ran the tile proof on the placed tile with its spares: EQUIVALENT, exit 0, and all ten CI steps passed in 862 s
(``runs/excerpts/r24/ci_dry_run.txt``).

11.4 Spare report and its fault test
------------------------------------

``make spare-report`` judges each routed level (the tile's ``17_finish``
and the top's ``16_finish``) against the list that the spare stage wrote
of the same level, and ``make signoff`` runs it after the drop-in check.
It fails on any of the following.

* A spare that is missing, moved, changed to another cell, no longer fixed,
  or not placed by the spare stage.
* A spare flop or clock gate whose clock pin is on a clock net while its
  output is open.
* A core cell farther from every cluster's centre than the plan's reach,
  10.5 um in the tile and 20 um at the top.
* A spare without a cluster and function in its name, a list line that
  can't be read, and a level or list that can't be read.

It counts free and used spares by function and region: in the tile by the
unit nearest the cluster, at the top by the strip's units and the channel
segments between tile columns and rows. A spare is free while every input
is on its cluster's tie nets and no output drives a load.

``make spare-report-fault`` writes an unchanged and a faulty copy of the
routed tile. In the faulty copy cluster c07's NAND2 is removed, its INV2 is
moved by one site and its spare flop's clock pin is joined to ``clk``. The
target passes only when the report passes on the unchanged copy and fails
on the faulty one naming each of the three faults.

The following table gives the report on the release layouts (run r26).
It passed at both levels with every spare free.

===== ======== ====== ========== ========================= ================
Level Clusters Spares Spare area Share of other core cells Farthest core
                                                           cell, reach
===== ======== ====== ========== ========================= ================
tile  35       495    57.4 um2   2.79% of 17,734           9.6 um, 10.5 um
top   147      1,280  110.0 um2  2.25% of 56,847           19.3 um, 20 um
===== ======== ====== ========== ========================= ================

The report failed the tile's reach on two earlier layouts with spares
(run r24, section 2.4). On the release tile ``make spare-report-fault``
passed on the unchanged copy and caught all three faults:
``spare_c07_nand2`` missing, ``spare_c07_inv2`` moved one site and
``spare_c07_dff_clk`` clocked (run r26). Each level's sign-off also
compares the committed spare list of the hand-off with the one built from
the routed level. That comparison is the sign-off's check, and it passed
at both levels in the record run of run r26.

11.5 Fix stage and its trial
----------------------------

A fix (``make tile-fix`` or ``make top-fix``, with a patch written as the
patches of metal-only fixes, section 1, describe) is judged in two ways.
Its sign-off runs in a configuration of its own, written by the stage from
the level's template. It includes the level's locked limits, freezes the
routed base (base layers, ports, pins, pin order and outline kept) and
bounds ``nets_rerouted`` by the patch's own net count. These checks, the
frozen check among them, are the sign-off's. The project configures them
and writes no check of its own for base layers or for which nets a fix
reroutes. The stage's own checks stop it in the following cases.

================== =========================================================
Step               The stage stops when
================== =========================================================
patch              a line can't be read (named by file and line), an
                   instance, pin or net is not found, a new net exists
                   already, or no free spare of the function is left
route              a net that is not in the patch gets wiring. Every other
                   net is held as special wiring in a scratch session
splice             the router leaves a changed net without wiring, or a via
                   name is defined two ways
finish             filler placement adds a cell, which is a gap in the rows
timing comparison  the endpoints outside the patch differ between base and
                   fix, or a report line can't be read
hold repair        an endpoint that needs a spare (reached and under 2 ps of
                   hold at SS, TT or FF, or any under 0 ps) can't take
                   a spare (an output port, or too little setup slack at
                   SS), hold is still short after 4 rounds, or an endpoint
                   that the patch reaches misses setup at any corner
================== =========================================================

The stage's record gives the spares taken, the gates retired, the cells
reconnected, the nets rerouted and their layers, and for each view and
corner the worst slack of base and fix and the largest change on the
endpoints that the patch does not reach. ``make tile-fix-compare`` and
``make top-fix-compare`` give the same comparison from the sign-off's
slack.

``make trial-tile`` and ``make trial-top`` run the stage with a trial patch
that keeps the function, then the sign-off of the fix. On the release
layouts (run r26) both trials ran with ``eco/trial_tile.patch`` and
``eco/trial_top.patch``, which name those layouts' cells. The following
table gives their figures. The worst slacks and changes are the stage's
record, on the flow's own extraction, and the last row is the sign-off in
the frozen configuration.

==================================== ================================ ================================
Figure                               Tile trial                       Top trial
==================================== ================================ ================================
change                               the record queue's write pointer the AXI slave's OAI22 of shadow
                                     AND2 ``_20712_`` made again as a height bit 0 (``_42378_``) made
                                     spare NAND2 and INVx2 (cluster   again as a spare OAI22 (c28),
                                     c22), the AND2 ``remap3116`` as  the HB4 hold cell ahead of
                                     a spare NAND2 and INVx2 (c34),   ``u_axi.write_data[17]`` retired
                                     and the two hold cells of the    and the HB1 after it joined to
                                     ``rt_in[1]`` feedthrough as one  the gate before it
                                     spare BUFx2 (c18)
hold repair from spares              three rounds at FF: -26.76,      one round at FF: -12.25 ps, then
                                     -13.14 and +0.62 ps, then met    met (BUFx2 of c10)
                                     (BUFx2, BUFx4 and HB1xp67 of c17
                                     in series)
cells reconnected, gates retired     13, 4                            6, 2
nets rerouted, layers                20, M1 to M6 and V1 to V5        11, M1 to M7 and V1 to V6
tile alone, worst slack              SS setup 1.85 to 2.07 ps, FF     not timed, since a top fix is
                                     hold 1.71 to 1.65 ps             timed flat
tile alone, untouched endpoints      largest change -1.98 ps on       not timed
                                     registers (SS setup) and
                                     -14.94 ps on ports (SS,
                                     ``scan_out[1]``)
flat at the top, worst slack         SS setup 7.35 to 7.32 ps, FF     SS setup 7.35 ps and FF hold
                                     hold 3.05 to 2.59 ps             3.05 ps in both
flat at the top, untouched endpoints largest change -8.94 ps on       largest change -1.38 ps on
                                     registers and +25.46 ps on       registers and -1.71 ps on ports
                                     ports (both SS setup)            (both SS setup)
sign-off, frozen configuration       SIGNOFF PASS ``tlr_tile_fix``,   SIGNOFF PASS ``tlr_fix``, 31
                                     28 checks, frozen 5 of 5 and     checks, frozen 5 of 5 and goals
                                     goals 3 of 3 (``nets_rerouted``  8 of 8 (``nets_rerouted`` 11 of
                                     20 of at most 20); setup +4.7 ps at most 11); setup +24.6 ps at
                                     at SS, hold +0.2 ps at FF,       SS, hold +8.5 ps at FF, 133.57
                                     4.517 mW                         mW
==================================== ================================ ================================

In the tile trial ``_09748_``, the output of ``remap3116``, runs on M4 on
the track next to the clock root net ``clknet_0_clk`` (0.096 um apart,
0.111 um of parallel run). It was routed again while the root's wiring
was held, and the frozen check counted no net beyond the patch's 20. The
repaired endpoint ``u_return.g_slot[0].payload[1]`` ended with +16.29 ps
of hold at FF and +11.76 ps of setup at SS in the flow's timing (base
+8.89 and +31.67 ps). The tile fix's worst hold at sign-off, +0.2 ps at
FF, lies on ``dn_in[298]``, which the patch does not reach and which also
held the base's worst hold (+1.0 ps). The fix's sign-off counted that
port's budget from another reference register, whose clock arrives 0.8 ps
earlier.

Earlier trials ran on commit 3e1bdae's layouts, on commit a5074d8's tile
and on the candidate layouts of commit 93478c1 (run r25). Their patches
name those layouts' cells. The candidate layouts' patches are kept in
``eco/r25`` and run on those layouts alone.

11.6 What is not covered
------------------------

The following weaknesses stand.

* The fix configurations hold the workload power goal and not the idle
  goals, so a fix that clocks a spare flop or gate is not held to them.
  The release layouts meet both idle goals: the tile 0.486 mW against
  0.53 mW and the block 51.42 mW against 53.70 mW (``make idle-power``,
  run r26).
* Each fault test plants its faults in the tile alone. The floorplan and
  scan targets check was seen to fail on an untied SE only. Its checks of
  D, SI and CLK, of an output that is not open and of the clock gates'
  pins were not seen to fail.
* No spare flop is shifted. A fix that uses one must join it to a chain in
  metal or state the coverage lost (specification, section 12.4), and no
  trial has used a spare flop or clock gate or joined a clock pin to a
  leaf. The clock report fails on any spare flop with a clock, used or
  not, while the spare report allows a clocked spare whose output drives
  a load, so the clock report will fail on a fix that uses a spare flop.
* The project's proof covers the placed tile only and does not see a spare
  on a clock. The routed netlists, the top and every fix are proved by the
  sign-off's equivalence alone.
* A fix of the tile runs no scan shift test: the tile's fix configuration
  plants no scan fault, and the top's fix configuration tests the base's
  tile netlist.
* Of the fix stage's own stops, only the setup stop has a planted-fault
  test (``make fix-fault``, which on the release tile stopped the stage
  on -75.13 ps of setup at SS at ``u_return.dn_payload[344]``, run r26).
  The stage also stops on a filler gap, a wiring fault, a design rule
  violation and a changed net that the router leaves without wiring, and
  these stops have no planted-fault test. The sign-off's routing and DRC
  checks judge the fixed layout again.
* The trials qualify the stage on one small patch a level.

12. Record credits (release 2.1)
================================

Release 2.1 charges no record credit for a step into a slot outside the
tile's close mask (specification, sections 5.6 and 7.3). This section gives
the requirement that this serves, the bench case that tests it, a probe
beyond the bench and the comparison with release 1.2's RTL. Every figure is
of run r26. The RTL before the change is that of commit b03c01d, which
charged every step.

12.1 Requirement
----------------

The block must accept one primitive a cycle for primitives up to 16 bands
tall while flushed records average at most two a cycle and no column's
share of them averages over two a cycle, and a close costs no cycle
(specification, section 7.5). The hardest stream for one tile's credits is
a close every eight primitives, each draw touching all eight slots of the
tile, so that the tile flushes one record a cycle (specification, section
7.3). That is half of what section 7.5 allows a column.

12.2 Bench case
---------------

Case ``one_column`` begins with two close streams, written by
``model/gen_cases.py`` from the reset configuration. Each has 800 points in
column 64, in draws of eight. Point n of a stream for tile b lies in band
b + 16 (n mod 8), so each draw opens one record in each of the tile's eight
slots and the first point of the next draw closes them. The first stream
is for tile 15 (row 3), the second for tile 10 (row 2). The lines of one
column at a time follow (section 2). The bench measures the case's
acceptance against 100% (section 3.1), so a single refused edge fails run
``idle,one_column``.

The case was seen to fail on the RTL before the change and passes on the
current RTL. The following table gives both outcomes.

============================ ===================================== ==========
RTL                          ``one_column``                        Bench
============================ ===================================== ==========
commit b03c01d               accept_pct 94: 3,601 items accepted   FAIL
                             in 3,797 offered cycles
commit 9d565c9               accept_pct 100, flush_rate 127        PASS
============================ ===================================== ==========

On commit 9d565c9, ``signoff run signoff/tlr.toml --only
lock,design,bench,coverage,mutants`` passed lock 3 of 3, design 14 of 14,
bench 16 of 16, coverage 3 of 3 and mutants 2 of 2.

12.3 Probe beyond the bench
---------------------------

A stress case and a credit monitor looked further than the bench case.
Neither is part of the bench's run list or of CI.

The stress case is written by ``runs/r26/credit_stress.py``, which is
committed and names the case ``one_column`` so that the bench reads it in
place of the committed case. It holds the following streams, 6,156
primitives and a draw end, and the model gives 6,436 records:

* close streams on all 16 tiles, 200 points each;
* draws of 9, 12, 16 and 24 points on tiles 15, 11 and 7, whose first
  eight points open the tile's eight slots and whose later points each
  flush a slot's record by a sequence gap;
* draws of 16 points alternating between tiles 11 and 15 of column 3;
* two-band lines over tiles 15 and 0, two records a primitive.

``python3 runs/r26/credit_stress.py FOLDER`` writes the case files, and the
bench binary of a sign-off bench build was run on them with
``+case=one_column +case_dir=FOLDER +period_ns=0.8``. On commit b03c01d it
accepted 6,157 items in 6,418 offered cycles (95%), on commit 9d565c9
6,157 in 6,157 (100%).

A copy of the current RTL with a monitor of each tile's credit register in
``tlr_admit`` was run on the stress case and on four of the bench's cases,
and was not kept. The following table gives the least credit count of a
tile in each case. A range spans the sixteen tiles' own least counts.

============== ====================================
Case           Least credits in a tile, of 32
============== ====================================
stress case    10, in the row-3 tiles
``one_column`` 10, in the row-3 tiles
``peak_flush`` 24 to 28
``draw_rate``  17 to 23
``workload``   14 to 23
============== ====================================

At most 22 of a tile's 32 credits were out at once in these cases, within
the 24 that the specification, section 7.3, counts for the hardest stream.

12.4 Comparison with release 1.2
--------------------------------

``make trace-compare`` (section 9.1) on the RTL of commit 9d565c9 against
release 1.2's RTL (commit 0870da6) gave the following figures.

======================================== ===================================
Figure                                   Result
======================================== ===================================
runs that pass                           12 of 12
runs with BENCH PASS on both copies      11
runs with the reference's throughput     1 (``idle,one_column``)
verdict let pass
records compared, 12 runs                70,332
register reads compared, 12 runs         687
cycle-exact trace, 5 steady runs         29,477 ``clk`` cycles equal
``TRACE_EXACT_RUNS=all``                 fails on 7 runs
======================================== ===================================

The 7 runs that fail with ``TRACE_EXACT_RUNS=all`` are those in which
release 1.2 waits for credits. ``prim_ready`` is high there at edges at
which release 1.2 holds it low, as the interface, section 7, allows. ``make
gate-enables`` gave GATES PASS, 184 gates (964 instances) over the 12 runs.

On commit 96c8e98, whose run 4 holds case ``close_run`` (section 5.6),
``make trace-compare`` passed 12 of 12 runs, 11 with BENCH PASS on both
copies and ``idle,one_column`` let pass as above: 72,908 records and 694
register reads compared, 29,477 ``clk`` cycles equal on the five steady
runs, 42 s for both builds and runs. Run 4 compared 23,257 records, and
release 1.2's RTL passes the new case too. ``make gate-enables`` gave
GATES PASS, 184 gates (964 instances).

12.5 What is not covered
------------------------

The following weaknesses stand.

* The stress case and the credit monitor are not part of CI. The stress
  case is not a bench case, the monitor was not kept, and their figures are
  those of run r26 alone.
* For a primitive taller than 16 bands the admission test asks for ``n_t``
  credits where fewer may be charged (specification, section 7.3), so such
  a primitive may wait for credits that it is not charged. The
  specification promises one primitive a cycle only up to 16 bands tall.
  Case ``tall`` runs taller primitives, and its waits are allowed and not
  measured (section 5.5).
* The port trace is compared cycle for cycle on the five steady runs only.
  In the seven runs in which release 1.2 waits for credits, this RTL's port
  timing is checked by its own bench and by the records and reads of the
  comparison, not against a reference.
* ``make trace-fault``, ``make trace-fault-swap`` and ``make gate-fault``
  were not run in run r26. Their last figures are those of commit 5a39a59
  (section 9.3).
