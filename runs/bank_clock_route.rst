Bank clock tree and routing
===========================

These runs take dir_bank from its placed database through the clock tree
and routing. The trials on B6 ran the ORFS stage scripts directly on a
scratch copy of B6's results (4 threads), with the flow files of the
commit named. They are not results of the committed flow on the current
RTL.

SRAM clocks on the tree (B6, scratch)
-------------------------------------

The first trial, with the flow of dffa073, hung each SRAM pair on the
tree net whose arrival came nearest the target. All three picks were nets
behind the sharer and tag row clock gates::

  post_cts.tcl: sharer_01 SRAMs on clknet_sram_sharer_01, fed from clknet_0_u_sharer_array\/g_write\[0\].row_clk (248.3 ps)
  post_cts.tcl: tag SRAMs on clknet_sram_tag, fed from clknet_0_u_tag_array\/row_clk (240.0 ps)

The SRAMs would then have been clocked only in cycles that write a row,
which the RTL does not do. The same trial freed ``scan_en`` for hold repair
of the shift paths, and so also timed ``scan_en`` itself into every SE pin
at the function clock: repair then chased 3,055 endpoints and ended at
-312.3 ps.

The script now takes only nets of the ungated trunk, which it finds by
tracing each tree buffer back to the clock port through buffers alone. The
trunk has few nets and all of them are early, so a channel whose SRAMs
lead by more than 10 ps over the target gets further buffers in front of
its own. ``scan_en``'s own paths are false in that session only. With the
flow of 2e5edfd:

======================================  ============  ============
Figure                                  First trial   Fixed
======================================  ============  ============
SRAM clock sources                      gated nets    ungated trunk
SRAM lead over the register mean        11.2 ps       48.2 ps
Register insertion                      277.7 to      277.7 to
                                        346.6 ps      346.6 ps
Setup after repair, slow corner         -310.7 ps     -37.4 ps
TNS after repair                        -382,722 ps   -79.6 ps
Hold after repair (5 ps margin)         +4.9 ps       +5.0 ps
======================================  ============  ============

The remaining setup misses end at the tag SRAMs' ``ce_in``, ``addr_in``
and ``wd_in``, which lose the SRAMs' lead. Hold repair covered 1,480
endpoints, most of them the row registers behind the early SRAM outputs.
Setup and hold repair after the tree took 36 minutes of the stage's 42.

Sharer merge out of the tag channel (B6, scratch)
-------------------------------------------------

Read from B6's placement, 349 nets join the sharer channels to the tag
channel without any pin north of the SRAMs: the merge of the two pairs'
vectors lies in the tag channel, on the straight line between the sharer
channels. With M2 to M4 blocked over the SRAMs, each such net has to climb
one channel and come down another. The flow now lifts the sharer cells
that global placement leaves in the tag channel to the rows above its
mouth (flow/dir_bank/sharer_merge.tcl) before the chains are stitched.

=====================================  =========  ===============
Figure                                 B6         B6, merge lifted
=====================================  =========  ===============
Global route overflow                  26,078     21,444
Sharer 0 and 1 channel                 142        125
Tag channel                            2,155      1,665
Sharer 2 and 3 channel                 0          0
Placed setup after repair              -0.1 ps    -44.8 ps
=====================================  =========  ===============

Repair buffers on the same nets still land in the tag channel (231 sharer
cells there after repair, against 182 before), and 618 nets now cross the
tag channel's mouth. Of the overflow over the SRAMs, 11,406 gcells belong
to nets between the tag channel and the logic north of it, and 8,021 to
nets between the tag channel and a sharer channel. The tag channel's
vertical capacity is the limit. The target of no overflow in the pin
channels is still missed.

B7: the committed flow on the current RTL
-----------------------------------------

B7 is the bank with the kept back-invalidation entry and the error grant
(RTL of ff61812), placed with the flow of 2e5edfd and taken through the
tree and global route with that of b6ab1ca, on eight pinned threads.

==========================  ===============  =================  ====================
Figure                      Placed           After the tree     Global route
==========================  ===============  =================  ====================
Setup WNS, slow corner      +1.8 ps          -20.4 ps           -389.0 ps
Setup TNS                   0.0 ps           -106.2 ps          -37,501.5 ps
Hold, worst                 not judged       +4.9 ps            -36.2 ps
Overflow                    --               --                 19,775 (90, 1,686
                                                                and 2 in the pin
                                                                channels)
==========================  ===============  =================  ====================

Placement lifted 148 sharer cells out of the tag channel and repaired setup
from -386.0 to +1.8 ps (29,732 cells, 3,181 taps, 24,343 cells at
synthesis). The tree put the registers at 272.6 to 340.0 ps (67.4 ps of
skew) and the SRAMs 54.3 ps ahead of their mean, with two buffers in front
of each channel's own. Repair after the tree added 1,182 hold buffers.

The stock global-route stage failed on B7 with GRT-0116 in its incremental
route after power recovery, which cannot finish congested, so the bank now
routes in a stage of its own (flow/dir_bank/global_route.tcl) with five
extra rounds and no repair. Its layer totals::

  M2              388669        144079           37.07%             4 /  1 / 8290
  M3              470293        217571           46.26%             1 /  6 / 5207
  M4              391364         84229           21.52%             3 /  1 / 5569
  M5              340775         66465           19.50%             0 /  5 / 709

Setup at global-route parasitics is 370 ps worse than after the tree,
because the congested nets detour. Detailed routing of this database was
started with 20 iterations at most; it is not a result yet.
