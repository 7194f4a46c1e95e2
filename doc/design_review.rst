.. ==========================================================================
.. design_review.rst : review findings and the tests that close them
.. ==========================================================================

================================
Jamesonite-TLR: design review
================================

The plan was reviewed once before any RTL, in three readings that each looked
for one kind of failure over the whole design (cases DR-1 to DR-9). A
second review of the plan added cases R2-1 to R2-6, and the changes that they
caused were reviewed again (cases R3-1 to R3-4). The plan of ECO 1
(release 1.1) was reviewed in the same way (cases E-1 to E-5), and so was
the plan of the power recovery (release 1.2, cases P-1 to P-4), that of
the 1.25 GHz speed grade (release 2.0, cases S-1 to S-5) and that of the
spare-cell base (release 2.1, cases M-1 to M-5). Each row
gives the failing case, its severity, the fix, and the test or run that
closes it. A row is closed only when that test or run has passed; its state
names the run. The bench runs of sections 1 to 3 are those of the sign-off
bench check on commit 5d09a50.

1. First review
===============

The following table lists the findings of the first review.

===== ======== ================================== ================================ ===================================== ==========
Case  Severity Failing case                       Fix                              Test or run                           State
===== ======== ================================== ================================ ===================================== ==========
DR-1  high     Steps that touch nothing spent a   A step that writes no record     Bench run ``edges`` (DR-1 triangle,   closed, bench at 5d09a50
               credit and returned none; tile     queue entry returns its credit   scissor and screen edges); every run
               c1_r1 starved after 16 triangles   at once; STATUS.IDLE needs       ends on STATUS.IDLE
                                                  every credit home
DR-2  high     16 record credits could not cover  Credits reserve queue entries    Bench run ``workload`` with the       closed, bench at 5d09a50
               the 15 to 18 cycle loop            only; ``RQ_DEPTH`` = 32 from     full-screen draw, accept_pct 100
                                                  the loop in specification 7.3
DR-3  high     A draw end cost 8 stepper cycles   A close is a flag on a ``dn``    Bench run ``small_draws``             closed, bench at 5d09a50
               on every tile                      beat and costs no cycle; closed
                                                  slots drain through port B
DR-4  high     Expanded vertices wrapped in       Signed 14.4 vertices; x at b0    Bench run ``edges``; model tests of   closed, bench at 5d09a50
               unsigned 12.4                      from the unclamped vertex        widest lines and points at edges
DR-5  medium   Configuration read after the       Shadow set, commit, two sets     Bench run ``commit`` with the output  closed, bench at 5d09a50
               stall point; a two-word scissor    and an epoch a primitive         held
               passed through an empty range
DR-6  high     Count and sequence fields could    Full bit cuts at 4095; close at  Bench run ``one_band`` (5,000         closed, bench at 5d09a50
               wrap without a flush               each half of the sequence range  primitives, sequence wrap)
DR-7  high     A one-cycle reset left records on  Reset stretched to 16 cycles;    Bench run ``reset``; AXI write        closed, bench at 5d09a50
               the return bus; a core reset       port handshakes reset from the   racing a one-cycle pulse at both
               could drop BVALID                  first sampling register          ``aclk`` phases
DR-8  high     One record a cycle a column held   Two record slots on ``rt``,      Bench run ``one_column``,             closed, bench at 5d09a50
               a one-column flush stream to half  landing FIFOs and one strip      accept_pct printed
               rate                               queue over four banks (R2-4)
DR-9  medium   The planned tile outline could     Outline sized from the           First synthesis and placement:        closed, run r06 (tile 82.5 x 69.1 um, 63.7%)
               not hold the cells at 62%          synthesised area                 area, utilisation, aspect
===== ======== ================================== ================================ ===================================== ==========

The note of the first review is carried as follows. Every AXI input goes to
a register and every AXI output comes from one (checked by the port budgets
of the sign-off timing in ``func`` mode).

2. Second review
================

The following table lists the cases of the second review.

===== ======== ================================== ================================ ========================================== ==========
Case  Severity Failing case                       Fix                              Test or run                                State
===== ======== ================================== ================================ ========================================== ==========
R2-1  high     Tile and top each met a 3% IR      Level budgets of 2.0% from the   Sign-off ir at each level against          closed: sum 1.98% (VDD), 2.15% (VSS) (run r12)
               drop; their sum reached 4.5%       top supply to the tile pins      its share, summed per rail by
                                                  and 1.0% inside the tile; top    ``make ir-sum`` (run r10)
                                                  grid rebuilt (run r10)
R2-2  high     A near-horizontal edge overflowed  An edge under half a pixel high  Model test and bench run ``edges``:        closed, bench at 5d09a50
               its slope; band 0 of (0,31.9375),  gives both endpoints in place    band 0 gives columns 0 to 125, which
               (4000,32.0625), (0,64) lost        of its crossings, rounding       covers the exact 0 to 62
               columns 17 to 62                   outward
R2-3  high     Each inserted draw change took a   The close is a flag on the next  Bench run ``draw_rate``: 16-band           closed, bench at 5d09a50
               down-bus and stepper cycle, so     item's beat; only a draw end is  primitives, a new draw every ten,
               new draws every ten primitives     an item of its own               accept_pct 100
               reached only 91%
R2-4  high     One record a column a cycle held   Two slots a column on ``rt``;    Bench run ``one_column``:                  closed, bench at 5d09a50
               a one-column stream at 1.5 records landing FIFOs; one strip queue   accept_pct 100
               a cycle to 67%                     over four banks, four writes a
                                                  cycle
R2-5  high     A one-cycle reset let ports accept Port handshake registers reset   Bench run ``reset``: one-cycle             closed, bench at 5d09a50
               transfers that the delayed         at the first edge that samples   pulses at both ``aclk`` phases, an
               internal reset then erased         the reset, held until reset ends access in the first cycle after
R2-6  medium   A primitive dropped by the         None needed, since specification Model test                                 closed, bench at adb8889
               scissor between two that would     4.4 uses the number up and the   ``test_dropped_primitive_uses_its_number``
               merge. Were its number not used    third opens a record of its own  and bench case ``drop_gap`` (run
               up, the third would join the                                        ``edges,drop_gap``) with two records,
               first's record and the record                                       seq 0 count 1 and seq 2 count 1
               would count the dropped one
===== ======== ================================== ================================ ========================================== ==========

3. Review of the changed plan
=============================

The changes above were worked through the same way. The following table
lists what was found.

===== ======== ================================== ================================ ===================================== ==========
Case  Severity Failing case                       Fix                              Test or run                           State
===== ======== ================================== ================================ ===================================== ==========
R3-1  high     With closes on primitives, a tile  The close mask counts the slots  Bench runs ``small_draws`` and        closed, bench at 5d09a50
               that owns no band of a closing     stepped since the previous       ``draw_rate`` end on STATUS.IDLE
               primitive still holds pending      close; every tile takes a
               records                            close-only entry and is charged
                                                  one credit a slot in its mask
R3-2  high     Eight records a cycle can reach    Landing FIFO of 16 a column;     RTL assertions on landing and strip   closed, bench at 5d09a50
               the top, where the strip queue     hold at 4 records, or at 160     queue overflow in every bench run
               takes four                         free strip queue entries
R3-3  medium   A primitive dropped by bound took  The close is carried to the      Model test and bench run ``edges``    closed, bench at 5d09a50
               its close with it, leaving a       next dispatched item
               draw's records open
R3-4  medium   A sequence load could make a new   The first primitive after a      Bench run ``one_band``                closed, bench at 5d09a50
               primitive match a stale record's   loading commit closes
               stored next number
===== ======== ================================== ================================ ===================================== ==========

4. Review of ECO 1
==================

The plan of ECO 1 was read once against the statement of work and release
1.0's specification, RTL and sign-off configuration. The reading graded its
five findings serious or minor, and each was fixed in the plan before the
ECO's RTL. The following table lists them.

===== ======== ================================== ================================ ========================================== ==========
Case  Severity Failing case                       Fix                              Test or run                                State
===== ======== ================================== ================================ ========================================== ==========
E-1   serious  A configuration of the ECO that    The ECO's configuration includes The whole sign-off run of the ECO's        closed
               includes the top's whole           the top's locked limits only and configuration, ``tlr-eco1``, judging
               configuration inherits its design  repeats the top's entries, with  the patched copy and the ECO's netlist,
               description and release 1.0's      the design description and files DEF and GDS
               files. An included key cannot be   of the patched copy and the
               set again, so the run would judge  ECO's views
               release 1.0, with its DEF equal
               to the frozen start
E-2   serious  STALL_COUNT counted from the end   Counting starts at the first     Every bench run compares STALL_COUNT with  closed
               of the internal reset cannot be    edge after reset at which        the bench's own count of stall edges;
               checked at the ports. With         ``prim_ready`` is high; the      reads across reset and in the first
               ``prim_valid`` held high through   first read after reset returns 0 ``aclk`` cycle after it return 0
               reset, 24 edges have ``rst_n``     (specification, section 8.4)     (verification plan, sections 8.2 and
               high and ``prim_ready`` low, of                                     8.3)
               which such a counter sees 5, and
               the bench cannot see the stretch
               end
E-3   serious  The ECO stage had no timing step.  Flat timing at SS and FF with    The flat timing report on the ECO's        closed
               The counter's input cone starts at both levels' parasitics after    layout
               ``prim_valid``, as does the path   the new cells are placed, and
               to ``u_in.taken`` with the         repair at the new endpoints,
               release's worst flat hold (+1.5 ps counted in the goal on cells
               at FF). The 33 new sinks join that added
               path's clock leaf and delay it at
               FF. Run r11 needed an ECO for a
               -5.0 ps hold miss on that input
E-4   minor    The new flops sit beside the AXI   The new registers join the       The scan shift test of the ECO's netlist   closed
               read mux among ``aclk`` flops of   nearest ``clk`` leaf and the
               chain 19. An ``aclk`` leaf would   end of the nearest ``clk``
               count every second ``clk`` edge,   chain; the new length is
               and chain 19 would cross between   written where the scan shift
               the trees; the scan shift test     test reads it
               reads the lengths from the stitch
               log
E-5   minor    Release 1.0 reads 0x02C as 0, so   Release 1.0 is judged by the     The directed width case: its records       closed
               the patched bench fails on it in   width case's records with the    mismatch on release 1.0's RTL with the
               every run from STALL_COUNT alone.  STALL_COUNT check off; the       STALL_COUNT check off, and match on the
               At width 0.9375 only ``lo``        0.9375 case lies on its low      patched copy (verification plan,
               differs from 1.0, so a case on the edge (a point at x = 519/16)     section 8.1)
               high side passes on both
===== ======== ================================== ================================ ========================================== ==========

Run r15, the ECO's sign-off run with ``--record`` and the project's own
checks on its layout, closed each case. E-1: ``tlr-eco1`` judged the
patched copy and the ECO's views and gave SIGNOFF PASS, its frozen check
against release 1.0's routed top included. E-2: STALL_COUNT equalled the
bench's own count at the end of every case of the twelve runs, and read 0
in 11 resets of the reset case, 5 of them while ``rst_n`` was low; a counter
without the flag failed. E-3: flat hold at FF on the trial placement was
-21.3 ps at ``u_in.stalled``, which got one delay cell; on the extracted
layout the new endpoints have +19.5 ps of hold at FF and +6.8 ps of setup
at SS, and ``u_in.taken`` +19.5 ps of hold. E-4: the 34 new registers
joined two ``clk`` leaves and chain 16, whose new length of 3,278 flops
the scan shift test confirmed; with release 1.0's lengths it failed on
chain 16. E-5: on release 1.0's RTL with the STALL_COUNT check off, 9 of
the width case's 25 records were wrong or missing.

The reading found the following sound: the clamp at commit (a set is
written only by reset or a commit, on ``aclk``; LINE_WIDTH reads back from
the shadow; items of the older epoch keep their set), widths 0.5 and 1.0
told apart despite outward rounding (a point at x = 507/16), 0x02C free with
PRIM_COUNT's read path, and the ports, pins, pin order and outline kept,
since no port is added.

5. Review of the power recovery
===============================

The plan of the power recovery (release 1.2) was read once against the
statement of work and release 1.1's specification. It adds clock gates at
both levels and keeps the function, ports and cycle timing of release 1.1.
The reading graded one finding serious and three minor, and each was fixed
in the plan before the RTL of release 1.2. The following table lists them.

===== ======== ================================== ================================ ========================================== ==========
Case  Severity Failing case                       Fix                              Test or run                                State
===== ======== ================================== ================================ ========================================== ==========
P-1   serious  A column's ``dn`` valid and hold   At both levels valid bits, the   The port trace comparison with release 1.1 closed on
               bit were gated with its payload.   hold bit, the tile id, the       on every bench run, the backpressure runs  0870da6
               Column 0 is sent a primitive at    credit lanes and the reset and   and the runs with the strip output held
               cycle t and none at t+1. Gated by  scan forwarding stay on the free included (``make trace-compare``,
               the send, its valid stays 1 from   clock, and only payload is       verification plan, section 9.1), and the
               t+1, so row 0 takes the same       gated, by its valid              clock gate enable report (section 9.2)
               primitive again in every cycle and (specification, section 11.1)
               overflows FIFOs that the mirror
               never counted. A hold bit frozen
               at 1 after ``strip_ready`` returns
               keeps the record queues full, the
               credits never return and the
               column deadlocks
P-2   minor    Row 3's ``rt_in`` is tied off, so  Enables are counted over the     The clock gate enable report over the      closed on
               the enable of its ``rt`` slot gate sixteen instances of a tile      sixteen instances (``make gate-enables``,  0870da6
               is 0 in every run, and "every      gate. A gate constant in some    verification plan, section 9.2)
               enable both high and low" cannot   instances only is listed by
               be met there                       instance, with the tie-off as
                                                  its reason: the
                                                  row-3 tiles' slot 0 and slot 1
                                                  gates and the row-2 tiles' slot
                                                  1 gate (specification, section
                                                  11.3)
P-3   minor    The bench is locked at release 1.1 An idle case that the bench      The idle power of both releases on their   closed
               with its twelve runs, none of them reads (reset, one commit, 8,192  routed netlists: ``make idle-power`` for   (runs r17,
               idle, so an idle figure could only cycles without traffic), joined  release 1.2, ``scripts/release11_idle.sh`` r19)
               come from editing a locked bench   ahead of ``one_column`` in run   for release 1.1 from its commit 6c70167
                                                  7, measured in the window from   (verification plan, section 10)
                                                  1,000 to 7,000 ns by the
                                                  sign-off's power check
P-4   minor    10% below 5.444 mW is 4.90 mW      Tile goal 4.89 mW in the tile's  The power check of the tile's sign-off     closed
               rounded, so a tile at 4.899 mW     sign-off configuration           against its goal in the release run        (run r19)
               saves only 9.99%
===== ======== ================================== ================================ ========================================== ==========

The runs of ``make trace-compare`` and ``make gate-enables`` on commit
0870da6, release 1.2's RTL, closed cases P-1 and P-2 (runs r17 and r18). P-1: all twelve bench runs gave equal
port traces on release 1.1's RTL (commit 7f2771f) and on release 1.2's,
with BENCH PASS on both: 144,044 ``clk`` cycles, 34,723 strip beats and
2,169 AXI responses a copy. The backpressure runs 2, 11 and 12 and the
runs with the strip output held, 5 and 12, are among them. The check was
seen to fail on a strip output delayed by one cycle (verification plan,
section 9.3). P-2: every one of the 184 gates (964 instances) had its
enable both high and low, the sixteen tiles counted together. The slot 0
gate of ``tlr_tile_return`` is constant in the four row-3 tiles and the
slot 1 gate in the eight tiles of rows 2 and 3; the report fails on a
constant tile instance that is not listed, and these twelve are listed by
instance with the tie-off as their reason (``scripts/trace/constant_gates.txt``).

P-3: release 1.1's idle power is 2.146 mW a tile and 77.08 mW for the block
(run r17, ``scripts/release11_idle.sh``). Release 1.2's is 0.451 mW a
tile and 47.74 mW for the block (release run r19, ``make idle-power``), against
goals of a third less, 1.43 and 51.38 mW, which the goals check of both idle
runs found met. P-4: the tile's power on the workload in the release run is
4.071 mW against 4.89 mW, and the tile's goals check passed. A trial of the
tile with its gates and release 1.1's top gave 4.57 mW (run r17).

The reading found the following sound: enable setup at SS with 5% OCV and
25 ps uncertainty, enable hold at an early gate clock, the clock insertion
and skew budgets, reset entry and exit with reset in the enables, scan
shift entry and exit, the configuration commit and the throughput. It noted
that a gate whose enable comes from a tile input pin takes its setup out of
the 35% of the period that a tile-to-tile path has inside the tile, less
the gate's clock lead.

6. Review of the 1.25 GHz speed grade
=====================================

The plan of the 1.25 GHz speed grade (release 2.0) was read once against
the statement of work and release 1.2's records. It closes both levels at
800 ps as a drop-in for release 1.2. The reading graded two findings
serious and three minor, and each was fixed in the plan before any design
change. The following table lists them.

===== ======== ================================== ================================ ========================================== ==========
Case  Severity Failing case                       Fix                              Test or run                                State
===== ======== ================================== ================================ ========================================== ==========
S-1   serious  The tile's outline is fixed at     Narrow fixes first, area and     The floorplan check at placement (61.0% of closed
               79.92 x 66.96 um with 107 um2 of   power of each change counted;    the core, run r21) and the sign-off's      (run r22)
               placed headroom (60.0% of 62%); a  ``PFIFO_DEPTH`` 4 as a lever.    outline goal; the baseline's path classes
               364-bit register stage at the FIFO The baseline met every register  by unit (run r20) with the fix of each
               head (133 um2) breaks it and costs class after repair, so no stage
               0.26 mW against 0.23 mW left under was added and the depth stays 6;
               the power goal                     the outline is release 1.2's
S-2   serious  With one more stage on the record  Every bench run compares each    ``make trace-compare`` against release     closed on
               path a cycle-exact port trace      band's record stream and every   1.2's RTL (verification plan, section 9):  607866b
               fails on a correct design: {A},    register read with release 1.2's 12 of 12 runs, 68,732 records, 687 reads,
               {B,C} become {A}, {B}, {C}         RTL, and the cycle-exact trace   and 146,254 cycles cycle for cycle, since
                                                  the runs with ``strip_ready``    no stage reaches a port; fails on a
                                                  high and no admission stall, or  swapped pair of records in one band and
                                                  every run if no stage reaches a  on a one-cycle delay
                                                  port
S-3   minor    Scaling 121.74 mW whole let the    Block goal (121.74 - 12.0) x     The top's sign-off goals check in the      closed
               logic use 6.6% more energy a cycle 889/800 x 1.05 + 12.0 = 140.0 mW release run                                (run r22)
               than release 1.2, not 5%
S-4   minor    The credit loop was counted at     Loop 15 to 20 cycles (21 for a   No stage was added, so the loop is         closed
               ``PFIFO_DEPTH`` 4; at 6 a span and record's credit); each added     release 1.2's; the bench's ``peak_flush``  (run r22)
               a head stage leave one cycle, not  tile stage counted against 24    and ``draw_rate`` runs at 100% acceptance
               six
S-5   minor    The ``dn_in`` path's loss at 800   Early arrival 40 ps from the     The tile's sign-off slack and the          closed
               ps was counted as 89 ps, not 31;   30 ps clk pin match and OCV on   neighbour report at SS and FF on every     (run r22)
               moving hold padding to the sender  the unshared tree; padding       tile boundary
               fails, since both ends are the     beyond that in the channels
               same tile
===== ======== ================================== ================================ ========================================== ==========

The reading found the following sound: the IR split (the top about 2.26%
of 2.4%, the tile about 0.33% of 0.6%), the tile power goal of 4.75 mW,
the landing FIFO with one more cycle (at most 14 entries) and ``SQ_HOLD``
(156 of 157), the column crossing of 4 cycles, AXI at 1.600 ns (685 ps
each side) and the register file read (218 ps).

7. Review of the spare-cell base
================================

The plan of the spare-cell base (release 2.1) was read once against the
statement of work, release 2.0's flow and records, and the sign-off's notes
on metal-only changes. It keeps release 2.0's RTL, function, ports and
targets, places spare cells at both levels and adds a stage that makes a
fix in the metal and via layers alone. The reading graded four findings
serious and one minor, and each was fixed in the plan before any design
change. The following table lists them.

===== ======== ================================== ================================ ========================================== ==========
Case  Severity Failing case                       Fix                              Test or run                                State
===== ======== ================================== ================================ ========================================== ==========
M-1   serious  The scan stages took every scan    One ``spare_`` name rule for     The floorplan and scan targets check       closed on the candidate layouts of release
               flop as a chain member. Spares     stitching, restitching, the      (``make tile-check``, ``make top-check``), 2.1 (run r24): make tile-check and top-check
               placed after global placement stop floorplan and scan targets       the tile's restitch stage and ``make       passed with the spare flops and gates listed
               the tile's restitch, which         check, the flop count and the    scan-test`` on the layouts with spares.    apart (tile 35 and 5, top 36 and 6), make
               compares the tree's walk with      scan shift test. The check lists ``make scan-spare-fault`` takes one spare  scan-test passed on all 20 chains, and make
               every scan flop (5,809 of 5,839).  spare flops and clock gates      flop's SE off its tie in a copy of the     scan-spare-fault failed the check on
               Behind a gate a spare would be     apart and fails unless their     placed tile, and the check must fail there spare_c00_dff_clk with SE untied
               stitched in with SE tied and never inputs and clock pins are tied   naming that flop
               shift, and the scan check and the  low and their outputs open
               scan test's flop count are off by
               the spares
M-2   serious  The tile proof in CI proves the    The placed netlist is proved     ``make tile-proof``, the tile proof of CI, closed on 89b54a1 (3e1bdae's placed tile,
               placed netlist, which holds the    with its spares and no setting   on the placed tile's netlist with its      EQUIVALENT, 702 of 702 compare points); make
               spares, against the RTL. The proof of their own. Nothing reads a    spare flops and spare clock gates          ci on commit 5f7e745 ran the proof on the
               refuses registers that nothing     spare, so no compare point sees                                             candidate's placed tile: EQUIVALENT, exit 0
               reads under its reset rule, so     one, and the refusal of unread
               spare flops with open outputs      registers belongs to a reset
               could fail CI                      rule that the job does not set
M-3   serious  Release 2.0's tile idles at 0.525  No spare on a clock tree. The    ``make idle-power`` on the first layouts   open: the tile's idle power on the candidate
               mW against 0.53 mW. A closed gate  clock pin of every spare flop    with spares, against 0.53 and 53.70 mW.    layouts is 0.620 mW against 0.53 mW (the
               with its branch draws about 0.5 uW and spare clock gate is tied     The floorplan and scan targets check, the  block's 53.45 mW meets 53.70 mW); no spare
               (run r22), so one spare gate on    low, and a fix joins it to a     clock report and the spare report fail on  is on a tree, and the miss comes from a
               the tree in each of 30 clusters    leaf of the right clock and gate a spare flop whose clock pin is on a clock deeper tree above the clock gates (run r24,
               gives at least 0.540 mW. A                                          net                                        section 2.5). The clock report's planted
               free-running spare flop costs 1.6                                                                              fault clocked_spare fails as it must
               to 1.8 uW
M-4   serious  When the router routes             The fix stage routes only the    ``make trial-tile`` and ``make             tile closed on the candidate layouts (run
               incrementally it moves untouched   changed nets and holds all other trial-top``: the fix stage on the routed   r25, section 0.1): SIGNOFF PASS tlr_tile_fix
               neighbours and clock trunks (one   wiring. The fix's sign-off       base, then the sign-off of the fix in its  in the frozen configuration, 19 of at most
               reroute that kept its guides moved configuration bounds the frozen  frozen configuration, with the goal on     19 nets rerouted, a net on the track beside
               slack by up to 7 ps). The base     check's ``nets_rerouted`` by the ``nets_rerouted``                          the clock root rerouted with the root held,
               signs off at +2.2 ps setup and     patch's net count. The trial                                                hold repaired from three spares; top:
               +3.5 ps hold in the tile and +4.1  touches a net beside the tile's                                             SIGNOFF PASS tlr_fix, 11 of at most
               ps flat hold at the top, and a     clock trunk, repairs hold from                                              11 nets rerouted, hold repaired from one
               trial on a non-critical cone would spares only and records the                                                 spare (+1.93 ps at FF at sign-off)
               not show it                        largest slack change on
                                                  untouched paths at both levels
M-5   minor    The removal of cells without loads ``dont_touch`` on spare gates,   ``make spare-report`` on both routed       closed on the candidate layouts (run r24):
               after the tree skipped only        ties and tie nets only. Spare    levels against the spare stage's own list. make spare-report passed at both levels (495
               ``dont_touch`` cells, which        flops are left free, and the     ``make spare-report-fault`` removes a      and 1,287 spares, all free and in place),
               invites ``dont_touch`` on every    removal after the tree skips     NAND2, moves an inverter by one site and   and make spare-report-fault caught a
               spare, but a ``dont_touch`` flop   every ``spare_`` name            puts a spare flop on ``clk`` in a copy of  removed, a moved and a clocked spare
               stops the tree builder. Left free,                                  the routed tile, and the report must fail
               spare flops are removed, since                                      there naming all three
               their outputs drive nothing
===== ======== ================================== ================================ ========================================== ==========

Cases M-1, M-2 and M-5 are closed on the candidate layouts of release 2.1
(commit 93478c1, run r24), whose spare plan is the one released: a 6 by 5
grid in the tile and a cover that holds every place where a later cell may
stand (specification, section 12.3). Case M-4 is closed at the tile, and
at the top as the table says. Case M-3 stays open: no spare is on a tree,
but the tile's idle figure misses its goal on these layouts for a cause
outside the spares' own draw, the tree above the clock gates.

The reading found the following sound: the area (a cluster of 13 cells
takes about 1.3 to 1.5 um2, so 30 clusters take 40 to 45 um2 of the tile's
91 um2 of headroom), the SLVT share, which LVT spares can only lower, the
channel rule against the top's channel check, and the frozen check's keep
list, which leaves the netlist and the clock tree free for a spare swap.
A replaced gate left in place with its inputs tied, and hold repair from
spares only, keep the base layers. The workload power leaves room for the
spares (4.588 of 4.75 mW a tile and 134.99 of 140.0 mW for the block, run
r22). The plan leaves IR drop, the pins, the drop-in check, the RTL and the
bench as they are.

8. Review of the record credit charge
=====================================

The change of the record credit charge (release 2.1; specification,
sections 5.6 and 7.3) was read once against the statement of work,
sections 5.6, 6.3, 7.3 and 7.5 of the specification and the bench's
measured cases, before the layouts were built again. It charges no credit
for a step into a slot outside the tile's close mask. The reading graded
one finding serious and two minor. The following table lists them.

===== ======== ================================== ================================ ========================================== ==========
Case  Severity Failing case                       Fix                              Test or run                                State
===== ======== ================================== ================================ ========================================== ==========
C-1   serious  The top and the tile must agree    The tile keeps the same close    STATUS.IDLE needs every tile's credits     closed
               on which steps were charged, or    mask as the top and returns a    back at exactly ``RQ_DEPTH``, and every    (run r26)
               credits leak or grow: an open      step's credit at once only if    bench run waits for IDLE at the end of
               slot must always lie in the mask   its slot was in the mask; an     each segment and checks each record;
                                                  open slot is opened by a         bench 16 of 16, coverage and mutants pass
                                                  touched step, which sets the
                                                  mask, and a close clears both
C-2   minor    The admission test for primitives  The test asks for ``n_t`` when   Specification 7.3 says so; primitives      closed
               taller than 16 bands needs the     the band mask meets the mask,    taller than 16 bands carry no throughput   (run r26)
               count of steps into the mask, a    an upper bound; the charge       promise (section 7.5); the ``tall`` and
               popcount on the decision path      stays exact                      ``multi_step`` runs pass
C-3   minor    Release 1.2's RTL waits for        The cycle-exact trace covers     ``make trace-compare``: 12 of 12 runs,     closed
               credits where this RTL does not,   the five runs in which release   records and reads on all, the trace on     (run r26)
               so the port traces of runs that    1.2 never stalls; records and    the five steady runs; the reference's
               stall differ                       reads are compared on every run  throughput verdict on ``one_column`` let
                                                                                   pass and printed
===== ======== ================================== ================================ ========================================== ==========

The reading found the following sound: the credit loop's table, which no
stage changes, and the sizing of section 7.3, which bounds the credits of
a stream that flushes one record a cycle from one tile at 24 of 32.
