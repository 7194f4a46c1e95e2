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
at SS, 0.63 V, 100 C, in releases 2.0 and 2.1, and at 1.125 GHz (889 ps) in
releases 1.0 to 1.2. The figures that come from the layouts are
collected in section 11; they come from the release run of release 1.0.
Every other figure is set by the specification or the flow's scripts.
Section 12 gives what release 1.1 changes for the chip, section 13 what
release 1.2 changes, section 15 what release 2.0 changes and section 16
what release 2.1 changes. Section 14 gives the check that holds later
releases to release 1.2's outline and pins.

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
tile, workload                  4.071 mW     4.588 mW         at most 4.75 mW
block, workload                 121.74 mW    134.99 mW        at most 140.0 mW
tile, idle                      0.451 mW     0.525 mW         at most 0.53 mW
block, idle                     47.74 mW     52.49 mW         at most 53.70 mW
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

16. Release 2.1
===============

Release 2.1 is release 2.0 with spare cells at both levels, so that a fix
after tape-out can be made in the metal and via layers alone, and with the
stage that makes such a fix (specification, section 12). Its RTL charges
no record credit for a step into a slot outside a tile's close mask
(specification, sections 5.6 and 7.3), so that closes that flush one
record a cycle from one tile no longer hold the primitive input. Both
levels are synthesised, placed and routed again from this RTL. The stage
is qualified by a trial at each level, which is not released.

16.1 What changes for the chip
------------------------------

The registers, ports, pins, pin order, layers, outline, modes, clocks
(``clk`` at 800 ps, ``aclk`` at 1.600 ns), budgets, drivers and loads are
release 2.0's (section 15.1), and the keep-outs and channels are those of
section 7. No file under ``constraints/`` differs from release 2.0's commit
bc79f7b. Under ``rtl/`` only ``tlr_admit.sv`` and ``tlr_tile_merge.sv``
differ: records are release 2.0's, and ``prim_ready`` is high at some
edges at which release 2.0 waited for record credits, so register reads
during traffic can differ (interface, section 7). The committed tile LEF equals release
1.2's byte for byte, and the manifests of releases 2.0 and 2.1 give it the
same checksum. The drop-in check (section 14) still holds the tile's LEF
and the top's pin list to release 1.2's. The chip's floorplan and its
wiring to the block therefore need no change, and the ID register still
reads 0x544C5201.

The following change:

- Both levels hold spare cells, as described below. Spares count in the
  placed utilisation, in power and in leakage. They never count toward
  the cell estimates of the statement of work.
- The layouts are new: spares at both levels, the tile's hold recovery
  stage (run r23) and its list of sign-off hold endpoints (run r26,
  section 4), the tile's tree above its clock gates (run r26, section 3),
  the top's placement at 62% per bin (commit 91e47ac) and the top's list
  of flat hold cells (commit 7028426) with its setup floor of 40 ps (run
  r26, section 5). The tile's Liberty views, both levels' netlists, parasitics
  and GDS, and the heads of the SDC views (section 9) follow them.
- Each level's spare list joins the hand-off views.

Every spare is an LVT cell, so the SLVT share can only fall. Its name
starts with ``spare_``, then gives the cluster and the function
(``spare_c07_nand2``). A spare flop or clock gate also names the clock of
the nearest register (``spare_c25_icg_clk``). The following table gives
the three kinds of cluster (specification, section 12.1).

======== ====== ===================================================
Cluster  Cells  Contents
======== ====== ===================================================
full     14     ``TIEHIx1``, ``TIELOx1``, ``INVx2``, ``INVx4``,
                ``BUFx2``, ``BUFx4``, ``HB1xp67``, ``NAND2x1``,
                ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
                ``MAJx2`` and the scan flop ``SDFHx1``
gated    15     a full cluster and the clock gate ``ICGx1``
channel  7      the two ties, ``INVx2``, ``INVx4``, ``BUFx2``,
                ``BUFx4`` and ``HB1xp67``
======== ====== ===================================================

The following table gives the spares of each level, counted from the
committed spare lists (``handoff/tlr_tile_spares.txt`` and
``handoff/tlr_spares.txt``).

===== ========================== ====== ============= ================
Level Clusters                   Cells  Flops, gates  Clock pins tied
                                                      low
===== ========================== ====== ============= ================
tile  30 full, 5 gated           495    35, 5         40
top   29 full, 6 gated,          1,280  35, 6         41
      112 channel
===== ========================== ====== ============= ================

The tile's 495 spares are 2.8% of release 2.0's 17,582 placed cells and
take 57.4 um2, 1.1% of its core; the top's 1,280 spares take 110.0 um2
(specification, section 12.2).

Clusters are placed whole in one row after placement and fixed (``FIRM``),
so that no later stage moves them. Each level has a grid of clusters over
its standard-cell area and gated clusters beside its control logic. In the
tile these stand beside the merge, the record queue (two), the return and
the FIFO's pointers. At the top they stand beside the AXI slave, the
configuration, the input, the admission and the dispatch (two). A further
cluster is added wherever a placed cell, or a point every 0.5 um along
a row where a later cell may stand, lies beyond the reach of every
cluster. The reach is 10.5 um in the tile and 20 um at the top
(specification, section 12.3). At the top the full and gated clusters
stand in the strip. The 112 channel clusters stand in the channels and
along the edges above it, and hold no flop, since the channels hold no
datapath flop.

Every spare input is tied to its own cluster's tie cells: the inputs of
``NAND2x1``, ``AOI22x1`` and ``MAJx2`` to ``spare_<cluster>_hi``, and all
other inputs to ``spare_<cluster>_lo``. Every output (``Y``, ``QN``,
``GCLK``) is open. No spare is on a clock tree: the ``CLK`` pin of every
spare flop and clock gate is tied low, and a fix joins it to a leaf of the
right clock and gate. A spare flop is a scan flop outside the chains, with
``D``, ``SI`` and ``SE`` tied low. The 20 chains and their lengths are
release 2.0's. Spare gates (the clock gates included), tie cells and tie
nets are ``dont_touch``, so that repair neither uses nor resizes them.
Spare flops are not, since a ``dont_touch`` flop stops the tree builder.
The stages that remove cells without loads skip every ``spare_`` name
instead (specification, section 12.4).

Every spare flop and clock gate of the tile's list is named for ``clk``.
The top's list holds 33 ``dff_clk``, 2 ``dff_aclk`` (clusters c04 and
c28), 5 ``icg_clk`` and 1 ``icg_aclk`` (c28). A fix that needs more flops
on ``aclk`` than these names ``dff_clk|dff_aclk`` and joins the clock pin
to an ``aclk`` leaf.

The following table lists the hand-off views of release 2.1, as the
manifest does. ``make handoff`` writes them to ``build/handoff`` and copies
the small text views to ``handoff/``, and each level's sign-off compares the
committed copies, the spare lists included, with the built ones.

============================== ======================================== ==========
File                           Contents                                 Kept in
============================== ======================================== ==========
``tlr_tile.lef``               the tile's abstract, equal to release    handoff/
                               1.2's
``tlr_tile_ss.lib``,           the tile's timing views                  handoff/
``tlr_tile_tt.lib``,
``tlr_tile_ff.lib``
``tlr_func.sdc``,              the top's constraints of each mode,      handoff/
``tlr_shift.sdc``              standing alone
``tlr_tile_spares.txt``        the tile's spare cells, from its routed  handoff/
                               layout (stage ``17_finish``)
``tlr_spares.txt``             the top's spare cells, from its routed   handoff/
                               layout (stage ``16_finish``)
``tlr.gds``                    the top with the 16 tiles merged         build
``tlr.v``, ``tlr_physical.v``  the top's final netlists, as in          build
                               section 9
``tlr_ss.spef``,               the top's parasitics                     build
``tlr_tt.spef``,
``tlr_ff.spef``
``tlr_tile.gds``,              the tile's layout, netlists and          build
``tlr_tile.v``,                parasitics, for flat timing
``tlr_tile_physical.v``,
``tlr_tile_*.spef``
============================== ======================================== ==========

A spare list has one line a spare cell, in the columns that the following
table gives. Pins read ``pin=net``, or ``pin=open`` where no net joins
them.

============ ==============================================================
Column       Contents
============ ==============================================================
instance     the spare's name, as in the netlists and the DEF
cell         the kit's cell
function     the function that a patch names (section 16.2)
cluster      the cluster, ``c00`` upwards
x_um, y_um   the cell's origin in um, in the level's own coordinates
orient       ``R0`` or ``MX``
clock        ``CLK=`` and its net for a flop or clock gate, which is the
             cluster's tie-low net, and ``-`` for the rest
outputs      the output pins, each ``open``
inputs       the input pins and their tie nets
============ ==============================================================

The committed manifest and spare lists come from the release layouts (run
r26), written by ``make handoff`` at commit ab3dec3.

16.2 Making a metal-only fix
----------------------------

A fix is a patch on a level's routed base. It changes only the metal and
via layers: every cell, its place and the fill stay the base's, and a new
gate is made from a spare. The patch format is given in ``eco/README.rst``,
and a patch is kept in ``eco/``. It holds one command a line, and names
instances, pins and nets as the routed netlist does.

=========================== ===============================================
Command                     Effect
=========================== ===============================================
``spare ALIAS FUNCTION``    takes the nearest free spare of FUNCTION and
                            names it ALIAS
``net NET``                 makes a new net
``connect PIN NET``         moves PIN (``INSTANCE/PIN`` or ``ALIAS/PIN``)
                            from its net to NET
``break PIN``               takes PIN off its net
``tie PIN lo|hi``           ties PIN to the nearest cluster's tie net
``retire INSTANCE``         ties the gate's inputs low at the nearest
                            cluster and leaves its output open, with the
                            cell in place
=========================== ===============================================

The functions are those of the spare lists: ``inv2``, ``inv4``, ``buf2``,
``buf4``, ``dly``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``,
``maj``, ``dff_<clock>`` and ``icg_<clock>``, or alternatives such as
``buf2|buf4``. A fix is made in the following steps.

1. The base is built. Each level's base is its last stage, as the level's
   own flow built it: ``build/tlr_tile/17_finish.odb`` with its DEF
   ``build/tlr_tile/final.def``, and ``build/tlr/16_finish.odb`` with
   ``build/tlr/final.def``. A fix of the top reads the tile's views, layout
   and netlist from ``build/tlr_tile``. The fix's targets read the base as
   it stands and never rebuild it.
2. ``make tile-fix PATCH=eco/NAME.patch`` (or ``make top-fix``) copies the
   patch to ``build/fix_tlr_tile`` (or ``build/fix_tlr``) and applies it to
   the base (``flow/fix/patch.tcl``). A spare is free while its outputs are
   open. Of the free spares of the function, the stage takes the one with
   the least sum of distances to the nearest cell on each net that it
   joins. On a new net between two spares, the spare taken first stands
   for its end. The record names each spare taken and its distance.
3. The pins are moved as the patch says. The ``dont_touch`` mark of a spare
   and its tie net is lifted for the edit and set again after it. A spare
   flop's or clock gate's ``CLK`` pin leaves its tie-low net and joins a
   leaf of its clock by ``connect``, like any other pin. A pin that a patch
   ties joins the nearest cluster's tie net, and a retired gate's inputs
   join the nearest cluster's tie-low net.
4. Every net whose pins change loses its wiring and is listed in
   ``changed_nets.txt``. The list includes the tie nets that a spare leaves
   or a retired gate joins, and a net left without pins, which is removed.
5. The changed nets alone are routed (``flow/fix/route.tcl``). In a scratch
   session every other routed net is turned into special wiring, which the
   router only avoids, since the router otherwise moves untouched nets and
   clock trunks when it routes incrementally. A net that gets wiring and is
   not on the list fails the stage. ``flow/fix/splice.py`` then puts the
   changed nets' new wiring into the patched DEF. No other net's wiring is
   written from the router's session.
6. Fill and wiring are checked (``flow/fix/finish.tcl``). No cell moved, so
   the base's fill must still close every row: filler placement is run on
   the fix, and any filler that it adds is a gap and fails the stage. The
   placement, the wiring and the router's design rules are checked. A
   wiring fault or a design rule violation fails the stage. The netlist is
   then written.
7. The fix is extracted with the rules of the flow's finish stage, and
   timed at SS, TT and FF (``flow/fix/timing.tcl``). A fix of the tile is
   timed alone and flat in the base top. A fix of the top is timed flat
   with the base tile. Endpoints that the changed nets reach are listed
   apart.
8. Setup is not repaired. An endpoint that the patch reaches and that
   misses setup at any corner fails the stage, and the patch must be
   changed.
9. Hold is repaired from spares only, since a resized or added cell would
   change the base layers (``flow/fix/repair.py``). An endpoint that the
   patch reaches and that is under 2 ps of hold at any corner, or any
   endpoint that misses hold, gets the nearest free ``dly``, ``buf2`` or
   ``buf4`` ahead of it on a new net, if it has at least 35 ps of setup at
   SS. The tile's own timing is repaired for a tile fix. The top's
   endpoints in flat timing are repaired for a top fix, since a tile's
   endpoint can only be mended by a fix of the tile. The repair is written
   as further patch commands (``repair.patch``), and the fix is made again
   from the base with both patches. The fix is made at most four times, so
   there are at most three rounds of repair. An endpoint that can't take a
   spare (an output port, or one with too little setup) fails the stage,
   as does a function with no free spare left.
10. The base is timed as the fix is, and the fix's GDS is written (the
    top's with the tile's GDS merged). ``scripts/fix_config.py`` writes the
    fix's sign-off configuration, and ``flow/fix/record.py`` writes
    ``record.txt``: the spares taken, the gates retired, the cells whose
    pins moved, the nets rerouted, the layers of their old and new wiring,
    and for each view and corner the worst slack of base and fix and the
    largest change on endpoints that the patch does not reach.
11. The fix is signed off in a configuration of its own:
    ``build/fix_tlr_tile/signoff.toml``, written from
    ``signoff/tlr_tile_fix.toml``, or ``build/fix_tlr/signoff.toml``, from
    ``signoff/tlr_fix.toml``. ``make tile-fix-check`` (or
    ``top-fix-check``) runs the frozen check and the goals alone. ``make
    tile-fix-signoff`` (or ``top-fix-signoff``) runs every check, with
    ``SIGNOFF_FLAGS`` passed on.
12. ``make tile-fix-compare`` (or ``top-fix-compare``) runs the base's own
    configuration with the slack check alone, and prints for each corner
    the worst setup and hold of base and fix at sign-off and the largest
    change on the endpoints that the patch does not reach.

The fix's configuration includes the level's locked limits and keeps
release 2.0's power goals (4.75 mW a tile, 140.0 mW for the block). Its
``[frozen]`` table names the routed base's DEF as ``start`` and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``. A goal
bounds the frozen check's ``nets_rerouted`` by the number of nets in the
fix's ``changed_nets.txt``, the patch's own count with its repair, so a
moved neighbour or clock trunk fails the sign-off. The frozen check is the
sign-off's. The project writes no check of its own for base layers or
untouched nets (commit 5da2719 took its own out). The configuration does
not compare hand-off views, since a fix's views are written again for the
release that takes it.

The fix's configuration judges the layout against the level's RTL, bench
and synthesised netlist. That suits a fix that keeps the function, as the
trials do. The stage applies no RTL or bench patch, so a fix that changes
the function needs that step added first.

16.3 Worked case
----------------

The trials keep the function. They ran on the release layouts of release
2.1 (run r26) by ``make tile-fix`` and ``make top-fix`` with the trials'
patches, and were signed off by ``make tile-fix-signoff`` and ``make
top-fix-signoff`` with ``SIGNOFF_FLAGS=--record``. The patches of the
candidate layouts of commit 93478c1 (run r25) are kept in ``eco/r25`` and
name those layouts' cells.

The tile trial (``eco/trial_tile.patch``) makes three changes.

1. The record queue's write pointer AND2 (``_20712_``) again as a spare
   NAND2 and a spare inverter: the stage took those of cluster c22, 13.12
   and 10.45 um from their nets.
2. The AND2 ``remap3116`` again as a spare NAND2 and a spare inverter
   (cluster c34). Its output ``_09748_`` runs on M4 on the track next to
   the clock root net ``clknet_0_clk``, 0.096 um away with 0.111 um of
   parallel run, so the trial routes a net again beside the clock trunk
   while the trunk's wiring is held.
3. The two hold cells (``hold5825``, an HB3, and ``hold5826``, an HB2) on
   the feedthrough from ``rt_in[1]`` into ``u_return.g_slot[0].payload[1]``
   again as one faster spare BUFx2 (cluster c18), so that hold at FF fell
   to -26.76 ps and the stage's hold repair had to act. It took three
   rounds, -26.76 ps, then -13.14 ps, then +0.62 ps (under the 2 ps
   margin), then met, and put the BUFx2, BUFx4 and HB1xp67 of cluster c17
   in series ahead of the D pin.

The top trial (``eco/trial_top.patch``) makes the AXI slave's OAI22 of
shadow height bit 0 (``_42378_``) again as the OAI22 of cluster c28,
19.98 um from its five nets. It takes out the HB4 hold cell ``hold21969``
ahead of ``u_axi.write_data[17]`` (``aclk``) and joins the HB1 after it to
the gate before it, so that hold at FF fell to -12.25 ps. The repair
mended it in one round with the BUFx2 of cluster c10.

The following table gives both trials' figures. Slacks are in ps and power
in mW, from the sign-off runs of base and fix.

============================================ ============== ==============
Figure                                       Tile trial     Top trial
============================================ ============== ==============
cells reconnected                            13             6
nets rerouted                                20             11
layers of the rerouted nets                  M1 to M6       M1 to M7
hold repair rounds, spares taken             3, 3           1, 1
sign-off in the frozen configuration         SIGNOFF PASS   SIGNOFF PASS
frozen check, goals                          5 of 5, 3 of 3 5 of 5, 8 of 8
``nets_rerouted``, at most                   20, 20         11, 11
setup at SS, base / fix                      +4.9 / +4.7    +24.6 / +24.6
hold at FF, base / fix                       +1.0 / +0.2    +8.5 / +8.5
power, base / fix                            4.517 / 4.517  133.57 / 133.57
============================================ ============== ==============

The tile fix's worst setup and hold at sign-off lie on ``dn_in`` port
paths that the patch does not reach (``dn_in[389]`` and ``dn_in[298]``),
as the base's do. The fix's sign-off counted their budgets from other
reference registers than the base's, at FF from one whose clock arrives
0.8 ps earlier. In the flow's timing the repaired endpoint ended with
+16.29 ps of hold at FF and +11.76 ps of setup at SS (base +8.89 and
+31.67 ps). Flat at the top the tile fix moved the flow's worst setup at
SS from +7.35 to +7.32 ps and its worst hold at FF from +3.05 to +2.59 ps.
The top fix left the flat worst setup at SS and hold at FF unchanged in
the flow's view.

16.4 Margins at the base
------------------------

A fix works inside the slack that the base leaves. Setup is not repaired
by the stage, and hold is repaired only with spares. The following table
gives the margins of the release layouts of release 2.1, from the record
run (run r26).

===== ========================== ====================== =====================
Level Figure                     Slack                  Source
===== ========================== ====================== =====================
tile  setup, SS                  +4.9 ps                tile sign-off
tile  hold, FF                   +1.0 ps                tile sign-off
top   setup, SS                  +24.6 ps               top sign-off
top   hold, FF                   +8.5 ps                top sign-off
flat  setup, SS                  +12.2 ps               flat timing report
flat  hold, FF                   +2.6 ps                flat timing report
===== ========================== ====================== =====================

The tile's worst setup paths are its ``dn_in`` inputs (``dn_in[389]``),
which carry the hold cells of the tile's sign-off hold list. The top's
worst setup path is a primitive input (``prim_data[47]``), and the least
flat hold at FF is on another (``prim_data[114]``). A tile fix that adds
delay on a ``dn_in`` path, or a hold repair on a port path, takes from
these margins. In the tile trial the repaired endpoint ended with
+11.76 ps of setup at SS in the flow's timing, against +31.67 ps in the
base, whose two hold cells the trial's buffer and three repair spares
replaced. The stage's hold repair needs 35 ps of setup at SS at an endpoint
before it adds a spare.

16.5 Which clock report binds
-----------------------------

The project has two clock reports. Both run in ``make signoff``, and both
passed on release 2.0's layouts. The clock report
(``scripts/clock_report.tcl``) runs in ``make reports``, through
``scripts/run_reports.sh``, on the netlists and parasitics of the sign-off
runs. The clock targets (``scripts/clock_targets.tcl``) run in ``make
top-clock``, on the routed top. On release 2.0's layouts they gave the
following figures at SS. The clock report's come from
``runs/excerpts/r22/clock_SS.txt``, and the clock targets' from
``runs/excerpts/r22/scan_test.txt`` (run r22).

=================================== ===================== =====================
Figure                              Clock report          Clock targets
=================================== ===================== =====================
tile clk pins, latest               276.1 ps              275.7 ps
tile clk pin spread                 15.2 ps               13.1 ps
insertion inside a tile             167.5 ps at most      138.2 to 205.2 ps
insertion to any register           468.1 ps              480.9 ps
skew over both levels               61.4 ps               80.1 ps
=================================== ===================== =====================

The two scripts measure different things, as the following table gives.

=================== ================================ ================================
Item                Clock report                     Clock targets
=================== ================================ ================================
netlists            both levels' netlists from the   the top's routed database
                    sign-off runs, every tile        (``16_finish``), each tile as
                    instance linked to the tile's    its Liberty view at SS
                    netlist
parasitics          the sign-off's extraction of     the flow's extraction of the
                    both levels                      top (``build/tlr/final.spef``)
corners             SS and FF                        SS
arrival             midway between early and late,   late, with every derate set
                    so the SDC's 5% derates cancel   to 1.0
tile clk pin        at the first cell inside the     at the tile's macro pin
                    tile, so the wire into the tile
                    counts to the top
registers           every register of both levels,   the top's own registers, and
                    each at its own arrival          each tile as its pin arrival
                                                     plus its view's clock tree
                                                     path
tile insertion      the latest register of each      the least entry of the view's
                    tile less its pin's arrival      minimum clock tree path and
                                                     the greatest of its maximum,
                                                     over every tabulated input
                                                     slew
skew                latest less earliest arrival     latest pin plus the greatest
                    over every register              entry, less earliest pin plus
                                                     the least entry (or the top's
                                                     own registers, where wider)
pin match of 30 ps  a plan line, no verdict          a verdict
=================== ================================ ================================

In release 2.0's SS view (commit bc79f7b) the minimum clock tree path is
138.2 ps at 0 ps of input slew, and the maximum is 205.2 ps at 310.7 ps,
the table's last entry. The sign-off's worst clock slew at the registers
was 28.1 ps in the tile and 25.2 ps at the top, at TT (run r22). The
clock targets' skew is therefore a bound, not an arrival that any register
sees. It pairs the latest tile pin with the view's greatest entry (275.7 +
205.2 = 480.9 ps) and the earliest pin with its least entry (262.6 + 138.2
= 400.8 ps), so 80.1 ps. The clock report measures every register, and its
61.4 ps lie between a tile register and an AXI register of the top.

The pin spreads differ because the clock targets stop at the macro pin and
read the flow's extraction and late arrivals, while the clock report
counts the wire into the tile, reads the sign-off's extraction and takes
the mean. The record does not split the 2.1 ps between these causes.

The clock report binds for the statement of work's clock targets (skew of
100 ps across the hierarchy, insertion of 595 ps overall and 350 ps inside
a tile). The specification (section 10.5) sets skew over all registers of
both levels and times a tile's ``clk`` pin at the first cell inside the
tile. The clock report measures exactly that, flat, over both netlists and
every register, on the parasitics that the sign-off judged, at SS and FF.
The clock targets are a quicker bound on the flow's own data. A miss of
the bound still stops ``make signoff``, but the release figures (sections
11, 13.3, 15.3 and 16.6) are the clock report's. The 30 ps match of the
tile ``clk`` pins is the tree builder's plan, not a target of the
statement of work.

16.6 Figures of release 2.1
---------------------------

The following table gives the figures of release 2.1's release layouts
(run r26: the record run, ``make signoff SIGNOFF_FLAGS=--record``, and the
trials on its layouts) beside release 2.0's, which come from section 15.3
and section 15.2 (run r22). The verdicts of release 2.1 in this table are
those of the record run, with ``--record``.

=================================== ========================= ================================ ====================
Figure                              Release 2.0               Release 2.1                      Run
=================================== ========================= ================================ ====================
tile clk pin arrival, SS            276.1 ps at most          244.8 ps at most                 clock report, SS
tile clk pin spread, SS / FF        15.2 / 11.9 ps            20.4 / 13.7 ps                   clock report
insertion inside a tile, SS / FF    167.5 / 97.6 ps           169.7 / 101.7 ps                 clock report
insertion to any register, SS / FF  468.1 / 297.6 ps          436.0 / 280.5 ps                 clock report
skew over both levels, SS / FF      61.4 / 43.4 ps            66.1 / 45.8 ps                   clock report
top's setup (SS) / hold (FF) slack  +21.8 / +4.1 ps           +24.6 / +8.5 ps                  top sign-off
tile's setup (SS) / hold (FF) slack +2.2 / +3.5 ps            +4.9 / +1.0 ps                   tile sign-off
flat setup (SS) / hold (FF)         +19.8 / +4.1 ps           +12.2 / +2.6 ps                  flat timing report
tile-to-tile hold at FF, least      89.5 ps                   82.5 ps                          neighbour report
tile power, workload at TT          4.588 mW                  4.517 mW                         tile sign-off
block power, workload at TT         134.99 mW                 133.57 mW                        top sign-off
tile power, idle                    0.525 mW                  0.486 mW                         ``make idle-power``
block power, idle                   52.49 mW                  51.42 mW                         ``make idle-power``
IR drop, top, VDD / VSS             1.52% / 1.73%             1.54% / 1.45%                    top sign-off
IR drop, tile, VDD / VSS            0.31% / 0.30%             0.25% / 0.22%                    tile sign-off
IR drop summed, VDD / VSS           1.83% / 2.03%             1.79% / 1.67%                    ``make ir-sum``
SLVT share, tile / top              20.22% / 13.61%           19.15% / 13.10%                  ``make vt-final``
spare cells, tile / top             none                      495 / 1,280                      spare lists
spare report                        none                      PASS at both levels              ``make spare-report``
column chain lengths                5,808 to 5,812 flops      as release 2.0                   scan shift test
top chain lengths                   3,255, 3,256, 3,256, 324  as release 2.0                   scan shift test
drop-in check                       1,103 tile pins and 674   passed, as release 2.0           ``make dropin-check``
                                    top lines equal
fix trial, tile                     none                      SIGNOFF PASS, frozen             ``make trial-tile``
fix trial, top                      none                      SIGNOFF PASS, frozen             ``make trial-top``
verdicts                            SIGNOFF PASS at both      SIGNOFF PASS at both             sign-off of both
                                    levels with ``--release`` levels, with ``--record``        levels
view sizes and checksums            ``handoff/manifest.txt``  ``handoff/manifest.txt``         ``make handoff``
                                    of commit bc79f7b         of commit ab3dec3
=================================== ========================= ================================ ====================

16.7 Building release 2.1 and earlier releases
----------------------------------------------

Each release is built from its own commit: ``git checkout`` the commit in
a clean clone, then ``make signoff`` in an empty build folder. The
following table gives the commits.

======= ======================= =========================================
Release Commit                  Notes
======= ======================= =========================================
1.0     d09bcf1                 section 12.4
1.1     6c70167                 builds release 1.0, then makes ECO 1 on
                                its routed top (section 12.4)
1.2     0870da6                 section 13.4
2.0     bc79f7b                 section 15.4, release run r22
2.1     dd99413                 release layouts built from the sources
                                of commit ab3dec3 (run r26)
======= ======================= =========================================

On release 2.1's commit, ``make signoff SIGNOFF_FLAGS=--release`` builds
both levels from the RTL to GDS and the hand-off views, the spare lists
included. It runs the sign-off command at the tile and then at the top,
and then the project's own reports, the floorplan and scan checks, the Vt
share, the clock targets, the scan shift test, the IR sum, the power
tables, the idle power, the drop-in check, the spare report and the
fault tests of the spare report, the spare scan rule and the fix stage.
It does not make the fix trials. ``make trial-tile`` and ``make trial-top`` run
them on the base that it built, each with its sign-off in its frozen
configuration (``SIGNOFF_FLAGS`` passes on). The views and manifests of
releases 1.0 to 1.2 stay in ``handoff/release-1.0``,
``handoff/release-1.1`` and ``handoff/release-1.2``. Release 2.0's stay in
its commit bc79f7b.
