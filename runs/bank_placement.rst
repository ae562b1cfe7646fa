Bank placement
==============

These runs took dir_bank from its first RTL to a placed database that meets
the placement target of the specification (setup WNS no worse than -59 ps
at the slow corner). Each ran ``make bank-place`` on eight pinned threads in
8 to 12 minutes.

First placements (B1 to B3)
---------------------------

The first placement missed by 575 ps. Every failing path started at the
registered way select of the sharer array and ended in the output credit
counters::

  slow corner setup: WNS -574.8 ps, TNS -10906.5 ps
  -574.8  u_sharer_array/stage_d_way[1]$_DFF_P_/QN  u_pipe/inv_credits[1]$_SDFF_PN0_/D

The way select fans out to the 8:1 selection of four sharer rows whose
SRAMs stand at both ends of the bank, and the selected vector then went
through the mask, its empty check and the credit update in the same cycle.
Counting the credits from registers only (B2) left -410.6 ps, and a scratch
``repair_timing`` on B2 still ended at -106.7 ps with 8 endpoints on the same
path, so repair alone could not close it.

Flags beside the SRAMs (B4 to B5)
---------------------------------

The invalidation latency is at its limit of 10 cycles, so no stage could be
added. Instead each sharer SRAM's half-row is selected by its own select
register in its pin channel, and the two bits that the decisions need
(requester listed, other sharers present) are formed there. Only those
flags are selected for the grant, invalidation and forward decisions, and
only the 64-bit mask, which ends in the ``inv_mask`` register, passes the
wide mux. A scripted repair step after detailed placement
(flow/common/repair_place.tcl) then closes the rest::

  before repair: WNS -216.5 ps, TNS -16927.9 ps, 31711 instances
  after repair:  WNS 1.7 ps, TNS 0.0 ps, 31702 instances

============================  ==========  ==========
Figure                        B4          B5
============================  ==========  ==========
PENDING_ENTRIES               21          22
WNS after placement           -176.2 ps   +1.7 ps
TNS                           -512.6 ps   0.0 ps
Outline                       142.3 x     142.3 x
                              152.6 um    162.8 um
Utilization (cells, taps,     55%         53.1%
SRAMs over the core)
Placed cells                  --          28,515
============================  ==========  ==========

The outline of B5 was derived again for 22 entries from a trial placement:
(1.05 x 3785.9 + 91.8 + 8426.9) / 0.54 = 23,137 um2, so 162.81 um at the
fixed width of 142.344 um.

Open
----

* The worst path after repair (+1.7 ps) runs from ``stage_d_core`` across the
  bank to the four flag blocks. A copy of that register in each pin channel
  is the next change, because the clock tree and hold repair will take
  margin.
* Eight nets exceed the 120 ps transition limit by up to 31.7 ps at
  placement. They are left to the repair after the clock tree.
* Global route of B5 (``make bank-route``, 12 minutes) gives an overflow of
  42,992, most of it in gcells over the SRAMs, whose obstructions cover M1
  to M4, and 209, 2,816 and 0 in the three pin channels. This misses the
  target of design review finding 10 and must be solved before detailed
  routing.
