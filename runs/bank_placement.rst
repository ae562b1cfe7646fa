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

Congestion of B5 and channel regions (scratch)
----------------------------------------------

Read by location, all of the overflow of B5 lies below 88 um, most of it
over the four middle SRAMs, where M2 to M4 are blocked and the gcells have
no horizontal capacity. About 280 nets join the two sharer channels to the
tag channel in each direction, nearly all through repair buffers on the
straight line between the sharer channels. The cause is in the RTL:
``dir_sharer_array`` had one 128-bit write-back register for all four
sharer SRAMs, so each row left its pair's channel, was merged with the
other pair's in the middle, and came back to both channels. No placement
could keep a pair's read-modify-write inside its channel.

Fences that held each array's logic in its own channel (scratch runs on the
work tree of 49fa51b) made this worse, and were taken out again:

====================================================  =======================  ============================
Trial                                                 WNS at placement         Global route overflow
====================================================  =======================  ============================
B5                                                    -216.5 ps before repair  42,992 (209 / 2,816 / 0)
Tag cells in the tag channel, sharer cells in theirs  -1,548.6 ps              not run
Sharer fences only, merge logic in the east channel   -503.2 ps after repair   68,452 (98 / 1,331 / 14,430)
====================================================  =======================  ============================

A trial clock tree on B5 (``make do-4_1_cts`` in a scratch folder, 4
minutes) put the SRAMs' clock pins back on the tree after it was built,
with one buffer at each channel mouth. The registers' insertion was 261.9 to
359.1 ps (97.3 ps of skew, the gated branches not balanced) and the SRAMs
came only 28.6 ps ahead of the registers' mean, against the 50 ps planned.
Repair after the tree left setup at -361.5 ps. Neither figure is a result
of the committed flow.

One write-back register per pair (B6)
-------------------------------------

``dir_sharer_array`` now selects the way's half beside each pair and writes
the row back from a register of the pair's own, so only one 64-bit vector
leaves and enters each sharer channel. On the work tree of 5971b3e, with
the HB cells barred up to placement, the bank placed at -96.1 ps and
repaired to -0.1 ps (29,187 cells, utilization 53.4%). Global route
overflow fell from 42,992 to 26,078, and in the pin channels to 142, 2,155
and 0. The target of no overflow is still missed, and the tag channel is
now the main one.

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
