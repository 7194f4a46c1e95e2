.. ==========================================================================
.. r15_eco1.rst : ECO 1 on release 1.0's routed top
.. ==========================================================================

==============================================
Run r15: ECO 1, minimum line width and stalls
==============================================

1. Change
=========

ECO 1 adds the minimum line width and STALL_COUNT (specification, sections
4.2 and 8.4) to release 1.0's routed top. Release 1.0's RTL, bench and
layout stages stay as they are. The patches in ``eco/`` are applied to a
copy in ``build/eco1/src``, which is synthesised, and the stages of
``flow/eco1`` bring the changed cones into release 1.0's routed top. The
tile is not touched. The run was made on this machine from an empty build
folder, with the layout stages of commit 64cdf4b, equal to those of
commit bfc1529 that the sign-off run judged: ``make tile-gds tile-abstract
top-gds handoff-views`` rebuilt
release 1.0, then ``make eco eco-gds eco-frozen handoff`` made the ECO, and
``signoff run signoff/tlr_eco1.toml --record`` judged it.

Release 1.0 rebuilt byte for byte. ``make release-1.0-check`` compares the
18 hand-off views with release 1.0's manifest (``handoff/release-1.0``):
every checksum is equal, and the two GDS files are equal without their date
fields. The check was seen to fail on a copy of ``tlr_func.sdc`` with one
line added.

2. Cone
=======

``scripts/eco_cones.py`` compares the netlists synthesised from release
1.0's RTL and from the patched copy. Synthesis restructures logic far from
the change (7,380 endpoints differ in structure), so each endpoint's cone is
compared by function, on 65,536 random values of its inputs. The change is
exactly what the RTL patch says:

=========================================== ======= ========================
Item                                        Count   Cells
=========================================== ======= ========================
changed register inputs                     42      10 LINE_WIDTH bits (4:0
                                                    of both sets), 32
                                                    ``s_axi_rdata`` bits
new registers                               34      ``stall_count[31:0]``,
                                                    ``stall_armed``,
                                                    ``stalled``
gates of the new cones                      373
gates of the old cones, removed             256
existing nets that gain or lose a pin       747
=========================================== ======= ========================

The new registers take the scan twin of their flop. All 34 join
``clknet_leaf_67_clk`` or ``clknet_leaf_68_clk``, the nearest leaves of the
``clk`` tree, and extend chain 16 from 3,244 to 3,278 flops after its last
flop, ``u_in.gen_slot[0].stored[49]``, which lies beside them. No new
register joins an ``aclk`` leaf or chain 19.

3. Failures on the way
======================

Each try was judged on the trial placement of ``flow/eco1/patch.tcl`` with
flat timing of both levels (``scripts/eco_endpoints.tcl``, estimated wires
at the top, extracted in the tile).

1. The first RTL patch added ``prim_valid && !prim_ready && stall_armed``
   straight into the 32-bit counter. Flat setup at SS missed by 387.1 ps at
   ``stall_count[31]``, since ``prim_valid`` arrives 400 ps into the cycle.
   The stall edge is now registered (``stalled``) and added at the next
   edge, as a taken beat is for PRIM_COUNT. The interface states the delay.
2. The counter as synthesised then missed by 256.7 ps. Synthesis sized it
   without wires: ``stalled`` drove 26.6 fF with an x1 flop (170 ps) into 24
   gate levels. The ECO stage now repairs the new logic on placement
   estimates with every release cell and net held (``dont_touch``), which
   sized and buffered only new cells. The worst new endpoint then had
   +36.4 ps of flat setup at SS.
3. That repair moved 40 release cells by 0.05 to 0.2 um, which the frozen
   check failed (``placement: 296 changes``). Release cells are now locked
   through the repair as well as through legalisation: 0 cells move.
4. The sign-off's electrical check failed ``port_buffers`` at
   ``prim_valid``: the new stall register's cone had joined the port net,
   since that port's buffer is a delay cell (``HB1xp67``) and the stage
   looked only for ``BUF`` cells. It now joins a delay cell's output too.

4. Timing repair at the new endpoints
=====================================

Flat hold at FF on the trial placement was under the 10 ps margin at one
new endpoint, ``u_in.stalled/D`` (-21.3 ps), whose cone is ``prim_valid``
as ``u_in.taken``'s is. The ECO stage put one ``HB4xp67`` ahead of it. Its
own timing of the top, offset by the flat figure, then gave +13.7 ps. No
new scan input was under the margin.

5. Result
=========

``signoff run signoff/tlr_eco1.toml --record`` gave SIGNOFF PASS with 32
checks (antenna and record not applicable), and wrote the 22 figures of
``tlr-eco1`` to ``runs/signoff.csv``. The tile's run on the same build gave
SIGNOFF PASS with 29 checks, as in release 1.0. The following table compares
release 1.0's top (run r14) with the ECO's.

=================================== ================== ==================
Figure                              release 1.0 (r14)  ECO 1 (r15)
=================================== ================== ==================
setup slack, SS                     +11.1 ps           +6.9 ps
hold slack, FF                      +5.5 ps            +5.5 ps
flat setup, SS                      +3.3 ps            +3.3 ps
flat hold, FF                       +1.5 ps            +5.5 ps
flat hold, FF, ``u_in.taken``       +1.5 ps            +19.5 ps
new endpoints, flat setup SS        none               +6.8 ps
new endpoints, flat hold FF         none               +19.5 ps
synthesised cells                   28,997             29,127
placed cells                        54,181             54,391
cell area                           7,905.3 um2        7,932.1 um2
IR drop, VDD / VSS                  1.66% / 1.89%      1.65% / 1.89%
power, workload at TT               146.3 mW           146.2 mW
clock insertion / skew, SS          455.7 / 58.9 ps    455.9 / 58.9 ps
SLVT share                          8.9%               8.9%
chain 16                            3,244 flops        3,278 flops
DRC, router markers                 0, 0               0, 0
=================================== ================== ==================

The frozen check passed with the exceptions of
``signoff/tlr_eco1_frozen.toml`` (256 removed gates, 34 new clock sinks)
and its own goals:

=================================== ========== ==================================
Figure                              r15        Goal
=================================== ========== ==================================
cells added                         466        at most 509, (373 + 34) x 1.25
cells removed                       256        at most 256, the old cones' gates
cells moved                         0          0
cells resized                       0          0
nets rerouted                       1,935      at most 2,308, (407 + 747) x 2
=================================== ========== ==================================

The new setup path is the counter's own increment: ``stall_count[30]``
has +6.8 ps flat at SS on extracted wires, against +36.4 ps on the trial's
placement estimates, and the top's worst setup moved to it from +11.1 ps.
The seven planted faults of the own reports and the scan test were caught
on the ECO's views. The own reports on the ECO's layout (alignment, flat,
neighbour, clock, new endpoints) passed at SS and FF, as did the floorplan
and scan targets, the Vt share, the clock targets, the scan shift test of
20 chains, and the IR sum (1.98% VDD, 2.15% VSS). Flat hold at FF improved
at the primitive input, since the new stall register's cone loads the
output of ``prim_valid``'s port buffer.

6. What changed in the layout
=============================

Release 1.0 has no spare cells, so the ECO uses the base layers: 466 cells
are added and 256 removed, and 3,056 fill cells change with them. No
release cell moves or changes size. ``scripts/eco_layers.py`` on the two
final DEF files gives the nets whose wires changed, by layer: M1 1,340, M2
1,575, M3 1,615, M4 1,423, M5 1,109, M6 906 and M7 563, 1,935 nets in all
(vias with the layer that they start on). The supply grid on M1 to M9 is
unchanged. Every mask of the top changes; no mask of the tile does.

7. Not checked
==============

The STALL_COUNT wrap at 2^32 is not exercised (the largest count is
32,964). No mutant of the sign-off's draw fell on the new logic, whose
checks were seen to fail on release 1.0's RTL and on two faulty counters
instead (verification plan, section 8.4).
