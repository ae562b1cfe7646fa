Integrating dir_slice
=====================

dir_slice is one directory slice of the 64-core processor, delivered as a
hardened block for ASAP7 at 850 MHz. It holds eight copies of the hardened
bank ``dir_bank`` in a row along its south edge, and the hub's logic in a
column of the slice's full height between the fourth and the fifth bank.
A band along the north edge, above the banks, carries the buses between
the banks and the hub. The slice sits between the mesh stop to the north
and the LLC slice to the south. Its ports, flits and registers are
described in the interface description (Interface of dir_slice), and its
design in the dolomite-dir specification.

The bank is signed off in both revisions, A0 on run B13 (B12 with its
clock repaired after routing) and B0 on the ECO of B13 (run B13-B0). The
top is not signed off. Its layout is run
S22R, the top that ``make signoff`` built from a clean checkout on the
views of B12, on the
floorplan described below: S22, which repairs slew after the clock tree
and hold on the routed estimate, after a repair of hold and slew on its
routed layout. Its misses are listed under Open items. The earlier S19R,
on the same floorplan and recipe but on a placement that the repository
no longer rebuilds, is kept in the run records only. The top's B0 layout
is run S22C, the B0 ECO of S22R, which changes 3.88% of its cells and is
not signed off either.

Outline and pins
----------------

Outline
~~~~~~~

The bank's outline is fixed at 142.344 um by 167.4 um. The slice's outline
follows from the bank's and from a few rules, so it moves whenever the
floorplan is built again:

* The banks stand in one row at the foot of the core (y = 0), ``u_bank_0``
  in the west to ``u_bank_7`` in the east. ``u_bank_0`` to ``u_bank_3``
  are mirrored (MY) and ``u_bank_4`` to ``u_bank_7`` are in R0, so that
  every bank's request, credit and grant pins face the hub.
* The bank pitch is the bank's width plus a channel of at most 12 um,
  rounded down to the 0.432 um grid that keeps the bank's pins on the top's
  tracks.
* The band above the banks is sized for the wires that cross it at each
  edge of the hub's column. Each edge is crossed by 956 wires (222 for
  each of four banks and 68 shared request wires), and the band has about
  28 horizontal tracks per um, so it is 127 rows of 0.27 um above a halo
  of 1.08 um over the banks.
* The slice is one bank and the band tall, and 6.85 times as long as it
  is tall. The west edge of ``u_bank_4`` is rounded down to the grid, and
  the hub's column takes the width that the banks and their six channels
  leave.

The derivation is given in the specification (Slice outline). The figures
below are those of the current floorplan, which S18, S19 and S22 share.
Take the outline and the pins for your own floorplan from the LEF abstract
of the revision you integrate, not from these tables: the flow's pin
placer sets each group's place along its stretch of edge from a first
global placement, and between S19R and S22R, before the order of the
flit pins was recorded, 379 of the 526 pins moved, by up to 6.0 um along
their edge.

=====================  ==================  =============
Figure                 Value               Run
=====================  ==================  =============
Bank outline           142.344 x 167.4 um  B13
Bank pitch             154.224 um          S18, S19, S22
Channel between banks  11.88 um            S18, S19, S22
Hub column             178.632 um, from    S18, S19, S22
                       605.016 to
                       783.648 um
Band                   35.37 um            S18, S19, S22
Slice outline          1,388.664 x         S18, S19, S22
                       202.77 um
Aspect ratio           6.85 to 1           S18, S19, S22
Area                   281,579 um2         S18, S19, S22
=====================  ==================  =============

The slot that chip integration keeps for the slice takes a length of 6.65
to 7.35 times the height and at most 285,000 um2. CI's ``make
check-outline`` derives the outline from the bank's LEF abstract with the
floorplan's own rules (scripts/check_outline.tcl) and fails if either
limit is missed, if a bank is off the grid, if a channel is wider than
12 um or if the hub's column leaves the north edge's middle third.

Layouts up to S14 used the outline frozen with the RTL, 1,221.912 by
210.6 um (5.8 to 1) with the hub in a 43.2 um band. S14's global route
overflowed by 563 tracks where the banks' buses converged on the hub, and
the outline was changed with the RTL unchanged.

Pins
~~~~

Every signal pin lies on the edge that faces its partner. The links keep
their valid, flit and credit pins together in that order. The flit pins of
a link are not in bit order: their order along the edge, west to east, is
recorded in flow/dir_slice/pin_order.txt and is the same in every build
since S22.

=================  =====  ====================================================
Edge               Layer  Pins
=================  =====  ====================================================
North              M5     ``mesh_req_*``, ``mesh_ack_*``, ``mesh_inv_*`` and
                          ``mesh_gnt_*`` in the middle third of the edge
                          (462.9 to 925.8 um), one group
                          per link
South              M5     ``llc_fwd_*`` and ``llc_cpl_*`` under the hub's
                          column, between ``u_bank_3`` and ``u_bank_4``
West               M4     ``core_clk``, ``cfg_clk``, ``core_rst_n``,
                          ``cfg_rst_n``, ``slice_id``, ``test_mode``,
                          ``scan_en``, ``scan_in``, ``scan_out`` and
                          ``csr_*``, between the top of the banks and the top
                          of the slice
East               none
=================  =====  ====================================================

The north pins are kept clear of the band's M5 supply straps. Inside the
slice every one of the bank's 291 signal pins is on M5 along its north
edge, facing the band.

Clocks
------

Both clocks enter on the west edge at the band. ``core_clk`` runs along
the band in a trunk of BUFx16f buffers, one every 80 um at most, to the
middle of the hub's column, where the hub's registers are. From there a
binary tree along the band feeds the eight bank clock pins, and another
feeds the top's registers and clock gates in groups, each group behind a
delay chain of its own that matches its mean insertion to that of the
banks' registers. Each bank builds its own tree from its clock pin and
clocks its SRAMs about 50 ps ahead of its registers (in B13, routed, 32.6
to 50.0 ps at the slow corner and 10.4 to 25.5 ps at the fast corner).
``cfg_clk`` clocks the register port only and has a tree of its own.

In S22, after the tree and with placement parasitics at the slow corner
(the tree stage's own report), the bank clock pins are reached 1,228.2 to
1,235.4 ps after ``core_clk``. Counting the bank's own tree as 311 ps, the
banks' registers are clocked at a mean of 1,542.5 ps, the top's gated
registers at 1,558.0 ps and its other registers at 1,564.4 ps (S19:
1,542.9, 1,556.0 and 1,544.2 ps). The insertion is
therefore about 1.54 ns, more than one period of ``core_clk``. The port
budgets below count from the mean clock arrival at the slice's port
registers, not from the clock pin, so the partner's clock must be
balanced to that arrival. The timing models of the views carry each
clock's latency as a range, the minimum and maximum clock-tree path of
the rising edge:

=============  ==========  ========================  ========================  ========================  ======
Clock          Level       Slow                      Typical                   Fast                      Run
=============  ==========  ========================  ========================  ========================  ======
``core_clk``   dir_bank    203.2 to 292.0 ps         159.9 to 227.7 ps         135.3 to 190.9 ps         B13
``core_clk``   dir_bank    207.4 to 277.3 ps         166.3 to 217.5 ps         137.7 to 183.4 ps         B12
``core_clk``   dir_bank    253.3 to 342.9 ps         197.3 to 265.6 ps         165.8 to 221.7 ps         B13-B0
``core_clk``   dir_bank    265.7 to 346.7 ps         204.0 to 269.4 ps         168.4 to 225.3 ps         B12-B0
``core_clk``   dir_slice   1,017.2 to 1,614.9 ps     774.2 to 1,234.6 ps       628.6 to 1,007.2 ps       S22R
``cfg_clk``    dir_slice   883.9 to 966.2 ps         606.3 to 668.4 ps         449.2 to 499.1 ps         S22R
=============  ==========  ========================  ========================  ========================  ======

The slice's rows come from its A0 views, which model the banks with B12;
the top has not been built on the views of B13, whose range at the slow
corner ends 14.7 ps later, since two repeaters in its tree now drive the
sharer row gates.
The repair stage leaves the tree's cells as the tree stage built them but
routes its wires again. S22R's ``core_clk`` range starts 184.5 ps earlier
than S19R's (1,201.7 to 1,623.0 ps at the slow corner); the pin that sets
the minimum was not traced.
The B0 ECO of the bank puts a buffer on its clock port and three
repeaters in its tree, and the B0 bank's clock arrives 50 to 51 ps later
than that of B13 at the slow corner (B12-B0, with eight repeaters: 58 to
69 ps later than B12).

Skew across the hierarchy is measured flat, at the slow and the fast
corner, on the flip-flop clock pins of both levels, and must be at most
100 ps. The SRAM clock pins are left out of it, because their advance is
planned. Each SRAM must be clocked 50 +/- 25 ps ahead of the mean arrival
at its own bank's flip-flops. In S22R's flat sessions the skew was
344.7 ps at the slow corner and 217.8 ps at the fast corner, and the SRAMs
were 30.2 to 42.4 ps ahead at the slow corner but only 9.8 to 14.3 ps at
the fast corner, so the SRAM advance fails there. Both are open items.

Resets
------

Both resets are active low and may be asserted asynchronously, in either
order. In function mode each is released inside the slice through a
two-stage synchronizer on its own clock, and the banks leave reset two
``core_clk`` cycles after the hub. You must hold each reset low for its
minimum length with both clocks running:

==============  ========================  ==========================================
Reset           Minimum length            Why
==============  ========================  ==========================================
``core_rst_n``  96 ``core_clk`` cycles    the register port must observe a core
                                          reset through its own synchronizer
                                          before it restarts an interrupted access
``cfg_rst_n``   4 ``cfg_clk`` cycles      the synchronizer and the handshake's low
                                          request
==============  ========================  ==========================================

Release ``core_rst_n`` of the slice, the mesh stop and the LLC slice within
4 ``core_clk`` cycles of each other. Every receiver starts returning its
credits 8 cycles after its own release, so a larger skew can lose credits.
Keep ``slice_id`` static while ``core_rst_n`` is high.

In test mode (``test_mode`` high) the synchronizers are bypassed and the
reset pins act on the hub's flip-flops directly, and on the banks through
their two pipeline stages, two ``core_clk`` cycles later. The tester holds
both resets high while the chains shift.

Port budgets
------------

Each budget is the delay outside the slice that its constraints allow,
counted from the mean clock arrival at the slice's port registers. On an
input it must hold the partner's clock-to-output and the wire. On an
output it must hold the wire and the partner's setup. The minimum delay
outside is 0 ps on every port. The constraints drive every input with a
BUFx4f_ASAP7_75t_R and load every output with 5 fF.

=======================================  ===================  ===================
Ports                                    Function mode        Shift mode (10 ns)
=======================================  ===================  ===================
``mesh_*``                               470 ps of 1,176 ps   470 ps
``llc_*``                                530 ps of 1,176 ps   530 ps
``csr_*``                                9,000 ps of          4,500 ps
                                         20,000 ps
``scan_in[15:0]``, ``scan_out[15:0]``    static, wires        4,000 ps
                                         bounded to 1,176 ps
                                         in and 2,352 ps out
``scan_in[16]``, ``scan_out[16]``        9,000 ps             4,000 ps
``core_rst_n``, ``cfg_rst_n``            asynchronous, wires  held high
                                         bounded to 1,176 ps
``slice_id``                             static, wires        static, wires
                                         bounded to 1,176 ps  bounded to 1,176 ps
=======================================  ===================  ===================

Inside the slice, each bank port has a whole cycle of band wire to or from
a register of the hub. The bank's constraints give the bank 770 ps of it
on its inputs (35 ps minimum) and 730 ps on its outputs (0 ps minimum),
counted from the same mean arrival inside the bank, and B13 was signed off
with these figures. They were derived for the earlier floorplan. Derived
again for the 1,388.7 um strip, the input side still fits, at about
830 ps for the bank. The output side does not close. The farthest grant
pin stands about 590 um from the egress arbiters in the hub's column, and
the bank, the band and the arbitration together need 182 ps more than the
cycle leaves after the uncertainty (Timing budgets in the specification).
Closing it would take a registered copy of each bank's outputs at the
column's edge and one more cycle of latency. The RTL is frozen, so the
paths from the banks' outputs into the arbiters remain a setup miss of
the top. Of the top's other 374 setup misses at SS on S22R, 241 end at
the banks' inputs across the strip: 230 of them, among them the worst,
are on the request broadcast into the far banks, whose budget fits, and
the reports show them on the broadcast's repeaters and slew; 7 are the
egress's credit returns and 4 the bank resets. The other 133 are the
ingress's accept decision into the egress arbiters, the ingress and the
CSR (69), the core reset's synchronizer into the egress arbiters (29),
input ports behind hold repair's delay cells (27), scan hops into the far
banks through their lockup latches (6) and two paths inside the egress.

The constraints anchor each port budget to one clock pin, the register
clock pin nearest the mean arrival (``-reference_pin`` in the written
SDC), and the pin is found again in each timing session from the corners
and mode it has loaded. On S19R at the fast corner, sign-off takes an
egress entry's register at 892.1 ps, OpenROAD with both corners loaded
``u_csr/double_index[53]`` at 896.0 ps, and the views' shift-mode report,
which loads one corner, ``u_egress/g_bank[1].g_link[2].tail[2]`` at
883.7 ps; an integrator's timing of the written SDC therefore reads the
input ports' hold up to 12 ps apart from sign-off's. The hold misses at
the input ports' registers (Open items) are against 0 ps of delay outside
the slice: the reference pin and the port register sit on separate
branches of about 1 ns below the register trunk's root, with no
reconvergence credit between them. On S22R sign-off reads them at
-26.5 ps at the fast corner and -15.2 ps at the typical corner, and the
views' reports -28.2 ps at the fast corner in shift mode, so a partner
whose clock-to-output and wire come to at least 29 ps at the fast corner
and 16 ps at the typical corner covers them. This is a reading of the
reports, not a change of the budget, which stays at 0 ps.

Power
-----

The slice has one supply and one ground. You connect them at the M9 pins,
straps 1.6 um wide that run the full height of the slice every 50.4 um.
S18, S19 and S22 have 28 VDD straps from x = 11.2 um and 28 VSS straps
from x = 9.2 um.
Below M9 the slice carries its own grid down to the cell rails: M8, M7,
M6 pairs over each bank's four via rows and in the band, M5 straps in the
band, and M1 and M2 rails. Each bank is fed through stacked vias on the
M6 tracks of its via rows onto its M5 supply pins, which lie only there
(at 20.944, 62.8, 104.656 and 146.448 um above the bank's foot in B12 and
B13).

The static IR-drop limit of 3% is shared as 1% inside a bank and 2% at the
top, because the two drops add, with 3 mW assumed for each SRAM. The top's
drop is counted from its M9 pins and the bank's from its own M5 supply
pins.

Sign-off and the views' IR report (``LEVEL_ir.rpt``) analyse the drop from
the same inputs: the level's supply pins as the feed points, the kit's
resistance for every metal layer (in the views' report, the extraction
rules' figures), the activity of
the workload that sign-off simulates, and, for each SRAM, the power of its
Liberty view (2.42 mW at the workload) with the 3 mW of the budget added.
An SRAM therefore counts 5.4 mW in both, more than the 3 mW that the
budget assumes. The views' report also counts the resistance of each via
cut that the platform gives (17.2 ohm on V1 to V3), which the technology
LEF leaves out, and it reads sign-off's activity, so ``make handoff-bank``
and ``make handoff-slice`` need the revision's sign-off run first.

=================  ========  ==========================  ===================  ====================
Level              Power,    IR drop, VDD and VSS,       IR drop, VDD and     Run
                   sign-off  sign-off                    VSS, views' report
=================  ========  ==========================  ===================  ====================
dir_bank           36.04 mW  0.558%, 0.564% (1%)         0.47%, 0.47%         B13
dir_bank, B0       36.09 mW  0.472%, 0.515% (1%)         0.43%, 0.43%         B13-B0
dir_slice          298.4 mW  1.76%, 1.76% (2%)           1.68%, 1.66%         S22R
dir_slice, B0      299.3 mW  1.77%, 1.77% (2%)           1.68%, 1.66%         S22C
=================  ========  ==========================  ===================  ====================

Judge the budget on sign-off's figures, the higher of the two where both
are written.

Routing layers and keep-outs
----------------------------

The slice uses every metal layer of the kit over its whole outline, and
its abstract blocks M1 to M9 there. Route nothing over the slice, and
connect only to its pins.

==========  ==========================================================
Layers      Use inside the slice
==========  ==========================================================
M1, M2      cell rails
M2 to M5    the bank's signals, its clocks on M4 and M5, and its pins
            on M5
M2 to M7    the top's signals, its clocks on M4 to M7, and over the
            banks M6 and M7 only
M6          the supply pairs over the banks' via rows, whose tracks the
            top keeps free of signals
M8, M9      supply straps, and the slice's supply pins on M9
==========  ==========================================================

The channels between the banks hold wires only. The hub's column holds
rows over its full height, and the LLC link's port buffers stand there
among the hub's cells. The column has no row along the die's south edge.
That row is removed with its taps before the power grid is built, because
the grid leaves a cell rail on the die's edge without vias.

Scan and test
-------------

Every flip-flop but the synchronizers is a scan flip-flop. The slice has
17 chains. Chains 0 to 15 shift on ``core_clk`` and each passes through
one bank chain (chain 2b+c through chain c of bank b) after the top's own
flip-flops and a lockup latch. Chain 16 shifts on ``cfg_clk`` through the
register port. ASAP7's scan cell has an inverted output only, so a chain
with an odd number of flip-flops inverts its data.

==========  ============  ==========  ===============  ==================
Chains      Clock         Flip-flops  Of which in a    Data at the output
                                      bank
==========  ============  ==========  ===============  ==================
0           ``core_clk``  1,983       1,470            inverted
1 to 15,    ``core_clk``  1,985       1,471            inverted
odd
2 to 14,    ``core_clk``  1,984       1,470            as shifted in
even
16          ``cfg_clk``   61          none             inverted
==========  ============  ==========  ===============  ==================

The figures are those of S22R's scan flush in the release run, which
shifted zeros, ones and random data through all 31,812 scan flip-flops of
the routed netlists and found no mismatch.

To shift, hold ``test_mode`` and ``scan_en`` high and both resets high,
and clock both clocks at up to 100 MHz. ``scan_en`` is also the test enable
of every clock gate, so shift clocks every flip-flop. In function mode you
must hold ``test_mode`` and ``scan_en`` low, and the chain inputs still.

Views of each revision
----------------------

A0 is the first revision, timed at sign-off with the A0 figures of 5 ps of
hold uncertainty, 120 ps of data transition and 70 ps of clock
transition. B0 is the stepping that follows by an ECO on the routed A0
layout, with 10 ps, 80 ps and 50 ps. The flow repairs both levels to the
B0 figures already, so that the B0 ECO stays within its budget of 5% of
the cells.

``make handoff-bank`` and then ``make handoff-slice`` (or ``make
handoff``) write the views of one revision, A0 by default, or B0 with
``HANDOFF_REVISION=B0`` and the B0 runs named in ``HANDOFF_BANK_RUN`` and
``HANDOFF_SLICE_RUN``. A0 is read from the routed levels in build/dir_bank
and build/dir_slice, B0 from the ECO's results in build/dir_bank_b0 and
build/dir_slice_b0 (flow variant b0). Each level's views go to
build/handoff/REVISION/LEVEL, every session reads the revision's own
constraints and figures, and the top is modelled with its own revision's
bank.

========================================  ===============================================
File                                      View
========================================  ===============================================
``LEVEL.gds``                             layout, the top with the banks merged in
``LEVEL.lef``                             abstract
``LEVEL_slow.lib``, ``_typical``,         timing model per corner, each written in a
``_fast``                                 session of its own
``LEVEL.v``, ``LEVEL.spef``               routed netlist and its parasitics
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of each mode, as read on the
                                          routed layout
``LEVEL_MODE_CORNER_setup.rpt``,          setup and hold of each mode at each corner
``_hold.rpt``
``LEVEL_ir.rpt``, ``LEVEL_power.txt``     IR drop of VDD and VSS, and the power behind it
``source.txt``                            revision, run and database of the views
========================================  ===============================================

The list of the views written so far, with their sizes, worst slacks and
drops, is kept in the runs (Hand-off views). Today it holds the A0 views
of the bank from B13 and of the top from S22R, and the B0 views of the
bank from B13-B0 and of the top from S22C.

Open items
----------

The bank passes sign-off on B13 (SIGNOFF PASS, 29 checks) and on B13-B0
(SIGNOFF PASS, 29 checks), both also with the release bars. The top's
figures below were read with B12 in place of B13. S22R is S22
after the repair stage of the routed top, which repairs hold and slew on
its extraction and routes every signal net again. Its sign-off run in
the release run of release 1.0 passed 25 checks and ended SIGNOFF OPEN,
since every item that failed stands in the pending list with its cause. Every figure in this section
is S22R's, with S19R's in brackets. A tool row is one that the sign-off
tool cannot judge at the top, where an own check stands in.

==========================  ===============================================  ====
Item                        Figure on S22R (S19R)                            Kind
==========================  ===============================================  ====
Setup                       -375.3 ps at the slow corner, 425 endpoints,     miss
                            230 of them and the worst on the request
                            broadcast into the far banks and 51 on the
                            paths from the far banks' valids into the
                            egress arbiters, the others sorted under Port
                            budgets above, and -3.0 ps at the typical
                            corner (-331.3 ps, 410 endpoints)
Hold                        -26.5 ps at the fast corner, 60 endpoints, all   miss
                            of them port registers of the mesh and LLC
                            inputs; -15.2 ps at the typical corner and
                            -12.6 ps at the slow corner, 4 endpoints from
                            two banks into egress entries (-15.4 ps at the
                            fast corner, 63 endpoints)
Slew                        208 pins over 120 ps at the slow corner, most    miss
                            of them at the inputs of the egress entries and
                            of the buses' repeaters, worst 352.2 ps
                            (237, worst 355.9 ps)
Clock-pin slew, typical     6 egress entry clock pins over 60 ps, worst      miss
                            66.7 ps (passed)
DRC, M4.S.2 and M4.W.3      92 M4.S.2 and 516 M4.W.3 markers, all inside     tool
                            the banks at the ends of the SRAMs' M4 supply
                            stripes, where the own DRC of the bank's GDS
                            along the two lines, with the SRAM pins drawn,
                            finds none (the same)
LVS, wells                  4,376 wells reported without a tap, while the    tool
                            own well check finds all 5,368 on a tap (the
                            same)
Flat timing                 setup -392.9 ps and hold -29.8 ps at the slow    miss
                            corner, hold -26.5 ps at the fast corner
                            (-28.2 ps in shift mode) (-350.4, +4.4, -15.4
                            and -23.8 ps)
Skew across the hierarchy   344.7 ps at the slow corner and 217.8 ps at      miss
                            the fast corner against 100 ps, and the SRAMs
                            9.8 to 14.3 ps ahead at the fast corner against
                            25 to 75 ps (338.4 and 211.8 ps, the same)
Clock transition            56 clock pins over 70 ps at the slow corner,     miss
                            worst 105.2 ps (56, worst 96.7 ps)
B0 repair                   4,521 cells, 8.52% against 5% (8.61%), for       miss
                            the full repair to the B0 figures
==========================  ===============================================  ====

Read alone at every corner and mode, the bank's A0 layout (B13) has no
clock-tree pin over 70 ps, the worst 56.0 ps at the slow corner. B13 is
B12 with two repeaters added after routing in front of the sharer row
gates and their SRAMs' delay buffers, whose leaf net routed at 92.8 ps
in B12.

The timing reports among S22R's views read the same hold misses at the
input ports' registers, but in shift mode not the same as sign-off:
-28.2 ps at the fast corner and -13.7 ps at the typical corner, where
sign-off reads -26.5 ps and -15.2 ps in both modes. The own flat timing
also reads -28.2 ps there. On S19R the fast-corner difference was traced
to the budgets' reference pin (Port budgets), which the views' shift-mode
report took 8.4 ps earlier than sign-off's. On S22R it was not traced.

The bank meets the B0 figures in B13-B0, which changes 339 cells (1.08%)
of B13. No clock pin is over 50 ps (worst 48.4 ps), and hold is +3.6 ps at
the fast corner with 10 ps of uncertainty.

The top's full repair to the B0 figures is over the budget (12.71% of
S22R's cells after upsizing alone), so its B0 ECO is one capped round.
It upsizes the drivers of the slowest data pins up to 4.6% of the cells,
buffers the nets over 120 ps, repairs hold and routes every net again
from a new global route. S22C, the result, changes 2,057 cells (3.88%)
and leaves every register's and bank's clock leaf as it was. Its
sign-off run reads:

==========================  ===============================================  ====
Item                        Figure on S22C                                   Kind
==========================  ===============================================  ====
Setup                       -354.8 ps at the slow corner, 426 endpoints,     miss
                            sorted into S22R's families: the request
                            broadcast (199, the worst), the far banks'
                            valids (85), the accept decision (67), input
                            ports behind hold cells (55), credit returns
                            (9), bank resets (4), scan hops (4), the core
                            reset (2) and one path inside the egress
Hold                        -55.7 ps at the slow corner (41 endpoints),      miss
                            -54.9 ps at the typical corner (93) and
                            -54.3 ps at the fast corner (410), worst from
                            bank 2's forward address into its egress
                            entries, whose paths the new route made faster
Slew                        6,012 pins over 80 ps at the slow corner, worst  miss
                            368.7 ps at an egress entry input
Clock-pin slew, typical     2 egress entry clock pins over 50 ps, worst      miss
                            51.7 ps
Port skew                   16 of 313 port registers more than 58.8 ps from  miss
                            the mean arrival at the slow corner, worst
                            66.0 ps
Clock transition            104 of the top's clock pins over 50 ps at the    miss
                            slow corner, worst 86.6 ps
Frozen placement            1,579 of the 1,941 resized cells moved by their  miss
                            legalization; the banks and every other cell
                            stay in place
DRC, LVS                    the same tool rows as on S22R; the own well      tool
                            check finds all 5,368 n-wells on a tap
==========================  ===============================================  ====

