.. ==========================================================================
.. integration.rst : notes for chip integration of Jamesonite-TLR
.. ==========================================================================

==================================
Jamesonite-TLR: integration notes
==================================

Jamesonite-TLR is delivered as one hard macro ``tlr`` on ASAP7. It holds
sixteen copies of the hardened tile partition ``tlr_tile`` in four columns
of four, and a top strip on the south edge with four 128 x 64 register files
and the top's own logic. The core clock ``clk`` runs at 1.25 GHz (800 ps)
at SS, 0.63 V, 100 C, in release 2.0, and at 1.125 GHz (889 ps) in
releases 1.0 to 1.2. The figures that come from the layouts are
collected in section 11; they come from the release run of release 1.0.
Every other figure is set by the specification or the flow's scripts.
Section 12 gives what release 1.1 changes for the chip, section 13 what
release 1.2 changes and section 15 what release 2.0 changes. Section 14
gives the check that holds later releases to release 1.2's outline and
pins.

1. Instantiation
================

The following table gives what the chip's floorplan needs.

======================== ==================================================
Item                     Value
======================== ==================================================
cell                     ``tlr``, orientation R0 (ports to the south)
outline                  365.904 x 365.040 um, rectangle
signal pins              every port on the south edge, on M5
routing inside           M1 to M7; M7 is the only layer over the tiles
supply                   ``VDD`` and ``VSS`` on the block's M9 straps
power mesh               M8 and M9 over the whole block
hard macros inside       16 ``tlr_tile``, 4 ``fakeregfile_128x64``
======================== ==================================================

The outline and the channels below are those of run ``r06`` and the
floorplan check of the placed top. The block leaves no routing resource to
the chip below M9. The chip's supply must land on the M9 straps of both
nets.

The register files are the kit's ``fakeregfile_128x64``, which has a LEF
and a Liberty view but no layout. In the GDS they are empty cells of that
name, and the chip must place the memory's own layout in them. Timing
through them rests on a Liberty with one set of figures for every corner,
derated by 10% each way in the constraints, so every figure through them is
an estimate.

2. Clocks
=========

The block has two clock ports, both on the south edge. The following table
gives them in each mode.

======== ================= ================= ============================
Clock    func              shift             Use
======== ================= ================= ============================
``clk``  800 ps            10 ns             core, every tile, SRAMs,
                                             primitive and strip ports
``aclk`` 1.600 ns, ``clk`` 10 ns, equal to   AXI4-Lite slave
         divided by 2      ``clk``
======== ================= ================= ============================

Releases 1.0 to 1.2 ran ``clk`` at 889 ps and ``aclk`` at 1.778 ns.

``aclk`` must come from the same source as ``clk``, with rising edges
aligned at the block's pins. It is declared as a generated clock of ``clk``
and the two are timed as one synchronous system: there is no synchroniser
between them. A phase error between the two pins is taken from the budget
of every path between the AXI slave and the core, so the two pins must be
balanced within the skew that the chip allows between synchronous domains.
In shift mode both clocks run at 10 ns with edges aligned.

Inside the block the tree serves both clocks. Its insertion delay is at most
595 ps to any register, with 100 ps of skew over both levels. The
specification (section 10.5) splits the insertion into 295 ps from the
``clk`` port to a tile's ``clk`` pin and 300 ps inside the tile, within the
350 ps that the statement of work allows there.

3. Reset
========

``rst_n`` is active low and synchronous to ``clk``. It is the one reset of
both clock domains, and it is timed as an input with a 400 ps budget. The
reset path is as follows.

1. The top samples ``rst_n`` at every ``clk`` edge.
2. A stretch counter holds the reset asserted for at least 16 cycles after
   the last cycle in which ``rst_n`` was sampled low. This clears every
   record in flight on the return bus.
3. Two pipeline stages give the top's internal reset.
4. Row 0's tiles take that reset. Each tile registers it once and passes it
   north, so that row 3 leaves reset three cycles after row 0.

Any assertion of ``rst_n``, even for one cycle, therefore resets the whole
block. ``prim_ready`` and ``strip_valid`` fall at the first ``clk`` edge at
which ``rst_n`` is sampled low, and stay low until every tile has left
reset. The AXI slave sees the reset at the next aligned edge. An AXI master
on ``aclk`` that samples reset only at its own edges can miss a one-cycle
pulse: it then sees its ready signals low until the block's reset has
ended, and a transfer that it had in flight is abandoned with no response.
The specification, section 2.2, gives the order in which each port stops
and restarts.

4. Ports, budgets and drivers
=============================

The budgets are the time left outside the block, counted from the mean
clock arrival at the block's own registers. The following table gives them.

================== ============ ============= =========================
Interface          Clock        Outside       Notes
================== ============ ============= =========================
``prim_*``         ``clk``      400 ps        in and out
``strip_*``        ``clk``      355 ps        in and out
``s_axi_*``        ``aclk``     890 ps        in and out
``rst_n``          ``clk``      400 ps        the primitive port's
``scan_*``         ``clk``      400 ps        the primitive port's
================== ============ ============= =========================

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as
loading 10 fF. Hold is checked against 0 ps outside. Every AXI input goes
straight to a register and every AXI output comes straight from one.
``prim_ready`` and ``strip_valid`` are register outputs. The reserved
primitive bits 255 to 202, AXI address bits 1:0 and AXI write data bits 31
to 28 are not read.

The tile's own ports face a neighbour tile across a channel. Each side of a
tile-to-tile path keeps at most 35% of the period (311 ps) inside its tile,
so the tile's views are timed against 578 ps outside, and its inputs also
hold against data that arrives 50 ps early.

5. Scan
=======

The block has 20 scan chains, which shift with ``scan_en`` high at 100 MHz.
Every register is a scan flop, and clock gates pass the clock while
``scan_en`` is high. The following table gives the chains.

====================== ============================ ==========================
Chains                 Path                         Order inside
====================== ============================ ==========================
``4C`` to ``4C+3``     ``scan_in[4C+k]``, tile      each tile's chain ``k``,
(column ``C``)         ``c<C>_r3`` chain ``k``,     in the order of a walk
                       then rows 2, 1 and 0, to     down the tile's clock
                       ``scan_out[4C+k]``           tree
16, 17, 18             ``scan_in[n]`` to            the top's ``clk``
                       ``scan_out[n]``              registers in three
                                                    stripes from west to
                                                    east, in 10.8 um
                                                    serpentine columns
19                     ``scan_in[19]`` to           the top's ``aclk``
                       ``scan_out[19]``             registers
====================== ============================ ==========================

No chain mixes the two clock trees. ``scan_en`` enters row 0 of each column
and is passed north through each tile. ASAP7's scan flop has an inverted
output only, so each flop inverts the shifted bit, and a chain with an odd
number of flops inverts its pattern. Section 11 gives the length of each
chain.

6. Power
========

The block's supply enters on its M9 straps and its M8 and M9 mesh. The
mesh reaches the tiles' supply pins, which are M6 straps over each tile
(``VDD`` and ``VSS`` in the tile's LEF), through via stacks. Inside a tile
upright M5 straps and level M6 straps feed the M1 and M2 rails. M7 carries
no power.

The statement of work allows an IR drop of 3% of the supply per rail, and
the drops of the two levels add. The budget is split between the levels as
the following table gives.

========================================= =========
Path                                      Budget
========================================= =========
the block's supply to the tiles' M6 pins  2.0%
the tile's M6 pins to its M1 rails        1.0%
sum at any cell                           3.0%
========================================= =========

The top's share is measured from the block's M9 straps, so any drop in the
chip's own grid above them comes on top of it. The analysis takes each
register file at the power of its timing view on the workload, about
9.2 mW in release 1.0, not at the 3 mW that the statement of work gives
for it. Section 13.2 gives how release 1.2 changes it.

7. Keep-outs and channels
=========================

The floorplan places every macro by script, and the chip must keep to it.
The following table gives the keep-outs.

================================= =========================================
Item                              Value
================================= =========================================
channels between tiles            8.208 um across, 8.100 um up (at most
                                  10 um); clock buffers, repeaters, tie and
                                  hold cells only, no datapath flop
edge margin beside the columns    4.32 um east and west, 4.32 um north
top strip                         49.68 um, on the south edge
register file halo                2.16 um
register file spacing             40 um, the four banks in the strip's
                                  centre, the west two mirrored (MY)
V4 keep-out                       0.1 um each side of each register file's
                                  pin column
placement above the strip         soft blockage: only clock and repair
                                  buffers land in the channels
================================= =========================================

Tiles stand unmirrored, so that every ``dn``, ``rt``, reset, scan and
scan-enable pin pair lines up across each channel. The floorplan check of
the placed top finds 6,600 such nets, all at zero offset, and no datapath
flop in a channel.

8. Clock arrival at the tile pins
=================================

The top's tree reaches the 16 tile ``clk`` pins, matched within 30 ps and
at most 295 ps at SS. Each tile's Liberty view gives the tile's
own insertion delay as the clock tree path of its ``clk`` pin, so a tool
that times the top with the views sees the tile's registers at the pin
arrival plus that delay. The top's own registers and the register files'
clock pins are balanced to that total. Section 11 gives the measured
arrivals of release 1.0, and section 13.3 those of release 1.2.

9. Views handed over
====================

``make handoff`` builds every view in ``build/handoff`` from the routed
layouts. It copies the small text views to ``handoff/`` in the repository,
and writes ``handoff/manifest.txt`` with the size and SHA-256 of every view.
The sign-off compares the committed copies with the built ones. The
following table lists the views.

============================== ======================================== ==========
File                           Contents                                 Kept in
============================== ======================================== ==========
``tlr_tile.lef``               the tile's abstract: pins, obstructions  handoff/
                               by layer (M1 to M6), supply pins on M6
``tlr_tile_ss.lib``,           the tile's timing views, each written    handoff/
``tlr_tile_tt.lib``,           in a session of its own corner
``tlr_tile_ff.lib``
``tlr_func.sdc``,              the top's constraints of each mode,      handoff/
``tlr_shift.sdc``              standing alone
``tlr.gds``                    the top with the 16 tiles merged         build
``tlr.v``                      the top's final netlist without fill,    build
                               tap and other cells with supply pins
                               only
``tlr_physical.v``             the same with every cell and its supply  build
                               connections
``tlr_ss.spef``,               the top's parasitics                     build
``tlr_tt.spef``,
``tlr_ff.spef``
``tlr_tile.gds``,              the tile's layout, netlists and          build
``tlr_tile.v``,                parasitics, for flat timing
``tlr_tile_physical.v``,
``tlr_tile_*.spef``
============================== ======================================== ==========

The tile's views are written without a driving cell on any input, the
clock included, because the timing model would otherwise count the
driver's delay into every arc. The top's SDC is read on the routed top with
all three corners loaded and written out again, so the file sources nothing
else. Each port delay counts from the clock pin of one register of its
clock (``-reference_pin``), the register whose clock arrival stands closest
to the tree's mean at every corner. The port budgets are the
specification's at the port registers, and the clock insertion differs by
corner, so no single delay at the clock port would hold them at every
corner. From release 1.2 the head of each SDC view names that register by
its RTL name (the netlist pin adds the synthesis suffix ``$_DFF_P_``), and
gives its insertion and the tree's mean insertion at SS, TT and FF in ps.
A tool that counts port delays from the clock port instead takes, at each
corner, input delay = budget + insertion and output delay = budget -
insertion, with the reference register's insertion. The reason for each
exception is given in the mode's SDC under ``constraints/``. ASAP7 has one
set of extraction rules, so the three SPEF files of a level hold the same
extraction.

10. Limits of the design
========================

Both levels pass sign-off, and the sign-off's pending list is empty. The
following limits of the design are known, and each stands within the
specification.

======================================== ==================================
Item                                     State
======================================== ==================================
setup and hold margins                   a few picoseconds at SS and FF at
                                         both levels and flat (section 11)
IR drop at register file bank 0          the top's worst drop lies at the
                                         bank's clock driver and its two
                                         leaf buffers, in a short row beside
                                         the bank's keep-out (section 11)
order of records of different bands      free (specification, section 7.6);
                                         two mutants of the strip queue's
                                         round-robin pick change only it
register files                           the kit's model has no layout: the
                                         GDS holds empty cells in their
                                         place
======================================== ==================================

11. Figures of the released layouts
===================================

The figures come from the release run r14: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit d09bcf1,
judged by the sign-off runs ``build/signoff/tlr_tile`` and
``build/signoff/tlr`` and by the project's own reports on the same layouts
(``runs/excerpts/``). They equal those of runs r12 and r13, whose layouts
the release layouts equal. Clock figures are extracted and come from the clock
report.

=================================== ========================= ====================
Figure                              Value                     Run
=================================== ========================= ====================
tile clk pin arrival, SS            241.5 to 265.3 ps         clock report, SS
tile clk pin spread, SS / FF        23.8 / 22.7 ps            clock report
insertion inside a tile, SS / FF    167.1 / 99.5 ps           clock report
insertion to any register, SS / FF  455.7 / 306.9 ps          clock report
skew over both levels, SS / FF      58.9 / 49.8 ps            clock report
top's setup (SS) / hold (FF) slack  +11.1 / +5.5 ps           top sign-off
tile's setup (SS) / hold (FF) slack +8.2 / +5.7 ps            tile sign-off
flat setup (SS) / hold (FF)         +3.3 / +1.5 ps            flat timing report
IR drop, top, VDD / VSS             1.66% / 1.89%             top sign-off
IR drop, tile                       0.32%                     tile sign-off
worst clock slew, TT                top 28.3, tile 27.5 ps    sign-off clocks
power, workload at TT               146.3 mW with 16 tiles    top sign-off
column chain lengths                5,812 flops (k = 0),      scan shift test
                                    5,808 (k = 1 to 3)
top chain lengths                   3,244, 3,244, 3,245 and   scan shift test
                                    324 flops
view sizes and checksums            release 1.0's manifest    ``make handoff``
=================================== ========================= ====================

The following pictures show each level's placement, with the macros and a
map of cell density, and its routing.

.. image:: images/tlr_placement.png
   :width: 45%
.. image:: images/tlr_routing.png
   :width: 45%
.. image:: images/tlr_tile_placement.png
   :width: 45%
.. image:: images/tlr_tile_routing.png
   :width: 45%

12. Release 1.1
===============

Release 1.1 adds two functional changes to release 1.0. Lines and points are
expanded at least 1.0 pixel wide, and the read-only register STALL_COUNT at
0x02C counts the edges at which the primitive input is offered and not
taken. Both are made as one ECO on release 1.0's routed top. The tile is not
touched.

12.1 Ports and registers
------------------------

No port is added, removed or changed. The ports' names, widths, pins, pin
order, clocks, budgets and drivers are those of sections 1 to 4, and the
outline, keep-outs and channels are those of section 7. The chip's
floorplan and its wiring to the block therefore need no change.

The registers change as the interface document, section 4, gives. A
LINE_WIDTH below 0x010 is drawn at 0x010 from the commit that copies it,
and still reads back as written. STALL_COUNT reads 0 after reset and counts
the ``clk`` edges at which ``prim_valid`` is high and ``prim_ready`` is
low, from the first edge after the reset at which ``prim_ready`` is high.
In release 1.0 the address 0x02C reads 0. The ID register reads 0x544C5201
in both releases, so software cannot tell them apart by it.

12.2 Views
----------

Only the top's layout changes. The following table gives each view of
section 9 in release 1.1.

============================== ===========================================
View                           Release 1.1
============================== ===========================================
``tlr.gds``                    from the ECO's layout; the tiles inside are
                               release 1.0's
``tlr.v``, ``tlr_physical.v``  from the ECO's layout
``tlr_ss.spef``,               extracted from the ECO's layout
``tlr_tt.spef``,
``tlr_ff.spef``
``tlr_func.sdc``,              written again from the ECO's layout; the
``tlr_shift.sdc``              constraints are release 1.0's, since no
                               port, clock or exception changes
every view of ``tlr_tile``     release 1.0's
============================== ===========================================

The SDC files differ from release 1.0's only in the reference pins that
their port budgets count from, which the new sinks move: the constraints
are the same. ``handoff/release-1.1`` holds release 1.1's committed views
and its manifest, which gives the size and checksum of every view, and
``handoff/release-1.0`` holds release 1.0's SDC files and manifest.

12.3 The ECO
------------

In release 1.1 (commit 6c70167) release 1.0's RTL, bench and layout scripts
were kept as they were. The change was held as patches, which make applied
to a copy of the RTL, bench, model, cases and design description. A
scripted stage then changed release 1.0's routed top in the following
steps.

1. The patched copy is synthesised.
2. The changed cones are brought into the database, with the cells of the
   old cones removed. They are the inputs of 42 existing registers (bits
   4:0 of the line width in each of the two configuration sets, and the 32
   AXI read-data registers) and the 34 new registers (the 32 bits of the
   stall counter, its flag and the register of a stalled edge).
3. New cells are placed in free sites beside their loads, with every other
   cell fixed.
4. Each new register, a ``clk`` register, joins the nearest leaf of the
   ``clk`` tree and the end of the nearest ``clk`` scan chain. No new
   register joins an ``aclk`` leaf or chain 19.
5. The new logic alone is sized and buffered on placement estimates, with
   every release cell and net held. The whole design is then timed flat at
   SS and FF with both levels' parasitics (the tile's extracted, the top's
   estimated from the placement), and each new endpoint whose hold at FF is
   under 10 ps gets delay cells.
6. The changed nets are routed incrementally, and fill, GDS and extraction
   follow.

The placement, clock tree, pins and outline of release 1.0 are kept except
for the removed and added cells. Release 1.1's own sign-off configuration
holds the top's locked limits and judges the ECO's netlist, DEF and GDS
against release 1.0's routed top, with goals on the cells added, removed
and moved and on the nets rerouted.

From commit 7f2771f on, ECO 1 is folded into the RTL, the bench, the model
and the cases, which carry release 1.1's function. The patches, the ECO's
layout stages and its sign-off configuration are no longer part of the
repository and stay in commit 6c70167. A proof of equivalence shows the
folded RTL equal to release 1.0's RTL with the ECO's patch applied, at the
tile and at the top (run r17).

The new registers lengthen chain 16 from 3,244 to 3,278 flops. Chains 17
to 19 and the column chains keep their lengths.

Release 1.0 has no spare cells, so the ECO changes the base layers: 466
cells are added and 256 removed, none moves, and the wires of 1,935 nets
change on M1 to M7. The supply grid is unchanged (run r15).

12.4 Building releases 1.0 and 1.1
----------------------------------

Each release is built from its own commit: release 1.0 from d09bcf1 and
release 1.1 from 6c70167. ``git checkout d09bcf1`` or ``git checkout
6c70167`` in a clean clone, then ``make signoff``, builds that release's
layouts, views and sign-off. On 6c70167 the command builds release 1.0,
compares its views with release 1.0's manifest, makes ECO 1 on its routed
top and judges release 1.1 by its own sign-off configuration. Release 1.1
was built this way in run r16. The views and manifests of both releases
stay in ``handoff/release-1.0`` and ``handoff/release-1.1`` as records.

12.5 Figures of release 1.1
---------------------------

The following figures come from run r15, the ECO's sign-off run with
``--record``, and the project's own reports on the same layouts.

=================================== ========================= ====================
Figure                              Value                     Run
=================================== ========================= ====================
top's setup (SS) / hold (FF) slack  +6.9 ps / +5.5 ps         sign-off of the ECO
flat setup (SS) / hold (FF)         +3.3 ps / +5.5 ps         flat timing report
new endpoints, setup / hold         +6.8 ps / +19.5 ps        new-endpoint report
cells added / removed / moved       466 / 256 / 0             sign-off of the ECO
nets rerouted                       1,935                     sign-off of the ECO
insertion / skew, SS                455.9 ps / 58.9 ps        clock report
IR drop, top, VDD / VSS             1.65% / 1.89%             sign-off of the ECO
power, workload at TT               146.2 mW                  sign-off of the ECO
top chain lengths                   3,278, 3,244, 3,245, 324  scan shift test
verdict                             SIGNOFF PASS, 32 checks   sign-off of the ECO
view sizes and checksums            release 1.1's manifest    ``make handoff``
=================================== ========================= ====================

13. Release 1.2
===============

Release 1.2 lowers the block's power with clock gates at both levels
(specification, section 11). Its function, ports and cycle timing are
release 1.1's (interface, section 5). Both levels are synthesised, placed
and routed again from the RTL. It is not an ECO.

13.1 What changes for the chip
------------------------------

No port, pin, pin order, clock, mode, budget, driver or load changes, and
the outline, keep-outs and channels are those of section 7. The chip's
floorplan and its wiring to the block therefore need no change. The
registers read as in release 1.1, and the ID register still reads
0x544C5201.

The following change:

- The tile's registers sit behind clock gates, so the tile's insertion
  delay from its ``clk`` pin changes. Its Liberty views give the new
  insertion as the clock tree path of the ``clk`` pin (section 8). The
  insertion inside a tile is at most 166.1 ps at SS and 99.8 ps at FF
  (clock report, run r19), against 167.1 ps at SS in release 1.1.
- The top's tree matches the 16 tile ``clk`` pins to the new insertion.
  The pins are reached at 242.2 ps at most at SS, matched within 16.9 ps
  (clock report, run r19).
- The block's power changes as section 13.2 gives.
- The head of each SDC view names the reference register of each clock by
  its RTL name, with its insertion and the tree's mean at each corner
  (section 9). The views of release 1.2 name them; they follow the layout,
  since the register nearest the tree's mean changes with it.
- The 20 scan chains keep their ports and their path through the tiles.
  Their lengths are 5,808 to 5,812 flops for the sixteen column chains and
  3,255, 3,256, 3,256 and 324 for the top's four (section 13.3).

13.2 Power
----------

The following table gives the power of both releases at TT. Workload power
is the sign-off's power check on the activity of the workload run. Idle
power is the same check on the window from 1,000 to 7,000 ns of the run
``+case=idle,one_column``, which lies inside the idle case: reset, one
commit, then 8,192 cycles without traffic (verification plan, section 10).
The block's figure counts each register file at the power of its timing
view plus the 3.0 mW a bank that the analysis assumes, and each tile at
the tile's own figure.

=============================== ============ ================ ===============
Figure                          Release 1.1  Release 1.2      Goal
=============================== ============ ================ ===============
tile, workload                  5.44 mW      4.071 mW         at most 4.89 mW
block, workload                 146.2 mW     121.74 mW        at most 135.0 mW
four register files, timing     24.8 mW      24.8 mW
view, workload
tile, idle                      2.146 mW     0.451 mW         at most 1.43 mW
block, idle                     77.08 mW     47.74 mW         at most 51.38 mW
=============================== ============ ================ ===============

Release 1.1's workload figures come from its release run r16, and their
split from run r17: 87.1 mW in the sixteen tiles, 36.8 mW in the four
register files (6.2 mW each from the timing view and 3.0 mW each assumed)
and 22.3 mW in the top's own cells. Release 1.1's idle figures come from
run r17, by ``scripts/release11_idle.sh`` on release 1.1's layouts from its
own commit. The goals are 10% below release 1.1's workload power and a
third below its idle power. In trials of run r17 the tile with its gates
drew 4.57 mW, and gates on the register files' clocks brought the block
from 146.2 to 127.4 mW, with the banks' timing views falling from 24.8 to
5.9 mW; they congested the strip queue's channel beside bank 2 and were
taken out (specification, section 11.4). The register files' power is
therefore release 1.1's. Release 1.2's figures come from its release run.

The IR drop analysis of section 6 takes each register file at its power on
the workload, as in release 1.1. The top's worst drop is
1.68% (VDD) and 1.94% (VSS), and the tile's 0.28% and 0.26%; summed
per rail, 1.96% and 2.20% against 3% (run r19).

13.3 Figures of release 1.2
---------------------------

The following figures come from release run r19 and the project's own
reports on its layouts.

=================================== ========================= ====================
Figure                              Value                     Run
=================================== ========================= ====================
tile clk pin arrival, SS            242.2 ps at most          clock report, SS
tile clk pin spread, SS / FF        16.9 / 18.4 ps            clock report
insertion inside a tile, SS / FF    166.1 / 99.8 ps           clock report
insertion to any register, SS / FF  437.6 / 281.9 ps          clock report
skew over both levels, SS / FF      59.2 / 40.3 ps            clock report
top's setup (SS) / hold (FF) slack  +30.8 / +7.0 ps           top sign-off
tile's setup (SS) / hold (FF) slack +4.7 / +6.6 ps            tile sign-off
flat setup (SS) / hold (FF)         +21.9 / +6.9 ps           flat timing report
IR drop, top, VDD / VSS             1.68% / 1.94%             top sign-off
IR drop, tile, VDD / VSS            0.28% / 0.26%             tile sign-off
IR drop summed, VDD / VSS           1.96% / 2.20%             ``make ir-sum``
SLVT share, tile / top              15.48% / 10.92%           ``make vt-final``
column chain lengths                5,808 to 5,812 flops      scan shift test
top chain lengths                   3,255, 3,256, 3,256, 324  scan shift test
verdicts                            SIGNOFF PASS at both      sign-off of both
                                    levels with ``--release`` levels
view sizes and checksums            ``handoff/manifest.txt``  ``make handoff``
=================================== ========================= ====================

13.4 Building release 1.2
-------------------------

``make signoff`` on release 1.2's commit builds both levels from the RTL
to GDS and the hand-off views, runs the sign-off command at the tile and
then at the top, and then the project's own reports, scan shift test and
IR sum, as for release 1.0 (section 11). ``make idle-power``, run after
it, gives the idle figures: the sign-off's power check on the idle window,
the tile first and then the top with each tile at the tile's idle figure. Releases 1.0 and 1.1 are
built from their own commits (section 12.4).

14. Drop-in check
=================

Release 2.0 must take release 1.2's place in the chip with no change to the
chip's floorplan or wiring. The tile's abstract (size, pins, their layers
and shapes) and the top's outline and pin list must therefore equal release
1.2's. ``make dropin-check`` compares the built views with release 1.2's
committed ones, and ``make signoff`` runs it after the other reports.

The following table gives what is compared, and against which file.

===== ============================================= ======================================
Level Compared                                      Reference
===== ============================================= ======================================
tile  ``build/tlr_tile/tlr_tile.lef``: the macro's  ``handoff/release-1.2/tlr_tile.lef``
      size, class and foreign cell (and site,
      origin and symmetry where given), and every
      pin's direction, use, and each port's layers
      and shapes; obstructions and antenna figures
      are not compared
top   the pin list of ``build/tlr/final.def``: the  ``handoff/release-1.2/tlr_pins.txt``
      die area, and every block pin's direction,
      use, layer, shape and placement
===== ============================================= ======================================

``scripts/pin_list.py`` writes the top's pin list from the routed DEF, one
line for each shape, and the check writes the built list to
``build/dropin/tlr_pins.txt``. Release 1.2's list was written by the same
script from the top's DEF of a clean build of commit 0870da6. The
netlists and parasitics of that build equal the ones that release 1.2's
manifest lists. The list holds the die area (365.904 x 365.040 um) and 540
pins: 538 signal pins on M5 and the 135 M9 shapes of ``VDD`` and ``VSS``.
Its absolute shapes equal those that the layout database of the same build
gives. Numbers are compared by value, and shapes without regard to order.

The check prints each difference and ends with ``DROPIN PASS`` or ``DROPIN
FAIL``. It fails on any difference, and on an input that is missing or
can't be read. ``DROPIN_LEF`` and ``DROPIN_DEF`` name the views of another
build. ``make dropin-fault`` moves one pin by one M5 track (0.048 um) in
copies of the references (``dn_in[0]`` of the tile, ``prim_data[0]`` of
the top). It passes only if the check passes on the unmoved copies and
fails on each moved copy, naming the pin.

The following table gives the runs of the check.

===================================== =========== ==========================================
Views                                 Verdict     Figures
===================================== =========== ==========================================
clean build of commit 0870da6         DROPIN PASS 1,103 tile pins equal; 674 lines of the
(release 1.2)                                     top's list equal; 0 differences
``make dropin-fault``                 both faults 2 differences each, the moved pin named
                                      caught
first layouts at 800 ps, commit       DROPIN FAIL 3,272 differences: tile 82.944 um wide
7d40fbe                                           against 82.512 um, 1,041 of 1,103 tile
                                                  pins moved; top die 367.632 um wide
                                                  against 365.904 um, all 538 signal pins
                                                  moved east by 0.048 to 2.496 um, 14 of
                                                  ``VDD``'s M9 shapes changed
===================================== =========== ==========================================

The layouts at 800 ps fail because the tile's floorplan derives its outline
from the synthesised cell area. At 800 ps the tile's netlist holds
3,026.6 um2 after the scan swap, against 2,992.6 um2 in release 1.2, so its
width steps up by one 0.432 um step. The top places four columns of tiles,
so its die grows by four steps (1.728 um), and the pins of both levels
spread over the new widths. The miss stands in ``signoff/pending``.

15. Release 2.0
===============

Release 2.0 is the 1.25 GHz speed grade: ``clk`` at 800 ps at SS and
``aclk`` at 1.600 ns. Its function, registers, ports and cycle timing are
release 1.2's (interface, section 6). Both levels are synthesised, placed
and routed again from the RTL.

15.1 What changes for the chip
------------------------------

No port, pin, pin shape, layer, pin order, mode, budget outside the block,
driver or load changes, and the outline, keep-outs and channels are those
of section 7. The drop-in check (section 14) holds the tile's LEF and the
top's pin list to release 1.2's. The chip's floorplan and its wiring to the
block therefore need no change. The registers read as in release 1.2, and
the ID register still reads 0x544C5201.

The following change:

- The clocks. The chip must deliver ``clk`` at 800 ps and ``aclk`` at
  1.600 ns, divided 2:1 from ``clk`` with rising edges aligned. The port
  budgets outside the block (400 ps primitive, 355 ps strip, 890 ps AXI)
  are unchanged, so the chip's wiring to the ports has less time inside
  the block's cycle.
- The SDC views give the new periods, and their heads name the reference
  registers of this layout (section 9).
- The tile's Liberty views are new, with the tile's new insertion and
  arcs. The tile's LEF equals release 1.2's.
- The tile's inputs now hold against 40 ps of early arrival, not 50 ps
  (specification, section 10.7). The top's tree keeps the 16 tile ``clk``
  pins within 30 ps at every corner, and hold beyond that is padded in the
  channels.
- Power and IR drop rise with the clock (section 15.2). The IR drop budget
  is split 2.4% at the top and 0.6% in the tile.

15.2 Power and IR drop
----------------------

The following table gives the power of both releases at TT, counted as in
section 13.2. The goals allow 5% more energy a cycle than release 1.2.

=============================== ============ ================ ===============
Figure                          Release 1.2  Release 2.0      Goal
=============================== ============ ================ ===============
tile, workload                  4.071 mW     4.588 mW        at most 4.75 mW
block, workload                 121.74 mW    134.99 mW       at most 140.0 mW
tile, idle                      0.451 mW     0.525 mW      at most 0.53 mW
block, idle                     47.74 mW     52.49 mW     at most 53.70 mW
=============================== ============ ================ ===============

Idle power is measured in the window from 1,000 to 6,000 ns of the run
``+case=idle,one_column`` at 800 ps (cycles 1,250 to 7,500). The IR drop
analysis takes each register file at its power on the workload. The top's worst drop
is 1.52% (VDD) and 1.73% (VSS) against its 2.4%, and the tile's 0.31% and
0.30% against its 0.6%; summed per rail, 1.83% and 2.03% against 3% (run
r22). The top's drop is lower than release 1.2's 1.94% although its power
is higher; the grid is unchanged, and the cause was not analysed.

15.3 Figures of release 2.0
---------------------------

The following figures come from release run r22 and the project's own
reports on its layouts.

=================================== ========================= ====================
Figure                              Value                     Run
=================================== ========================= ====================
tile clk pin arrival, SS            276.1 ps at most          clock report, SS
tile clk pin spread, SS / FF        15.2 / 11.9 ps            clock report
insertion inside a tile, SS / FF    167.5 / 97.6 ps           clock report
insertion to any register, SS / FF  468.1 / 297.6 ps          clock report
skew over both levels, SS / FF      61.4 / 43.4 ps            clock report
top's setup (SS) / hold (FF) slack  +21.8 / +4.1 ps           top sign-off
tile's setup (SS) / hold (FF) slack +2.2 / +3.5 ps            tile sign-off
flat setup (SS) / hold (FF)         +19.8 / +4.1 ps           flat timing report
tile-to-tile hold at FF, least      89.5 ps                   neighbour report
IR drop, top, VDD / VSS             1.52% / 1.73%             top sign-off
IR drop, tile, VDD / VSS            0.31% / 0.30%             tile sign-off
IR drop summed, VDD / VSS           1.83% / 2.03%             ``make ir-sum``
SLVT share, tile / top              20.22% / 13.61%           ``make vt-final``
column chain lengths                5,808 to 5,812 flops      scan shift test
top chain lengths                   3,255, 3,256, 3,256, 324  scan shift test
drop-in check                       1,103 tile pins and 674   ``make dropin-check``
                                    top lines equal
verdicts                            SIGNOFF PASS at both      sign-off of both
                                    levels with ``--release`` levels
view sizes and checksums            ``handoff/manifest.txt``  ``make handoff``
=================================== ========================= ====================

15.4 Building release 2.0
-------------------------

``make signoff`` on release 2.0's commit builds both levels from the RTL
to GDS and the hand-off views, runs the sign-off command at the tile and
then at the top, and then the project's own reports, the drop-in check,
the scan shift test, the IR sum, the power tables and the idle power.
Releases 1.0 to 1.2 are built from their own commits (section 13.4).
