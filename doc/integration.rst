Integrating dir_slice
=====================

dir_slice is one directory slice of the 64-core processor, delivered as a
hardened block for ASAP7 at 850 MHz. It holds eight copies of the hardened
bank ``dir_bank`` in a row along its south edge and the hub's logic in a
band along its north edge, between the mesh stop to the north and the LLC
slice to the south. Its ports, flits and registers are described in the
interface description (Interface of dir_slice), and its design in the
dolomite-dir specification.

The bank is signed off (run B12). The top is not signed off. Its latest
layout is run S14, whose sign-off run fails on the items under Open items
below.

Outline and pins
----------------

Outline
~~~~~~~

The bank's outline is fixed at 142.344 um by 167.4 um. The slice's outline
follows from the bank's and from a few rules, so it moves whenever the
floorplan is built again:

* The banks stand in one row at the foot of the core in R0, ``u_bank_0``
  in the west to ``u_bank_7`` in the east.
* The bank pitch is the bank's width plus a channel of at most 12 um,
  rounded down to the 0.432 um grid that keeps the bank's pins on the top's
  tracks. The slice is seven pitches and one bank wide.
* The band above the banks holds as many rows of 0.27 um as the hub needs,
  either for its cells (the hub's 6,059 um2 over the middle third of the
  width at 60% density) or for its wiring (71 rows at 2.19 times their
  capacity, so 156 rows), whichever is more, plus a halo of 1.08 um over
  the banks. Today the wiring sets it.
* The slice is one bank and the band tall.

The figures below are those of the current floorplan. Take the outline for
your own floorplan from the LEF abstract of the revision you integrate, not
from this table.

=====================  ==============  ====
Figure                 Value           Run
=====================  ==============  ====
Bank outline           142.344 x       B12
                       167.4 um
Bank pitch             154.224 um      S14
Channel between banks  11.88 um        S14
Band                   43.2 um         S14
Slice outline          1,221.912 x     S14
                       210.6 um
Aspect ratio           5.8 to 1        S14
=====================  ==============  ====

The specification asks for a strip of about 1:7. The band is as tall as it
is because the hub's buses and arbiters need the tracks, and the ratio
stands as an open item.

Pins
~~~~

Every signal pin lies on the edge that faces its partner. The links keep
their valid, flit and credit pins together in that order.

=================  =====  ====================================================
Edge               Layer  Pins
=================  =====  ====================================================
North              M5     ``mesh_req_*``, ``mesh_ack_*``, ``mesh_inv_*`` and
                          ``mesh_gnt_*`` in the middle third of the edge, one
                          group per link
South              M5     ``llc_fwd_*`` and ``llc_cpl_*`` in the channel
                          between ``u_bank_3`` and ``u_bank_4``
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
middle of the slice. From there a binary tree along the band feeds the
eight bank clock pins, and two more trees feed the hub's registers and
clock gates, each behind a delay chain that matches its mean insertion to
that of the banks' registers. Each bank builds its own tree from its clock
pin and clocks its SRAMs about 50 ps ahead of its registers (53.6 ps in
B12). ``cfg_clk`` clocks the register port only and has a tree of its own
near the west pins.

The insertion is about one period of ``core_clk``. The port budgets below
count from the mean clock arrival at the slice's port registers, not from
the clock pin, so the partner's clock must be balanced to that arrival.
The timing models of the views carry each clock's latency as a range, the
minimum and maximum clock-tree path of the rising edge:

=============  ==========  ========================  ========================  ========================  ====
Clock          Level       Slow                      Typical                   Fast                      Run
=============  ==========  ========================  ========================  ========================  ====
``core_clk``   dir_bank    207.4 to 277.3 ps         166.3 to 217.5 ps         137.7 to 183.4 ps         B12
``core_clk``   dir_slice   913.2 to 1,498.9 ps       692.4 to 1,151.4 ps       561.0 to 940.8 ps         S14
``cfg_clk``    dir_slice   637.5 to 783.0 ps         452.0 to 567.2 ps         338.2 to 442.5 ps         S14
=============  ==========  ========================  ========================  ========================  ====

Timed flat across both levels, the registers and SRAMs of S14 are clocked
1,231.3 to 1,583.6 ps after ``core_clk`` at the slow corner and 770.5 to
992.5 ps at the fast corner. That spread of 352.3 ps is over the
specification's 100 ps and is an open item.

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
reset pins act on the flip-flops directly. The tester holds both resets
high while the chains shift.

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
a register of the hub. The bank's own share of it is 770 ps on its inputs
(35 ps minimum) and 730 ps on its outputs (0 ps minimum), counted from the
same mean arrival inside the bank.

Power
-----

The slice has one supply and one ground. You connect them at the M9 pins,
straps 1.6 um wide that run the full height of the slice every 50.4 um.
S14 has 24 VDD straps from x = 11.2 um and 25 VSS straps from x = 9.2 um.
Below M9 the slice carries its own grid down to the cell rails: M8, M7,
M6 pairs over each bank's four via rows and in the band, M5 straps in the
band, and M1 and M2 rails. Each bank is fed through stacked vias on the
M6 tracks of its via rows onto its M5 supply pins, which lie only there
(at 20.944, 62.8, 104.656 and 146.448 um above the bank's foot in B12).

The static IR-drop limit of 3% is shared as 1% inside a bank and 2% at the
top, because the two drops add, with 3 mW assumed for each SRAM. The top's
drop is counted from its M9 pins and the bank's from its own M5 supply
pins.

=======================  ========================  ========================  =================
Level                    Power, TT, workload       IR drop, VDD and VSS      Run
=======================  ========================  ========================  =================
dir_bank                 36.02 mW                  0.502%, 0.490% (1%)       B12 sign-off
dir_slice, banks in      298.1 mW                  1.85%, 1.98% (2%)         S14 sign-off
=======================  ========================  ========================  =================

The IR-drop report among the views is the flow's own analysis at the
typical corner, with 3 mW per SRAM and the tool's default activity in
place of the workload. It is not sign-off's analysis. On B12 it reads
1.71% on VDD and 1.56% on VSS, close to the flow's own final report at the
slow corner (1.67% and 1.52%) but three times sign-off's figures, and the
cause of the difference has not been traced. Judge the budget on
sign-off's figures above.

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

The channels between the banks hold wires only, except the channel
between ``u_bank_3`` and ``u_bank_4``, which holds the rows for the LLC
link's repeaters under the south pins.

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

The figures are those of S14's scan flush, which shifted zeros, ones and
random data through all 31,812 scan flip-flops of the routed netlists and
found no mismatch.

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
of the bank from B12. The top's A0 views have not been written in this
layout yet. The views of S14 in build/handoff/dir_slice, written earlier,
hold no timing or IR reports, and their SDC carries the B0 figures. No B0
layout of either level exists yet.

Open items
----------

The bank passed sign-off on B12 (SIGNOFF PASS, 29 checks). The top's
sign-off run on S14 ended SIGNOFF FAIL with 23 checks passed, and each
item below stands in the pending list with its cause. A tool row is one
that the sign-off tool cannot judge at the top, where an own check or the
bank's own run stands in.

==========================  ===============================================  ====
Item                        Figure on S14                                    Kind
==========================  ===============================================  ====
Setup                       -389.9 ps at the slow corner, 405 endpoints,     miss
                            on the buses to the far banks
Hold                        -185.4 ps at the slow corner, -138.5 ps at the   miss
                            fast corner (2,598 endpoints), bank outputs
                            into the egress queues
Slew                        1,544 pins over 120 ps at the slow corner,       miss
                            worst 1,308 ps at the cloned clock gates'
                            enables
Capacitance                 11 drivers over their limit, worst 69.6 fF       miss
                            against 46.08 fF
Clock slew                  87.3 ps at the typical corner against 60 ps      miss
DRC, M4.S.2 and M4.W.3      580 markers, all inside the banks at SRAM        tool
                            edges, where the bank's own DRC on the same GDS
                            stands in, though not along one of the two
                            lines
LVS, wells                  4,376 wells reported without a tap, while the    tool
                            own well check finds all 5,382 on a tap
Flat timing                 setup -403.6 ps and hold -209.3 ps at the slow   miss
                            corner, hold -148.7 ps at the fast corner
Skew across the hierarchy   352.3 ps against 100 ps                          miss
Clock transition            119 clock pins over 70 ps, worst 132.7 ps        miss
B0 ECO size                 7,421 cells, 16.42% against 5%                   miss
Outline                     5.8 to 1 against about 1:7                       open
==========================  ===============================================  ====

At the bank, the B0 figures are not met everywhere yet. 9 clock pins of
B12 are over 50 ps, the worst 92.8 ps at a clock gate of a sharer row,
while its B0 ECO would change 37 cells (0.12%), within the budget.
