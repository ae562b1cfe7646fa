Bank detailed route and sign-off
================================

B9 detailed route and GDS
-------------------------

B9's global-route database (flow of a4a6149) was routed in detail with
``make bank-droute`` on eight pinned threads. The router took 42.7
minutes and 27 iterations: 10,553 violations after the first, 2,428 after
the third, then 22 for many iterations, and none at the end. The 22 were
end-of-line and spacing markers on M5 between nine north-edge pins and the
VDD straps, which end at the top rail 0.25 um below the pins::

  Metal Spacing | srcs: net:VDD net:scan_en | bbox = (71.9520, 167.1520) - (71.9760, 167.1730) on Layer M5

The router cleared them by detours, but the floorplan now puts a pin whose
M5 track lies within 0.1 um of a strap on M3, and the floorplan check fails
an M5 pin at a strap's end (24c4cf0). It found 13 such pins on B9's
placement. No antenna violation was reported.

The GDS was written by ORFS's finish steps on a copy of the routed
database, because the floorplan change had made the committed flow's own
finish target rebuild from the floorplan.

B9 sign-off run
---------------

``signoff run signoff/dir_bank.toml -j 8`` on B9's final database and GDS
took 21 minutes. Everything passed but three checks:

=============  =================================================================
Check          Result
=============  =================================================================
slack          setup -11.4 ps at SS (45 of 6,745 endpoints, TNS -176.8 ps), from
               a sharer SRAM's ``rd_out[42]`` through the flag of other
               sharers to ``u_pipe/inv_mask[34]``; hold -1.3 ps at FF at one
               sharer SRAM ``addr_in``
electrical     12 pins over the 120 ps slew limit at SS, two nets of the
               sharer array (worst 241.5 ps); ``scan_in[1]`` drives a scan
               flip-flop with no buffer
record         runs/signoff.csv has no row for the bank yet
=============  =================================================================

Passed among others: DRC (258 rules, no marker), LVS (no short, no open),
routing, IR drop (VDD 0.507%, VSS 0.493%, limit 1%), power (36.07 mW on the
workload at TT), clocks (clock-pin slew 47.5 ps at TT against 60, port skew
25.6 ps against 58.8), gate-level simulation, equivalence, crossings,
coverage and mutants. Antenna is not applicable (the kit has no antenna
rules).

Causes and fixes:

* The router's extracted timing reads 11.4 ps worse in setup and 6.3 ps
  worse in hold than the estimate that repair at global route had met. That
  repair now keeps 20 ps of setup and 10 ps of hold in hand.
* The slew misses are long nets that repair at global route did not see,
  because that stage repaired timing only. It now runs repair_design
  first.
* Setup repair after the tree removed the port buffer of ``scan_in[1]``.
  Repair now leaves port nets alone, and the tree and global-route stages
  put back a lost port buffer (3222af2).
* A scripted ECO on the routed database was tried on a copy of B9: repair
  itself worked (64 slew buffers, 8 resized cells, 78 hold buffers, 363
  nets to route again), but detailed routing from the stored database,
  without the global route in memory, began to route every net (480,961
  violations at 30% of the first iteration) and was stopped. The ECO stage
  is not in the flow.

B10: the fixes in the flow
--------------------------

B10 is the bank with the pins kept off the strap ends, placed and clocked
with the flow of 24c4cf0, then routed globally with that of 3222af2
(repair_design, 20 ps and 10 ps in hand, lost port buffers rebuilt) and in
detail, on seven or eight pinned threads. Its tree stage still ran the
older post_cts.tcl, without the port-net guard.

=============================  ==================  ==================
Figure                         B9                  B10
=============================  ==================  ==================
Placed setup, slow corner      +1.0 ps             +3.2 ps
Global route, before repair    -102.8 / -8.6 ps    -43.0 / -10.2 ps
(setup / hold)
Global route, after repair     0.0 / +5.0 ps       0.0 / +9.0 ps
Detailed route                 27 iterations,      9 iterations,
                               42.7 min, 0 left    48.2 min, 0 left
Sign-off setup, SS             -11.4 ps            +35.9 ps
Sign-off hold, FF              -1.3 ps             +9.1 ps
Slew over 120 ps, SS           12 pins (241.5 ps)  4 pins (127.8 ps)
Port buffers                   scan_in[1] missing  all in place
IR drop, VDD and VSS           0.507%, 0.493%      0.498%, 0.443%
Power on the workload, TT      36.07 mW            35.99 mW
Clock-pin slew, TT             47.5 ps             53.2 ps
Hold buffers (own area check)  3.27%               3.94%
Utilization, routed            53.39%              53.52%
=============================  ==================  ==================

The sign-off run of B10 (12.5 minutes on twelve jobs) passes every check
but ``electrical``. That check fails on four pins over the slew limit at
SS. The worst, at 127.8 ps, is the input of a clock-tree leaf buffer,
which no repair after the tree resizes. The other is a sharer-array
repeater net at 125.5 ps. Both stand in signoff/pending. The flow has no
repair on extracted parasitics yet, so they stay until an ECO stage
exists. A second run with ``--record`` wrote the figures to
runs/signoff.csv and ended in ``SIGNOFF OPEN dir_bank (not signed off): 27
passed; open: electrical``.

The bank's timing views for the top were written from B10's final
database, one corner to a session (``make bank-abstract``, 67 s). The
clock-to-output of ``inv_valid`` at the smallest load reads 473.6 ps slow,
363.3 ps typical and 301.8 ps fast. The top has not read them yet.

A Vt-swap ECO on B10
--------------------

``make bank-eco`` (flow/dir_bank/eco.tcl) times the routed bank on its
own extracted parasitics at every corner and swaps the driver of each net
over the 110 ps target for its faster-Vt twin of the same footprint, which
changes only implant layers and needs no new route. On B10 its slews
matched sign-off's within 0.01 ps. It made four swaps (three BUFx24 of the
tree and one sharer repeater, LVT to SLVT), and the worst pin went from
127.8 to 124.6 ps at SS. B10 failed slew at every corner (4, 1 and 6 pins
at SS, TT and FF), and after the ECO 1, 1 and 6 pins stayed over 120 ps,
so the stage exits non-zero. The three tree nets run about 100 um to 11 to
13 leaf buffers each, and their slew comes from the wire. A sign-off run
on the swapped database (``SIGNOFF OPEN``, 28 passed, electrical open)
confirmed the figures. The stage stays in the flow but is not part of
``bank-all``.

B11: the tree's slow nets split
-------------------------------

B11 is B10's placement with a new tree stage (cbbbe4f): right after the
tree is built, post_cts.tcl splits every tree net whose estimated
transition is over the B0 figure of 50 ps into two halves along its longer
side, each behind a BUFx16f at its centroid (flow/common/clock_split.tcl).
On B10's tree the estimate had read 113 to 127 ps at the leaf-buffer
inputs on those nets, close to what B10 routed at. The split took four
level-2 nets (11 to 16 loads each) and one of its own halves, with ten
buffers. The committed version of the split leaves nets of three loads or
fewer alone; B11's five nets all had more.

``make bank-cts bank-groute bank-droute bank-final`` on eight pinned
threads took 7.4, 11.6, 38.3 and 3.8 minutes. The global route had no
overflow in the channels or in all, and its repair ended at 0.0 ps setup
and +10.0 ps hold on the estimate. Detailed routing ended with no
violation.

=============================  ==================  ==================
Figure                         B10                 B11
=============================  ==================  ==================
Register insertion, mean       311.2 ps            311.6 ps
SRAMs ahead of the registers   53.6 ps             54.0 ps
Sign-off setup, SS             +35.9 ps            +27.6 ps
Sign-off hold, FF              +9.1 ps             +8.9 ps
Worst slew, SS                 127.8 ps (4 over)   107.8 ps (none)
Worst slew, TT and FF          123.8, 125.3 ps     90.9 ps at a clock
                                                   gate's clock pin
Clock-pin slew, TT             53.2 ps             47.6 ps
Clock skew                     56.3 ps             58.7 ps
IR drop, VDD and VSS           0.498%, 0.443%      0.498%, 0.456%
Power on the workload, TT      35.99 mW            35.99 mW
Routed cells                   31,378              31,256
Utilization (own check)        53.52%              53.48%
Hold buffers (own check)       3.94%               3.63% (1,538)
SLVT (own check)               0%                  0%
=============================  ==================  ==================

The first sign-off run of B11 failed only because signoff/pending still
listed the slew row, which nothing failed any more. With the row removed,
``signoff run signoff/dir_bank.toml -j 8 --record`` (15 minutes) ended::

  SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

and wrote B11's figures to runs/signoff.csv. The own area check passes,
the B0 stepping report counts 42 cells that a B0 ECO would change (0.13%
of 31,256, within the 5% budget), and the scan flush of B11's routed
netlist (``make scan-flush-bank`` on its final database, 62 s) passes both
chains, 2,941 scan flip-flops. The stepping report still finds six clock
pins over 50 ps, the worst 94.6 ps at the clock pin of a sharer row's clock
gate, which the split did not see on its estimate.

B11's pins cannot serve the top: the top's router finds no access point
on the bank's M3 pins (runs/slice_clock_route.rst). B12 moves every pin to
M5, which means a new floorplan and placement of the bank.

B12: every pin on M5
--------------------

B12 is the bank with all 291 signal pins on M5 (23235f9), on the M5 tracks
0.1 um or more clear of the supply straps, six clear tracks apart at
least, so that the top's router can reach them. It was built from the
floorplan with ``make bank-all`` on seven or eight pinned threads; the
tree stage ran twice, the second time with the committed split (nets of
four loads or more), and the global route and later stages followed that
second tree.

=============================  ==================  ==================
Figure                         B11                 B12
=============================  ==================  ==================
Placed setup, before repair    (B10's placement)   -251.6 ps
Placed setup, after repair     +3.2 ps (B10)       +8.9 ps
Register insertion, mean       311.6 ps            313.4 ps, skew
                                                   42.8 ps
SRAMs ahead of the registers   54.0 ps             53.6 ps
Global route, before repair    -52.5 / -6.8 ps     -171.6 / -12.4 ps
(setup / hold)
Global route, after repair     0.0 / +10.0 ps      -14.5 / +10.0 ps
Detailed route                 38.3 min, 0 left    37.8 min, 0 left
Sign-off setup, SS             +27.6 ps            +22.7 ps
Sign-off hold, FF              +8.9 ps             +5.4 ps
Worst slew, SS                 107.8 ps            99.1 ps
Clock-pin slew, TT             47.6 ps             42.4 ps
Clock skew                     58.7 ps             47.7 ps
IR drop, VDD and VSS           0.498%, 0.456%      0.502%, 0.490%
Power on the workload, TT      35.99 mW            36.02 mW
Routed cells                   31,256              31,257
Hold buffers (own check)       3.63%               3.85% (1,633)
B0 ECO cells (stepping)        42 (0.13%)          37 (0.12%)
Clock pins over 50 ps (B0)     6, worst 94.6 ps    9, worst 92.8 ps
=============================  ==================  ==================

``signoff run signoff/dir_bank.toml -j 8`` on B12 (18.5 minutes) ended::

  SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Its ``record`` check passed against B11's figures in runs/signoff.csv.
A second run with ``-j 6 --record`` (21 minutes) ended ``SIGNOFF PASS
dir_bank: 28 passed`` and wrote B12's figures there in place of B11's
(setup 0.02267 ns, hold 0.005375 ns, 36.0217 mW). The own area check
passes (53.48%, no SLVT), and the scan flush of B12's routed netlist
passes both chains (90 s). A scratch run of the router's pin access on the
top's global placement with B12's abstract went through 100,000 pins and
stopped at a standard cell's output in the not yet legalized placement,
not at a bank pin; it does not show that every bank pin has access.

The worst clock pins against the B0 figure are the clock pins of the
sharer rows' clock gates (92.8 ps at SS), which the split does not reach.

B12's GDS with its via cells renamed
------------------------------------

The top's first full sign-off run (runs/slice_signoff.rst) found that the
bank inside the top's GDS was not drawn as in the bank's own GDS. The
router names its via cells after their layers and sizes, so the top's DEF
and the bank's GDS both define VIA_VIA34, VIA_VIA45 and ten more, and the
GDS merge added the shapes of same-named cells together. ``make
bank-final`` now writes build/dir_bank/final.gds through
scripts/gds_uniquify.py, which prefixes the bank's own cells (the twelve
via cells) with ``dir_bank_``; shapes and placements are unchanged. B12's
GDS was rewritten that way from its 6_final.gds, without a new route.

``signoff run signoff/dir_bank.toml -j 6 --record`` on the rewritten GDS
(21 minutes) ended::

  SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

with the same figures as before (setup 0.02267 ns, hold 0.005375 ns,
36.022 mW), so runs/signoff.csv did not change. This is the run that the
top's ``levels`` check reads.

B0 stepping of B12
------------------

``make eco-bank`` ran on B12's routed database from a clean B0 folder
(commit 16eb457, six pinned threads) in 80 minutes, most of it in the
three detailed routes of its rounds. Each round repairs on the extracted
database of the one before and ends routed and extracted. The figures
below are the stage's own, after each round's route:

=====  ================================  =============  ========  ========  ========  ========
Round  Repaired                          Changed cells  Setup SS  Hold FF   Data      Clock
                                         (cumulative)                       slew      slew
=====  ================================  =============  ========  ========  ========  ========
1      data and clock transition         347            -0.9 ps   +3.3 ps   79.1 ps   49.5 ps
2      slow-corner setup                 420            +7.1 ps   +3.3 ps   72.4 ps   50.4 ps
3      clock transition                  425            +10.4 ps  +2.1 ps   72.0 ps   46.9 ps
=====  ================================  =============  ========  ========  ========  ========

Hold is timed with the B0 stepping's 10 ps of uncertainty, slews against
80 ps on data and 50 ps on clock pins. The change count
(scripts/eco_changes.py) gives 256 added and 169 resized cells, 1.36% of
31,257, against the 5% budget, and no register or SRAM clock leaf
changed.

``signoff run signoff/dir_bank_b0.toml -j 6 --record`` then failed only
``frozen``: its exception list still named a cell that the earlier,
twice-resumed ECO run had changed and this one did not. With that name
removed, the run without ``--record`` (commit ecb2921, 17 minutes) ended::

  SIGNOFF PASS dir_bank-b0: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

Setup is +10.4 ps at SS, hold +18.3 ps at SS and +2.1 ps at FF, the worst
data slew 72.0 ps, clock-pin slew 42.3 ps at TT, IR drop 0.508% on VDD and
0.523% on VSS, and power 36.13 mW on the workload. The exception list is
written for this run's changes, so an ECO that changes other cells fails
``frozen`` until the list follows it.

The same configuration with ``--release`` (three jobs, 40 minutes, commit
ecb2921) applies the release bars and ended::

  SIGNOFF PASS dir_bank-b0: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

B12 itself, with ``signoff run signoff/dir_bank.toml --release -j 6``
(19 minutes, commit bdac8c2), ended::

  SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

B12's clock transition at every corner (make own-transition-bank)
------------------------------------------------------------------

Sign-off's clock check judges the clock pins' slew at TT against 60 ps,
and the A0 figure of 70 ps at every clock-tree pin was read only flat, at
the top. Read on B12 alone at each corner and mode (``make
own-transition-bank``, 20 s a session), four pins are over 70 ps, in
every session::

  own-transition-bank: slow   func   4033 clock pins, worst 92.8 ps at u_sharer_array/g_write[0].u_row_gate/u_icg/CLK, 4 over 70 ps
  own-transition-bank: typical func   4033 clock pins, worst 87.5 ps at u_sharer_array/g_write[0].u_row_gate/u_icg/CLK, 4 over 70 ps
  own-transition-bank: fast   func   4033 clock pins, worst 87.5 ps at u_sharer_array/g_write[1].u_row_gate/u_icg/CLK, 4 over 70 ps

They are the clock pins of the two sharer row gates and the inputs of the
sharer SRAMs' delay buffers (clkbuf_sram_sharer_01_delay_0/A and
clkbuf_sram_sharer_23_delay_0/A, 90.4 ps), all four on the leaf net of
clkbuf_leaf_8_core_clk. B12's B0 ECO has none over 50 ps in any session
(``make own-transition-bank-b0``: worst 46.9 ps at SS, 42.3 ps at TT and
42.0 ps at FF). ``make own-transition-bad`` reads B12 against the B0
figure and fails, as it must (8 pins over 50 ps at SS).

A trial repaired the clock alone on B12 with the ECO script against the
A0 figures (``REPAIR_STEPPING`` empty, func.sdc, ``ECO_DESIGN_REPAIR=0``,
``ECO_SETUP_REPAIR=0``, ``ECO_DRY_RUN=1``, six threads, 85 s). It put two
repeaters after clkbuf_leaf_8_core_clk, two loads each, and stopped before
routing::

  eco: start: 4 clock pins over 70 ps, worst 92.8 ps
  eco: round 1 placed: slow setup WNS 22.7 ps, worst hold 13.6 ps
  eco: round 1 placed: fast setup WNS 190.1 ps, worst hold 5.4 ps
  eco: round 1 placed: 0 clock pins over 70 ps, worst 56.0 ps

The trial stopped before routing. ``make bank-clock`` now makes the same
repair on the routed bank and routes it, and its result, B13, is the A0
bank (B13, below).

The release run: B12 and its B0 ECO built again
-----------------------------------------------

``make signoff`` ran on a clean clone of commit 86725d1 (the release run,
runs/slice_signoff.rst). Its bank steps, with their times from
build/signoff_steps/summary.txt:

=========================  ========  ===================================================
Step                       Time      Result
=========================  ========  ===================================================
bank-place to bank-final   54.5 min  the same DEF as B12, byte for byte; placement 9.1,
                                     tree 4.1, global route 6.9, detailed route 30.0
                                     and GDS 3.4 min
bank-abstract              1.1 min   the same views as the top's recorded ones
eco-bank                   75.0 min  the same DEF as the recorded B0 ECO, 425 cells
                                     (1.36%)
signoff-bank               17.0 min  SIGNOFF PASS, 28 passed (``lock`` not applicable)
scan-flush-bank            1.1 min   2 chains, 2,941 flip-flops, pass
stepping-bank              1.2 min   37 cells, 0.12%, within the budget
own-transition-bank        2.3 min   FAIL, 4 pins over 70 ps (worst 92.8 ps at SS)
own-drc-lines              9.7 min   PASS, no M4.S.2 or M4.W.3 marker on either line
signoff-bank-release       17.6 min  SIGNOFF PASS, 29 passed
own-transition-bank-b0     2.4 min   PASS, worst 46.9 ps at SS
signoff-bank-b0            20.4 min  SIGNOFF PASS, 30 passed
signoff-bank-b0-release    18.3 min  SIGNOFF PASS, 30 passed
=========================  ========  ===================================================

The clone stood beside no copy of the locked limits, so the first
sign-off run could not compare them and marked ``lock`` not applicable.
They were made visible beside it before the next run, ``signoff lock`` in
the clone then ended ``LOCK PASS``, and every later run of the release
compared them.

Release 1.0: the bank in the release run of a1fbb07
---------------------------------------------------

The release run of a1fbb07 (runs/slice_signoff.rst) built the bank again
on a new machine, with a CI trial beside its first hour and the bank's
hand-off views beside the later steps. Every figure came out as recorded:

=========================  =========  ===================================================
Step                       Time       Result
=========================  =========  ===================================================
bank-place to bank-final   75.0 min   placement 12.1, tree 5.3, global route 11.9,
                                      detailed route 41.1 and GDS 4.6 min; the views'
                                      slacks and sizes as B12's (runs/handoff_views.rst)
bank-abstract              1.7 min    views for the top
eco-bank                   104.0 min  425 cells (1.36%), within the budget
signoff-bank               20.0 min   SIGNOFF PASS, 28 passed
scan-flush-bank            1.4 min    2 chains, 2,941 flip-flops, pass
stepping-bank              1.4 min    37 cells, 0.12%, within the budget
own-transition-bank        3.0 min    FAIL, 4 pins over 70 ps (worst 92.8 ps at SS)
own-drc-lines              13.5 min   PASS, no M4.S.2 or M4.W.3 marker on either line
signoff-bank-release       16.5 min   SIGNOFF PASS, 28 passed
own-transition-bank-b0     2.9 min    PASS, worst 46.9 ps at SS
signoff-bank-b0            18.8 min   SIGNOFF PASS, 29 passed
signoff-bank-b0-release    17.4 min   SIGNOFF PASS, 29 passed
=========================  =========  ===================================================

In each of the four bank runs ``lock`` was not applicable, since the clone
stood beside no copy of the locked limits. ``signoff lock`` in the clone,
with them made visible beside it after the bank's runs, ended
``LOCK PASS``.

The IR drop of B12: the views' analysis against sign-off's
----------------------------------------------------------

The IR report among B12's views read 1.71% on VDD and 1.56% on VSS,
against sign-off's 0.502% and 0.490%, on the same layout. B12 was built
again on a new machine (the same figures as recorded, ``SIGNOFF PASS``,
29 checks), and OpenROAD's analysis was run on its final database and
parasitics in the hand-off's typical session, one input changed at a
time, at commit 715a610 with the trial scripts outside the repository:

==================================================================  ==============  ==============
Inputs of OpenROAD's analysis                                       VDD             VSS
==================================================================  ==============  ==============
as in the views: default activity, the platform's wire and via      1.71%           1.56%
resistances, 3 mW given to each SRAM
the extraction rules' resistance for every metal                    1.30%           1.23%
and no via resistance                                               1.01%           1.12%
no power given at all (1e-15 W to every instance)                   1.01%           1.12%
sign-off's inputs: the workload's activity, the extraction          0.40%           0.38%
rules, no via resistance, 3 mW given to each SRAM
the same with the platform's via resistance (the views' report      0.43%           0.42%
now)
the same with each SRAM at 3 mW in all                              0.34%           0.30%
sign-off                                                            0.502%          0.490%
==================================================================  ==============  ==============

Two inputs were wrong. The via resistance is kept, and the feed points
were right:

* Power. ``set_pdnsim_inst_power`` adds the power that it is given to the
  power that OpenSTA finds for the instance, which the analysis's own
  "Total power" line does not show. On hold24090, OpenSTA gives 227.1 nW,
  the flow gave 1.0 nW, and the current in the analysis's SPICE deck is
  326 nA, 228.2 nW at 0.7 V. So with no activity given, every cell drew
  its power at OpenSTA's default activity, 17.0 mW for the cells against
  3.4 mW at the workload (sign-off's power/instances.tsv), and each SRAM
  drew 2.42 mW of its Liberty's with the 3 mW on top, as in sign-off,
  whose 36.02 mW are 3.41 mW of cells, 14.61 mW of the SRAMs' Liberty and
  the 18 mW added. Giving every
  instance nothing left the drop at 1.01%. The worst points lay in the
  SRAM pin channels, whose row registers the default activity loads
  most.
* Wire resistance. The flow read the platform's setRC.tcl, fitted to
  timing: M1 at 1.268 ohm per square against the extraction rules' 0.563,
  M2 at 0.832 against 0.535, M3 0.654 against 0.563 and M4 0.487 against
  0.433. M5 to M9 agree within 2%, and the values set by hand for M8 and
  M9 equal the rules' within 0.5%.
* Via resistance. The platform gives 17.2 ohm a cut on V1 to V3, 11.8 on
  V4 and V5, 8.2 on V6 and V7 and 6.3 on V8; the technology LEF and the
  extraction rules give none. It adds 0.03 to 0.04 points at the workload.
* Feed points. The analysis takes a net's block pins as its sources
  when it has them: the bank's 100 pins as a source file read the same,
  and with the pins removed it placed a 140 um bump pattern and read
  19.9% on the placed bank.

With sign-off's inputs the two analyses agree within 0.11 points, sign-off
the higher, so sign-off's figure stands and the grid meets the bank's 1%
with room. The views' report now reads the workload's activity from the
level's sign-off run, every metal from the extraction rules and the vias
from the platform, and the final report's own drop analysis, the third
figure (1.67% and 1.52% at the slow corner), is left out. An SRAM counts
5.4 mW in both analyses, over the 3 mW that the budget assumes, since the
fakeram Liberty carries power of its own; at 3 mW in all the drop would
read 0.34% and 0.30%.

Both new checks were seen to fail on a bad input: an activity file cut
to its first 2,000 lines names 1,533 of B12's 107,924 pins and stops the
session, and a copy of the extraction rules cut after M1 stops
ir_rc.tcl at M2.

``make handoff-bank`` then wrote B12's views again (runs/handoff_views.rst).
The views of B12-B0 and of the top were not written again, since those
layouts were not rebuilt yet. The top's earlier report (2.50% and 2.55%
on S22R, against sign-off's 1.76%) was made with the same faulty inputs,
and its figure under the corrected analysis is not measured.

B12-B0 built again, and its views with the corrected analysis
-------------------------------------------------------------

``make eco-bank`` ran on the rebuilt B12 from an empty B0 folder (commit
e9b6534, six threads on CPUs 0 to 5) in 238 minutes, with the top's
detailed route and repair on twelve threads of CPUs 3 to 14 beside it.
Its rounds read as recorded above, to the digit: round 1 -0.9 ps setup at
SS, +3.3 ps hold at FF, 79.1 ps and 49.5 ps slews; round 2 +7.1 ps, 72.4
ps and one clock pin at 50.4 ps; round 3 +10.4 ps, +2.1 ps, 72.0 ps and
46.9 ps. The change count gives 256 added and 169 resized cells, 1.36% of
31,257.

``make signoff-bank-b0 SIGNOFF_JOBS=6`` on it (CPUs 0 to 5, 48 minutes)
ended::

  SIGNOFF PASS dir_bank-b0: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

with the recorded figures: setup +10.4 ps at SS, hold +2.1 ps at FF,
36.13 mW, IR drop 0.50786% on VDD and 0.52271% on VSS. ``make
handoff-bank HANDOFF_REVISION=B0 HANDOFF_BANK_RUN=B12-B0`` then wrote the
B0 views with the analysis described in the section before: the
workload's activity from that sign-off run (108,436 of 108,436 pins),
every metal from the extraction rules and the platform's vias. Its IR
report reads 0.44% on VDD and 0.44% on VSS at 35.70 mW, against
sign-off's 0.508% and 0.523%; the timing reports' worst slacks equal
sign-off's (runs/handoff_views.rst).

B13: B12 with its clock repaired after routing (make bank-clock)
----------------------------------------------------------------

The tree's split step (flow/common/clock_split.tcl) runs before the SRAMs
are hung on the tree (flow/dir_bank/post_cts.tcl), so the hook-up put the
delay buffers of the sharer and tag SRAMs on the leaf net of
clkbuf_leaf_8_core_clk beside the two sharer row gates, after the split
had passed it. Routed, that net is over the SDC's 70 ps on clock paths at
every corner and mode (B12, above). ``make bank-clock`` runs the ECO
script on the routed bank against func.sdc at the A0 figures and repairs
the tree's transitions alone: no upsizing, no data transition repair, no
setup repair, hold repair with no margin, and an incremental route of the
nets it touches, in up to three rounds. Its database, the flow variant
``clock``, is the A0 bank: final.odb and final.gds, the top's views, the
B0 ECO, the hand-off views and the bank's own checks read it.

B13 is B12 built again with ``make bank-place`` to ``make bank-final`` at
the flow of ed54778 (placed setup +8.9 ps, routed setup +22.7 ps, as
recorded for B12), then ``make bank-clock`` at 279956d (eight threads on
CPUs 0 to 7, 21 minutes, one round)::

  eco: start: 4 clock pins over 70 ps, worst 92.8 ps
  eco: clock: eco_clock_repeater_1 after clkbuf_leaf_8_core_clk for 2 loads, worst 92.8 ps
  eco: clock: eco_clock_repeater_2 after clkbuf_leaf_8_core_clk for 2 loads, worst 92.8 ps
  eco: round 1: routed with 0 violations and 0 antenna violations (1191 s)
  eco: round 1 routed: slow setup WNS 21.7 ps, worst hold 11.8 ps
  eco: round 1 routed: fast setup WNS 189.6 ps, worst hold 4.4 ps
  eco: round 1 routed: 0 clock pins over 70 ps, worst 56.0 ps
  eco_changes: PASS, 2 changed cells are 0.01% of 31257, within the 5% budget

=============================  ==================  ==================
Figure                         B12                 B13
=============================  ==================  ==================
Sign-off setup, SS             +22.7 ps            +21.7 ps
Sign-off hold, FF              +5.4 ps             +4.4 ps
Worst slew, SS                 99.1 ps             99.1 ps
Clock-pin slew, TT             42.4 ps             42.4 ps
Clock skew                     47.7 ps             59.1 ps
IR drop, VDD and VSS           0.502%, 0.490%      0.558%, 0.564%
Power on the workload, TT      36.02 mW            36.04 mW
Routed cells                   31,257              31,259
Clock-tree pins over 70 ps     4, worst 92.8 ps    0, worst 56.0 ps at
(make own-transition-bank)     at SS, 87.5 ps at   SS, 47.5 ps at TT,
                               TT and FF           45.3 ps at FF
SRAMs ahead of the registers,  30.4 to 42.6 ps     32.6 to 50.0 ps
SS, routed
SRAMs ahead of the registers,  9.9 to 14.3 ps      10.4 to 25.5 ps
FF, routed
Hold buffers (own check)       3.85% (1,633)       3.85% (1,633)
B0 ECO cells (stepping)        37 (0.12%)          37 (0.12%)
=============================  ==================  ==================

``make signoff-bank SIGNOFF_JOBS=8`` on B13 (CPUs 6 to 14, 17 minutes)
ended::

  SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

with its ``record`` check passing against B12's recorded figures. A run
with ``--record`` (28 passed, 16 minutes) then wrote B13's figures to
runs/signoff.csv, and ``make signoff-bank-release SIGNOFF_JOBS=8`` ended
SIGNOFF PASS with 29 checks against them. The drop's worst point moved to clkbuf_split_6 (3.9 mV on VDD, 3.95 mV on
VSS). ``make own-transition-bank`` passes in all six sessions (4,037 clock
pins each), and ``make own-transition-bad``, B13 against the B0 figure,
fails as it must: 3 clock pins over 50 ps at SS, worst 56.0 ps at
clkbuf_0_core_clk/A. The scan flush of B13's routed netlist passes both
chains (2,941 flip-flops), the own area check passes (53.48%, no SLVT,
3.85% hold buffers), ``make stepping-bank`` counts 37 cells (0.12%)
for a B0 ECO, and ``make own-drc-lines`` finds no M4.S.2 or M4.W.3
marker of the bank on either SRAM stripe-end line of B13's GDS. The SRAM advance rows were read in an OpenSTA session on
each routed bank alone at SS and FF in func mode (the mean clock arrival
at the 2,941 flip-flops against each SRAM's clock pin), outside the
committed checks. Each repeater (BUFx24) drives one sharer row gate and
the delay buffer of one sharer SRAM pair, which it makes later, and the
tag SRAMs' delay buffer and the tag row gate, left on the lighter leaf,
are reached sooner. The flat check of the top (``make own-clocks``) reads
the same advance inside the top; it has not been run on B13.

B13's views (``make bank-abstract``) have the same LEF as B12's. In the
Liberty of each corner, the bank's clock latency range moved from 207.4
to 277.3 ps to 203.2 to 292.0 ps at the slow corner (typical: 166.3 to
217.5 ps before, 159.9 to 227.7 ps now; fast: 137.7 to 183.4 ps before,
135.3 to 190.9 ps now), since the sharer row gates now hang behind a
repeater and the tag SRAMs' delay buffer is reached sooner, and no
port's timing arc moved by more than 2.2 ps. The top's recorded layouts S22R and S22C were placed on B12's
views, and their sign-off runs read B12's GDS; the top has not been built
on B13's. ``make handoff-bank`` then wrote B13's hand-off views
(runs/handoff_views.rst): their timing reports' worst slacks equal
sign-off's, and their IR report reads 0.47% on VDD and VSS, against
sign-off's 0.558% and 0.564%.

B13-B0: the B0 ECO of B13
-------------------------

``make eco-bank`` ran on B13 at 279956d (six threads on CPUs 0 to 5, 34
minutes with its views). One round met every B0 figure::

  eco: start: slow setup WNS 21.7 ps, worst hold 6.8 ps
  eco: start: fast setup WNS 189.6 ps, worst hold -0.6 ps
  eco: start: 92 data pins over 80 ps, worst 99.1 ps
  eco: start: 4 clock pins over 50 ps, worst 56.0 ps
  eco: round 1: 7 clock changes, 0 clock pins over 48 ps left at leaves
  eco: round 1: 339 cells added, resized or moved, 1052 more nets rewired (126 s)
  eco: round 1: routed with 0 violations and 0 antenna violations (1812 s)
  eco: round 1 routed: slow setup WNS 5.8 ps, worst hold 17.3 ps
  eco: round 1 routed: fast setup WNS 177.5 ps, worst hold 3.6 ps
  eco: round 1 routed: 0 data pins over 80 ps, worst 78.8 ps
  eco: round 1 routed: 0 clock pins over 50 ps, worst 48.4 ps
  eco_changes: PASS, 339 changed cells are 1.08% of 31259, within the 5% budget

The 339 cells are 224 added (33 hold buffers among them) and 115 resized,
none moved by the ECO itself. The clock changes are a BUFx24 at the
core_clk port (added as BUFx16f and resized), three repeaters, one
below that buffer and two below clkbuf_split_6, and clkbuf_split_5 and
clkbuf_split_6 resized to BUFx24; the two repeaters of
B13's clock repair are left as they are. Detailed placement moved 13 of
the resized cells to fit their new width, and five tree cells are now fed
by the new buffers; the frozen list of signoff/dir_bank_b0.toml names
them, and sign-off's frozen check finds no other change.

``signoff run signoff/dir_bank_b0.toml --record -j 8`` on it (CPUs 0 to
7, 20 minutes) ended::

  SIGNOFF PASS dir_bank-b0: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

with setup +5.8 ps at SS, hold +3.6 ps at FF and +17.7 ps at SS with 10
ps of uncertainty, no pin over 80 ps (worst 78.8 ps at SS), clock-pin
slew 42.2 ps at TT against 50 ps, IR drop 0.472% on VDD and 0.515% on
VSS, and 36.09 mW on the workload. ``make signoff-bank-b0-release
SIGNOFF_JOBS=8`` (CPUs 0 to 7, 14 minutes) then ended ``SIGNOFF PASS
dir_bank-b0: 30 passed``, its ``record`` check among them against the
figures just written. ``make own-transition-bank-b0`` passes
in all six sessions (4,045 clock pins), worst 48.4 ps at SS, 44.3 ps at
TT and 43.3 ps at FF, at clkbuf_leaf_48_core_clk_regs/A. Against B12-B0
(three rounds, 425 cells, 1.36%), setup is 4.6 ps lower and hold at FF
1.5 ps higher. The B0 views' clock latency range is 253.3 to 342.9 ps at
the slow corner (B12-B0: 265.7 to 346.7 ps), about 50 ps later than B13's.

``make handoff-bank HANDOFF_REVISION=B0 HANDOFF_BANK_RUN=B13-B0`` wrote
the B0 views from it (runs/handoff_views.rst): the timing reports' worst
slacks equal sign-off's, and the IR report reads 0.43% on VDD and VSS,
against sign-off's 0.472% and 0.515%.
