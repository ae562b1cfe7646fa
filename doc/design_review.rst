Design review
=============

The plan of dolomite-dir was reviewed before any design work. The reviewers
received only the requirements and the plan, worked concrete cases through
them (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, the design's own
hazards) and reported only faults that they could show with a failing case.
Every fix below is part of the specification. The last column gives the test
or run that covers the finding and its state in this repository.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run, and its state
   * - 1
     - A GetS hits way 5 of set 17 and waits for a slow LLC. A miss to the
       full set 17 two cycles later evicts way 5 and reuses it, and the
       completion then grants S to a core that is no longer tracked.
     - high
     - Each pending entry holds its set and way, and the lookup masks the
       ways held by entries of its set out of victim choice.
     - Pipeline model (model/pipeline.m). Bench run ``hazards``: a hit on a
       slow LLC followed by eight misses to its set, and run ``races``.
       State: both pass, and the model finds no error.
   * - 2
     - Eight misses to one set hold all eight ways while their reads are
       out, and a ninth miss stalls the pipeline. The completions that would
       free the ways need slots behind it, so nothing ends. A
       back-invalidation that needs a second entry in a full table does the
       same.
     - high
     - Such a miss waits in its own entry and is looked up again when an
       entry of its set ends (or any entry, when it needed a free one).
       Completions need no pipeline slot, and tag clears and replays go
       ahead of new requests.
     - Pipeline model with a full table and one hot set. Bench run
       ``hazards``: nine misses to one set with a slow LLC and a full
       table. State: passes, and the model finds no error.
   * - 3
     - Core 4 holds X in M and core 7 sends GetS. A PutM from core 4 waits
       behind the GetS and the line deadlocks, and an ack sent before its
       data would let the LLC read overtake the data.
     - high
     - A core that gives up dirty data writes it to the LLC and waits for the
       LLC's acknowledgement before it acks or sends PutM. A put that crossed
       an invalidation receives a put ack and changes nothing.
     - Message model (model/messages.m) with data values. Bench run
       ``protocol`` with an LLC model that checks the data of every read.
       State: passes, and the model finds no error.
   * - 4
     - A GetM to a line in I, the most common write, had no row in the
       protocol table.
     - medium
     - The row GetM in I allocates a way, reads to core and grants M on
       completion.
     - Message model. Bench run ``protocol``: a write miss to a full set.
       State: passes, and the model finds no error.
   * - 5
     - Cores 5 and 9 share V, and core 5's miss chooses V as its victim.
       Removing the requester from every mask invalidates only core 9 and
       leaves core 5 holding V untracked.
     - medium
     - Only the upgrade (GetM to a line in S) leaves the requester out of the
       mask. An empty mask is never sent.
     - Bench run ``protocol``: a back-invalidation whose victim the requester
       shares, with the scoreboard checking the destination mask. State:
       passes.
   * - 6
     - With the FIFO read, steering and the wire to the bank in one cycle and
       a fixed read parity, half of the banks took 11 cycles from request to
       invalidation.
     - medium
     - Every pipeline cycle ends in a register, the request buffer flows
       through when empty, and a bank starts a lookup in any cycle with no
       write of its own due. This gives 9 cycles, or 10 with a write due.
     - Bench run ``latency``: a lone GetM to an S line in every bank and
       both slot phases, failing above 10 cycles. State: passes at 10
       cycles (9 with no write due).
   * - 7
     - A receiver that returns credits in its first cycle out of reset loses
       a pulse for each cycle that its sender is still held. One cycle of
       skew leaves the mesh stop with 7 of 8 credits, and a bank released
       two cycles after its queue never sends.
     - high
     - Every receiver starts its credit return 8 cycles after its own
       release, against an allowed skew of 4 cycles, and each bank's queues
       leave reset in the same cycle as the bank.
     - Bench run ``resets``: partners released 0 to 4 cycles before and
       after the slice, each returning exactly its depth, at power-up and
       after a minimum-length core reset. State: passes.
   * - 8
     - The tag holds only bits [39:16], so a misrouted GetM hits the line
       with the same upper bits, invalidates its sharers and records a false
       owner.
     - medium
     - A request whose slice bits differ from ``slice_id`` changes no state
       and reaches no LLC. Its address is captured and its requester
       receives an error grant.
     - Bench run ``errors``: a request that aliases a cached line, with the
       line's state, sharers, LLC link and grant checked. State: passes.
   * - 9
     - A layout built only to the A0 figures would need several thousand
       repeaters resized for 80 ps and a change at each of a bank's 828
       SRAM inputs for 10 ps of hold, beyond the ECO's 5% budget.
     - high
     - The A0 flow repairs transition and hold against the B0 figures while
       A0 signs off against its own, and leaves whitespace for the ECO.
     - Timing of the routed A0 databases against the B0 constraints, and the
       ECO's changed-cell count. State: passes for the bank, fails for
       the top. ``make stepping-bank`` on B12's routed bank
       finds 92 pins over 80 ps and 9 clock pins over 50 ps (37 drivers)
       and no hold miss at 10 ps of uncertainty, so a B0 ECO would change
       37 cells, 0.12% of 31,257 (B11: 42 cells, B10: 45); on B13, B12
       with its clock repaired after routing, 92 pins over 80 ps, 4 clock
       pins over 50 ps and one hold endpoint at -0.6 ps give 37 cells,
       0.12% of 31,259.
       ``make stepping-slice`` on the routed top (S13) finds 8,746 pins
       over 80 ps, 696 clock pins over 50 ps and 3,855 hold endpoints
       below zero at FF, so a B0 ECO would change 8,424 cells, 18.73% of
       44,981, over the 5% budget; on S14, with its clock gates cloned,
       9,286 pins over 80 ps, 453 clock pins over 50 ps and 2,857 hold
       endpoints give 7,421 cells, 16.42% of 45,200. On S18, the
       hub-column floorplan, 6,212 cells (12.77%), and on S19, with slew
       repaired after the tree and hold on the routed estimate, 7,656 pins
       over 80 ps, 121 clock pins over 50 ps and 1,465 hold endpoints give
       6,088 cells, 11.73% of 51,879; on S19R, S19 after the repair
       stage ``make slice-repair``, 7,586 pins over 80 ps, 129 clock pins
       over 50 ps and 68 hold endpoints give 4,564 cells, 8.61% of 52,992;
       on S22R, the top that ``make signoff`` built from a clean checkout,
       7,349 pins over 80 ps, 153 clock pins over 50 ps and 69 hold
       endpoints give 4,521 cells, 8.52% of 53,056.
       The B0 ECO itself (``make eco-bank``) changes 339 cells of B13,
       1.08% (425 of B12, 1.36%), and the bank's B0 sign-off passes
       (runs/bank_signoff.rst);
       A full repair of the top stopped unrouted after upsizing, at
       13.56% on S19, 12.82% on S19R and 12.71% on S22R, so ``make
       eco-slice`` now runs one round capped at 4.6%. On S22R it changes
       2,057 cells (3.88%) and routes (S22C), but leaves 6,012 pins over
       80 ps and hold at -55.7 ps. The top's A0 layout does not meet its
       own figures yet (runs/slice_signoff.rst).
   * - 10
     - Six macros in a 125 um bank leave 8.2 um pin channels. A pair's 256
       write-data nets need about 300 vertical tracks there, against about
       277.
     - high
     - Each pin channel holds its pair's datapath and is at least 11 um
       wide, which sets the bank's width. A spine band keeps the slice at
       1:7.
     - Global route of the placed bank with no overflow in the pin channels,
       and the floorplan script's utilization check. State: passes since
       run B9. With three 14.008 um channels the tag channel overflowed
       (run B6: 142, 2,155 and 0 in the three channels, 26,078 in all; run
       B7 after the tree: 90, 1,686 and 2, 19,775 in all). With the sharer
       channels at 11.016 um and the tag channel at 19.992 um, the placed
       bank routes with no overflow (runs B8 and B9), and after the tree
       and its repair B9 routes with none in the channels or elsewhere.
       Utilization is 53.3% after the tree and 53.4% after the repair at
       global route (run B9).
   * - 11
     - With no area west of B0 and buffers only in 137 um channels, the top
       clock could not reach the B0 clock transition of 50 ps, and about
       1,600 bus wires on M6 at the hub's edge took 87% of its tracks.
     - high
     - The spine band holds the clock root, the trunk and the bus buffers at
       any spacing, with double-width trunk wires, and the bank buses carry
       only the bank's own fields.
     - Clock slew script on the A0 layout at every corner against 50 ps, and
       the top's global route overflow. State: open. On the routed top
       (S13) the clock-transition script (``make own-checks``) finds 109
       clock-tree pins over the A0 figure of 70 ps and 745 over the B0
       figure of 50 ps at SS; the five worst, up to 220.4 ps, are at the
       second buffer level of the egress entries' gated trees. With the
       gates cloned (S14) 119 pins are over 70 ps and 501 over 50 ps, the
       worst 132.7 ps. In the bank (B12), nine clock pins are over 50 ps
       at SS, the worst 92.8 ps at a clock gate's clock pin (``make
       stepping-bank``); in B13, four, the worst 56.0 ps. The top's
       global route failed on S10: about 10,600 gcells and an overflow of
       184,489 tracks after 35 rounds, horizontal and in the hub's third of
       the 20 um band, at 2.2 times the capacity there. The band is now
       43.2 um (doc/plan.rst). On S12 the router then restarted its rounds
       each time it gave up a clock net's non-default rule, and with those
       rules taken off it ended after 10 rounds with an overflow of 660
       tracks in 415 gcells, most of them where the buses cross the middle
       of the band (runs/slice_clock_route.rst), S13 with 708 and S14, with
       its clock gates cloned, with 563. The hub-column floorplan routes
       with no overflow (S18, S19 and S22). On S19, 55 clock-tree pins are over
       70 ps at SS, the worst 102.8 ps at a clock gate of the register
       port, and 169 over 50 ps; on S19R, whose repair stage leaves the
       tree alone, 56 over 70 ps, the worst 96.7 ps, and 177 over 50 ps;
       on S22R 56 over 70 ps, the worst 105.2 ps at the register port's
       reject gate, and 201 over 50 ps.
       Read alone at every corner and mode (``make own-transition-bank``),
       B12 had four clock pins over 70 ps, the worst 92.8 ps at SS at the
       sharer row gates. The bank's clock repair after routing (``make
       bank-clock``) puts two repeaters in front of them, and B13, its
       result, has none over 70 ps, the worst 56.0 ps at SS, 47.5 ps at TT
       and 45.3 ps at FF. The bank's B0 ECO of B13 brings every bank
       clock pin under 50 ps at every corner and mode, the worst 48.4 ps
       at SS (``make own-transition-bank-b0``).
   * - 12
     - A bank has 828 SRAM inputs that need 50 ps of hold at every corner.
       About five hold buffers each would take about 12.6% of the bank's
       cell area.
     - medium
     - The SRAMs are clocked about 50 ps ahead of the bank's registers, with
       the reason in the constraints, and hold-delay cells are allowed.
     - Hold-buffer area script and fast-corner hold at the SRAM pins. State:
       passes on B13's routed bank, B12 with its clock repaired after
       routing. After B12's tree the SRAMs led the registers by 53.6 ps;
       routed, in B13, they lead by 32.6 to 50.0 ps at SS and 10.4 to
       25.5 ps at FF (an OpenSTA session on the bank alone). The area
       script (``make own-area-bank``) gives 1,633 hold buffers, 3.85% of
       the standard-cell area, and sign-off's worst fast-corner hold is
       +4.4 ps, with no miss at an SRAM pin (run B13 in
       runs/bank_signoff.rst; B12 had 3.85% and +5.4 ps, B11 3.63% and
       +8.9 ps). B9 had missed by 1.3 ps at one sharer SRAM's
       ``addr_in``. B7 and B8 had bought most of their hold buffers against
       an ideal SRAM clock that the flow had left in place after the tree.
       The routed top has 1,395 hold buffers, 1.51% of its standard-cell
       area, on S13 and 1,470 (1.60%) on S14; the flat sessions put the 48
       SRAM clock pins at 1,268.2 to 1,347.3 ps at SS on S13 and 1,231.3 to
       1,280.9 ps on S14, and do not report hold at the SRAM pins apart.
   * - 13
     - An SRAM draws about 4.3 mA, and an M5 strap fed from one end drops
       about 12% of the supply over 84 um. Full-length supply pins would hide
       this in the bank's own drop analysis.
     - medium
     - The bank's supply pins are short M5 shapes where the top's via rows
       land, at most 45 um apart and over the SRAMs too.
     - The bank's IR run with those pins (at most 1%) and the top's (at most
       2%). State: the bank passes, with a static drop of 0.558% on VDD and
       0.564% on VSS at the workload's power (sign-off's ``ir`` check, run
       B13; 0.502% and 0.490% on B12, 0.498% and 0.456% on B11), and the
       views' own analysis of B13, from the same inputs, reads 0.47% on
       both (runs/bank_signoff.rst, runs/handoff_views.rst). The routed top passes its 2% with
       1.82% on VDD and 1.99% on VSS, fed at its M9 pins (sign-off's ``ir``
       check on S13, in the limited run and again in the full run), S14
       with 1.85% and 1.98%, and S19, S19R and S22R with 1.76% on both. The bank's B0
       stepping, B13-B0, drops 0.472% and 0.515% (the views' analysis:
       0.43% on both), and the top's, S22C, 1.77% on both (the views'
       analysis: 1.68% and 1.66%). The drops of the current layouts add
       to 2.32% at most (B13's 0.564% and S22R's 1.76% in A0, 2.29% in
       B0; 2.49% with B12's and S13's), within the 3% of the
       requirements.
   * - 14
     - The SRAMs are clocked about 50 ps ahead by design, and the 48 SRAM
       clock pins alone spanned 79 ps on S13, so with the top's registers
       spread over 83 to 94 ps after the tree, skew counted over the SRAM
       pins could not come under about 131 ps.
     - high
     - Skew across the hierarchy is measured on the flip-flop clock pins of
       both levels, and the same script holds each SRAM clock pin to its
       planned advance, 50 +/- 25 ps ahead of its own bank's flip-flop
       mean, with the reason in the specification (Clocks).
     - Own skew script (``make own-clocks``) on the routed top at SS and FF,
       reporting both figures, seen to fail on written session logs (one
       SRAM 10 ps ahead, and a 150 ps spread). State: open. On the routed S18 the skew on the
       flip-flop clock pins is 326.3 ps at SS and 214.4 ps at FF (S14,
       measured the same way: 336.1 and 222.0 ps), the egress entries'
       gated registers latest. The SRAMs are 30.2 to 42.4 ps ahead of their
       bank's flip-flop mean at SS, inside 25 to 75 ps, but only 9.8 to
       14.3 ps at FF, because the bank's tree (B12) builds the advance from
       buffer delay, which shrinks at the fast corner. S19, the same
       floorplan with slew and hold repaired, reads 350.4 ps at SS and
       221.7 ps at FF, and S19R, after the repair stage, 338.4 ps and
       211.8 ps, with the same SRAM advance; S22R, the top that ``make
       signoff`` builds, 344.7 ps and 217.8 ps, with the same SRAM
       advance.
   * - 15
     - Both new outlines put the farthest bank pin 62 to 90 um further from
       the egress arbiters, which read a bank's valid in its arrival cycle,
       on a path already at -164 ps after the tree on S13, with no cycle to
       spare in the 10-cycle latency.
     - high
     - The bank port budgets are derived again for the chosen length with
       the arbiters' logic and the clock's on-chip variation in the cycle,
       the western banks are mirrored so that their request and grant pins
       face the hub, and the floorplan is chosen on this path's slack at
       global route.
     - The worst bank-to-egress and hub-to-bank paths at global route of
       both candidates, and at sign-off. State: open. At global route the worst paths of
       both candidates run between B7 or B0 and the hub: A -273.0 ps
       (u_bank_7/gnt_valid to the grant select) and -231.2 ps into
       u_bank_7, B -262.5 ps, and B with the western banks mirrored
       -217.0 ps, the one taken (runs/slice_floorplan.rst). Its routed
       layout S18 signs off at -251.2 ps, from u_ingress to u_bank_0's
       request pins. Derived again, the bank output budget is 182 ps over
       the cycle; a registered valid at the column's edge would close it at
       a latency of 11 cycles, over the requirements' 10, so the RTL stays
       frozen and the paths stay in signoff/pending. The valid wires got
       neither wider wires nor their own layers. S19, with slew repaired
       after the tree, signs off at -319.0 ps on the hub-to-B0 request
       path (u_ingress/bank_req_opcode[0] to u_bank_0), and S19R, after
       the repair stage, at -331.3 ps on the same path; S22R, the top that
       ``make signoff`` builds, at -375.3 ps, from u_ingress/bank_req_addr[16]
       to u_bank_0. Of S22R's 425 endpoints, 230 are on those request
       paths, which fit their budget, and the reports show them on the
       broadcast's repeaters and slew. The 51 endpoints from the far
       banks' valids into the egress arbiters are limited by the frozen
       RTL. The other 144, sorted by family in the run records, are the
       credit returns and bank resets across the strip (11), the ingress's
       accept decision into the egress, the ingress and the CSR (69), the
       core reset into the egress arbiters (29), input ports behind hold
       repair's delay cells (27), scan hops into the far banks (6) and two
       paths inside the egress, and no remedy for them has been worked
       out.
   * - 16
     - About 956 wires leave each side of the hub's column. At 28 usable
       tracks per um a 25 um band gives 700 tracks, and at 35 um a 7:1
       strip takes 286,760 um2, over the 285,000 um2 ceiling.
     - medium
     - The band is sized from the edge count first, to 35.37 um, and the
       ratio then taken from the area ceiling, 6.85 (Slice outline).
     - The global route of candidate B with its overflow by layer and region
       at the column's edges. State: passes. B and B2 end their global
       route with no overflow on any layer (runs/slice_floorplan.rst), B2
       after 11 extra rounds that cleared 20 tracks at three gcells at the
       column's north-east corner. CI holds the outline with
       ``make check-outline`` (ratio 6.85, 281,579 um2, band 960 tracks for
       956 wires), which fails on a bank 22.6 um taller.

Cases from a second reading of the plan
---------------------------------------

Two more cases were found later by reading the plan and the requirements.
Both held for the design as it then stood, and both are now fixed in the
specification, the RTL, the reference model and the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, and its state
   * - A
     - Every pending entry of a warm bank is in use, and misses to other
       full sets wait. Each entry that ends is taken by the next miss, which
       then needs a second entry for its back-invalidation and parks. In
       the end every entry is parked for a free entry, none can end, and
       request credits stop, so in-order ingress blocks the other banks.
     - high
     - One entry is kept for back-invalidations: a new request starts only
       while two entries are free, or three while a GetS or GetM is in
       stage B. A lookup that parks for a free entry is woken at once if an
       entry ended during its stages A and B.
     - Bench run ``parking``: a warm bank whose LLC reads are released one
       every 100 cycles, and a sweep of the cycle at which an entry ends
       around a lookup that needs a second entry. Pipeline model switch
       ``ENTRY_KEPT_FOR_BACK_INV``. State: before the fix the warm bank
       stopped after 19 reads with 48 requests waiting; after it, every
       run passes and the model finds no error. The sweep passed before the
       fix too, because an end in stage B is seen as a free entry in stage
       C.
   * - B
     - Two bits flip in the tag of a line that a core owns in M. The next
       GetS misses, takes another way and gets a normal grant with the
       LLC's stale data, while the owner keeps writing.
     - high
     - A GetS or GetM that misses in a set with an uncorrectable way gets
       an error grant and changes nothing until the next core reset. The
       damaged codeword is written back unchanged.
     - Bench run ``errors``: the owned line's GetS, a GetM miss, a hit on a
       healthy way, a put, ECC_DOUBLE at every lookup, and the set after a
       core reset. A set with eight uncorrectable ways cannot be made
       through the register port, whose injection flips way 0 only.
       State: before the fix the GetS got grant type 0 and stale data;
       after it, the run passes.
