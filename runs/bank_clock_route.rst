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
Detailed routing of B7 was stopped by hand after 11 of its 20 iterations,
with 3,059 violations left, so that the submission of 5cac56f could land.
It wrote no database.

B8: a wider tag channel
-----------------------

B7's overflow sat in the tag channel and over the SRAMs beside it. The
tag pair's channel holds the check, correction and compare of eight ways,
the row register and the write merge: read from B7's tree database, 3,251
of the tag array's 4,459 cells (410 of 579 um2) stood in that channel and
1,208 north of it, and 622 nets crossed its mouth. A sharer channel held
about 290 um2. Two outlines were placed side by side (work tree of
5cac56f, seven CPUs and eight threads each) and routed globally at
placement with ``make bank-route``:

==============================  =====================  =====================
Figure                          Channels 14.008,       Channels 11.016,
                                24.052, 14.008 um      19.992, 11.016 um
==============================  =====================  =====================
Outline                         152.388 x 156.33 um    142.344 x 167.4 um
Overflow, all and per channel   0; 0, 0, 0             0; 0, 0, 0
Placed setup after repair       -143.6 ps              -39.7 ps
Placed TNS                      -6,144.7 ps            -1,078.7 ps
==============================  =====================  =====================

Both heights keep 54% with 10% of cell area for the tree and repair, as
the tree of B7 added 9.4%. The wider bank spread the sharer channels
further from the pipeline, whose stage-D path through them set the worst
slack in both. The second outline keeps the bank's width, and with it the
slice's, and became the flow (a12d1f6). B8 is that placement taken on:

==========================  ===============  =================  ====================
Figure                      Placed           After the tree     Global route
==========================  ===============  =================  ====================
Setup WNS, slow corner      -39.7 ps         -60.8 ps           -169.9 ps
Setup TNS                   -1,078.7 ps      -2,320.0 ps        -12,095.5 ps
Hold, worst                 not judged       +4.8 ps            -44.3 ps
Overflow                    0                --                 297
Utilization                 51.9%            53.8%              --
==========================  ===============  =================  ====================

The tree took 17 minutes, with 2,309 hold buffers. Its registers stood at
284.0 to 335.1 ps (51.1 ps of skew) and the SRAMs 54.8 ps ahead of their
mean.

The SRAMs' ideal latency after the tree
---------------------------------------

The global route's path to a tag SRAM's ``wd_in`` showed the capture clock
as ideal::

  -50.00 1126.00   clock network delay (ideal)
  ...
  -26.53   slack (VIOLATED)

ORFS starts each stage from its own copy of the constraints, written after
placement, and that copy holds the SRAMs' ideal latency of -50 ps, which
the function-mode SDC sets only until the tree is built. Sourcing the SDC
again after the tree did not remove it. Every stage from the tree on
therefore timed the SRAMs about 300 ps ahead of the registers' tree
instead of 55 ps: their inputs lost that much setup, and the row
registers behind their outputs needed that much more hold. B7's 1,182 and
B8's 2,309 hold buffers were mostly bought against it. The tree hook now
unsets the latency before it reads the constraints again, and the
global-route stage does the same on its input. Routed again from B8's
tree database with the latency unset, global route gave -155.2 ps, TNS
-11,128.4 ps and hold -17.6 ps, with an overflow of 295 (3, 0 and 0 in
the channels), all of it horizontal over the SRAMs at three heights.

The stage-D flags
-----------------

B8's worst paths at global route start at the pipeline's ``stage_d_core``
and end at ``gnt_valid`` (-169.9 ps) and ``inv_mask`` (-131.3 ps): the
requester's number travels from north of the SRAMs to both sharer channels
(512 ps with repeaters), selects its bit there, and the flags come back
north. The sharer array now keeps a copy of the number for each pair,
loaded with the read from stage C, so that the select starts in the
channel. The write-back of each pair also took the vector merged from both
pairs, through the other channel; it now takes its own pair's vector,
which equals the merged one whenever that pair writes.

B9: the flow of a4a6149
-----------------------

B9 is the bank with both fixes above, from synthesis (24,578 cells, SRAMs
included) through global route on eight pinned threads.

Placement met its target in two seconds of repair: -102.1 ps before it,
+1.0 ps after, with 29,203 cells and no overflow at a trial global route.
Its worst path now starts at the sharer pair's copy of the requester.

The tree took 5.5 minutes, against 17 for B8. Its registers stand at 281.4
to 336.3 ps (55.0 ps of skew) and the SRAMs 46.8 ps ahead of their mean.
Repair, with the SRAMs on the tree, found 136 setup and 1,345 hold
endpoints and left -0.08 ps of setup and +5.03 ps of hold with 1,220 hold
buffers. Those that remain sit behind the SRAMs' outputs, which now lead
by 47 ps in earnest.

Global route with five extra rounds left 177 gcells over, one of them in a
channel, all horizontal over the SRAMs, and repair on the routed estimate
then stopped in its incremental route::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With 40 rounds the router cleared them in 57 s. The stage then read
-102.8 ps of setup (TNS -3,124.8 ps) and -8.6 ps of hold on the routed
estimate, and its repair left 0.0 ps of setup and +5.0 ps of hold with 150
more hold buffers, in 4.5 minutes. Utilization is 53.3% after the tree and
53.4% after this repair.
