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
