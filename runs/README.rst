Runs
====

Every run below was made on this machine with the flow in this repository.
The commit is the one whose files the run used. A run on files that were
not committed yet is marked "work tree", with the commit it started from.
Timing is setup at the slow corner with the sign-off constraints (A0
figures), ideal clocks, scan flip-flops, clock gates, 5% OCV and 35 ps of
uncertainty, from placement parasitics. Hold is not judged before the clock
tree exists. Rows of a routed bank give sign-off's figures from extracted
parasitics (setup at SS, hold at FF) and the DRC markers of the kit's deck.

=====  ============================  ===========  ==========  =========  ==========  ========  ============  ===  ================  ==========================
Run    Level and change              Commit       Stage       WNS (ps)   TNS (ps)    Hold      Overflow      DRC  Area (um2)        Record
=====  ============================  ===========  ==========  =========  ==========  ========  ============  ===  ================  ==========================
B1     dir_bank, first RTL, 16       work tree    placed      -574.8     -10,906.5   not run   GPL 0.10      --   142.3 x 150.1     bank_placement.rst
       entries                       (1ace779)
B2     dir_bank, credits counted     work tree    placed      -410.6     -4,321.2    not run   GPL 0.10      --   142.3 x 152.6     bank_placement.rst
       from registers                (51a4696)
B3     B2 with repair_timing         work tree    placed      -106.7     -490.5      not run   --            --   same              bank_placement.rst
       (scratch)                     (51a4696)
B4     dir_bank, 21 entries          5a3aa42      placed      -176.2     -512.6      not run   GPL 0.19      --   142.3 x 152.6,    bank_placement.rst
                                                                                                                    55% (too full)
B5     dir_bank, 22 entries, flags   9e0b7ab      placed and  +1.7       0.0         not run   GPL 0.195,    --   142.3 x 162.8,    bank_placement.rst
       beside the sharer SRAMs,                   repaired                                     GRT 42,992          53.1%
       repair step
S1     dir_slice, first floorplan    work tree    placed      -5,925.6   --          not run   --            --   --                slice_placement.rst
                                     (1ace779)
S2     dir_slice on the B5 views     work tree    global      not timed  --          not run   GPL 0.0989    --   1,221.9 x 183.1   slice_placement.rst
                                     (fd04f42)    placement
S3     dir_slice, hub region and     work tree    placed      -2,454.2   -618,324.2  not run   --            --   1,221.9 x 183.1   slice_placement.rst
       band repeaters                (fd04f42)
S4     dir_slice, S3 with setup      e56111a      placed and  -977.4     -132,036    not run   GPL 0.098     --   1,221.9 x 183.1   slice_placement.rst
       repair after placement                     repaired
B6     dir_bank, one write-back      work tree    placed and  -0.1       -0.1        not run   GRT 26,078    --   142.3 x 162.8,    bank_placement.rst
       register per SRAM pair        (5971b3e)    repaired                                                        53.4%
S5     dir_slice, registered         work tree    placed and  -186.2     -1,319.1    not run   --            --   1,221.9 x 183.1   slice_placement.rst
       egress grants, LLC            (0eeff5c)    repaired
       channel repeaters
S6     dir_slice, S5 with the        work tree    placed and  -37.1      -118.3      not run   --            --   1,221.9 x 183.1   slice_placement.rst
       capture and scan port         (5971b3e)    repaired
       fixes
S8     dir_slice, scan ports run     2e5edfd      placed and  -75.8      -1,495.1    not run   --            --   1,221.9 x 183.1   slice_placement.rst
       through the banks                          repaired
S9     dir_slice, masked capture,    4ba9782      placed and  -25.3      -173.3      not run   --            --   1,221.9 x 187.7   slice_placement.rst
       completion count mux, B8                   repaired
       views
B7     dir_bank, kept back-inval.    work tree    placed and  +1.8       0.0         not run   --            --   142.3 x 162.8     bank_clock_route.rst
       entry, error grant, sharer    (2e5edfd),   repaired
       merge lifted                  RTL ff61812
B7     B7, clock tree and repair     b6ab1ca      clock tree  -20.4      -106.2      +4.9      --            --   same              bank_clock_route.rst
B7     B7, global route              b6ab1ca      global      -389.0     -37,501.5   -36.2     GRT 19,775    --   same              bank_clock_route.rst
                                                  route
B8     dir_bank, channels 11.016,    a12d1f6      placed and  -39.7      -1,078.7    not run   GRT 0         --   142.3 x 167.4,    bank_clock_route.rst
       19.992 and 11.016 um                       repaired                                                        51.9% (gpl)
B8     B8, clock tree and repair     a12d1f6      clock tree  -60.8      -2,320.0    +4.8      --            --   53.8%             bank_clock_route.rst
B8     B8, global route              a12d1f6      global      -169.9     -12,095.5   -44.3     GRT 297       --   same              bank_clock_route.rst
                                                  route
B9     dir_bank, requester copied    a4a6149      placed and  +1.0       0.0         not run   GRT 0         --   142.3 x 167.4     bank_clock_route.rst
       to the sharer pairs, SRAMs                 repaired
       timed on the tree
B9     B9, clock tree and repair     a4a6149      clock tree  -0.1       -0.1        +5.0      --            --   53.3%             bank_clock_route.rst
B9     B9, global route and repair   a4a6149      global      0.0        0.0         +5.0      GRT 0         --   53.4%             bank_clock_route.rst
                                                  route
B9     B9, detailed route, sign-off  a4a6149      routed,     -11.4      -176.8      -1.3      --            0    53.39%            bank_signoff.rst
                                                  GDS
B10    dir_bank, pins off the        24c4cf0,     placed and  +3.2       0.0         not run   --            --   142.3 x 167.4     bank_signoff.rst
       strap ends                    3222af2      repaired
                                     from GRT
B10    B10, detailed route,          same         routed,     +35.9      0.0         +9.1      GRT 0         0    53.52%            bank_signoff.rst
       sign-off                                   GDS
B11    B10's placement, slow tree    cbbbe4f      routed,     +27.6      0.0         +8.9      GRT 0         0    53.48%            bank_signoff.rst
       nets split                                 GDS
B12    dir_bank, every pin on M5     23235f9      placed and  +8.9       0.0         not run   --            --   142.3 x 167.4     bank_signoff.rst
                                                  repaired
B12    B12, detailed route,          23235f9      routed,     +22.7      0.0         +5.4      GRT 0         0    53.48%            bank_signoff.rst
       sign-off                                   GDS
S10    dir_slice on the B10 views,   d5b658b      placed and  -71.5      -3,073.6    not run   --            --   1,221.9 x 187.7   slice_clock_route.rst
       bank pins at -311 ps                       repaired
S10    S10, trunk and binary trees   d5b658b      clock tree  -513.8     -95,204.0   -19.0     --            --   same              slice_clock_route.rst
S10    S10, global route             c0b7b45      global      not timed  --          --        GRT 10,581    --   same              slice_clock_route.rst
                                                  route                                        gcells, not
                                                                                               converged
S11    dir_slice on the B12 views    23235f9      placed and  -7.4       -24.9       not run   --            --   1,221.9 x 187.7   slice_clock_route.rst
                                                  repaired
S11    S11, shared segment chains    5a0414c      clock tree  -400.7     -45,070.5   -24.9     --            --   same              slice_clock_route.rst
S12    dir_slice, 43.2 um band,      9f8e5a3,     placed and  -63.1      -1,815.5    not run   --            --   1,221.9 x 210.6   slice_clock_route.rst
       scan enable buffered first    5cce23c      repaired
S12    S12, trunk and binary trees   5cce23c      clock tree  -312.6     -27,034.2   -1.7      --            --   same              slice_clock_route.rst
S13    S12 with the arbiter's        f2f2ab9      placed and  -25.4      -49.3       not run   --            --   same              slice_clock_route.rst
       one-gate push                              repaired
S13    S13, trunk and binary trees   f2f2ab9      clock tree  -164.0     -6,959.2    -0.6      --            --   same              slice_clock_route.rst
S13    S13, global route             bac8a47      global      -534.0     -40,696.7   -286.6    GRT 708       --   same              slice_clock_route.rst
                                                  route
S13    S13, detailed route, GDS,     bac8a47,     routed,     -479.0     --          -303.2    --            11   same              slice_clock_route.rst
       nets renamed                  a6556d5      GDS
S13    S13, complete sign-off run,   a34a9ce      routed,     -479.0     -36,750     -303.2    --            584  same              slice_signoff.rst
       bank merged apart in the GDS               GDS
S13    S13's tree, clocks on M6      work tree    global      -376.4     -42,654     -207.9    GRT 1,744     --   same              slice_clock_route.rst
       and M7 only                   (bac8a47)    route
S13    S13's placement, clock        work tree    clock tree  -129.6     -3,737.7    -1.6      --            --   same              slice_clock_route.rst
       gates cloned                  (3ea5497)
S13    the same, global route        work tree    global      -543.7     -58,577     -108.7    GRT 464       --   same              slice_clock_route.rst
                                     (3ea5497)    route
S14    S13 with the pins off the     e7a35f1      placed and  -62.3      -87.4       not run   --            --   same              slice_clock_route.rst
       straps, gates cloned                       repaired
S14    S14, trunk and binary trees   e7a35f1      clock tree  -95.0      -2,396.4    -1.1      --            --   same              slice_clock_route.rst
S14    S14, global route             e7a35f1      global      -359.2     -32,389     -163.1    GRT 563       --   same              slice_clock_route.rst
                                                  route
S14    S14, detailed route, GDS,     e7a35f1,     routed,     -389.9     -38,730     -185.4    --            580  same              slice_signoff.rst
       complete sign-off run         39009a4      GDS
S15    A: banks reshaped to          work tree    placed and  -1.7       -1.7        not run   --            --   1,353.5 x 193.3   slice_floorplan.rst
       159.0 x 150.1 um, 43.2 um     (10890a2)    repaired
       band
S15    A, clock tree                 work tree    clock tree  -115.6     -9,706      -15.0     --            --   same              slice_floorplan.rst
                                     (10890a2)
S15    A, global route               work tree    global      -273.0     -53,633     -142.5    GRT 147       --   same              slice_floorplan.rst
                                     (10890a2)    route
S16    B: hub in a full-height       work tree    placed and  -52.3      -648.8      not run   --            --   1,388.9 x 202.8   slice_floorplan.rst
       column, 35.37 um band         (f1ec663)    repaired
S16    B, clock tree                 work tree    clock tree  -210.7     -21,351     -37.9     --            --   same              slice_floorplan.rst
                                     (f1ec663)
S16    B, global route               work tree    global      -262.5     -45,640     -157.0    GRT 0         --   same              slice_floorplan.rst
                                     (f1ec663)    route
S17    B2: B with B0 to B3           work tree    placed and  -4.2       -6.7        not run   --            --   1,388.7 x 202.8   slice_floorplan.rst
       mirrored, B4 on the grid      (7ea2626)    repaired
S17    B2, clock tree                work tree    clock tree  -149.3     -14,002     -27.5     --            --   same              slice_floorplan.rst
                                     (7ea2626)
S17    B2, global route, 30          9b547b2      global      -217.0     -29,911     -132.6    GRT 0         --   same              slice_floorplan.rst
       rounds                                     route
S18    B2 without the column's       6af7cb9      placed and  -27.0      -41.7       not run   --            --   1,388.7 x 202.8   slice_signoff.rst
       south-edge row                             repaired
S18    S18, clock tree               6af7cb9      clock tree  -148.1     -12,553     -4.8      --            --   same              slice_signoff.rst
S18    S18, global route             6af7cb9      global      -222.6     -30,717     -95.9     GRT 0         --   same              slice_signoff.rst
                                                  route
S18    S18, detailed route, GDS,     6af7cb9,     routed,     -251.2     -36,471     -139.7    --            644  same              slice_signoff.rst
       sign-off                      f766bda      GDS
S19    S18's placement, slew         e03683e      clock tree  -191.0     -14,959     -4.8      --            --   same              slice_signoff.rst
       repair after the tree
S19    S19, global route, hold       e03683e      global      -252.4     -34,590     -43.0     GRT 0         --   same              slice_signoff.rst
       repair on the estimate                     route
S19    S19, detailed route, GDS,     e03683e,     routed,     -319.0     -41,449     -99.1     --            644  same              slice_signoff.rst
       sign-off                      bdac8c2      GDS
B12    B12's B0 ECO, three routed    16eb457,     routed,     +10.4      0.0         +2.1      --            0    same              bank_signoff.rst
       rounds (B12-B0)               ecb2921      GDS
S20    S19's flow with test_mode     work tree    clock tree  -193.6     -15,097     -4.9      --            --   same              slice_signoff.rst
       fixed, slew margin 20%        (7ba1fe5)
S20    the same, global route        work tree    global      -277.8     -35,596     -135.5    GRT 0         --   same              slice_signoff.rst
       (stopped in hold repair)      (7ba1fe5)    route
R1     S19's repair with the tree    work tree    routed      -494.0     --          -54.8     --            --   same              slice_signoff.rst
       repaired too; OpenROAD's      (355c675)
       figures on its extraction,
       stopped in its second round
S19R   S19 after make slice-repair   bdf56fb      routed,     -331.3     -43,492     -15.4     --            608  same              slice_signoff.rst
       (hold and slew repaired,                   GDS
       every net routed again)
S19R2  S19R, a second repair round   work tree    routed      -305.1     --          -13.5     --            --   same              slice_signoff.rst
       (trial; OpenROAD's figures    (7b5d5c2)
       on its extraction)
S21    S19's placement, the flow     7ba1fe5      clock tree  -191.0     -14,959     -4.8      --            --   same              slice_signoff.rst
       with test_mode fixed
S21    the same, global route, hold  7ba1fe5      global      -288.3     -37,231     -70.7     GRT 0         --   same              slice_signoff.rst
       repair (not routed)                        route
T1     S19's repair with the port    work tree    placed      -336.4     --          -0.9      --            --   same              slice_signoff.rst
       step (floor 15 ps), stopped
       before routing
T2     S19's repair to B0's figures  work tree    placed      -466.1     --          -22.5     --            --   same              slice_signoff.rst
       (80 ps, 10 ps of hold),
       stopped before routing
S19T   S19 after the repair stage    work tree    routed      -339.5     --          -11.6     --            --   same              slice_signoff.rst
       with the port step (floor
       10 ps); OpenROAD's figures
T3     S19R, a hold-only round with  work tree    stopped     --         --          --        --            --   same              slice_signoff.rst
       the port step and the
       incremental route (GRT-0703)
T4     S19R2, a hold-only round,     work tree    stopped     --         --          --        --            --   same              slice_signoff.rst
       incremental route (DRT-1231)
S19R3  S19R2, a hold-only round      work tree    routed      -305.4     --          -18.5     --            --   same              slice_signoff.rst
       (margin 25 ps), every net
       routed again; OpenROAD's
       figures
B12T   B12, the clock repaired       work tree    placed      +22.7      --          +5.4      --            --   same              bank_signoff.rst
       alone against the A0          (845c527)
       figures (trial, not routed)
S22    the release run's top,        86725d1      placed and  -13.6      -32.9       not run   --            --   1,388.7 x 202.8   slice_signoff.rst
       make signoff from a clean                  repaired
       clone (45,081 cells)
S22    S22, clock tree               86725d1      clock tree  -175.2     -12,163     -29.6     --            --   same              slice_signoff.rst
S22    S22, global route, hold       86725d1      global      -257.1     -38,485     -58.0     GRT 0         --   same              slice_signoff.rst
       repair on the estimate                     route
S22    S22, detailed route, GDS      86725d1      routed,     -355.3     -51,317     -108.3    --            --   same              slice_signoff.rst
       (OpenROAD's figures)                       GDS
S22R   S22 after make slice-repair   86725d1      routed,     -375.3     -48,671     -26.3     --            --   same              slice_signoff.rst
       (OpenROAD's figures)                       GDS
S22R   S22R, sign-off in the         86725d1      routed,     -375.3     -48,671     -26.5     --            608  same              slice_signoff.rst
       release run                                GDS
S22B   make eco-slice on S22R with   d04365c      stopped     --         --          --        --            --   same              slice_signoff.rst
       B0_BUDGET_STOP=0 and one
       round: 9,239 cells (17.41%),
       stopped in global route
S23    S22's placement repeated on   df3618b      placed and  0.0        0.0         not run   --            --   same              slice_signoff.rst
       the release run's bank views               repaired
       (44,905 cells): pins in
       another order
S22    S22's placement repeated      aacbf94      placed and  -13.6      -32.9       not run   --            --   same              slice_signoff.rst
       with the recorded pin order                repaired
       (45,081 cells): the same DEF
S22    S22 built again by the        a1fbb07      placed      -13.6      -32.9       not run   --            --   same              slice_signoff.rst
       release run of a1fbb07 on a                to routed                                    GRT 0
       new machine: every stage's
       figure as S22's
S22R   S22R built again by the       a1fbb07      routed,     -375.3     -48,671     -26.3     --            --   same              slice_signoff.rst
       release run (OpenROAD's                    GDS
       figures)
S22R   S22R, sign-off in the         a1fbb07      routed,     -375.3     -48,671     -26.5     --            608  same              slice_signoff.rst
       release run of a1fbb07                     GDS
C1     make eco-slice on S22R, one   work tree    stopped     --         --          --        --            --   same              slice_signoff.rst
       capped round with the port    (c374da0)
       hold step: GRT-0703
D0     C1's round, reserve 300, no   work tree    placed      -405.0     --          -31.3     --            --   same              slice_signoff.rst
       port step, stopped before     (c374da0)    (trial)
       routing: 2,164 cells
D1     D0 with repair_design on      work tree    placed      -405.0     --          -31.3     --            --   same              slice_signoff.rst
       the nets over 120 ps,         (c374da0)    (trial)
       reserve 500: 1,996 cells
D2     D1 with no upsizing under     work tree    placed      -357.4     --          -31.3     --            --   same              slice_signoff.rst
       zero setup slack: 2,004       (c374da0)    (trial)
       cells (C2, D0's settings,
       stopped in detailed route)
C3     D2 routed on the              work tree    routed      -547.6     --          -33.2     GRT-0115      0    same              slice_signoff.rst
       incremental global route:     (c374da0)                                                 (congested)
       detoured bus nets
S22C   C4: D2 with the port step,    work tree    routed,     -354.8     -43,150     -55.7     0             0    same              slice_signoff.rst
       from a global route of        (1b8c09c),   GDS
       every net: 2,057 cells        becb95c
       (3.88%), B0 sign-off
B12    B12 and its B0 ECO built      a1fbb07      routed,     +22.7      0.0         +5.4      GRT 0         0    53.48%            bank_signoff.rst
       again by the release run of                GDS
       a1fbb07: sign-off as B12's
       and B12-B0's (+10.4, +2.1)
B12    B12 built again at 715a610    715a610,     routed,     +22.7      0.0         +5.4      GRT 0         0    53.48%            bank_signoff.rst
       on a new machine: sign-off    3ea9b9a      GDS
       as B12's; IR trials, the
       views written again
B12    B12-B0 built again at         e9b6534      routed,     +10.4      0.0         +2.1      --            0    same              bank_signoff.rst
       e9b6534: sign-off as                       GDS
       B12-B0's, the B0 views
       written again
S22R   S22 and S22R built again on   715a610,     routed,     -375.3     -48,671     -26.3     --            --   same              slice_signoff.rst
       the new machine, figures as   e9b6534      GDS
       S22's and S22R's
B13    B12 built again at            279956d      routed,     +21.7      0.0         +4.4      --            0    53.48%            bank_signoff.rst
       ed54778, its clock repaired                GDS
       after routing (make
       bank-clock): 2 repeaters
B13    B13's B0 ECO, one routed      279956d,     routed,     +5.8       0.0         +3.6      --            0    53.56%            bank_signoff.rst
       round (B13-B0): 339 cells     1cb36e6      GDS
       (1.08%)
=====  ============================  ===========  ==========  =========  ==========  ========  ============  ===  ================  ==========================

runs/signoff.csv holds the main sign-off figures of both levels, written
by ``signoff run signoff/dir_bank.toml --record`` on B13 (B12's before),
``signoff run signoff/dir_bank_b0.toml --record`` on B13's B0 ECO (B12's before),
``signoff run signoff/dir_slice_b0.toml --record`` on S22C, the top's B0
ECO, and ``signoff run signoff/dir_slice.toml --record`` on S22R (S19R's, S19's,
S14's and S13's before). The run on S22R was cut off after 29 of its
checks when its machine was shut down, and the figures are those that it
had renewed. Sign-off's ``record`` check compares later runs with it. The DRC column of the top's
sign-off rows counts the deck's markers in rules that stock blocks do not
break, on the fifth of the windows that the deck ran on.

B11, B12 and B13 are signed off (SIGNOFF PASS). B11's M3 pins have no access
point for the top's router, so B12, with every pin on M5, became the
bank's layout, and B13, B12 with its clock repaired after routing, is its
current layout. S11 is the top placed and clocked on the views of B12;
S10, on those of B10, showed that the band cannot be routed.

S22 and S22R are the top as the release run of 86725d1 built it from a
clean clone. S18's placement, under S19 and S19R, was made in a scratch
checkout on bank views that are no longer on the machine, and each run
of the top could order its link pins anew (S23; runs/slice_signoff.rst,
The top's pin order). Since aacbf94 the pin order is S22R's, recorded
in flow/dir_slice/pin_order.txt, and a repeat of S22's placement gave
the same DEF. The release run of a1fbb07, on a new machine, built the
bank and the top again from a clean clone with the same figures at every
stage. S22 and S22R were built on the views of B12; the repository now
builds the top on those of B13, whose clock latency range is longer
(runs/bank_signoff.rst, B13), and has not built it on them yet.
S19R's figures are the better ones.
