.. ==========================================================================
.. interface.rst : ports and registers of Jamesonite-TLR
.. ==========================================================================

=============================
Jamesonite-TLR: interface
=============================

This document gives what is seen at the ports and registers of ``tlr`` in
releases 1.1, 1.2, 2.0 and 2.1, fully enough to verify the block from it.
Formats of the primitive and the strip record are in the specification,
section 3. Section 4 gives where release 1.0 differs, section 5 how release
1.2 keeps release 1.1's behaviour, section 6 how release 2.0 keeps release
1.2's, and section 7 where release 2.1 differs from release 2.0.

1. Ports
========

Every port of ``tlr`` is on the south edge. Budgets are the time used outside
the block, from the mean clock arrival at the block's registers.

1.1 Clock, reset and scan
-------------------------

=============== ===== ====== ==============================================
Port            Dir   Width  Meaning
=============== ===== ====== ==============================================
clk             in    1      core clock, 0.800 ns (0.889 ns in releases 1.x)
aclk            in    1      AXI clock, clk divided by 2, rising edges aligned
rst_n           in    1      reset, active low, synchronous to clk
scan_en         in    1      scan shift enable
scan_in         in    20     scan chain inputs (16 column chains, 4 top)
scan_out        out   20     scan chain outputs
=============== ===== ====== ==============================================

1.2 Primitive input (clk, 400 ps in and out)
--------------------------------------------

=============== ===== ====== ==============================================
Port            Dir   Width  Meaning
=============== ===== ====== ==============================================
prim_valid      in    1      a primitive is offered
prim_ready      out   1      the block takes it at this edge; a register
prim_data       in    256    the primitive
=============== ===== ====== ==============================================

A primitive is accepted at a ``clk`` edge at which ``prim_valid`` and
``prim_ready`` are both high and ``rst_n`` is high. The sender may lower
``prim_valid`` or change ``prim_data`` at an edge at which ``prim_ready``
is low.

1.3 Strip output (clk, 355 ps in and out)
-----------------------------------------

=============== ===== ====== ==============================================
Port            Dir   Width  Meaning
=============== ===== ====== ==============================================
strip_valid     out   1      a beat is offered; a register
strip_ready     in    1      the receiver takes it at this edge
strip_data      out   128    two records; bits 63:0 the older
=============== ===== ====== ==============================================

1.4 AXI4-Lite slave (aclk, 890 ps in and out)
---------------------------------------------

Every AXI input goes to a register and every AXI output comes from one.

=============== ===== ====== ==============================================
Port            Dir   Width  Meaning
=============== ===== ====== ==============================================
s_axi_awvalid   in    1      write address valid
s_axi_awready   out   1      write address ready
s_axi_awaddr    in    12     write byte address
s_axi_wvalid    in    1      write data valid
s_axi_wready    out   1      write data ready
s_axi_wdata     in    32     write data
s_axi_wstrb     in    4      byte strobes
s_axi_bvalid    out   1      write response valid
s_axi_bready    in    1      write response ready
s_axi_bresp     out   2      always OKAY (0)
s_axi_arvalid   in    1      read address valid
s_axi_arready   out   1      read address ready
s_axi_araddr    in    12     read byte address
s_axi_rvalid    out   1      read data valid
s_axi_rready    in    1      read data ready
s_axi_rdata     out   32     read data
s_axi_rresp     out   2      always OKAY (0)
=============== ===== ====== ==============================================

The slave takes one write and one read at a time. It takes the write address
and data together: ``s_axi_awready`` and ``s_axi_wready`` rise together once
both valids are high. The response follows at a later edge. When a write and
a read are both waiting at one edge, the write is taken first, so a read of
the same register returns the written value. A read that the slave is
already taking, or that is offered before an earlier write's response has
been taken, goes ahead of a waiting write and returns the older value.
Address bits 1:0 are ignored.
``s_axi_wstrb`` enables each byte of a read-write register.

2. Registers
============

Unmapped addresses read as zero and ignore writes, with an OKAY response.

======= ============ ==== ============ ======================================
Offset  Name         Kind Reset        Fields
======= ============ ==== ============ ======================================
0x000   ID           RO   0x544C5201   block id and version
0x004   STATUS       RO   0x00000001   bit 0 IDLE, bit 1 COMMIT_BUSY
0x008   COMMIT       WO   -            any write commits the shadow set
0x00C   SEQUENCE     RW   0x00000000   19:0 next sequence number (shadow)
0x010   SCREEN       RW   0x0FFF0FFF   11:0 width - 1, 27:16 height - 1
0x014   SCISSOR_X    RW   0x0FFF0000   11:0 x0, 27:16 x1, pixels inclusive
0x018   SCISSOR_Y    RW   0x0FFF0000   11:0 y0, 27:16 y1, pixels inclusive
0x01C   LINE_WIDTH   RW   0x00000010   11:0 width, 8.4 pixels (shadow); reads
                                       as written, committed as at least
                                       0x010
0x020   PRIM_COUNT   RO   0            accepted triangles, lines and points
0x024   DROP_COUNT   RO   0            primitives dropped by bound
                                       (specification, section 4.4)
0x028   RECORD_COUNT RO   0            records sent on strip_data
0x02C   STALL_COUNT  RO   0            clk edges with prim_valid high and
                                       prim_ready low since reset
======= ============ ==== ============ ======================================

Unused bits read as zero. The counters wrap at 2^32.

STATUS.IDLE is set when every tile's credits are home, every FIFO mirror is
empty, the input, expansion, bound, setup, admission and dispatch stages are
empty, and the landing FIFOs, strip queue and output register are empty.
Pending records that no close has reached yet hold no credit, so a draw end
followed by IDLE means that every record has left the block. A read of
STATUS returns the state after the ``clk`` edge before the edge at which its
address handshake completes.

STATUS.COMMIT_BUSY is set from the acceptance of a COMMIT write until its
response is sent.

A write to COMMIT is answered only once the new set is active
(specification, section 8.3). A COMMIT written while another is waiting is
taken only after the first is answered.

LINE_WIDTH reads back the value last written to it, values below 0x010
included. A commit copies it into the new configuration set as
``max(LINE_WIDTH, 0x010)``, so lines and points are expanded at least 1.0
pixel wide (specification, section 4.2), while triangles do not use it. A
width written below 0x010 is therefore drawn as 0x010 and still reads back
as written.

STALL_COUNT is the number of ``clk`` edges at which ``prim_valid`` is high
and ``prim_ready`` is low, counted from the first edge after a reset at
which ``prim_ready`` is high. The edges at which reset holds ``prim_ready``
low are not counted, however long the internal reset lasts. Reset clears
the count, which then reads 0 until the first counted edge. The AXI slave
leaves reset before ``prim_ready`` rises, so a read made in the first
``aclk`` cycle after reset returns 0. A stalled edge is registered
before it is added, as a taken beat is for PRIM_COUNT, so a read returns
the edges counted up to the second ``clk`` edge before the edge at which
its address handshake completes. The count wraps at 2^32. A write to
STALL_COUNT is ignored and answered OKAY, as a write to any read-only
register.

3. Reset of one domain
======================

Both clock domains share ``rst_n``. A reset of ``clk`` logic alone does not
exist. The specification, section 2.2, gives the order in which the ports
stop and restart.

4. Differences from release 1.0
===============================

Release 1.1 has the ports of release 1.0, with the same names, widths,
timing and budgets. Its registers differ as the following table gives.

============================ ========================= =========================
Item                         Release 1.0               Release 1.1
============================ ========================= =========================
LINE_WIDTH below 0x010       lines and points expanded lines and points expanded
                             as written, 0 included    at 0x010
LINE_WIDTH read              as written                as written
0x02C                        unmapped: reads 0, writes STALL_COUNT; writes
                             ignored                   ignored
ID                           0x544C5201                0x544C5201
============================ ========================= =========================

The ID register reads the same value in both releases, so software cannot
tell them apart by it. Every other register behaves alike in both.

5. Release 1.2
==============

Release 1.2 adds clock gates at both levels (specification, section 11).
Its ports behave exactly as in release 1.1, cycle for cycle: ``prim_ready``
and ``strip_valid`` in every ``clk`` cycle, every strip beat taken with its
data, the valid and ready of every AXI4-Lite channel at every ``aclk``
edge, and every response with its data. Its ports, widths, budgets,
registers, reset values and ID (0x544C5201) are release 1.1's, so software
cannot tell the two releases apart.

The port trace comparison checked this on every bench run, the
backpressure runs and the runs with the strip output held included
(verification plan, section 9.4, commit 0870da6). It ran release 1.1's RTL
and release 1.2's RTL on the same bench and cases, and failed on any
difference of a port trace.

6. Release 2.0
==============

Release 2.0 runs ``clk`` at 800 ps and ``aclk`` at 1.600 ns. Its ports
behave exactly as in release 1.2, cycle for cycle, and its ports, widths,
budgets outside the block, registers, reset values and ID (0x544C5201) are
release 1.2's. No pipeline stage was added, so no latency changes.

The comparison with release 1.2's RTL checked this on release 2.0's RTL
(commit bc79f7b, run r22) on every bench run: each band's record stream,
every register read and the port traces cycle for cycle were equal
(verification plan, section 9).

7. Release 2.1
==============

Release 2.1 charges no record credit for a step into a slot outside the
tile's close mask (specification, sections 5.6 and 7.3). ``prim_ready`` is
therefore high at some ``clk`` edges at which release 2.0 held it low while
it waited for record credits, and the strip beats that follow such an edge
can leave earlier. The block takes closes that flush one record a cycle
from one tile at one primitive a cycle.

Each band's record stream, the ports, widths, budgets, registers, reset
values and ID (0x544C5201) are release 2.0's. Because items can be taken
earlier, a register read during traffic can find more primitives taken,
dropped and records sent, fewer stalled edges, and STATUS.IDLE set earlier
than release 2.0 for the same stimulus.

The comparison with release 1.2's RTL (verification plan, sections 9 and
12) compares each band's record stream and every register read on every
bench run, each register by the rule that the verification plan gives in
section 9.1, and the port trace cycle for cycle on the five steady runs,
in which release 1.2 never waits for credits.
