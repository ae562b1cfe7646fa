Top-level sign-off runs
=======================

The first complete sign-off run of the top was on S13, the second on S14
(last section). The first run was on S13: the top routed
on B12's views with the RTL of 4a4f47d (runs/slice_clock_route.rst), with
its GDS merged again as described below. It was run with
``signoff run signoff/dir_slice.toml -j 10 --record`` on 13 pinned CPUs
(42 minutes, commit a34a9ce for the configuration and the merge),
after the bank's run on the same bank GDS (runs/bank_signoff.rst). The
run's logs are not committed; its verdict and figures follow.

Fixes before the run
--------------------

A first full run on S13 (commit 1643bd8) was cut off after 25 of its
checks, with DRC and mutants among those left. Beside
the misses of the layout and timing checks, it failed five checks that
are fixed now:

* ``structure``: the 16 lockup latches, 33 constant outputs and 71 unread
  inputs were not listed. They are the scan chains' lockup latches, the
  flits' reserved fields and the opcode bits that the slice never sets, and
  the write-data bits that no register holds (Interface of dir_slice, Flit
  formats and Register port); signoff/dir_slice.toml lists them by name.
* ``crossings``: the 688 crossings between cfg_clk and core_clk had no
  entry. They are the two resets, the register port's handshake levels,
  the banks' tag-ready level and the core reset seen on cfg_clk (two-stage
  synchronizers), the held access and the held read data (qualified by
  those synchronizers), and the ``slice_id`` strap (static).
* ``equiv`` and ``rtl``: the banks' 16 scan inputs come from lockup latches
  in the final netlist and from ``scan_in`` in the RTL. With ``scan_en``
  low a bank reads them nowhere, which the bank's own ``equiv`` and ``rtl``
  prove with its scan inputs free, so the top holds them at 0 in its
  comparison.
* ``lvs``: the bank inside the top's GDS was not drawn as in the bank's
  GDS. The merge had added the shapes of the top's via cells to the bank's
  cells of the same names, and the library cells that the bank's GDS
  carries to the kit's. The bank's via cells now carry the prefix
  ``dir_bank_`` (scripts/gds_uniquify.py, in ``make bank-final``), and the
  top merges a copy of the bank's GDS with its library cells emptied,
  together with the kit's GDS of each Vt that the bank uses. Every layer of
  the bank inside the top now holds as many shapes as the bank's own GDS.

Verdict
-------

The run ended::

  SIGNOFF FAIL dir_slice (not signed off): 23 passed; failed: routing,
  drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
  rebuilt, faults, record

and wrote the top's 15 main figures to runs/signoff.csv (setup -4.475 ns,
the shift-mode reset path below; hold -0.303 ns; 297.5 mW). signoff/pending
did not yet list the misses when it ran; it lists each of them now. The
run covers 195,457 cells over both levels (``levels``), every check and
both modes at every corner.

======================  ======  ==============================================
Check                   Result  Figure or first miss
======================  ======  ==============================================
lock                    pass    the limits equal their locked copies
design                  pass    14 items
bench                   pass    15 items; 1,000 requests a kcycle, latency 10
coverage                pass    lines 99.37%, branches 97.90%
mutants                 pass    28 of 30 (93.3%), control 20 of 20
gatesim                 pass    22 items on the synthesised netlist
size                    pass    18,033 logic cells at synthesis of 45,000
equiv                   pass    final against synthesised netlist
rtl                     pass    final netlist against the RTL
structure               pass    16 latches, 33 constant outputs, 71
                                unread inputs, all listed
crossings               pass    8 items, the strap taken on its reason
placement               pass    4 items
macros                  pass    7 items, the eight banks and their views
grid                    pass    7 items
routing                 fail    11 router violations and 4 shorts at the
                                north pins on an M5 strap
power                   pass    297.5 mW on the workload at TT (288.2 mW
                                of it the banks' own runs)
ir                      pass    VDD 1.82%, VSS 1.99% (at most 2%)
drc                     fail    584 markers in 3 rules on 542 of 2,706
                                windows: M4.S.2 96, M4.W.3 486, V4.S 2
lvs                     fail    wells (tool) and the short at the strap
corners                 pass    11 items
parasitics              pass    3 items
slack                   fail    setup -479.0 ps (SS), hold -303.2 ps (SS)
                                and -226.5 ps (FF), shift-mode reset paths
clocks                  fail    port skew 108.6 ps (58.8), cfg_clk slew
                                81.7 ps at TT (60)
electrical              fail    1,231 pins over 120 ps at SS
sdc                     pass    23 items
constrained             pass    19 items
exceptions              pass    3 items
levels                  pass    the bank's run on the same GDS says PASS
goals                   pass    throughput and latency
======================  ======  ==============================================

Causes of the misses
--------------------

Each miss stands in signoff/pending with its figure and cause.

* Setup, -479.0 ps at SS (374 endpoints): the bus from the hub to the far
  banks. On the worst path, u_ingress's address register to
  ``u_bank_7/req_addr[13]``, the repeater bus_1297_east_1 drives 67.4 fF
  over two branches, and the next repeater sees 772 ps of slew and adds
  388 ps. The repeaters were spaced on the placement estimate, and the
  route, congested where the buses cross the band's middle (708 tracks of
  overflow), is longer; no repair ran on the routed estimate
  (``SLICE_GRT_REPAIR = 0``).
* Hold, -303.2 ps at SS and -226.5 ps at FF (2,601 and 3,525 endpoints):
  bank outputs into the egress queues' entries. Each of the 32 entries of
  102 flip-flops has its own clock gate and a tree that spans the hub's
  middle, about 160 by 40 um (x 546 to 721 um). Once routed, the tree after
  the gate takes 304 ps at SS against 155 ps on the placement estimate
  that the tree was balanced on (4_1_cts.odb, placement parasitics), and
  the banks' branch is 104 ps faster than its estimate.
* Slew: 1,231 pins over 120 ps at SS, the worst the same bus repeater
  (772 ps). No repair ran after global route.
* Port skew, 108.6 ps at SS against 58.8 ps: the output registers of the
  LLC forward link (u_egress/fwd_flit) at 1.356 ns against a mean of
  1.465 ns.
* Clock slew at TT, 81.7 ps against 60 ps at 32 cfg_clk pins: the register
  port's tree, fed over the west edge by a chain of wire buffers, ends on
  the reset synchronizer with 81.7 ps.
* Shift mode: ``cfg_rst_n`` reaches ``csr_ack`` through the reset
  synchronizer's test bypass and the acknowledge's AND gate (-4.475 ns
  against the register port's output budget), and ``core_rst_n`` reaches
  the egress select registers 62 ps late through the bypass. Both resets
  were bounded in shift mode as in function mode, but the tester holds them
  released while the chains shift, as the scan flush does. shift.sdc now
  holds them at 1 by case analysis; ``--only sdc,constrained,exceptions,slack``
  on S13 with it passes sdc, constrained and exceptions, and slack no longer
  fails in shift mode but for the hold that it shares with function mode.
  These misses are not in signoff/pending.
* LVS shorts: the one point of the north edge where three
  ``mesh_inv_flit`` pins stand on an M5 supply strap (also the 11 routing
  violations, runs/slice_clock_route.rst).
* LVS wells: 4,376 n-wells are reported as reaching no tap, the first ones
  inside ``u_bank_7``. The bank's own run passes ``wells`` on the same GDS,
  and the own check ``make own-wells`` finds every one of the top GDS's
  5,382 n-wells on a tap cell (31,406 taps, flat). The row is a tool row:
  the check does not see the taps inside the hardened banks.
* DRC: 584 markers in three rules that stock blocks do not break. Four
  are at the pins on the strap (M4.S.2 and V4.S). The other 580 (M4.S.2
  and M4.W.3) lie inside seven of the banks, all within 0.2 um of two
  lines of the bank, 44.456 um from its west edge, where sharer SRAM 1
  and tag SRAM 0 abut back to back, and 114.608 um, the pin edge of sharer
  SRAM 2, from its south edge up to 84 um north, the SRAMs' height. The
  deck runs on a fifth of a die's 10 um windows. The bank's own drc on
  the same GDS ran three times with different windows (its sign-off run
  and ``--only drc --seed 2`` and ``--seed 3``, 51 of 255 windows each),
  passed each time, and checked windows along the 114.6 um line from 10 to
  90 um north, where the top's run marks the same shapes. The bank's runs
  note that they take the SRAMs, which have no layout, as their LEF pins;
  the top's run gives no such note for the SRAMs inside the banks, so the
  ends of the bank's wires at the SRAM pins stand alone there. The M4.W.3
  row is a tool row, for which the bank's runs stand in; the M4.S.2 row
  holds both the pins on the strap and these markers. The 44.4 um line,
  where sharer SRAM 1 and tag SRAM 0 stand back to back, was not among
  the bank runs' windows that left any marker, so it is not shown clean
  by them.

Own checks
----------

``make own-checks`` on S13 (14 minutes, four flat sessions of two threads)
ran every own script to its verdict:

=========================  ==============  ===================================
Check                      Target          S13
=========================  ==============  ===================================
Flat setup, SS func        no miss         -488.4 ps, 1,216 endpoints
Flat hold, SS func         no miss         -322.9 ps, 2,876 endpoints
Flat hold, FF func         no miss         -237.3 ps, 3,732 endpoints
Flat setup, FF func        no miss         +31.3 ps
Flat setup, SS shift       no miss         -4,475.0 ps (cfg_rst_n to
                                           csr_ack), 22 endpoints
Unconstrained endpoints    none            21 in function mode (five
                                           ``slice_number`` registers
                                           behind the strap and 16
                                           flip-flops' scan inputs), 14
                                           in shift
Skew across the hierarchy  at most 100 ps  459.6 ps at SS (1,268.2 to
                                           1,727.8 ps), 309.6 ps at FF
Clock transition, A0       70 ps           109 pins over at SS, worst
                                           220.4 ps
Clock transition, B0       50 ps (shown)   745 pins over at SS
SRAM clock pins                            1,268.2 to 1,347.3 ps at SS
Hold-buffer area, top      under 10%       1.51% (1,395 cells)
SLVT share, top            at most 28%     0%
Channels                   at most 12 um   seven of 11.880 um
Bank utilization           54%             53.48%
Wells on taps (GDS)        every well      5,382 of 5,382
=========================  ==============  ===================================

The flat sessions read the top's and the bank's final netlists and each
bank's SPEF by path. Their worst setup and hold agree with sign-off's
within 10 and 20 ps; the flat skew counts the banks' own registers and
SRAMs, which sign-off's port skew does not. The worst clock transitions
are the egress entries' gated trees, at the input of their second level of
buffers.

Scan flush, stepping and hand-off
---------------------------------

* ``make scan-flush-slice`` on S13's final database with B12's
  (368 s): 17 chains, 31,812 scan flip-flops, 4,002 shift cycles a run,
  PASS. Chains 0 to 15 run 514 top flip-flops then one bank chain; chain
  16 is the 61 flip-flops of cfg_clk.
* ``make stepping-slice`` (finding 9 of the design review): 8,746 pins over
  the B0 data transition of 80 ps at SS, 696 clock pins over 50 ps and
  3,855 hold endpoints below zero at FF with 10 ps of uncertainty. A B0 ECO
  would change 8,424 cells, 18.73% of 44,981, against the 5% budget: FAIL.
* ``make handoff-slice`` and ``make handoff-bank`` wrote GDS, LEF, Liberty
  at each corner (one session a corner), netlist, SPEF and SDC of both
  levels to build/handoff.

The banks' clock branch
-----------------------

Hold misses on one side of the bank boundary and setup on the other,
which asks whether the banks' clock should simply come later.
flow/dir_slice/bank_clock_whatif.tcl times S13's routed top in sta with
its SPEF and the banks' views, with X ps added after ``clock_bank_root``:

=====  ======================  ======================  ======================  ======================
X      Into banks, setup SS    Into banks, hold FF     Out of banks, setup SS  Out of banks, hold FF
=====  ======================  ======================  ======================  ======================
0      -486.9 ps               +117.2 ps               -150.2 ps               -234.4 ps
100    -391.9 ps               +12.2 ps                -255.2 ps               -139.4 ps
200    -296.9 ps               -92.8 ps                -360.1 ps               -44.4 ps
300    -201.9 ps               -197.8 ps               -465.2 ps               +50.6 ps
=====  ======================  ======================  ======================  ======================

No shift meets both sides: the two sides' slacks add up to -637 ps of
setup at SS and -117 ps of hold at FF. The top's own registers must come
closer together (the egress entries' trees), and the buses across the
band must get faster, before the banks' clock can be placed.

S14
---

S14 is S13 with the north pins off the straps and the clock gates cloned
(runs/slice_clock_route.rst). Its detailed route ends with no violation.
``signoff run signoff/dir_slice.toml -j 8 --record`` on 10 pinned CPUs
(commit 39009a4 for the configuration and constraints; the layout from
e7a35f1) ended::

  SIGNOFF FAIL dir_slice (not signed off): 23 passed; failed: routing,
  drc, lvs, clocks, electrical; open: slack; not applicable: frozen,
  antenna, rebuilt, faults, record

signoff/pending still held S13's rows while it ran. Routing, the LVS
short, the port skew and the V4 spacing rule failed only because their
rows now have nothing under them. The run wrote S14's figures to
runs/signoff.csv in place of S13's. The rows were then rewritten for S14,
``--only routing,lvs,slack,clocks,electrical`` on S14 with them ended
with routing passing and lvs, slack, clocks and electrical open. DRC's
rows were not run again; they name the two rules that this run failed.

=============================  ======================  ======================
Check or figure                S13                     S14
=============================  ======================  ======================
Setup, SS                      -479.0 ps, 374          -389.9 ps, 405
                               endpoints               endpoints
Hold, SS / FF                  -303.2 / -226.5 ps      -185.4 / -138.5 ps
Hold endpoints at FF           3,525                   2,598
Slew, pins over at SS          1,231, worst 771.6 ps   1,544, worst 1,308 ps
Capacitance                    pass                    11 pins over at SS,
                                                       worst 69.6 fF (46.08)
Port skew, SS                  108.6 ps (58.8)         pass
Clock slew at TT (60 ps)       81.7 ps, 32 pins        87.3 ps, 85 pins
routing                        11 violations, 4        pass
                               shorts
lvs                            wells (tool), 1 short   wells (tool)
drc                            584 markers             580 markers, all at
                                                       SRAM edges in the banks
IR drop, VDD / VSS             1.82% / 1.99%           1.85% / 1.98%
Power, TT                      297.5 mW                298.1 mW
=============================  ======================  ======================

The clones bring the egress entries' trees together: hold improves by
118 ps at SS and 88 ps at FF, port skew passes, and the routing and the
short at the strap are gone. They also leave two misses of their own.
Each clone takes the gate's enable and test enable, so the enable nets
of the invalidation entries now run along the hub to four or five gates
without a buffer: the worst enable pin sees 1.308 ns of slew at SS, and 11
drivers are over their capacitance limit, the worst
``u_egress/_19463_`` at 69.6 fF. The scan enable, buffered at placement
before the clones existed, reaches their test-enable pins with up to
0.862 ns at FF. The next run buffers both kinds of net after the cloning,
as scan_enable.tcl does for the scan enable at placement. The clock pins
over 60 ps at TT are now in the clones' trees.

The setup path is the same bus as S13's, to ``u_bank_7/req_txn[2]``: the
repeater bus_1341_east_1 drives 63.2 fF over two branches, and the next
one adds 212 ps. The launching register is clocked 0.65 ns after the
bank's clock pin, against 0.31 ns of the bank's own insertion.

The own scripts on S14 (``make own-checks`` with two flat sessions at a
time, 25 minutes; the scan flush; the stepping report):

=========================  ==============  ==================  ==================
Check                      Target          S13                 S14
=========================  ==============  ==================  ==================
Flat setup, SS func        no miss         -488.4 ps           -403.6 ps
Flat hold, SS / FF         no miss         -322.9 / -237.3 ps  -209.3 / -148.7 ps
Flat setup, SS shift       no miss         -4,475.0 ps         +353.4 ps
Unconstrained endpoints    none            21 func, 14 shift   21 func, 5 shift
Skew across the hierarchy  at most 100 ps  459.6 ps (SS)       352.3 ps (SS),
                                                               222.0 ps (FF)
Clock transition, A0       70 ps           109 over, worst     119 over, worst
                                           220.4 ps            132.7 ps
Clock transition, B0       50 ps (shown)   745 over            501 over
Hold-buffer area, top      under 10%       1.51%               1.60% (1,470)
SLVT share, top            at most 28%     0%                  0%
Wells on taps (GDS)        every well      5,382 of 5,382      5,382 of 5,382
Scan flush                 every chain     17 chains, pass     17 chains, 31,812
                                                               flip-flops, pass
B0 ECO size                within 5%       18.73%              16.42% (7,421 of
                                                               45,200 cells)
=========================  ==============  ==================  ==================

S14's shift-mode setup passes with shift.sdc holding the resets released;
the five unconstrained endpoints left in shift mode are the
``slice_number`` registers behind the strap. The skew and the clock transition improve with the clones but miss
their targets.

S18: the hub-column floorplan routed
------------------------------------

S18 is floorplan B2 (runs/slice_floorplan.rst) with the hub column's row on
the die's south edge removed: S17's grid had dropped the vias of that
row's VSS rail there (``PDN-0195 Removing 7 via(s) between M2 and M5 at
(618.3000 um, 0.0010 um) for VSS``), which left two tie cells and a buffer on
a rail that joined no strap. S17's repair on the routed estimate was
stopped after 35 minutes, when repair_design had repaired 42,000 of 51,000
nets, and S18 runs with ``SLICE_GRT_REPAIR = 0``. ``make slice-place``,
``slice-cts``, ``slice-groute``, ``slice-droute`` and ``slice-final`` ran on
six pinned threads (twelve for the detailed route) at commit 6af7cb9:

===========================  ================  ================
Figure                       S14               S18
===========================  ================  ================
Placed WNS / TNS (ps)        -62.3 / -87.4     -27.0 / -41.7
Tree WNS / TNS (ps)          -95.0 / -2,396    -148.1 / -12,553
Tree hold (ps)               -1.1              -4.8
Global route overflow        563               0
Global route WNS / TNS (ps)  -359.2 / -32,389  -222.6 / -30,717
Global route hold (ps)       -163.1            -95.9
Detailed route violations    0 (45.7 min)      0 (48.6 min)
Final report WNS / TNS (ps)  -389.9 / -38,730  -251.2 / -36,471
===========================  ================  ================

The detailed route passed the new gate (``route-gate: PASS, no overflow in
the global route``) and ended with 22,007 violations after its first
iteration and none after its eleventh.

Sign-off
~~~~~~~~

``signoff run signoff/dir_slice.toml -j 8 --record`` ran first in a work
tree without the bank's own sign-off run (51 minutes). Its figures for the
layout stand, but its power (10.1 mW, the banks left out), IR drop and
levels did not, and it was not recorded in runs/signoff.csv, which keeps
S14's figures. In the project's build, beside the bank's run, the checks
that read the bank's run and those with rewritten pending rows were run
again with ``--only power,ir,levels,slack,clocks,electrical,lvs,goals``.
DRC was not run again; its rows come from the first run. ``goals``
failed in the second run only because its figures come from the bench,
which that run left out; the first run passed it. The two runs ended::

  SIGNOFF FAIL dir_slice (not signed off): 23 passed; failed: slack, clocks,
  electrical, levels; open: drc, lvs
  SIGNOFF FAIL dir_slice (not signed off): 4 passed; failed: goals; open:
  lvs, slack, electrical

====================  ========================================================
Check                 S18
====================  ========================================================
slack                 setup -251.2 ps at SS (397 of 17,374 endpoints), from
                      u_ingress/bank_req_core[0] to u_bank_0/req_core[0];
                      hold -139.7 ps at SS, -109.7 ps at FF (1,369
                      endpoints), u_bank_4/gnt_addr into the egress grant
                      entries; shift-mode output hold -37.4 ps at
                      scan_out[1] from the mirrored B0
electrical            564 pins over 120 ps at SS (S14: 1,544), worst 628 ps
                      at u_reset/_21_/A; capacitance passes (S14: 11)
clocks                passes, clock-pin slew at TT included (S14: 87.3 ps)
drc                   102 M4.S.2 and 542 M4.W.3 markers, all inside the
                      banks on the SRAM stripe ends at 44.4 and 114.6 um
lvs                   passes but for ``wells`` (tool row)
routing, ir, power    pass; IR drop 1.76% at worst against 2%, power 298.2 mW (S14:
                      1.98%, 298.1 mW)
levels                passes beside the bank's run (B12)
====================  ========================================================

Own checks and reports
~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` (26 minutes, two flat sessions at a time): flat setup
-271.8 ps at SS, hold -158.7 ps at SS and -120.0 ps at FF, no
unconstrained endpoint (21 in function mode and 5 in shift timed by
set_max_delay alone, each named). Skew on the flip-flop clock pins of
both levels 326.3 ps at SS (1,402.3 to 1,728.6 ps) and 214.4 ps at FF; the
SRAMs 30.2 to 42.4 ps ahead of their bank's flip-flops at SS and 9.8 to
14.3 ps at FF. 57 clock-tree pins over 70 ps at SS, worst 96.9 ps at
u_csr/u_reject_gate/u_icg/CLK, and 171 over 50 ps. Hold buffers 1.63% of
the standard-cell area, no SLVT, and all 5,368 n-wells of the GDS on a tap.
The area check first failed the hub column as a channel of 178.632 um; it
now reports the column apart. ``make scan-flush-slice`` on the routed
netlists: 17 chains, 31,812 scan flip-flops, no mismatch.
``make stepping-slice``: 8,240 pins over 80 ps, 123 clock pins over 50 ps
and 1,639 hold endpoints at FF, so a B0 ECO would change 6,212 cells,
12.77% of 48,650 (S14: 16.42%).

Not done on S18: repair on the routed estimate, the B0 ECO, the hand-off
views, and a second DRC run with the rewritten rows.

S19: slew repair after the tree, hold repair at global route
------------------------------------------------------------

S19 starts from S18's placement and changes only the tree and the global
route stage (commit e03683e). After the tree, a buffer is put on each
input that buffer_ports skipped (test_mode, which is under case
analysis) and ``repair_design`` runs on the placement estimate against the
B0 transition of 80 ps, ahead of the timing repair. After the global route
``repair_timing -hold`` runs on the routed estimate with scan_en free and
the core chains' scan outputs timed against the tester's hold budget,
with 10 ps of margin over the B0 uncertainty. A first try with 25 ps of
margin went on past 2,700 iterations, the last 1,400 of them without
gain, and was stopped; the pass count is now bounded.

===========================  ================  ================
Figure                       S18               S19
===========================  ================  ================
Tree WNS / TNS (ps)          -148.1 / -12,553  -191.0 / -14,959
Tree hold (ps)               -4.8              -4.8
Global route overflow        0                 0
Global route WNS / TNS (ps)  -222.6 / -30,717  -252.4 / -34,590
Global route hold (ps)       -95.9             -107.5, -43.0 after
                                               repair
Detailed route violations    0 (48.6 min)      0 (42.6 min)
Final report WNS / TNS (ps)  -251.2 / -36,471  -319.0 / -41,449
===========================  ================  ================

``repair_design`` after the tree found 658 slew violations and inserted
1,226 buffers in 13 seconds. The hold repair took 25 minutes on 2,353
endpoints, resized 680 cells and kept 21 buffers, and left
``u_csr/ecc_index_landed[43]`` at -43.0 ps, which it could not repair.
The detailed route started from 23,700 violations and ended with none
after its thirteenth iteration.

Sign-off
~~~~~~~~

``signoff run signoff/dir_slice.toml -j 9 --record`` in the project's
build, beside the bank's run (configuration of commit bdac8c2):

====================  ========================================================
Check                 S19 (S18)
====================  ========================================================
slack                 setup -319.0 ps at SS (411 endpoints), from
                      u_ingress/bank_req_opcode[0] to u_bank_0 (-251.2 ps);
                      hold -99.1 ps at SS and -95.4 ps at FF (1,263
                      endpoints at FF), from u_bank_4/event_ecc_index into
                      u_csr/ecc_index_landed, then bank outputs into the
                      egress entries (-139.7 and -109.7 ps, 1,369);
                      shift-mode output hold -46.7 ps at FF at scan_out[1]
                      (-37.4 ps)
electrical            343 pins over 120 ps at SS (564), 180 of them egress
                      entry inputs; worst 993 ps at u_reset/_21_/A (628 ps)
clocks                passes, clock-pin slew at TT included
lvs                   passes but for ``wells`` (tool row), the same 4,376
====================  ========================================================

The slew on test_mode's net grew: its new port buffer drives the reset
pipeline in the hub, about 700 um away, and ``repair_design`` after the
tree leaves that net alone because the function-mode constraints hold
test_mode at 0. The repair must lift that case analysis as it lifts
scan_en's (done since, commit 7ba1fe5, and tried only up to the repair).
The hold repair at global route put one hold cell on scan_out[1] and read
+6.8 ps there at the fast corner; sign-off reads -46.7 ps on the routed
layout, and the difference was not traced. The egress entries' inputs,
each loaded by four entries, are the bulk of the slew misses. Setup lost 43 ps to the slew repair after the tree and
67 ps from global route to the routed layout, against 29 ps on S18. The
worst path runs through a string of long-wire buffers (BUFx3, 50 to 64 ps
each) on the request bus to u_bank_0; whether the slew repair after the
tree added them was not traced.

Own checks and reports
~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` (two flat sessions at a time on six CPUs): flat setup
-341.8 ps at SS, hold -114.3 ps at SS and -103.5 ps at FF, no
unconstrained endpoint. Skew on the flip-flop clock pins of both levels
350.4 ps at SS (1,374.3 to 1,724.7 ps) and 221.7 ps at FF, the egress
entries latest; the SRAMs 30.2 to 42.4 ps ahead of their bank's
flip-flops at SS and 9.8 to 14.3 ps at FF, as on S18, since the banks are
unchanged. 55 clock-tree pins over 70 ps at SS, worst 102.8 ps at
u_csr/u_reject_gate/u_icg/CLK. Hold buffers 3.47% of the standard-cell
area (3,789 cells), no SLVT, and all 5,368 n-wells on a tap. ``make
scan-flush-slice`` on the routed netlists: 17 chains, 31,812 scan
flip-flops, pass. ``make stepping-slice``: 7,656 pins over 80 ps (4,559
drivers), 121 clock pins over 50 ps and 1,465 hold endpoints at FF, so a
B0 ECO would change 6,088 cells, 11.73% of 51,879 (S18: 12.77%).

``make eco-slice`` on S19 stops unrouted over its budget after its first
upsizing round: 7,267 drivers over 72 ps, 6,981 cells resized and 54
added, 13.56% of the cells (S18: 14.41%). The routed wires of the buses
and the egress inputs are slower than the M4 and M5 estimate that the
slew repair after the tree met.

S20 trial: the slew repair after the tree with a margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see whether the tree's slew repair should aim below the B0 limit, so
that the routed wires meet it, S19's placement was taken through the tree
and the global route again with the test_mode fix (commit 7ba1fe5) and
``SLEW_MARGIN=20`` on the command line, on six threads in a scratch
folder. The route's slews were counted on the estimate before hold repair
(``report_check_types -max_slew`` at 80 and 120 ps, data and clock pins
together) in both runs; the trial was stopped during its hold repair:

============================  ================  ================
Figure                        S19               S20 trial
============================  ================  ================
Repair after the tree         1,226 buffers,    2,773 buffers,
                              648 nets          1,608 nets
Tree WNS / TNS (ps)           -191.0 / -14,959  -193.6 / -15,097
Global route WNS (ps)         -252.4            -277.8
Global route hold (ps)        -107.5            -135.5
Pins over 80 ps               5,015             4,154
Pins over 120 ps              215               306
============================  ================  ================

The margin took a sixth off the pins over the B0 figure but added pins
over the A0 limit, most of them egress entry inputs (182 against 97, the
worst 532 ps), and cost 25 ps of setup and 28 ps of hold at global route.
It was not taken. The test_mode net had no pin over 120 ps in the trial.

S21 trial: the test_mode fix through global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S21 took S19's placement through the tree and the global route with the
flow of commit 7ba1fe5, which lifts test_mode's case analysis for the slew
repair after the tree, on six threads in a scratch folder. It was stopped
after its global route, because its detailed route would have run beside
the repair stage of S19 (below), whose router alone took 21 to 27 GB:

============================  ================  ================
Figure                        S19               S21
============================  ================  ================
Repair after the tree         1,226 buffers,    1,232 buffers,
                              648 nets          649 nets
Tree WNS / TNS (ps)           -191.0 / -14,959  -191.0 / -14,959
Tree hold (ps)                -4.8              -4.8
Global route overflow         0                 0
Global route WNS / TNS (ps)   -252.4 / -34,590  -288.3 / -36,724
Global route hold (ps)        -107.5            -142.8
Hold after its repair (ps)    -43.0             -70.7 (2,588
                                                endpoints, 17
                                                buffers, 30 min)
============================  ================  ================

The six buffers on test_mode's net left the tree's figures unchanged, yet
the global route came out 36 ps worse in setup and 35 ps worse in hold;
the difference was not traced to a net. S21 was not routed.

Repair of the routed top (make slice-repair)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new stage ``make slice-repair`` runs the B0 ECO's script
(flow/eco/eco.tcl) on the routed top against the A0 limits. It reads
S19's extracted parasitics (6_final.spef), in which OpenROAD's timing
read exactly sign-off's figures (setup -319.0 ps, hold -99.1 ps at SS and
-95.4 ps at FF, 343 pins over 120 ps, worst 993.1 ps), upsizes the drivers
of slow pins, runs ``repair_design`` 10% under the slew limit and
``repair_timing -hold`` 15 ps over the A0 hold uncertainty, with scan_en
free and the core chains' scan outputs timed against the tester, then
legalizes the changed cells, routes and extracts. It writes the variant
``repaired`` beside the base results. Two attempts came first:

- The first routed only the touched nets, as the bank's ECO does. Its
  detailed route stopped after 28 minutes with DRT-1231 at
  ``u_ingress/g_entry[4].entry[44]$_DFF_P_/D``, a pin of an untouched
  flip-flop beside the new cells. Each round now destroys every signal
  wire and routes again from the guides (``ECO_ROUTE_ALL``): 48,022 nets,
  no violation, about 55 minutes on 12 threads.
- The second (R1) also repaired the clock tree's transitions, as the B0
  ECO does. It upsized the register trunk's buffers to BUFx24 and put
  repeaters between them, which made the hub registers' clock 131 ps
  later (1,641.7 to 1,772.3 ps at the ingress request registers, with
  ``clock_register_east_1`` at 134 ps behind its larger load), while the
  banks' clock pins came 17 ps earlier. Setup fell to -494.0 ps, and
  test_mode's net, which the slew repair passed over under case analysis,
  reached 1,199.4 ps after the new route. It was stopped in its second
  round. The stage now leaves the tree alone (``ECO_CLOCK_REPAIR=0``) and
  frees test_mode for the slew repair alone (``ECO_FREE_CASE``).

===========================  ================  ================  ================
Figure                       S19               R1, round 1       S19 repaired
===========================  ================  ================  ================
Clock changes                --                35                none
Drivers upsized              --                804               804
Slew repair buffers          --                46 in 263 nets    51 in 264 nets
Hold endpoints to repair     --                2,603             1,872
Cells changed in all         --                2,601             1,582 (3.05%):
                                                                 1,062 hold
                                                                 cells, 51
                                                                 buffers, 469
                                                                 resized
Setup WNS at SS (ps)         -319.0            -494.0            -331.3
Hold at SS / FF (ps)         -99.1 / -95.4     -82.3 / -54.8     +20.8 / -11.4
Pins over 120 ps, worst      343, 993.1 ps     434, 1,199.4 ps   237, 355.9 ps
Clock pins over 70 ps        23, 102.8 ps      2, 168.6 ps       24, 96.7 ps
Stage time                   --                58 min a round    56 min
===========================  ================  ================  ================

The figures are OpenROAD's on each round's extraction with the A0
function-mode constraints, which matched sign-off's on S19.

The stage took 56 minutes on 12 threads, and ORFS's final report and GDS
of the variant 12 more. Hold and slew came out better than S19's; setup
lost 12 ps to the new wires, and the clock pins over 70 ps went from 23
to 24, since the tree was left alone.

Sign-off of S19R
^^^^^^^^^^^^^^^^

``signoff run signoff/dir_slice.toml -j 9 --record`` on S19R in the
project's build (commit bdf56fb), 52 minutes:

====================  ========================================================
Check                 S19R (S19)
====================  ========================================================
slack                 setup -331.3 ps at SS (410 endpoints), from
                      u_ingress/bank_req_addr[14] to u_bank_0 (-319.0 ps);
                      hold passes at SS and TT (-99.1 and -102.9 ps) and is
                      -15.4 ps at FF in both modes, 63 endpoints, the
                      worst from the port llc_fwd_credit into
                      u_egress/fwd_credit_in (-95.4 ps, 1,263); the scan
                      outputs' hold in shift mode passes (-46.7 ps at
                      scan_out[1])
electrical            237 pins over 120 ps at SS, 119 at TT, 107 at FF
                      (343 at SS), worst 355.9 ps at bus_1293_west_1/A
                      (993 ps at u_reset/_21_/A): 121 inputs of the buses'
                      repeaters, 53 egress entry inputs, 40 hold cells
drc                   92 M4.S.2 and 516 M4.W.3 markers, on the same two
                      lines inside the banks (102 and 542; tool rows)
lvs                   passes but for ``wells`` (tool row), the same 4,376
ir, power             1.76% on VDD and VSS, 298.3 mW (1.76%, 298.3 mW)
====================  ========================================================

The run ended SIGNOFF FAIL, with 25 checks passed, and not OPEN, because
signoff/pending still held S19's row for the scan outputs' hold in shift
mode, and sign-off fails a row under which nothing fails. With the row
removed, ``signoff run signoff/dir_slice.toml --only slack,electrical``
in a folder of its own ends SIGNOFF PARTIAL with both checks open,
every miss under its pending row.

``make own-checks``: flat setup -350.4 ps at SS, hold +4.4 ps at SS,
-15.4 ps at FF in function mode and -23.8 ps in shift mode, no
unconstrained endpoint; skew 338.4 ps at SS (1,377.5 to 1,715.9 ps) and
211.8 ps at FF; the SRAM advance unchanged; 56 clock-tree pins over 70 ps
at SS, the worst 96.7 ps; hold buffers 4.37% of the standard-cell area
(4,860 cells); all 5,368 n-wells on a tap. ``make scan-flush-slice`` on
the routed netlists: 17 chains, 31,812 scan flip-flops, pass. ``make
stepping-slice``: 7,586 pins over 80 ps (4,429 drivers), 129 clock pins
over 50 ps and 68 hold endpoints at FF, so a B0 ECO would change 4,564
cells, 8.61% of 52,992 (S19: 11.73%). ``make eco-slice`` on S19R stops
unrouted over its budget after upsizing 11,549 drivers in three passes
(6,795 cells changed, 12.82%).

The hold misses at FF are at the mesh and LLC input ports: OpenROAD on
S19R's extraction, with both corners loaded, lists 45 endpoints below
zero, 43 of them the inputs' port registers (34 at u_ingress/in_flit,
4 at ack_in_flit, 3 at cpl_in_flit, one at cpl_owed) with
u_egress/fwd_credit_in, and 2 egress entries. The repair's own estimate
had ended at -17.5 ps at u_egress/fwd_credit_in, reporting that it could
not repair the rest (RSZ-0064); why was not traced.

``make handoff-slice`` wrote S19R's A0 views (runs/handoff_views.rst).
Their own reports, one corner a session, read the function mode as
sign-off does (setup -331.3 ps, hold +20.8 ps at SS and -15.4 ps at FF)
but the shift mode's hold worse at the same input registers: -23.8 ps at
FF and -7.6 ps at TT, where sign-off reads -15.4 ps and a pass; the
difference was not traced.

Second round on S19R (trial, not signed off)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

To see whether a second round closes what the first left, the stage's
script ran once more on S19R's extraction with the same settings, into a
scratch variant (``repaired2``) on 8 threads, 64 minutes. It upsized 424
drivers, put 26 buffers on 188 nets with slew misses and repaired 183
hold endpoints, whose estimate it left at -11.4 ps at
u_egress/fwd_credit_in (RSZ-0064); 377 cells changed. After routing every
net again, OpenROAD on its extraction reads:

=============================  ================  ================
Figure                         S19R              second round
=============================  ================  ================
Setup WNS at SS (ps)           -331.3            -305.1
Hold at SS / FF (ps)           +20.8 / -15.4     -8.5 / -13.5
Pins over 120 ps, worst        237, 355.9 ps     101, 270.7 ps
Clock pins over 70 ps          24, 96.7 ps       25, 98.9 ps
=============================  ================  ================

The second round took the slew misses down by more than half, but the
new route cost hold at SS its margin, and the hold misses at the input
ports' registers stayed. Setup moved by 26 ps with the route alone. It
was not signed off or adopted; the stage stays at one round.

The input ports' hold and a repair to B0's figures (trials at placement)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hold misses at FF that S19R's repair left were traced with OpenROAD on
S19R's extraction (func.sdc, both corners loaded). On the worst,
llc_fwd_credit into u_egress/fwd_credit_in, the port's budget is set
against the clock pin nearest the mean arrival, which OpenROAD takes as
u_csr/double_index[53] at 896.0 ps (early) and sign-off as an egress
entry's register at 892.1 ps; the port register is clocked at 1,018.5 ps
(late), through a branch that leaves the reference pin's at
clock_register_root, and no reconvergence credit is given between the
two. The path already holds three hold cells (114 ps at FF) and reads
-11.4 ps at FF in OpenROAD (-15.4 ps in sign-off), with 78.0 ps of setup
slack at SS. ``repair_timing -hold`` run again at the stage's margin put
91 hold buffers elsewhere and left this endpoint as it was (RSZ-0064).
With ``-allow_setup_violations`` and a margin of 8 ps it closed every
hold endpoint (worst +8.8 ps), but setup on the same path fell to
-50.7 ps and the total negative setup slack from -43,484 to -47,925 ps.

The stage now has a step of its own for these paths
(flow/eco/port_hold.tcl, ``ECO_PORT_HOLD_FLOOR``): where an endpoint
whose path starts at an input port is still under the hold margin after
``repair_timing -hold``, it puts one delay cell on the port's own branch
(before the load pin that follows the path's first cell output), trying
HB4xp67 down to HB1xp67, and keeps it only where the endpoint's hold
slack rises and the setup slack through the new cell stays at the floor
or above; then it tries again, up to six passes.

Two trials ran the stage's script from S19 with ``ECO_DRY_RUN=1``, which
stops after the changed cells are placed and times the layout as the
repair saw it (the extraction on untouched nets, the placement estimate on
changed ones):

* A0 figures, hold margin 15 ps, port floor 15 ps (6 threads, 3.5
  minutes): the port step kept 54 cells in its first pass and none in the
  second; 27 endpoints stayed under the margin because no cell kept their
  setup slack at 15 ps, two of them below zero (u_ingress/cpl_owed[0] at
  -6.0 ps, u_ingress/in_flit[27] at -0.8 ps). Placed: setup -336.4 ps,
  hold +19.0 ps at SS and -0.9 ps at FF, 160 pins over 120 ps (worst
  295.8 ps). The stage takes a floor of 10 ps.
* B0 figures (80 ps, 10 ps of hold uncertainty), hold margin 10 ps, no
  port step: 12,112 upsizes in three passes, ``repair_design`` found 4,689
  slew misses and put 1,194 buffers on 4,631 nets, 272 hold buffers, 9,374
  cells changed. Placed: setup -466.1 ps (start -319.0 ps), hold +18.7 ps
  at SS and -22.5 ps at FF, 2,301 pins still over 80 ps (worst 236.5 ps).
  Repairing the A0 top to B0's figures before the B0 ECO costs 147 ps of
  setup at placement alone, so the stage stays on A0's figures, and the
  B0 ECO of the top stays over its budget.

The slew misses that the repair leaves were compared on S19R: the
placement estimate against the extraction at each input pin. Of the 200
input pins over 120 ps in the extraction, the median pin reads 2.16 times
its estimate, and the worst are the bus repeaters' inputs in the band
beside the hub column (x 666 to 812 um): nets of 68 to 81 um between
repeaters that the estimate puts at 58 to 72 ps read 230 to 331 ps
extracted, and an 18.5 um net from a hold cell into bus_1293_west_1 reads
46.7 ps estimated and 355.9 ps extracted. Over the 10,390 pins that the
estimate puts between 60 and 108 ps, the median ratio is 1.08 and 89 of
them read over 120 ps. The routed wires of these nets were not read.

S19T: the repair stage with the port step (trial, not adopted)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make slice-repair`` ran on S19 with ``ECO_PORT_HOLD_FLOOR=10`` (12
threads, 59 minutes to the routed extraction; the report and GDS steps
were stopped, and S19R's results were put back). The port step kept 56
cells in its first pass and none in its second, and the round changed
1,638 cells. OpenROAD on its extraction reads:

=============================  ================  ================
Figure                         S19R              S19T
=============================  ================  ================
Setup WNS at SS (ps)           -331.3            -339.5
Hold at SS / FF (ps)           +20.8 / -11.4     +25.8 / -11.6
FF hold endpoints below zero   45                18
Pins over 120 ps, worst        237, 355.9 ps     259, 583.9 ps
Clock pins over 70 ps          24, 96.7 ps       25, 96.7 ps
=============================  ================  ================

The FF hold misses fell from 45 endpoints to 18, but the worst stayed:
u_ingress/cpl_owed[0] at -11.6 ps, which the port step could not lift
without taking its setup slack under the floor, then four grant entries
of bank 3 at -6.9 to -8.6 ps that the new route moved, and ten port
registers at -0.1 to -4.6 ps. The route of every net again also moved
setup and slew: more pins over the limit, and a worse one. The setup
misses from the input ports into the credit counters stand on both
(u_ingress/ack_owed[2] at -241.2 ps on S19R and -168.2 ps on S19T). S19T
was not signed off or adopted, and the stage's recipe stays as S19R's.

Setup from the valid ports into the credit counters
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Among S19R's setup misses, OpenROAD on its extraction finds 11 endpoints
that start at an input port: 5 from mesh_ack_valid, 4 from llc_cpl_valid
and one each from mesh_inv_credit and mesh_req_valid, all ending in the
ingress credit counters. The worst, mesh_ack_valid into
u_ingress/ack_owed[2] at -241.2 ps, runs through six hold and delay
cells, 363 ps at SS: three on the port's stem ahead of its first fanout
(hold17159 27.7 ps, hold17216 28.3 ps, hold17368 35.1 ps), two at the
next fanout points (hold17391 52.9 ps, and load_slew20839, an HB1xp67,
103.7 ps) and hold17370, an HB4xp67, inside the counter's logic
(115.3 ps). The same port also feeds its port register, whose hold is the
tight check there. On S19T the same endpoint reads -168.2 ps.
Which stage put each cell there was not traced.

A hold-only round on S19R (stopped)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

To close the FF hold misses without routing every net again, the script
ran on S19R's extraction with ``ECO_DESIGN_REPAIR=0`` (no upsizing or
slew repair), the port step at a floor of 5 ps and the incremental route.
``repair_timing -hold`` put the same 91 buffers as on the probe and left
u_egress/fwd_credit_in (RSZ-0064); the port step kept an HB2xp67 before
u_egress/hold18647/A (hold -11.4 to +6.1 ps, setup 28.5 ps), and the next
timing update stopped the run with GRT-0703 (no routing segment at the
pin position), after EST-0026 warnings on the same net, net94 from the
port buffer input95. A second attempt, stopped before routing, that took the
net's routed wire off after each new cell (a change not kept in the
script) ended the same way. On S19's database the same step, on the same pin, ran
without the error (T1, S19T). The cause was not traced, and the round was
not routed (run T3).
