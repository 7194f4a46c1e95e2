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

2. Layout reports
=================

``make reports`` runs four reports of the project's own on the final
layouts of both levels and on the netlists and extracted parasitics of
their sign-off runs (``build/signoff/tlr_tile`` and ``build/signoff/tlr``).
Each report writes ``build/reports/NAME_CORNER.txt``, and the command exits
1 if any report fails or cannot run. ``make alignment`` and
``make neighbours`` run one report each on the levels' final views as they
stand, without a rebuild. The sign-off's fault check runs these two.

The figures below come from ``scripts/run_reports.sh`` on the sign-off runs
of 2026-12-20 (tile netlist 20:10, top netlist 20:31) and on
``build/tlr/final.def`` (20:27) and ``build/tlr_tile/final.def`` (18:14).

2.1 Pin alignment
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
5,980 are one straight M5 segment; the router takes the others through M3
inside the channel (492 to 507 straight wires a channel).

2.2 Neighbour timing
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
SS     128.6 ps, c0 top-r0 ``dn``       58.7 ps, c2 top-r0 ``rt``       17,504
FF     467.6 ps, c2 top-r0 ``dn``       22.9 ps, c2 top-r0 ``rt``       17,504
====== ================================ =============================== =======

Each boundary between two tile rows has 409 ``dn`` and 140 ``rt``
endpoints, and each between the top strip and row 0 has 405 and 136, at
setup and at hold alike.

2.3 Flat timing and clock
-------------------------

The flat timing report gives setup and hold WNS of the whole design timed
flat. The clock report gives insertion delay and skew over the registers of
both levels against the specification's limits.

========================== ========= ========= ========
Figure                     SS        FF        Limit
========================== ========= ========= ========
flat setup WNS             19.4 ps   219.3 ps  0 ps
flat hold WNS              18.6 ps   5.5 ps    0 ps
insertion, any register    457.9 ps  306.1 ps  595 ps
insertion inside a tile    166.6 ps  99.3 ps   350 ps
skew over all registers    61.4 ps   48.9 ps   100 ps
========================== ========= ========= ========

The top's tree reaches the 16 tile ``clk`` pins at up to 256.6 ps at SS,
matched within 15.0 ps, against the plan's 245 ps. The plan's figures do
not set the verdict, and the miss stands in the pending list.

2.4 Drivers without parasitics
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

On the sign-off runs' parasitics 781 drivers have none. The following table
gives their classes, with the tile's counts over its 16 copies.

============================================ ====== ===== =================
Class                                        Top    Tile  Why no wire
============================================ ====== ===== =================
input port, read by nothing                  62     0     unread input
``FAx1`` ``CON``, carry out unused           81     544   unused output
``FAx1`` ``SN``, sum out unused              10     16    unused output
``fakeregfile_128x64`` ``rdata_out[63]``     4      0     unread bit
``INVx1`` ``Y``, on no net                   0      48    no load
``TIELOx1`` ``L``, no load                   0      16    no load
all                                          157    624
============================================ ====== ===== =================

The flow's own extraction (``make neighbours``) gives the unread input ports
a wire to their pin, so it leaves 719 drivers in the same classes.

The ``INVx1`` and ``TIELOx1`` drivers are three inverters and one tie cell
of each tile that drive nothing. They are cells left by the tile's layout
flow and serve no function.

The checks were seen to fail on bad inputs, each at SS. With the net
``*2381`` (a scan flop's ``QN`` to two loads) taken out of a copy of the
tile's sign-off parasitics, flat timing reported 797 drivers, of which 16
(one a tile) reach a load, and failed. The tile's ``clk`` net taken out the
same way leaves every driver annotated, since the clock buffer that drives
it lies in the top. The pin check then failed on the tile pin ``clk``. With
the top's net ``_12095_`` (``dn[5]`` from c0 r0 to c0 r1) taken out of the
top's parasitics, it failed on both tile pins of that net.

2.5 Faults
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
