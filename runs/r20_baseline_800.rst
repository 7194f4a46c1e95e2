.. ==========================================================================
.. r20_baseline_800.rst : release 1.2's RTL timed at 800 ps
.. ==========================================================================

=============================================
Run r20: release 1.2's RTL timed at 800 ps
=============================================

1. Purpose
==========

Run r20 is the baseline of the 1.25 GHz speed grade. It took release 1.2's
RTL and flow unchanged (commit 7d40fbe), with the clocks of the new grade in
both functional SDCs (``clk`` 800 ps, ``aclk`` 1,600 ps) and the tile's port
budgets by release 1.2's formula (65% of the period outside, 520 ps, and
50 ps of early arrival). It ran on 2026-12-22 in the project's build folder
with ``make tile-gds tile-abstract top-gds`` (tile 51 s, top 2 min 7 s), and
``scripts/path_classes.tcl`` grouped the setup endpoints by start and end
unit at SS with scan flops, clock gates, 5% OCV and 25 ps of uncertainty.
The class tables are in ``runs/excerpts/r20``. No RTL was changed before
this run.

2. Synthesis
============

Synthesis times with ideal clocks and wires estimated by fan-out, before any
repair, so its slack is a bound and not a forecast.

============ ========== ============ ============= ============
Level        Cells      Area (um2)   Worst (ps)    TNS (ps)
============ ========== ============ ============= ============
tile         13,709     2,603.1      -117.4        -42,458.7
top          30,003     6,247.4      -37.1         -1,345.8
============ ========== ============ ============= ============

The tile's worst endpoints are the span's ``span_touched`` and the FIFO
entries' ``x_first`` (the capture's conversion of ``x_b0``), the top's are
admission's spare credits behind ``s_close`` and the setup sums.

3. Placement
============

After global placement and ``repair_design`` (stage 8, ideal clocks) every
class met 800 ps at both levels but one tile output class by 1.1 ps. The
following table gives each class under 60 ps (``classes_*_8.txt``).

============ ========================== ============ ======= ========================================
Level        Class (start to end)       Worst (ps)   Count   Fix named before any change
============ ========================== ============ ======= ========================================
tile         ``u_return`` to ``dn_out`` -1.1         39      none: met after timing repair (stage 9)
tile         ``u_return`` to ``rt_out`` +1.1         108     none, as above
tile         queue head to ``rt_out``   +5.8         28      none, as above
tile         stepper to span            +6.6         15      none; SLVT by repair if it tightens
tile         FIFO to stepper            +11.0        97      none; the one-hot read pointer is the
                                                             first narrow fix if it tightens
tile         dn payload to FIFO         +21.1        48      none
top          bound to setup sums        +0.7         200     none; a third multiplier stage is the
                                                             fix if routing misses it
top          setup to dispatch          +12.4        68      none
top          expansion to bound         +12.7        58      none
top          strip queue count          +14.8        26      none
top          setup to admission         +23.5        20      none
============ ========================== ============ ======= ========================================

After timing repair (stage 9) the tile had +38.1 ps and the top +43.8 ps of
setup slack: placed timing was within 5% of 800 ps at both levels with no
RTL change.

4. Routing
==========

Routed, the flow's own timing (extracted wires, the tile's timing views at
the top) found the misses in the following table (``classes_*_15.txt``).

============ ============================== ============ ======= ==========================================
Level        Class                          Worst (ps)   Count   Cause and fix
============ ============================== ============ ======= ==========================================
tile         ``dn_in`` to the ``dn`` payload -2.4        409     three hold cells (about 145 ps at SS) for
                                                                 50 ps of early arrival: the budget is
                                                                 derived again (run r21)
tile         ``rt_in`` to the slot records  -1.5         138     the same
top          ``prim_valid`` to              -17.3        3       the ECO stage's fixed delay cell at
             ``u_in.write_slot``                                 ``u_in.write_slot`` (60 ps at SS): taken
                                                                 out (run r21)
top          admission to the column 0      +24.9        1       met here; 2.0 ps short in a later layout
             send gate's enable                                  (run r21): enable from registers
============ ============================== ============ ======= ==========================================

The tile's sign-off slack on this layout (``signoff run ... --only
slack,electrical``) read -2.7 ps of setup and -0.6 ps of hold at FF, both on
``dn_in`` to the ``dn`` payload. The SLVT share was 18.92% in the tile and
13.82% at the top, against 28%.

5. Outcome
==========

No class needed a pipeline stage, a wider retiming or a change of
``PFIFO_DEPTH``: the register-to-register classes met after repair at both
levels, within the SLVT share and the tile's outline. The misses were a
budget, a fixed ECO cell and a gate enable, each fixed in run r21. The
plan's wide measures (a third multiplier stage, a stage at the FIFO head, a
stage on the strip queue count) were not taken: each would cost area in a
tile with 1% of placement headroom, power, and a cycle of latency, and the
function and port timing of release 1.2 stay exact without them.
