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
