.. ==========================================================================
.. spec.rst : Jamesonite-TLR specification and plan
.. ==========================================================================

=====================================
Jamesonite-TLR primitive tiler: plan
=====================================

Jamesonite-TLR is the primitive tiler of a tile-based mobile GPU. It takes
setup primitives (triangles, lines and points) and reports, for each band of
32 pixel rows on a screen of up to 4096 x 4096 pixels, which 32-pixel tile
columns each primitive touches. Consecutive primitives of one draw that touch
one band are merged into a strip record. The block is a top level ``tlr`` and
sixteen copies of one hardened tile partition ``tlr_tile``, clocked at
1.25 GHz (800 ps) at the SS corner of ASAP7. The statement of work asks
for 1.125 GHz (889 ps), which releases 1.0 to 1.2 meet; release 2.0 is the
faster speed grade.

This document is the specification. It refines the statement of work and
does not relax it. Names in ``code`` are the RTL's. All parameters live in
``tlr_pkg``.

The specification is that of release 2.1. Release 2.1 charges no record
credit for a step into a slot outside the tile's close mask (sections 5.6
and 7.3) and adds spare cells (section 12); its other function is release
2.0's. Release 1.1 adds two functional
changes to release 1.0, made as one ECO on the released top: lines and points
are expanded at least one pixel wide (section 4.2), and the STALL_COUNT
register counts the stall edges of the primitive input (section 8.4). The
tile is the same in both releases. Each section that release 1.1 changes
says what release 1.0 does. Release 1.2 has the function, ports and cycle
timing of release 1.1 and lowers the power of both levels with clock gates
(section 11).

Release 2.0 is the 1.25 GHz speed grade and a drop-in for release 1.2: the
same function, registers, cycle timing at the ports, pins and outline. It
changes the clocks (section 2.1), the IR drop split (section 10.4), the
partition budgets (section 10.7) and the enables of the dispatch gates
(section 11.2). The other targets of the statement of work are unchanged.

1. Overview
===========

1.1 Data flow
-------------

A primitive enters on the 256-bit input, is expanded to a four-edge quad,
bounded to a band range and a column range, and given each edge's x at the
top of its first band. Admission then checks, for every tile, that the
primitive fits its primitive FIFO and its record credits. The primitive is
broadcast to the four tile columns on the down bus ``dn``. Each tile owns
every sixteenth band and takes from the passing stream only what it owns.
A tile steps its four edges band by band, finds the span of touched columns
and merges it into that band's pending record. Flushed records travel south
on the return bus ``rt``, two slots a column, into a landing FIFO per column
and one strip queue of 512 records in four SRAM banks. The output sends two
records a beat.

1.2 Levels and instances
------------------------

The following table lists the levels.

============ ====================== =======================================
Level        Instances              Contents
============ ====================== =======================================
``tlr``      top                    input, expansion, bound, setup,
                                    admission, dispatch, return, strip
                                    queue, output, AXI
``tlr_tile`` ``u_tile_c<C>_r<R>``   feedthrough, capture, primitive FIFO,
                                    stepper, span, merge, record queue
============ ====================== =======================================

Column C runs 0 to 3 from west to east and row R runs 0 to 3 from south to
north. The tile with id ``t = 4R + C`` owns every band ``b`` with
``b mod 16 = t``. Column C therefore owns the bands with ``b mod 4 = C``. A
primitive up to 16 bands tall has at most one band in each tile.

2. Clocks, reset and modes
==========================

2.1 Clocks
----------

=========== ========= ===================================================
Clock       Period    Use
=========== ========= ===================================================
``clk``     0.800 ns  core, every tile, SRAMs, input and strip output
``aclk``    1.600 ns  AXI4-Lite slave, configuration sets
=========== ========= ===================================================

``aclk`` is an input port. It is ``clk`` divided by two, with rising edges
aligned, and is declared in the constraints as a generated clock of ``clk``.
The two clocks form one synchronous system, so there are no synchronisers.
A ``clk`` edge at which ``aclk`` also rises is an aligned edge. The tile has
``clk`` only.

A signal from the ``aclk`` domain changes only at aligned edges and is read
by ``clk`` logic as an ordinary register output. A signal from the ``clk``
domain that ``aclk`` logic reads is a level that is held for at least two
``clk`` cycles, so that an aligned edge samples it.

2.2 Reset
---------

``rst_n`` is active low, synchronous to ``clk``, and the one reset of both
domains. Datapath registers have no reset. The reset path is as follows.

1. ``rst_sample`` samples ``rst_n`` at every ``clk`` edge.
2. A stretch counter holds the stretched reset asserted for at least
   ``STRETCH`` (16) cycles after the last cycle in which ``rst_sample``
   is asserted. This clears every record in flight on the return bus.
3. Two pipeline stages in the top give the top's internal reset.
4. Row 0's tiles take the internal reset on their ``rst_n``. Each tile
   registers it once, uses the register as its own reset and forwards it
   north on ``rst_n_o``.

Port handshake registers are reset ahead of the pipeline stages:

- ``prim_ready`` and ``strip_valid`` are cleared at the first ``clk`` edge at
  which ``rst_n`` is sampled low, and stay low until the internal reset of
  the top and of every tile has ended. A transfer whose handshake completes
  at that edge is abandoned, as under ARESETn.
- The AXI slave's ready and response-valid registers are cleared at the
  first aligned edge at which ``rst_n`` is sampled low or any reset stage
  (``rst_sample``, the stretch, the two pipeline stages) is asserted. They
  stay low until the internal reset has ended. A transfer whose address,
  data or response handshake completes at that aligned edge is abandoned
  and gets no response. A transfer accepted earlier and still waiting for
  its response is abandoned when the internal reset reaches the slave.
- A one-cycle pulse of ``rst_n`` between two aligned edges is therefore seen
  by the AXI slave at the next aligned edge, and no AXI transfer is accepted
  from that edge until reset ends.

The first transfer after the internal reset ends is processed normally on
either interface. Reset returns every configuration register, the sequence
counter and the draw tracking to their reset values.

2.3 Modes
---------

===== ========= ============================================================
Mode  scan_en   Clocks
===== ========= ============================================================
func  0         ``clk`` 0.800 ns, ``aclk`` 1.600 ns
shift 1         ``clk`` and ``aclk`` at 10 ns, scan chains shift
===== ========= ============================================================

Clock gates are ICGs whose test enable is ``scan_en``, so every register
shifts in ``shift`` mode (section 11.1).

3. Data formats
===============

3.1 Numbers
-----------

================ ======= ===================================================
Quantity         Bits    Format
================ ======= ===================================================
input x, y       16      unsigned 12.4, 0 to 4095.9375 pixels
vertex x, y      18      signed 14.4 after expansion
line width       12      unsigned 8.4, at most 255.9375 pixels; at least
                         1.0 in expansion (section 4.2)
slope dx/dy      32      signed 13.18, two's complement
edge x           32      signed 13.18, arithmetic modulo 2^32
band             7       0 to 127; band b holds rows 32b to 32b+31
tile column      7       0 to 127; column c holds pixels 32c to 32c+31
sequence number  20      modulo 2^20
count            12      1 to 4095
================ ======= ===================================================

In 12.4 units a band is 512 high and a tile column is 512 wide. In 13.18
units a pixel is 2^18 and a tile column is 2^23.

3.2 Input primitive
-------------------

``prim_data`` holds one primitive. Reserved bits are ignored.

========= ========== =======================================================
Bits      Field      Meaning
========= ========== =======================================================
1:0       kind       0 triangle, 1 line, 2 point, 3 draw end
9:2       draw       draw id
25:10     x0         vertex 0 x, 12.4
41:26     y0         vertex 0 y, 12.4
57:42     x1         vertex 1 x
73:58     y1         vertex 1 y
89:74     x2         vertex 2 x
105:90    y2         vertex 2 y
137:106   slope0     dx/dy of edge v0-v1, 13.18
169:138   slope1     dx/dy of edge v1-v2
201:170   slope2     dx/dy of edge v2-v0
255:202   reserved
========= ========== =======================================================

A line uses v0, v1 and slope0. A point uses v0. A draw end uses no field but
kind. The slope of an edge whose height is under half a pixel is never used
(section 5.4), so the sender may saturate it.

3.3 Strip record
----------------

A record stands for a run of primitives with consecutive sequence numbers, of
one draw, that all touch its band, and for the union of their tile columns.

====== =========== =========================================================
Bits   Field       Meaning
====== =========== =========================================================
63     valid       1 for a record
62:56  band        band
55:49  col_first   first touched tile column
48:42  col_last    last touched tile column
41:34  draw        draw id
33:14  seq_first   sequence number of the first primitive
13:2   count       primitives in the run, 1 to 4095
1      full        count reached 4095, so the record took no more
                   primitives
0      closed      the record was pending when a close reached its tile
                   (section 6.3)
====== =========== =========================================================

3.4 Down bus ``dn``
-------------------

Each column's ``dn`` is 408 bits (``DW``), one beat a cycle, registered once
in every tile. The top drives ``tile`` = C into row 0; each tile forwards
``tile + 4``.

=========== ===== ==========================================================
Field       Bits  Meaning
=========== ===== ==========================================================
valid       1     an item is present
hold        1     the column's return hold (section 7.4); valid or not
tile        4     id of the receiving tile
close       1     close every pending record before this item (section 6.3)
prim        1     1 primitive, 0 close only (a draw end)
draw        8     draw id
seq         20    sequence number
band_first  7     b0, first band
band_last   7     b1, last band
col_first   7     first column of the clip range (bound's c0)
col_last    7     last column of the clip range (bound's c1)
vtx         144   four vertices, x and y signed 14.4
flat        4     edge e is under FLAT_DY (8) sub-pixels high
swap        4     the upper endpoint of edge e is vertex e+1
slope       96    slopes of edges 0 to 2, 13.18; edge 3 has none, since
                  its slope is always zero
x_b0        96    x of edges 0 to 2 at the top of band b0, 13.18 modulo
                  2^32; edge 3's x comes from its vertices
=========== ===== ==========================================================

The packed order is that of ``dn_t`` in ``tlr_pkg``, ``valid`` highest.

Every admitted item is sent to all four columns, so ``valid`` and ``hold``
are equal in every column. A tile takes an item when ``valid`` is set and
either ``close`` is set or ``prim`` is set and one of its bands lies in
``band_first`` to ``band_last``. Only these four fields are loaded with
every item. The top loads a column's other fields (``draw`` to ``x_b0``
except the band range) only when a tile of that column takes the item,
and otherwise they keep an older item's values. A tile must read them only
in a beat that it takes.

3.5 Return bus ``rt``
---------------------

Each column's ``rt`` is 136 bits (``RW``).

========= ===== ============================================================
Field     Bits  Meaning
========= ===== ============================================================
credit    8     four lanes of two bits; lane R carries row R's returned
                record credits, 0 to 3 a cycle
slot      128   two record slots; a slot is empty when its valid bit is 0
========= ===== ============================================================

Row 3's ``rt_in`` is tied to zero at the top.

4. Top pipeline
===============

4.1 Input, ``tlr_in``
---------------------

A valid/ready register stage with a two-entry skid buffer. ``prim_ready`` is
a register. Each accepted triangle, line or point takes the next sequence
number. Each accepted item is tagged with the current configuration epoch
(section 8.3). The stall counter of section 8.4 sits beside the port
registers.

4.2 Expansion, ``tlr_expand``
-----------------------------

Expansion turns each primitive into a quad of vertices P0 to P3 (signed
14.4) and four edge slopes. Edge e runs from P(e) to P(e+1 mod 4). The line
width w is read from the primitive's configuration set, into which a commit
writes ``w = max(LINE_WIDTH, 0x010)`` (section 8.3). Lines and points are
therefore expanded at least 1.0 pixel wide, and every LINE_WIDTH from 0x010
up is used as written. Let ``lo = w >> 1`` and ``hi = w - lo``.

=========== ================================================= ===============
Kind        P0, P1, P2, P3                                    Slopes e0..e3
=========== ================================================= ===============
triangle    v0, v1, v2, v0                                    s0, s1, s2, 0
line, x     (x0-lo,y0), (x1-lo,y1), (x1+hi,y1), (x0+hi,y0)    s0, 0, s0, 0
line, y     (x0,y0-lo), (x1,y1-lo), (x1,y1+hi), (x0,y0+hi)    s0, 0, s0, 0
point       (x0-lo,y0-lo), (x0+hi,y0-lo), (x0+hi,y0+hi),      0, 0, 0, 0
            (x0-lo,y0+hi)
=========== ================================================= ===============

A line is offset in x when ``-2^18 <= s0 <= 2^18`` (at most 45 degrees from
vertical) and in y otherwise. Input coordinates are zero-extended to 18 bits
first, so a vertex beyond the screen keeps its true position. Only band and
column ranges are clamped, never a vertex.

For each edge, ``swap = y(e+1) < y(e)``. The upper endpoint (xa, ya) is
P(e+1) when ``swap`` is set and P(e) otherwise; the lower endpoint is
(xb, yb). ``flat = (yb - ya) < 8``.

Triangles do not use w, so the minimum width does not change them.

Release 1.0 has no minimum width. It expands lines and points with
LINE_WIDTH as written, 0 included. A width below 0x010 then gives a quad
narrower than one pixel, and width 0 gives ``lo = hi = 0``: the quad of a
line is the segment from v0 to v1 and that of a point is v0 alone. At width
0x00F only ``lo`` differs from width 0x010 (7 against 8 sixteenths), so the
two quads differ only in their sides at ``-lo``.

4.3 Draw tracking and closes
----------------------------

A close makes every tile close all its pending records before it processes
the item that carries the close. A close is raised on a triangle, line or
point when any of the following holds:

- a previous triangle, line or point was accepted since reset, and its draw
  id differs from this one's;
- the low 19 bits of this primitive's sequence number are zero (the number
  crosses half of its range), so that no pending record outlives a wrap;
- this is the first primitive after a commit that loaded the SEQUENCE
  register.

A draw end item always closes. A close raised on a primitive that bound
drops (section 4.4) is carried to the next item that is dispatched. Draw ends
do not change the draw tracking and take no sequence number.

4.4 Bound, ``tlr_bound``
------------------------

From the quad's minimum and maximum x and y (signed 14.4), and the
configuration set of the primitive:

- ``b0 = max(ymin >>> 9, sy0 >> 5)``,
  ``b1 = min(ymax >>> 9, sy1 >> 5, (H-1) >> 5)``;
- ``c0 = max(xmin >>> 9, sx0 >> 5)``,
  ``c1 = min(xmax >>> 9, sx1 >> 5, (W-1) >> 5)``;

where W and H are the screen size and (sx0, sy0, sx1, sy1) the scissor in
pixels, and every value is first limited below at 0. A primitive with
``b0 > b1`` or ``c0 > c1`` touches no band. It is dropped and counted in
DROP_COUNT; its sequence number is used up. Rounding ``>>>`` is toward minus
infinity, so band and column ranges round outward.

4.5 Setup, ``tlr_setup``
------------------------

For each edge with upper endpoint (xa, ya) and slope s, the x at the top of
band b0 is

``x_b0 = (xa << 14) + (((512 * b0 - ya) * s) >>> 4)  (mod 2^32)``

where ``512 * b0 - ya`` is a signed 19-bit number and the product is exact
(51 bits). Edge 3's slope is zero for every kind of primitive (section 4.2),
so its x is ``xa << 14`` in every band. Setup forms ``x_b0`` for edges 0
to 2 alone, with three multipliers, and the tile takes edge 3's x from its
vertices. Setup has two stages with a carry-save register cut. It also
forms, for each tile t, the number of bands ``n_t`` that the primitive has
in that tile (section 5.2).

4.6 Admission, ``tlr_admit``
----------------------------

Admission is the only stall point after the input. An item is admitted in
the first cycle in which every tile that it needs can take it (section 7),
and never before. A cycle with no item at admission never holds the stages
before it. An admitted item is dispatched to all four columns in the next
cycle.

4.7 Dispatch, ``tlr_disp``
--------------------------

One register set a column drives that column's ``dn``, with ``tile = C`` and
the column's hold bit (section 7.4).

5. Tile
=======

5.1 Feedthrough
---------------

``dn_in`` and ``rt_in`` are registered once. ``dn_out`` is the ``dn``
register with ``tile + 4``. ``rt_out`` is the ``rt`` register with this
tile's credit lane (lane R) replaced and at most one of this tile's records
placed in the first empty slot, slot 0 before slot 1, unless the ``hold`` bit
of the ``dn`` register is set. Records from the north are never displaced.
The valid, hold, tile and credit fields of both registers are clocked every
cycle, and the rest of each only with its valid (section 11).

5.2 Capture
-----------

With ``k = (t - b0) mod 16`` and ``first = b0 + k``, the tile owns
``n_t = ((b1 - first) >> 4) + 1`` bands of the primitive when
``first <= b1`` and none otherwise. The tile writes an entry into its
primitive FIFO when the ``dn`` register holds a valid item with ``n_t > 0``
or with ``close`` set. An entry costs ``w = max(n_t, 1)`` stepper cycles.
At capture the tile forms each edge's x at the top of its first band,

``x_first = x_b0 + k * (slope << 5)  (mod 2^32)``

by shifts and adds.

5.3 Primitive FIFO and stepper
------------------------------

The FIFO holds ``PFIFO_DEPTH`` entries. An entry written at the end of cycle
c is at the head from cycle c+1 at the earliest. The stepper issues one
(primitive, band) step a cycle, in order, with no stall: step j of an entry
is band ``first + 16 j`` with ``x_top = x_first + j * (slope << 9)`` and
``x_bot = x_top + (slope << 5)``. A close-only entry issues one step with
no band. The entry leaves the FIFO at the end of the cycle of its last step.

Stepping adds exact multiples of the slope, so the only error is the slope's
rounding to 18 fraction bits: at most 2^-19 pixel a row, or 2^-7 pixel over
4096 rows, under half a sub-pixel (1/32). This is the accumulation bound of
the division-based DDA in the reference paper on a power-aware dynamically
reconfigurable rendering engine, section II (algorithm level design), with
its error term set to the slope's last bit. The outward margin E of section
5.4 covers it.

The occupancy in a cycle counts every entry written before it whose last
step is in that cycle or later. An entry may be written only while the
occupancy is below ``PFIFO_DEPTH``. The top guarantees this (section 7.2);
the tile asserts it.

5.4 Span
--------

For band b, let ``Ytop = 512 b`` and ``Ynext = 512 (b + 1)`` (12.4 units).
Edge e with endpoints (xa, ya) above (xb, yb) is active when
``ya <= Ynext`` and ``yb >= Ytop``. An active edge gives two candidates in
13.18 units:

- top: ``xa << 14`` if ``ya >= Ytop`` or the edge is flat, else ``x_top``;
- bottom: ``xb << 14`` if ``yb <= Ynext`` or the edge is flat, else
  ``x_bot``.

Vertex x values are sign-extended to 32 bits. A flat edge thus gives both
its endpoints, in place of a crossing that its slope cannot represent.
Over the candidates of the active edges, with ``E = 2^11`` (2^-7 pixel, the
bound on the stepping error):

``col_lo = (min_x - E) >>> 23``, ``col_hi = (max_x + E) >>> 23``

computed with at least 34 bits. The span is
``[max(col_lo, col_first), min(col_hi, col_last)]``. It is empty, and the
band is not touched, when no edge is active or the low end exceeds the high
end.

5.5 Merge
---------

Each tile has 8 pending record slots, slot ``b >> 4`` for band b. A slot is
free, open or closed, and stores the band's columns, draw, first sequence
number, stored next sequence number, count and a full bit. The merge reads,
compares and writes back the slot in one cycle.

A touched step with sequence number n, draw d and span [lo, hi] merges into
its slot when the slot is open, ``draw = d``, ``next = n``, the full bit is
clear, and ``lo <= last + 1`` and ``hi + 1 >= first`` (overlap or
adjacency). A merge widens the columns to the union, adds one to count and
next, and sets full when count reaches 4095.

Otherwise a touched step flushes the slot's record if the slot is open or
closed, and opens a new record (count 1, next n + 1) in it. A step that is
not touched changes nothing.

5.6 Record queue and credits
----------------------------

The record queue holds ``RQ_DEPTH`` records and has two write ports: port A
for the step's flush and port B for the drain of closed slots. Port A's
record is written ahead of port B's in the same cycle. One record a cycle
leaves the queue into ``rt_out``.

A credit stands for one record queue entry. The top charges one credit for
every band step into a slot of the tile's close mask (section 6.3), and one
for every slot that a close may flush. A step into a slot outside the close
mask is not charged: it meets a free slot, which writes no entry, or a
closed one, whose record the close has already paid for. An open slot is
always in the close mask, so every step that writes an entry of its own is
charged. The credits return as follows:

- a charged step that writes no entry (a merge, a record opened in a free
  or closed slot, or no touch) returns its credit at once;
- at a close, each slot in the tile's close mask (section 6.3) that is not
  open returns its credit at once; each open slot keeps it until its record
  is written;
- an entry returns its credit when its record reaches the top.

Credits returned at once add to a counter in the tile, which sends up to 3
a cycle on lane R.

6. Merge and flush rules
========================

6.1 Summary
-----------

A record is flushed, in the order of its band's steps, when:

- a touched step of the band does not merge (a gap in sequence numbers, a
  draw change, columns neither overlapping nor adjacent, or a full count);
- a close reaches the tile (draw change, draw end, sequence half-range,
  sequence load).

6.2 Sequence numbers
--------------------

Sequence numbers run across draws and wrap at 2^20. A close at every half of
the range means that a pending record is closed at most 2^19 primitives
after it opened, so its stored next number cannot alias.

6.3 Close
---------

A close takes effect in the tile at the merge of the first step of the item
that carries it, ahead of that step. Every open slot becomes closed. Closed
slots drain through port B, one a cycle, lowest slot first, skipping the
slot that the current step uses. A step that meets a closed slot flushes its
record through port A and opens a new one, so each band keeps its order.

The close mask of a tile is the set of slots whose bands were stepped since
the previous close. The top keeps the same mask for each tile from the bands
that it dispatched, and charges a close one credit for each slot in it.

7. Flow control
===============

7.1 Principles
--------------

The down bus and the tiles never stall. The top guards each tile's FIFO with
a mirror and its record queue with credits. The return bus never stalls; the
top guards its landing FIFOs and strip queue with the column hold bits.

7.2 FIFO mirror
---------------

For each tile the top keeps W, the step cycles still to run, and N, the
entries admitted since W was last zero, saturating at ``PFIFO_DEPTH``.
Every cycle W falls by one when it is above zero. Admitting an entry of cost
w adds w to W and one to N. The
occupancy estimate is ``min(N, W)``; it is never below the tile's occupancy
at the cycle the entry reaches the tile, since every entry costs at least
one cycle. An entry is admitted when, and only when, the estimate is below
``PFIFO_DEPTH`` (and the tile's credits, section 7.3, allow it).

7.3 Record credits
------------------

Each tile starts with ``RQ_DEPTH`` credits. The top keeps each tile's
close mask as the tile does (section 6.3) and charges the credits of
section 5.6. An item that closes needs, in each tile t that captures it,
the size of t's close mask: its steps all follow the close, so none of them
is charged. Any other item needs one credit for each of its steps in t that
falls into t's close mask. The admission test asks for ``n_t`` credits
whenever the item's band mask in t meets the close mask, and for none
otherwise: that is exact for primitives up to 16 bands tall, which have at
most one step in a tile, and an upper bound for taller ones. The charge is
always exact. Credits come back on the lane of the tile's row, and for each
record of the tile (band mod 16) that reaches the top's return register.

The credit loop from row 3, counted from the admission cycle a:

======= ===========================================
Cycle   Stage in row R
======= ===========================================
a       admission charges the credit
a+1     dispatch register
a+2+R   tile's ``dn`` register, capture
a+3+R   stepper (entry at the FIFO head)
a+4+R   span register
a+5+R   merge, record queue write, credit counted
a+6+R   ``rt_out`` register of row R
a+6+2R  ``rt_out`` register of row 0
a+7+2R  top return register
a+8+2R  per-tile credit return register
a+9+2R  credit register updated, usable by admission
======= ===========================================

Row 3's loop is 15 cycles with an empty FIFO, and up to
``PFIFO_DEPTH - 1`` more while entries wait. A record returns its credit
one cycle later, once it is placed on ``rt``. At ``PFIFO_DEPTH`` 6 row 3's
loop is therefore 15 to 20 cycles, 21 for a record's credit.

A tile takes at most one step a cycle and is charged at most one credit a
step: a step into the close mask pays when it is admitted, and the first
step into any other slot is paid for by the next close, one credit a slot.
The credits out of one tile at a time are therefore those of the last 21
cycles or so, and a close needs up to 8 at once. The hardest stream is a
close every eight primitives, each draw touching all eight slots of one
tile, so that the tile flushes one record a cycle: each close's 8 credits
stay out until its eighth record reaches the top, 22 cycles in row 3 with
an empty FIFO, so two earlier closes hold up to 16 when the next one asks
for 8. That
is 24, within ``RQ_DEPTH`` = 32, and such a stream is taken at one
primitive a cycle from every row (bench case ``one_column``, sections 7.5
and 12 of the verification plan). Release 2.1 adds no stage to the loop,
the return path or the column crossing, so this table and those of
sections 7.4 and 9 are release 1.2's.

7.4 Return path and hold
------------------------

The top registers each column's ``rt``, writes the valid slots (slot 0
first) into that column's landing FIFO of ``LAND_DEPTH`` (16) records, and
moves up to four records a cycle from the landing FIFOs into the strip
queue. Each non-empty column gets at least one of the four writes a cycle;
the rest go round-robin, at most two a column. The strip queue is one ordered
FIFO of 512 records in four SRAM banks of 128 (``fakeregfile_128x64``);
record i goes to bank ``i mod 4``, so four consecutive records use four
different banks. Which column takes a spare write is seen at the ports only
in the order of records of different bands, which section 7.6 leaves free.

A column's hold bit is set when its landing FIFO holds ``LAND_HOLD`` (4) or
more records, or when the strip queue has ``SQ_HOLD`` (160) or fewer free
entries. After the top sets a hold, row R stops placing records
``2 + R`` cycles later, and records already placed reach the landing FIFO
within ``10`` cycles for row 3. A column delivers at most two records a cycle
and drains at least one, so its landing FIFO grows by at most 11 after the
hold: 4 + 11 is within 16. When the strip queue's free entries fall to 160,
at most 60 records wait in the landing FIFOs and at most 88 more (two slots,
four columns, 11 cycles) are still in flight: 148 fit in the 157 or more
entries that are left.

7.5 Throughput
--------------

With the mirror, the credits and the two slots a column, the block accepts
one primitive a cycle for primitives up to 16 bands tall while flushed
records average at most two a cycle, and while no column's share of them
averages over two a cycle. A close costs no cycle. Primitives taller than 16
bands cost ``ceil(n / 16)`` stepper cycles in some tile, so a stream of
primitives n bands tall that flush few records is accepted at one every
``ceil(n / 16)`` cycles.

7.6 Ordering
------------

Records of one band leave in primitive order. Records of different bands may
interleave in any order.

8. Output and configuration
===========================

8.1 Strip output
----------------

``strip_data`` carries two records a beat, the older in bits 63:0. A beat
may carry one record, in bits 63:0, with bit 127 clear. ``strip_valid`` and
``strip_ready`` follow valid/ready rules; ``strip_valid`` is a register.

8.2 Registers
-------------

The AXI4-Lite slave has 12-bit addresses and 32-bit data. Its register map
is given in the interface document.

8.3 Configuration commit
------------------------

Writes to SCREEN, SCISSOR_X, SCISSOR_Y, LINE_WIDTH and SEQUENCE go to shadow
registers. A write to COMMIT copies the shadow set into the inactive one of
two configuration sets and makes it active. Every accepted item carries a
one-bit epoch naming its set, which expansion and bound read.

The commit copies the line width as ``max(LINE_WIDTH, 0x010)``. The
comparison sits on the copy in the ``aclk`` domain, which has a period of
1.600 ns, so the expansion stage in ``clk`` gains no logic. LINE_WIDTH itself
reads back the shadow value as written, below 0x010 included. Both sets reset
to 0x010, the reset value of LINE_WIDTH, so no set ever holds a width below
0x010. A set is written only by reset and by a commit, and an item of the
older epoch keeps its set until it has left bound. Release 1.0 copies the
line width as written.

The commit's write response is sent at the aligned edge at which the new set
becomes active. An item accepted at that edge uses the old set. An item
accepted at any later edge uses the new set. A commit waits, with its
response held back, until no item of the older epoch remains in the input,
expansion or bound stages.

A commit after a write to SEQUENCE also loads the sequence counter: the first
primitive accepted after the commit takes the SEQUENCE value, and closes.
Only the first commit after the write loads it, whatever the write's byte
strobes, and reset forgets a write that no commit has loaded.

8.4 Stall count
---------------

STALL_COUNT counts the ``clk`` edges at which ``prim_valid`` is high and
``prim_ready`` is low. Counting starts after the first edge after a reset at
which ``prim_ready`` is high. A flag, cleared by reset, is set at that edge,
and an edge counts only while the flag is set. The port is held not ready
through the internal reset and its stretch (section 2.2), and those edges are
never counted, so the count seen at the ports does not depend on the length
of the stretch.

The counter, its flag and a stall register are ``clk`` registers in
``tlr_in``, cleared by the internal reset. A stall edge is registered first
and added at the next edge, as a taken beat is for PRIM_COUNT, because
``prim_valid`` arrives 400 ps into the cycle and a 32-bit increment does not
fit behind it. The counter has 32 bits and wraps at 2^32. Reset clears it,
and it stays 0 until the first stall edge after ``prim_ready`` has risen.
The AXI slave is released from reset before ``prim_ready`` rises, so a read
made in the first ``aclk`` cycle after reset returns 0. The AXI slave reads
the counter through the same path as PRIM_COUNT, and a write to it is
ignored (interface, section 2).

Release 1.0 has no stall counter. Its address 0x02C is unmapped and reads 0.

9. Latency and limits
=====================

============================================ ===========================
Item                                         Value
============================================ ===========================
span merge                                   1 cycle
``dn`` across a column, dispatch to row 3    4 cycles
``rt`` across a column, row 3 to the top     4 cycles
sustained input rate, up to 16 bands         1 primitive a cycle
record output                                2 a beat
============================================ ===========================

10. Floorplan, power and clock
==============================

10.1 Block
----------

The block is a rectangle. Four columns of four tiles stand above a top strip
on the south edge. Channels between tiles are 8 um wide both ways (at most
10 um) and hold clock buffers, repeaters, tie and hold cells, and no datapath
flop. Tiles are placed unmirrored, so that each ``dn``, ``rt``, scan, reset
and scan-enable pin pair lines up across every channel.

The top strip is set by the SRAMs (8.36 x 33.6 um each). Under each column
lie its dispatch register and return register. The strip queue is one FIFO
striped over all four SRAM banks, so no bank belongs to a column: the four
banks stand in the centre of the strip beside the output, their pins turned
to the logic. The centre also holds the input, expansion, bound, setup,
admission and AXI slave. The block's ports are on the south edge in the order
of that data flow.

10.2 Tile
---------

The tile is about 1.2 times as wide as it is tall, and its core is sized for
62% utilisation from the synthesised area. The synthesised tile (13,360 cells,
2,568.5 um2 at ``PFIFO_DEPTH`` 6) grows by scan flops and by about 10% for the
clock tree and hold repair, which gives a core of 79.92 x 66.96 um
(5,351 um2) and a die of 82.512 x 69.120 um. The routed tile fills 63.7% of
its core. Release 2.0 keeps this outline and every pin,
so that the tile stays a drop-in. Synthesised for 800 ps it has 13,709
cells (3,026.6 um2 after the scan swap) and places at 61.0% of the core
(run r21). The merge and the record queue sit near the south edge, where
``rt_out`` leaves.

Every pin pair stands at one x on the south and north edges, on M5. The
south edge holds ``dn_in``, ``rt_out``, ``rst_n``, ``clk``, ``scan_en`` and
``scan_out``. The north edge holds their partners ``dn_out``, ``rt_in``,
``rst_n_o``, ``scan_en_o`` and ``scan_in``, and ``clk`` has none. The 551
pin columns are spread evenly over the free M5 tracks, west to east in the
order of the following table, and the bits of each group rise from west to
east. An edge's ``x_b0`` and slope therefore do not stand together: edge
0's ``x_b0`` enters at x 1.4 to 6.0 um and its slope at 71.8 to 76.4 um.
The x figures are those of the tile's pin stage (``5_pins``) on the sources
of commit b03c01d.

============= ============ =================================================
x, um         ``dn`` bits  Pins
============= ============ =================================================
1.4 to 6.0    0 to 31      ``x_b0`` of edge 0
6.1 to 10.7   128 to 159   slope of edge 1
10.8 to 15.5  32 to 63     ``x_b0`` of edge 1, and scan chain 0 at 11.4
15.7 to 19.6  160 to 191   slope of edge 2
19.8 to 32.9  256 to 343   vertex 1 x bits 2 to 17, vertices 2 and 3, and
                           scan chain 1 at 31.6
33.0 to 42.3  344 to 407   ``col_last`` up to ``valid`` (section 3.4)
42.4 to 61.7  none         ``rt`` bits 0 to 135 (slot 0, slot 1, credit),
                           and scan chain 2 at 51.2
61.9 to 62.1  none         ``rst_n``, ``clk`` and ``scan_en``
62.3 to 66.8  64 to 95     ``x_b0`` of edge 2
67.0 to 71.7  192 to 223   ``swap``, ``flat``, vertex 0 y, vertex 0 x bits
                           0 to 5, and scan chain 3 at 71.2
71.8 to 76.4  96 to 127    slope of edge 0
76.5 to 81.1  224 to 255   vertex 0 x bits 6 to 17, vertex 1 y, vertex 1 x
                           bits 0 and 1
============= ============ =================================================

10.3 Layers
-----------

The following table gives the routing layers.

======= ===================================== ==============================
Level   Signals                               Power
======= ===================================== ==============================
tile    M2 to M6                              M1 rails, straps to M6, pins M6
top     M2 to M7; over tiles M7 only          M8 and M9 mesh over the block
======= ===================================== ==============================

10.4 IR drop
------------

The statement of work allows 3% of the supply per rail, and the drops of the
two levels add. The top takes the larger share, because its strip feeds the
four SRAMs and its mesh reaches the tiles only through via stacks. The budget
is split as follows:

======================================== ========= =============
Path                                     Budget    Releases 1.x
======================================== ========= =============
top supply to the tile's M6 pins         2.4%      2.0%
tile's M6 pins to its M1 rails           0.6%      1.0%
sum at any cell                          3.0%      3.0%
======================================== ========= =============

The current rises with the clock. At 889 ps the top's VSS drop was 1.94% of
its 2.0% and the tile's 0.28% of its 1.0% (run r19), so release 2.0 moves
0.4% of the sum from the tile to the top.

Each level's sign-off holds its drop to its share, and the project's IR sum
script adds the two levels' drops rail by rail against the 3.0%. Each SRAM
is taken at 3 mW at least. The sign-off analysis takes a bank's power from
its timing view on the workload, about 9.2 mW in run r10, which is the
harder case.

The top's mesh is fed at its M9 straps, 1.6 um wide at a pitch of 10.8 um
for each rail. Each level M6 strap of the strip, and each M6 pin of a tile,
meets every M9 strap of its rail by a stack of two columns of cuts, so that
no M7 landing is wider than the 0.64 um that the PDK allows. Over each SRAM
the M5 straps are 0.216 um wide at a pitch of 1.62 um, in place of the
strip's 0.12 um at 5.4 um, because a bank draws its current at one spot and
the vias from M5 to M6 above it carried most of the drop.

10.5 Clock
----------

Insertion delay is at most 595 ps from ``clk`` to any register, and skew is
at most 100 ps over all registers of both levels. The insertion delay is
shared between the levels as the following table gives. A tile that meets
its share therefore meets the limit inside any top that meets its own. The
tile's share lies within the 350 ps that the statement of work allows inside
a tile.

======================================== =========
Path                                     Budget
======================================== =========
``clk`` port to a tile's ``clk`` pin     295 ps
tile's ``clk`` pin to its registers      300 ps
``clk`` port to any register             595 ps
======================================== =========

A tile's ``clk`` pin is timed at the first cell inside the tile, so the wire
into the tile counts to the top. The top's tree reaches the 16 tile ``clk``
pins, matched within 30 ps, as far ahead of the top's own registers as the
tile's tree takes, so that the registers of both levels are clocked
together. The 30 ps is the tree builder's skew bound. A bound of 20 ps
matched the pins within 14 ps but made the tree about 30 ps longer, and the
reset port's path, whose budget follows the tree, then missed setup by 65 ps
at global route (run r09). Timing across each tile boundary is judged by the
neighbour report, not by the match. The tile's tree is built to one target. The register files' clock
pins are balanced to the registers, and ``aclk`` is balanced to ``clk``.
Each register file's ``rclk`` and ``wclk`` load the clock with 25 fF each,
as much as 90 register clock pins, so they have a clock buffer of their own
beside the bank and share no leaf with registers. At each level the tree
builder balances the branches behind the clock gates against the free ones.

10.6 Threshold voltage
----------------------

Cells are LVT and SLVT. SLVT is at most 28% of the cells at each level.

10.7 Port drivers, loads and partition budgets
----------------------------------------------

Every input of either level is taken as driven by ``BUFx4_ASAP7_75t_L`` and
every output as loading 10 fF. ``rst_n`` and the scan ports have no budget of
their own in the statement of work and take the primitive port's 400 ps.

The tile's ports face a neighbour tile across an 8 um channel. A
tile-to-tile path starts and ends in the same tile design, so the two
sides must fit one period together. Each side gets at most 35% of the
period (280 ps, 255 ps after the 25 ps of uncertainty) inside its tile, so a
tile's port budget is 65% (520 ps) outside, and the channel keeps 30%
(240 ps) for its wire and any hold cells. On release 1.2's layouts the
input path took 281.5 ps and the output path 238.2 ps, 519.7 ps against
510, because three hold cells stood on each ``dn_in`` input.

Inputs also hold against data that arrives early, since a neighbour's clock
may lead. The allowance is 40 ps at every corner. The top matches the
sixteen ``clk`` pins within 30 ps (section 10.5; 18.4 ps at FF in run r19),
and the branches of two neighbours part three buffers above their pins,
which leaves about 100 ps of tree at FF that they do not share. 5% OCV on
that tree, early on one side and late on the other, adds 10 ps. The tile's
own OCV is timed inside the tile. Hold padding beyond the allowance goes
into the channels, where the top's hold repair places it, and the neighbour
report times every boundary at SS and FF. Release 1.2 used a round 50 ps.

11. Clock gating
================

Release 1.2 lowers the power of both levels by clock gating. In release
1.1 the block drew 146.2 mW on the workload at TT: 87.1 mW in its sixteen
tiles (5.44 mW each), 36.8 mW in the four register files and 22.3 mW in the
top's own cells (run r17, by unit from release 1.1's sign-off power table).
A register that is clocked while its value does not change still draws the
power of its clock pin and of the tree that drives it, and a clock gate
stops both. The register files stay on the free clock (section 11.4).
Gating changes no
port, no cycle and no register value that logic reads (interface, section
5).

11.1 Rule
---------

Every clock gate is a ``tlr_clock_gate``, an ICG whose enable is latched
while its clock is low and whose test enable is ``scan_en``. Every register
that section 11.2 does not name is on the free clock. At both levels these
include the following:

- the valid bit of every pipeline stage and bus slot, and the pointers and
  counts of every queue;
- the column hold bit and the tile id of ``dn``;
- the credit lanes of ``rt``;
- the reset registers of both levels, and the forwarding of reset and
  ``scan_en`` through the tiles.

Payload is gated by its valid. It loads only in a cycle in which a valid
item arrives, or in some of them (section 11.2), and otherwise holds an
older item's value, which no logic reads. A valid bit behind a gate would
hold a stale 1 after the last transfer, and the next stage would take the
same item again in every cycle. A hold bit behind a gate would stay set
after the landing FIFO drained, and the column would deadlock (design
review, case P-1).

``scan_en`` opens every gate, so every register shifts in ``shift`` mode,
gated or not.

A synchronously reset register behind a gate has reset in its gate's
enable, so that the reset is clocked in. The status counters and the
admission state of section 11.2 are such registers. Every other gated
register has no reset.

An enable is timed to its gate like any other path, at SS and at FF. The
enables of the tile's ``dn`` and ``rt`` gates come from the tile's input
pins, so their setup to the gate is taken from the 35% of the period that
a tile-to-tile path has inside the tile (section 10.7).

11.2 Gated groups
-----------------

The following table gives every gated register group, with the release that
added its gate. A count in parentheses is the number of gates of the group.
The top has 132 gates, and each tile 52. Releases 1.0 and 1.1 had 84 and 48.

========================= ============================= ============================= ============================================ =======
Unit                      Registers                     Enable                        Why no stale value is read                   Release
========================= ============================= ============================= ============================================ =======
``tlr_in``                the two skid buffer entries   ``prim_ready``, at the entry  an entry is read only while its occupied     1.0
                          (2)                           that is written next          bit is set
``tlr_in``                PRIM_COUNT                    reset, or a primitive taken   none is stale: without a taken primitive     1.2
                                                        at the last edge              the next count is the count
``tlr_in``                STALL_COUNT                   reset, or a stall edge        none is stale, as for PRIM_COUNT             1.2
                                                        registered at the last edge
``tlr_expand``            the expansion register but    an item advances into it      read only while ``x_valid`` is set           1.0
                          its valid bit
``tlr_bound``             the bound register but its    an item advances into it      read only while ``b_valid`` is set; a        1.0
                          valid bit                                                   dropped item loads it with ``b_valid`` clear
``tlr_bound``             DROP_COUNT                    reset, or a drop registered   none is stale, as for PRIM_COUNT             1.2
                                                        at the last edge
``tlr_setup``             the setup register but its    an item advances into it      read only while ``s_valid`` is set           1.0
                          valid bit
``tlr_admit``             each tile's credits, spare    reset, an item that the tile  none is stale: with no item and no return    1.2
                          credits, close mask and mask  takes, or a credit return     the next state is the state, since a tile
                          size (16)                     for the tile                  that takes no item adds nothing to its mask
``tlr_admit``             each tile's FIFO mirror: W,   reset, an item that the tile  none is stale: at W of zero, N is zero and   1.2
                          N and the free flag (16)      takes, or W above zero        the tile is free, and they stay so
``tlr_disp``              each column's ``close``,      the setup register holds an   a tile reads them only while ``valid`` of    1.0;
                          ``prim`` and band range (4)   item (``s_valid``)            ``dn`` is set (section 3.4)                  2.0
``tlr_disp``              each column's other fields,   ``s_valid`` and a tile of     a tile reads them only in a beat that it     1.2;
                          ``draw`` to ``x_b0`` (4)      the column has an entry       takes (section 3.4)                          2.0
``tlr_return``            each column's two slot        the slot's valid bit on       a slot is landed and its credit counted      1.2
                          records (8)                   ``rt_in``                     only while its valid bit is set
``tlr_return``            landing FIFO entries (64)     the entry is written          read only from its write to its pop          1.0
``tlr_strip_q``           each bank's write address     the bank is written           the bank writes them only at the next edge,  1.0
                          and data (4)                                                with its registered write enable
``tlr_strip_q``           prefetch entries (6)          the entry is written          read only while it holds a record            1.0
``tlr_out``               the output beat but           a beat is loaded              ``strip_data`` is taken only with            1.0
                          ``strip_valid``                                             ``strip_valid`` set
``tlr_out``               RECORD_COUNT                  reset, or a beat taken at     none is stale, as for PRIM_COUNT             1.2
                                                        the last edge
``tlr_tile_return``       ``dn`` but ``valid``,         ``valid`` on ``dn_in``        capture writes only with ``valid`` set;      1.2
                          ``hold`` and ``tile``                                       ``dn_out`` carries the held fields north
                          (402 bits)                                                  with ``valid`` clear
``tlr_tile_return``       each ``rt`` slot's record     the slot's valid bit on       a slot with its valid bit clear is empty:    1.2
                          but its valid bit (2)         ``rt_in``                     the tile may place its record there, and
                                                                                      the top loads nothing from it
``tlr_tile_fifo``         primitive FIFO entries (6)    the entry is written          read only from its write to its last step    1.0
``tlr_tile_stepper``      next x of each edge; the      the FIFO head holds an entry  next x is read only at a later step of the   1.0;
                          step register but                                           same entry; the step register only while     1.2
                          ``step_valid``                                              ``step_valid`` is set
``tlr_tile_span``         the span register but         ``step_valid``                read only while ``span_valid`` is set        1.2
                          ``span_valid``
``tlr_tile_merge``        pending record slots (8)      a touched step of the slot    read only while the slot is open or closed;  1.0
                                                                                      the slot states are on the free clock
``tlr_tile_record_queue`` record queue entries (32)     the entry is written          read only from its write to its load into    1.0
                                                                                      the head
``tlr_tile_record_queue`` head record                   the head loads                read only while ``head_valid`` is set        1.0
========================= ============================= ============================= ============================================ =======

In ``tlr_disp`` release 1.0's gate, enabled by an admitted item, clocked
every field of a column but ``valid``, ``hold`` and ``tile``. Release 1.2
keeps it for the four fields that decide whether a tile takes the item,
and adds the column's own gate for the rest. Release 2.0 opens both gates
for the item that the setup register holds, admitted or not, so that the
enables come from registers. At 800 ps the admission decision reached the
column 0 gate's enable 2.0 ps late in the routed top (run r20), since a
gate's clock arrives ahead of its registers. While admission stalls, the
registers load the held item again, and ``valid`` stays clear until the
item is admitted. In ``tlr_tile_stepper`` the
step register joins the gate of the next x, which release 1.0 added.

The status counters count registered events, a taken primitive, a stall
edge, a drop or a taken beat, one edge after they happen (section 8.4), so
their enables are register outputs. The gates of admission include reset,
since their registers are reset synchronously (section 11.1).

11.3 Constant enables
---------------------

Row 3's ``rt_in`` is tied to zero (section 3.5), so the row-3 tiles never
open their two ``rt`` slot gates. Row 3 places its records in slot 0, the
first empty slot (section 5.1), so row 2 never receives a record in slot 1
and never opens its slot 1 gate. These gates toggle in the other rows. The
tile is one design for all sixteen places, so they stay.

11.4 Register files
-------------------

The four register files stay on the free clock in release 1.2. Their
timing view gives 1.345 pJ at every rising and every falling edge of
``rclk`` and of ``wclk``, whether the bank reads or writes or not, so their
power is clock power: 6.2 mW a bank on the workload, besides the 3 mW a bank
that the sign-off analysis assumes. A trial of run r17 clocked each
``rclk`` only at reads and each ``wclk`` only at writes, behind two gates in
the bank wrapper. The block's workload power fell from 146.2 to 127.4 mW
with release 1.1's other logic. Together with the top's other gates, the
global route's congestion beside bank 2's pin edge (x 225 to 250 um, y 0
to 75 um) doubled, the router left 2,205 violations there, and setup and
slew failed on the strip queue's nets. The gates were taken out; gating the
banks needs that channel opened first.

12. Spare cells and metal-only fixes
====================================

Release 2.1 is release 2.0 with spare cells at both levels, so that a fix
after tape-out can be made in the metal and via layers alone, and with the
record credit charge of sections 5.6 and 7.3. The ports, pins, layers,
outline and clocks are release 2.0's, and every target of release 2.0
holds. This section sets the spare plan and
the fix stage. The spare counts and areas are the spare stages' reports on
release 2.1's layouts; the mix was judged on release 2.0's netlists and
changes, as section 12.1 says. Run r24 records the closure of the layouts
with spares, and run r25 the trials of the fix stage.

12.1 Mix
--------

A cluster holds the gates that small fixes need. The mix follows the
project's own changes and the netlists' cell use.

* Release 2.0's routed tile has 17,582 cells besides fill and taps: 33.0%
  scan flops, 10.9% inverters, 10.0% buffers and 10.0% delay cells (HB1 to
  HB4, all of them hold repair), then AND-OR and OR-AND forms, full adders
  (2.1%), NAND2 (1.4%), XOR2 (0.8%, against 0.4% XNOR2) and NOR2 (0.6%).
* Release 2.0's routed top has 53,083 cells: 19.3% HB1 delay cells (97% of
  them hold repair), 19.0% scan flops, 17.5% buffers (78% repair), 8.3%
  inverters, 2.2% full adders, XOR2 0.7% against XNOR2 0.4%.
* ECO 1 (run r15) added a 32-bit count and changed 42 register inputs. A
  count wants a majority or full-adder cell and XOR2; a changed input wants
  AND-OR and OR-AND forms, which NAND2, NOR2, AOI22 and OAI22 build.
* The closure runs (r21) repaired setup with buffers and inverters and hold
  with delay cells. A hold fix from spares needs a delay cell.

The counts come from scripts of the layout tool on the routed netlists of
release 2.0. A cluster therefore holds the following cells, all LVT, so
that the SLVT share can only fall.

======== ====================== ========= ======================================
Function Cell                   Width um  Inputs tied to
======== ====================== ========= ======================================
tiehi    TIEHIx1_ASAP7_75t_L    0.162     (drives ``spare_<cluster>_hi``)
tielo    TIELOx1_ASAP7_75t_L    0.162     (drives ``spare_<cluster>_lo``)
inv2     INVx2_ASAP7_75t_L      0.216     low
inv4     INVx4_ASAP7_75t_L      0.324     low
buf2     BUFx2_ASAP7_75t_L      0.270     low
buf4     BUFx4_ASAP7_75t_L      0.378     low
dly      HB1xp67_ASAP7_75t_L    0.216     low
nand2    NAND2x1_ASAP7_75t_L    0.324     high
nor2     NOR2x1_ASAP7_75t_L     0.324     low
aoi22    AOI22x1_ASAP7_75t_L    0.540     high
oai22    OAI22x1_ASAP7_75t_L    0.540     low
xor2     XOR2x1_ASAP7_75t_L     0.648     low
maj      MAJx2_ASAP7_75t_L      0.486     high
dff      SDFHx1_ASAP7_75t_L     1.350     low (CLK, D, SI and SE)
icg      ICGx1_ASAP7_75t_L      0.972     low (CLK, ENA and SE)
======== ====================== ========= ======================================

Three kinds of cluster use this mix. A full cluster holds the first
fourteen cells (5.94 um of row, 1.60 um2). A gated cluster adds the clock
gate (6.91 um, 1.87 um2). A channel cluster holds only the ties, the
inverters, the buffers and the delay cell (1.73 um, 0.47 um2), since the
channels hold no datapath flop.

12.2 Count and area
-------------------

The count is about 2% of each level's placed cells.

====== ========================= ======= ========= ============================
Level  Clusters                  Cells   Area um2  Share
====== ========================= ======= ========= ============================
tile   30 full, 5 gated          495     57.4      2.8% of release 2.0's 17,582
top    29 full, 6 gated,         1,280   110.0     2.4% of release 2.0's 53,083
       112 channel
====== ========================= ======= ========= ============================

The tile's outline is fixed. Release 2.0 places at 60.3% of its core of
5,351 um2, against the 62% that the floorplan check holds: 91 um2 of
headroom. The tile's spares take 57.4 um2, 1.1% of the core. The figures
of this table are the spare stages' own reports on release 2.1's layouts
(stage ``9_spares``); the floorplan check's utilisation of the tile with
its spares is given in the README's targets table.

Spares count in the placed utilisation, in power and in leakage. They are
never counted toward the statement of work's cell estimates: every cell
count of this specification and of the sign-off reports names spares apart.

12.3 Placement
--------------

The spare stage (``9_spares``) runs after placement and before repair.
Clusters are placed whole in one row, ``FIRM``, so that no later stage
moves them; the detailed placement then moves the cells beneath them.

* Tile: a grid of 6 by 5 clusters over the core (13.3 by 13.4 um pitch),
  so that every point of the core has a grid point within 9.5 um, and
  five gated clusters beside the control logic, each at the densest 4 um
  bin of its unit's cells: the merge, the record queue (two, one in each
  half), the return and the FIFO's pointers.
* Top: a grid of 14 by 2 full clusters over the strip (26.0 by 24.8 um
  pitch) and six gated clusters beside the AXI slave, the configuration
  (``u_setup``), the input, the admission and the dispatch (two).
* Cover. The reach is 10.5 um in the tile and 20 um at the top, measured
  from a cell's origin to a cluster's centre. Where a placed cell is
  farther than the reach from every cluster, the stage adds a cluster
  there: a full cluster in the tile and in the top's strip, a channel
  cluster in the top's channels and edges. The tree and repair add cells
  after the stage, so the cover also holds every place where a later
  cell may stand: points along every row outside blocks, at each row's
  origin and every 0.5 um in x, with the row's far end. A later cell's
  origin lies on a row within 0.25 um of such a point, so the points are
  held to the reach less 0.25 um. With placed cells alone, 28 cells of the
  routed top stood beyond 20 um (commit 3e1bdae's top); with a 5 um
  lattice set half a pitch inside the core, a port buffer on the tile's
  bottom row stood 10.5 um from the nearest cluster (run r24).

Names start with ``spare_``, then the cluster and the function:
``spare_c07_nand2``. The flop and the clock gate also name the clock of
the nearest register at the spare stage: ``spare_c12_dff_clk``. At the
top 324 of 10,091 registers (3.2%) are on ``aclk``, all in the AXI slave.
On release 2.1's layouts one full and one gated cluster of the top have an
``aclk`` register nearest (clusters c04 and c28, beside the AXI slave);
every other spare flop and gate is named for ``clk``. The name is a label: a fix that needs a flop on ``aclk`` names
``dff_clk|dff_aclk`` and joins the spare's clock pin to an ``aclk`` leaf.

12.4 Connections, tree and scan
-------------------------------

Every spare input is tied to its cluster's tie cells as the table of
section 12.1 says, and every output is open. No spare is on a clock tree:
the clock pin of each spare flop and clock gate is tied low, and a fix
joins it to a leaf of the right clock and gate. A spare on the tree would
cost the idle goal: a free-running flop draws 1.6 to 1.8 uW and a closed
gate with its branch about 0.5 uW (run r22).

Spare gates, ties and tie nets are ``dont_touch``, so that repair neither
uses nor resizes them. Spare flops are left free, since a ``dont_touch``
flop stops the tree builder, and the removal of cells without loads
(``13_cts_repair`` in the tile, ``12_cts_repair`` at the top) skips every
``spare_`` name. Repair never picks a spare: it adds new cells.

A spare flop is a scan flop outside the chains. One name rule
(``flow/scan_rule.tcl``) takes the chain members for stitching,
restitching after the tree, the floorplan and scan targets check, the count
of scan flops against the chains and the scan shift test. The check lists
spare flops and clock gates apart and fails unless their D, SI, SE and
clock pins (ENA, SE and clock of a gate) are tied low and their outputs
open. The chains and their lengths are release 2.0's: 20 chains of
103,035 flops in all.

12.5 Equivalence
----------------

The sign-off's equivalence needs no entry for spares. The project's own
proof of the placed tile (``make tile-proof``, in CI) proves the netlist
with its spares against the RTL, with no setting of its own for them. The
equivalence checker refuses registers that nothing reads only under its
reset setting, which the tile's job does not use; its setting that accepts
them is not limited to ``spare_`` names and needs settings that the job
cannot take. On the placed netlist with 35 spare flops and 5 spare clock
gates the proof passed, 702 of 702 points (make tile-proof on commit
3e1bdae's 10_repair.v, commit 89b54a1). A netlist written
without spares would prove less than what is built.

12.6 Metal-only fix stage
-------------------------

A fix after tape-out changes the metal and via layers of a routed level
and nothing else. The stage (``make tile-fix PATCH=...`` or ``make
top-fix PATCH=...``) makes it on a copy of the level's last routed
database: the tile's ``17_finish`` and the top's ``16_finish``.

* Input. A patch of plain text names the spares to take by function, the
  pins to connect and break, the new nets, and the gates to retire. The
  format is given in the patches' own notes (``eco/README.rst``).
* Spare choice. Of the free spares of a function, the stage takes the one
  with the least sum of distances to the nets that it joins. A spare is
  free while its outputs are open.
* Connections. Pins move between nets, ties and clock pins included: a
  spare flop or clock gate joins a leaf of its clock by the patch. A
  replaced gate stays in place with its inputs tied low at the nearest
  cluster and its output open.
* Routing. Only the nets whose pins changed lose their wiring and are
  routed again; the wiring of every other net is held. The patch's net
  count therefore includes the tie nets that a spare leaves or a retired
  gate joins.
* Checks, extraction and timing. No cell moves, so the base's fill must
  still close every row: the stage places fillers on the fix and stops if
  any is added. It also stops on a wiring fault, on a design rule
  violation and on a changed net that the router leaves without wiring.
  It then extracts and times the fix at SS, TT and FF; at the top it also
  times the block flat with the tiles' netlists.
* Repair. An endpoint that the patch reaches and whose hold slack is
  under 2 ps at any corner, or any endpoint that misses hold, gets the
  nearest free spare ``dly``, ``buf2`` or ``buf4`` ahead of it, and
  the fix is made again from the base. Repair uses spares only. Setup is
  not repaired: an endpoint that the patch reaches and that misses setup
  fails the stage, and the patch must change.

A fix is signed off in a configuration of its own, written by the stage
from ``signoff/tlr_tile_fix.toml`` or ``signoff/tlr_fix.toml``. It holds
the level's locked limits and goals, and the sign-off's frozen check with
the routed base as its start. The frozen check keeps the base layers,
ports, pins, pin order and outline, and a goal bounds ``nets_rerouted`` by
the patch's own net count. This check is the sign-off's; the project
writes no check of its own on the base layers.

A trial qualifies the stage at each level. It makes a change that keeps
the function: a gate of a non-critical cone made again from spares, one
net beside the tile's clock trunk, and one hold repair from spares only.
``make trial-tile`` and ``make trial-top`` run it through routing, fill,
extraction and the sign-off in the frozen configuration. The trials are
not released.

12.7 Power and margins
----------------------

Spares count in power. A spare is off the clock tree and its inputs are
tied, so it draws leakage alone: the goals of release 2.0 hold unchanged.

====================== ========== =========================================
Figure                 Goal       Source of the goal
====================== ========== =========================================
Tile, workload, TT     4.75 mW    Release 2.0 (section 11 and run r22)
Block, workload, TT    140.0 mW   Release 2.0
Tile, idle, TT         0.53 mW    Release 2.0 (0.525 mW at release)
Block, idle, TT        53.70 mW   Release 2.0 (52.49 mW at release)
====================== ========== =========================================

A fix works inside the slack that the base leaves. The base therefore
states, per level, the setup and hold slack at sign-off, and release 2.1
trades the hold padding that the tile's ``dn_in`` and ``rt_in`` inputs
carry beyond their need at FF for setup (run r23). The margins that a fix
has are those of the release run of release 2.1, given in the README's
targets table and in the integration notes.
