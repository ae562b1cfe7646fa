Top clock tree and global route
===============================

S10 placement on the B10 views
------------------------------

S10 is the top placed on the views of the routed bank B10, which carry the
bank's own tree: its clock pin has 13.5 fF in place of the 527.7 fF of the
placed B8, and its outputs come 311 ps later. With the top's registers on
the ideal clock, every bank-to-top path would read 311 ps short, so the
placement repair now gives the bank clock pins a latency of -311 ps until
the tree exists (flow/dir_slice/bank_latency.tcl). ``make slice-place``
took 107 minutes on six pinned threads, 102 of them in the placement's
repair_design.

==========================  ============  ============
Figure                      S9            S10
==========================  ============  ============
Bank views                  B8, placed    B10, routed
Setup WNS, slow corner      -25.3 ps      -71.5 ps
Setup TNS                   -173.3 ps     -3,073.6 ps
Top cells at synthesis      19,507        19,507
Top cells placed            37,057        36,928
Band's middle third         77.7%         77.6%
==========================  ============  ============

The ten worst paths run from the core reset synchronizer's output into the
egress arbiters' select registers, as in S9.

The tree
--------

The stock tree builder, tried on S9's placement with B8's views, clustered
the eight bank pins with the 108 clock gates into one macro tree. It left
495 ps of transition at every bank pin (each then had 527.7 fF) and up to
2.9 ns of latency at the top's far registers, because it roots a tree in
the middle of its sinks and repairs the wire from the west pin with a chain
of small buffers.

The flow's tree (flow/dir_slice/cts.tcl, pre_cts.tcl, post_cts.tcl) is the
plan's:

* A trunk of BUFx16f, one every 80 um at most, runs along the top of the
  band from the west pin to the middle.
* From the middle, a binary tree along the band feeds the eight bank pins,
  with a buffer on each branch point so that every branch of a level has
  the same length.
* Two more binary trees feed the top's sinks, sorted into 16 segments of
  the band: one for the clock gates, each first moved onto its registers,
  and one for the other registers. The tree builder makes the local tree
  of each segment and of each gated net.
* Each of the three trees starts behind a delay chain of BUFx4, which
  post_cts.tcl sizes so that the gates' registers, the other registers and
  the banks' registers (311 ps behind the bank pin) have the same mean
  insertion.
* Nets whose estimate is over the B0 clock transition of 50 ps are split
  into two halves behind a buffer each (flow/common/clock_split.tcl).

On S10 (``make slice-cts``, 10.5 minutes):

=======================================  =========================
Figure (slow corner, M5 clock wires)     S10
=======================================  =========================
Bank clock pins                          1,038.8 to 1,046.1 ps
Bank clock pin transition                25.6 ps at most
Banks' registers (pin + 311 ps)          1,353.1 ps
Top registers behind a clock gate        1,301.1 to 1,368.1 ps,
                                         mean 1,347.7 ps
Other top registers                      1,301.7 to 1,384.3 ps,
                                         mean 1,359.7 ps
Delay chains (bank, gates, registers)    1, 12 and 5 buffers
Split nets                               4 (three on cfg_clk)
Setup WNS / TNS before repair            -597.2 ps / not printed
Setup WNS / TNS after repair             -513.8 ps / -95,204.0 ps
Hold after repair, fast corner           -19.0 ps (3,202 hold
                                         buffers, 1,674 endpoints)
=======================================  =========================

The tree meets its own targets, but the top's timing is far from closed.
The worst path, from ``u_bank_0/inv_valid`` to
``u_egress/inv_select[5]``, reads::

  u_bank_0/core_clk            1,044.1 ps   (bank pin)
  u_bank_0/inv_valid             512.7 ps   (bank arc, 311 ps of it the
                                             bank's tree)
  six bus repeaters            ~ 320 ps
  egress logic and repeaters   ~ 980 ps
  data arrival                 2,860.0 ps
  capture clock                2,356.5 ps   (early, OCV -5%)
  reconvergence pessimism         57.2 ps
  slack                         -513.8 ps

About 390 ps of the miss is the path itself: 1,303 ps from the bank pin
into the hub, where 911 ps would fit. The rest, about 120 ps, is the clock:
the capture register's early arrival is 1,180.5 ps, while the bank's
launching register is clocked at about 1,355 ps, and the common part of
the two clock paths ends at the trunk's end in the middle. The three trees
diverge there, so every path between a bank and the top, or between a
gated and an ungated register, carries 5% OCV on some 700 to 900 ps of
clock. At placement the same path had been within -71.5 ps. The tree
stage's legalization of 3,202 hold buffers and the clock buffers moved
cells by up to 42.7 um and raised the wire length by 8%.

Open for the top's timing:

* The insertion is about 1.35 ns, a full cycle. The trunk and tree stages
  take 53 ps for 76 um on the M5 estimate and 72 ps on the platform's
  clock wire; upper layers and wider wires would shorten them.
* The gate and register trees should share the path down to each segment,
  with the delay chain below the segment, so that paths between them share
  more of their clock.
* The bank-to-hub paths into the egress arbiters need either a shorter
  wire (the hub's arbiters nearer their banks) or a register stage.
* 1,674 hold endpoints after the tree are more than the hold budget allows.

Global route
------------

The first global-route run (``make slice-groute``) stopped at the router's
pin access::

  [ERROR DRT-0073] No access point for u_bank_0/ack_count[1] (dir_bank).

Scratch runs of ``pin_access`` on S10's tree database found no access
point on any of the bank's 179 M3 pins, and found one on every M5 pin once
the M3 pins were taken off their nets. Narrowing the M3 pins to the 18 nm
of the layer's width table, cutting the abstract's M1 to M5 obstructions
below the pins, and allowing vias in pins each left the M3 pins without
access. The cause was not found. The bank's pins are therefore all on M5
from B12 on (flow/dir_bank/pins.tcl), on the M5 tracks clear of the
supply straps.

The global route of S10 then ran without pin access, to measure the
band's congestion (finding 11). It did not converge. Its congestion
reports after 5, 20 and 35 rounds list 10,593, 10,515 and 10,581
congested gcells (the report stops at 10,000 horizontal entries), with an
overflow of 181,824 and then 184,489 tracks. Nearly all of it is
horizontal, in the hub's third of the band (x 398 to 813 um) and mostly
above the banks' edge, where the listed gcells carry 2.2 times their
capacity (339,476 against 154,987 tracks)::

  violation type: Horizontal congestion
      srcs: net:bank_reset_n\[2\] net:u_csr/_0574_ net:u_egress/_02164_ ...
      comment: capacity:19 usage:25 overflow:6
      bbox = (512.4300, 169.2900) - (513.0000, 169.8600) on Layer -

The run was stopped after 118 minutes and 75 rounds. The 20 um band
has about 1,200 horizontal tracks on M2, M4 and M6, and the hub's buses
and arbiters need about twice that over its third of the strip. The banks
leave M6 free above them, but a horizontal wire there needs M7 on both
ends, which the router does not take up. The top cannot be routed in this
floorplan: the band over the hub must be about twice as tall (about
40 um, which makes the strip 1,221.9 by 207.4 um, 5.9 to 1), or the hub's
wiring must shrink.

S11: the top on B12
-------------------

S11 is the top placed again on the views of B12 (every bank pin on M5)
and clocked with the shared segment chains of 5a0414c. Its synthesis and
placement up to legalization read views written from B12's tree database.
The views were then written again from B12's routed database (by ``make
early-slice``), just before the placement repair started, so the repair
and the tree stage read the routed views. ``make slice-place`` took 115
minutes and ``make slice-cts`` 9.6 minutes, both on six pinned threads.

=======================================  =====================  =====================
Figure (slow corner)                     S10                    S11
=======================================  =====================  =====================
Placed setup WNS / TNS                   -71.5 / -3,073.6 ps    -7.4 / -24.9 ps
Top cells placed                         36,928                 36,822
Band's middle third                      77.6%                  77.4%
Bank clock pins                          1,038.8 to 1,046.1 ps  1,103.8 to 1,111.0 ps
Banks' registers (pin + 311 ps)          1,353.1 ps             1,418.4 ps
Gated top registers, mean                1,347.7 ps             1,422.6 ps
Other top registers, mean                1,359.7 ps             1,434.4 ps
Top registers, spread                    1,301 to 1,384 ps      1,373 to 1,467 ps
Setup WNS before repair                  -597.2 ps              -457.4 ps
Setup WNS / TNS after repair             -513.8 / -95,204 ps    -400.7 / -45,070 ps
Hold after repair, fast corner           -19.0 ps               -24.9 ps
Hold buffers                             3,202                  1,576
=======================================  =====================  =====================

S11 meets the placement target (-59 ps). Its worst placed path runs from
the ingress to ``u_bank_7/req_opcode[0]``, now that the bank clock pins
carry the banks' latency during placement. The shared segment chains
halved the hold buffers and cut the setup miss by 113 ps, but the top is
still far from closed after its tree, and S11 was not routed, since its
band is that of S10.

S11's worst paths after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S11's tree database was timed again in a scratch session with the flow's
wire settings (clock wires as M5), and gave the stage's own -400.7 ps.
Two groups of paths fail.

The worst runs from ``u_bank_0/inv_valid`` to ``u_egress/inv_select[3]``.
The egress arbiter reads a bank's valid in the cycle it arrives, because
the queue's next tail and the round robin over the next state are what let
the grant come from a register. The bank's budget in doc/plan.rst assumed
that a bank output goes straight into a register in the hub, 525 ps from
the bank pin. Here the arbiter's logic and the buffers that repair put
between its gates add 919 ps to the six repeaters' 324 ps:

==========================================  ===========
Segment (slow corner, late)                 Time
==========================================  ===========
Clock to the bank pin                       1,111.0 ps
Bank, clock pin to ``inv_valid``            461.7 ps
Six BUFx12f repeaters to the hub            324.2 ps
Arbiter and select logic                    919.0 ps
Capture clock (early) plus CRPR             1,306.5 ps
Slack after 35 ps uncertainty and setup     -400.7 ps
==========================================  ===========

The common clock path ends at the trunk's last buffer, so about 116 ps of
the miss is OCV on the separate branches to the bank's registers and to
the hub's.

The mesh inputs into ``u_ingress`` come next (``in_flit[28]`` at
-343.4 ps). Their hold at the fast corner counts from the reference
register's early arrival to the capture register's late one with no
common path. A scratch rerun of S11's tree stage read -124.2 ps there
before repair, and repair added four HB4xp67, 142 ps at the fast corner
before legalization. Legalization in
the dense hub then pulled them apart, and with their wires they take about
750 ps at the slow corner, more than the 470 ps budget leaves. S12's
taller band lowers the hub's density, but the arbiter's path needs an RTL
change or a register at the bank's outputs, which the 10-cycle latency
does not allow as it stands.

S12: the band at 43.2 um
------------------------

S12 is the top on B12's views in the taller outline of 9f8e5a3 (1,221.9 by
210.6 um, a band of 156 rows), with the RTL of S11. Its first placement
run spent 100 minutes in repair_design and had 9,000 nets left, so it was
stopped. The scan enable's net, 8,402 pins that repair reaches last, was
being estimated again at each flip-flop that repair resized. Buffering
that net on its own first (flow/dir_slice/scan_enable.tcl, 1,548 buffers
in 10 s) took repair_design to 4.9 minutes, and ``make slice-place`` then
finished in 14 minutes. ``make slice-cts`` took 14 minutes.

=======================================  =====================  =====================
Figure (slow corner)                     S11                    S12
=======================================  =====================  =====================
Band                                     20.25 um               43.2 um
Top cells placed                         36,822                 42,281
Buffers of repair_design                 8,741 in 5,077 nets    12,634 in 8,904 nets
Band's middle third                      77.4%                  37.2%
Placed setup WNS / TNS                   -7.4 / -24.9 ps        -63.1 / -1,815.5 ps
Bank clock pins                          1,103.8 to 1,111.0 ps  1,115.3 to 1,121.5 ps
Banks' registers (pin + 311 ps)          1,418.4 ps             1,429.5 ps
Gated top registers, mean                1,422.6 ps             1,423.3 ps
Other top registers, mean                1,434.4 ps             1,417.1 ps
Setup WNS before repair                  -457.4 ps              -484.6 ps
Setup WNS / TNS after repair             -400.7 / -45,070 ps    -312.6 / -27,034 ps
Hold after repair, fast corner           -24.9 ps               -1.7 ps
Hold buffers                             1,576                  1,436
=======================================  =====================  =====================

The placed miss of 4.1 ps is the egress arbiter's path from
``u_bank_7/fwd_valid`` to ``u_egress/fwd_select[19]``, the same path as
S11's worst after the tree. The lower density spreads the bus repeaters
and the hub further, which costs repair_design 45% more buffers.

S13: the arbiter's push through one gate
----------------------------------------

S13 is S12 with the RTL change of 4a4f47d. The egress queues' pending
flags took the bank's valid through the next tail pointer and its compare
with the next head. A queue never holds more than its four entries, so a
push always leaves it pending, and the valid now passes one OR gate on its
way into the round robin. The bench, coverage and the mutants (28 of 30
and 20 of 20) are unchanged. S13 was placed and clocked in a second
worktree on CPUs of its own and was not routed.

==========================================  ==================  ==================
Figure (slow corner)                        S12                 S13
==========================================  ==================  ==================
Top cells at synthesis                      19,507              19,272
Placed setup WNS / TNS                      -63.1 / -1,815.5    -25.4 / -49.3 ps
Setup WNS before repair, after the tree     -484.6 ps           -203.0 ps
Setup WNS / TNS after repair                -312.6 / -27,034    -164.0 / -6,959 ps
Hold after repair, fast corner              -1.7 ps             -0.6 ps
Hold buffers                                1,436               1,396
==========================================  ==================  ==================

S13's worst path still runs from a bank's forward valid (``u_bank_7``) to
``u_egress/fwd_select[20]``. Its logic is now six gates, but repair put ten
buffers between them, because the hub's cells for one arbiter spread
over the 43 um band, and the last bus repeater drives 40.4 fF into the hub.

S12's global route
~~~~~~~~~~~~~~~~~~

The first run of ``make slice-groute`` on S12 had 2,719 congested gcells
and 6,979 tracks of overflow after 5 rounds, 4,475 after 10 and 6,842
after 15, while the hot spot over the edges of B3 and B4 beside the LLC
channel grew from 2,072 to 4,113. Between rounds the router gave up the
non-default rule of one clock net and started its rounds again, as it had
on S10, so the run was stopped. The tree builder's rules (263 nets) are
now taken off before the route, and the congestion rounds are bounded to
10. The route then ended in 7.8 minutes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1847630        675775           36.58%             2 /  0 / 139
  M4             1794776        570008           31.76%             3 /  0 / 343
  M6             2917901        288840            9.90%             2 /  0 / 149
  Total         15135341       2310319           15.26%            10 /  2 / 660

The 415 gcells left lie where the buses to the banks cross the middle of
the band (x 600 to 660 um), at most 41 tracks in any 20 by 10 um area.
On the routed estimate the top read -494.8 ps of setup and -346.4 ps of
hold, against -1.7 ps of hold after the tree. The clock nets were routed
on M2 to M7, while the tree was balanced on M5 wire, and they are now kept
on M4 to M7. The run was stopped in its repair, and S12 was not routed
further, because its RTL is not that of S13.

S13's global route
~~~~~~~~~~~~~~~~~~

S13 was routed globally with the clock nets kept on M4 to M7, the
platform's clock layers. The route ended after 10 rounds in 8.5 minutes
with an overflow of 708 tracks (M4 360, M6 190, M2 136), as S12's had.
On the routed estimate S13 reads -534.0 ps of setup (TNS -40,697 ps) and
-286.6 ps of hold, so the clock layers were not the cause of S12's hold.
A scratch route of the same database, timed at the fast corner, puts the
worst hold paths at -121 ps, from ``u_bank_4/inv_addr`` into the egress
queue entries of bank 4. There the bank's clock pin is reached at
625.6 ps and ``inv_addr`` leaves it 209.7 ps later, while the entry's
flip-flop is clocked at 1,028.4 ps. The entries' gated trees (103
flip-flops behind each gate) take 54 and 51 ps in their last two levels
once routed.

The repair on the routed estimate made no progress in 15 minutes: with
the route congested, each buffer that repair_design adds sends the
incremental router's maze search through the congested gcells. It is now
left out while the top's route ends congested (``SLICE_GRT_REPAIR``), and
S13 went to detailed routing with the tree stage's repair only.


S13's detailed route and GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-droute`` (12 threads) routed S13 in 44.4 minutes. The
router found access on every bank pin, now all on M5. It had 32,072
violations after its first round, 8,600 after the second, 246 after the
fourth and 11 from the ninth on, all at one point of the north edge
(x 629.1 um), where ``mesh_inv_flit`` pins stand on an M5 supply strap of
the band's grid. The pin placer does not avoid the straps. No antenna
violation was found. ``make slice-final`` wrote the GDS with the eight
banks' layout merged in.

The flow's final report, with the B0 figures that the flow repairs to,
read -96.5 ps of setup (TNS -2,355.5 ps, 73 endpoints) and -308.2 ps of
hold at the slow corner, with 7,488 hold misses, all led by bank 4's
outputs into the egress entries.

A sign-off run limited to the layout and timing checks (``--only
placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,levels``) found 8,078 nets
without parasitics, the bus and LLC repeaters' nets, which carried the
names of the repeaters that drive them. The SPEF name map then gave one
name to two objects, and Yosys could not read the netlist for the power
and IR checks. Its other results are therefore not final:

=====================  ==============================================================
Check                  Result on S13 as first routed
=====================  ==============================================================
placement, grid,       pass
macros, corners,
constrained,
exceptions, sdc
parasitics             fail: 8,078 of 46,274 loaded nets without parasitics
power, ir              error: the netlist does not read (``bus_0_west_6``)
slack                  setup -96.5 ps at SS (110 endpoints), hold -303.2 ps at SS,
                       -226.5 ps at FF (7,230 endpoints), both from
                       ``u_bank_4/inv_addr[1]`` into an egress entry
electrical             687 pins over the 120 ps slew limit at SS, the worst
                       536 ps at an egress clock gate's enable
clocks                 port skew 108.6 ps at SS (limit 58.8 ps), clock slew
                       81.7 ps at TT at the cfg_clk synchronizer (limit 60 ps)
routing, levels        stopped before their verdicts
=====================  ==============================================================

The nets are now renamed before the final report (flow/dir_slice/net_names.tcl,
in ``make slice-final``), and the repeaters name their nets apart from
themselves. The rename found the same 8,078 nets. With the final report
and GDS written again, the same checks (``routing`` and ``levels`` left
out) read:

=====================  ==============================================================
Check                  Result on S13 with its nets renamed
=====================  ==============================================================
placement, grid,       pass
macros, corners,
parasitics, power,
constrained,
exceptions, sdc
slack                  setup -479.0 ps at SS (374 endpoints), from
                       ``u_ingress/bank_req_addr[13]`` to ``u_bank_7/req_addr[13]``;
                       hold -303.2 ps at SS and -226.5 ps at FF (3,525 endpoints),
                       from ``u_bank_4/inv_addr[1]`` into an egress entry;
                       ``cfg_rst_n`` to ``csr_ack`` -4.475 ns in shift mode
electrical             1,231 pins over the 120 ps slew limit at SS, the worst
                       772 ps at a repeater of the bus to ``u_bank_7/req_addr``
clocks                 port skew 108.6 ps at SS (limit 58.8 ps), clock slew
                       81.7 ps at TT at the cfg_clk synchronizer (limit 60 ps)
ir                     pass: 1.82% on VDD and 1.99% on VSS (limit 2%), with the
                       supplies fed at the top's 24 and 25 M9 pin shapes;
                       power 297.5 mW
=====================  ==============================================================

The routed buses to the far banks are slower than their estimate: a
repeater on the way to B7 sees 772 ps of slew. The flow's final report,
read again with the renamed nets, agrees (-479.0 ps, 336 setup misses at
the B0 figures). The top is routed with a GDS, but it is far from sign-off,
and its full sign-off run, own checks and hand-off views were not run
before this record.

S13's global route again: two changes to the clock
---------------------------------------------------

The complete sign-off run (runs/slice_signoff.rst) traces S13's hold misses
to the egress entries' gated trees, which once routed take 304 ps after
their gate against 155 ps on the estimate. Two changes were tried on S13's
placement (3_6_place_repaired.odb of f2f2ab9's placement), each judged at
global route against S13's own (708 tracks of overflow, setup -534.0 ps,
hold -286.6 ps on the routed estimate):

=======================================  =========  ============  ========  ==========
Change                                   Overflow   Setup WNS     TNS       Hold
=======================================  =========  ============  ========  ==========
none (S13, bac8a47)                      708        -534.0 ps     -40,697   -286.6 ps
clock nets on M6 and M7 only, S13's      1,744      -376.4 ps     -42,654   -207.9 ps
tree (bac8a47 with
``MIN_CLK_ROUTING_LAYER=M6``)
clock gates cloned, one clone per        464        -543.7 ps     -58,577   -108.7 ps
40 um of their registers' span, clocks
on M4 to M7 (work tree of 3ea5497,
committed unchanged as e7a35f1)
=======================================  =========  ============  ========  ==========

Keeping the clocks on M6 and M7 gains 79 ps of hold, but those layers carry
the grid's straps and reserved tracks in the band, and the overflow more
than doubles there (850 tracks on M6, 533 on M7). It is not taken.

Cloning the gates (flow/dir_slice/gate_clones.tcl, run ahead of the tree)
gives 93 gates whose registers span more than 40 um 174 clones, each
placed onto its share of the registers. After the tree, setup reads
-129.6 ps (TNS -3,738 ps) and hold -1.6 ps, against -164.0 ps and -0.6 ps
for S13. On the routed estimate hold gains 178 ps and the overflow falls by
a third. Setup TNS grows by 18 ns: the egress entries now capture earlier,
which the bank-to-egress paths had used. The change is taken, with the
north pins off the straps, into the next run of the top.

S14: the pins off the straps and the clock gates cloned
-------------------------------------------------------

S14 is S13's RTL and floorplan with the two flow changes above: the north
pins kept off the M5 straps (pin_straps.tcl, before pin placement) and the
clock gates cloned ahead of the tree (gate_clones.tcl). It was built with
``make slice-all`` on 13 pinned CPUs with 12 threads from pin placement
on (commit e7a35f1), with detailed route as before on its 12 threads.

=============================  ==================  ==================
Figure                         S13                 S14
=============================  ==================  ==================
Placed setup, SS               -25.4 ps, TNS       -62.3 ps, TNS
                               -49.3 ps            -87.4 ps
Clock gates cloned             none                94 gates, 159
                                                   clones
After the tree, setup          -164.0 ps, TNS      -95.0 ps, TNS
                               -6,959 ps           -2,396 ps
After the tree, hold           -0.6 ps             -1.1 ps
Global route overflow          708                 563
Routed estimate, setup         -534.0 ps, TNS      -359.2 ps, TNS
                               -40,697 ps          -32,389 ps
Routed estimate, hold          -286.6 ps           -163.1 ps
Detailed route                 44.4 min, 11 left   45.7 min, 0 left
=============================  ==================  ==================

The detailed route ends with no violation after 10 rounds (32,197 after
the first): with the pins off the straps the north edge routes clean.
The clones cost some of the placement's setup, but after the tree and on
the routed estimate S14 is better than S13 in every column. Its sign-off
run is in runs/slice_signoff.rst.
