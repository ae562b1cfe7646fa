# dolomite-dir

dolomite-dir is one of the 32 directory slices of a 64-core server
processor. It tracks the lines of its 1/32 of memory with a full 64-bit
sharer vector per line, in eight banks of 256 sets by 8 ways, and turns
every invalidation into one multicast mesh flit. The slice is written in
SystemVerilog and implemented in ASAP7 at 850 MHz: the top level `dir_slice`
and eight copies of the hardened bank `dir_bank`, each with six
fakeram_256x128 SRAMs, in a strip about 1:7 between a mesh stop and an LLC
slice.

![Routed dir_slice, run S22R](runs/dir_slice_routed.png)

The routed top, run S22R of runs/README.rst, as the release run built it:
the eight banks (blue-violet, B0 to B3 mirrored) along the south edge, the
hub in the column between B3 and B4 (ingress green, egress cyan, register
port yellow), the bus repeaters in the band above the banks (magenta) and
the clock trunk and trees (red), with the power grid hidden.
runs/dir_slice_placed.png is S22 after its clock tree,
runs/dir_slice_congestion.png its global route (no gcell over capacity),
and runs/dir_bank_placed.png and runs/dir_bank_routed.png the bank of run
B13, placed (as B12) and routed. `make pictures` draws them.

## State

Release 1.0 is commit a1fbb07 (Releases below). It delivers the bank
signed off in both revisions and the top in A0 only, not signed off.
Since then the top has a B0 layout too, S22C, made by a B0 ECO within
its change budget, and its B0 views; it is not signed off. The bank's
clock is now repaired after routing, which makes a new A0 bank, B13, and
its B0 ECO, B13-B0, both signed off.

The bank is signed off in A0: `signoff run signoff/dir_bank.toml` ends
SIGNOFF PASS on B13, also with the release bars (runs/bank_signoff.rst).
B13 is B12, the bank of release 1.0, with its clock repaired after
routing by `make bank-clock`: two repeaters take the leaf net of the
sharer row gates and SRAM delay buffers, which was over the SDC's 70 ps on
clock paths (92.8 ps at SS), to 56.0 ps or less, and the bank's own
clock-transition check (`make own-transition-bank`), which stands for
that limit since sign-off's clock check reads only the clock-pin slew at
TT, passes at every corner and mode. The bank is signed off in B0 too:
`signoff run signoff/dir_bank_b0.toml` ends SIGNOFF PASS, also with the
release bars, on B13-B0, the B0 ECO of B13, which changes 339 cells
(1.08%) in one round.
The top's recorded layouts, S22R and S22C, were built on B12's views, and
their sign-off runs read B12's GDS; the top has not been built on B13's
views, whose clock latency range at the slow corner ends 14.7 ps later.
**The top is not signed off.** Its layout is S22R, the top that `make
signoff` built from a clean checkout on B12's views (the release runs,
Releases below):
S22, the hub-column floorplan with slew repaired after the clock tree and
hold repaired on the routed estimate, after the repair stage `make
slice-repair`, which repairs hold and slew on the routed layout's
extraction and routes every signal net again. It routes with no
violation, in a 6.85:1 strip of 281,579 um2. Its misses are setup at SS
(-375.3 ps, 425 endpoints), hold at all three corners (-26.5 ps
at FF on the port registers of the mesh and LLC inputs), slew (208 pins
over 120 ps), the clock-pin slew at TT (6 pins, 66.7 ps), skew across the
hierarchy, the SRAMs' clock advance at the fast corner, clock transition,
and three tool rows (`wells`, and the DRC markers inside the banks, for
which `make own-wells` and `make own-drc-lines` stand in). Each stands in
signoff/pending with its cause. The setup misses are sorted by family
in the run records. 241 endpoints end at the banks' inputs across the
strip: 230 of them and the worst path are the request broadcast from the
hub into the far banks, whose budget leaves room, so the broadcast's
repeaters and slew limit them, and the rest are the egress's credit
returns (7) and the bank resets (4). The 51 from the far banks' valids
into the egress arbiters are what the frozen RTL cannot close at 850 MHz:
their budget is 182 ps over the cycle, and a registered valid would make
the latency 11 cycles against 10 (Timing budgets in doc/plan.rst). Of the
other 133, 69 run through the ingress's accept decision into the egress
arbiters, the ingress and the CSR, 29 from the core reset's synchronizer
into the egress arbiters, 27 from input ports through hold repair's delay
cells, 6 are scan hops into the far banks and 2 lie inside the egress;
what would close them has not been worked out. S19R, an earlier layout of the same
floorplan and recipe, read better (setup -331.3 ps, hold -15.4 ps at FF
only), but its placement was made in a scratch checkout on bank views that
are no longer on the machine, so the repository cannot rebuild it, and it
stands in the run records only (runs/slice_signoff.rst).

A full repair of S22R to the B0 figures needs 12.71% to 17.41% of its
cells, so the top's B0 ECO (`make eco-slice`) is one round capped at
4.6%: it upsizes the drivers of the slowest data pins, buffers the nets
over 120 ps, repairs hold and routes every net again from a new global
route. On S22R it changes 2,057 cells (3.88%) and routes with no
violation (run S22C). `signoff run signoff/dir_slice_b0.toml` on S22C
(`make signoff-slice-b0` at d8e1f49) ends SIGNOFF OPEN with 25 checks
passed, equivalence to the unchanged RTL and the record among them, and
every open item stands in signoff/pending: setup
(-354.8 ps at SS at 426 endpoints, sorted into S22R's families in the run
records: 199 on the request broadcast, the worst, 85 valids, 67 through
the accept decision, 55 from input ports and 20 others), hold (-55.7 ps at SS and -54.3 ps at
FF, at bank 2's egress entries, whose paths the new route made faster), 6,012
pins over 80 ps, 2 clock pins over 50 ps at TT, port skew (66.0 ps
against 58.8 ps), the resized cells that legalization moved (frozen
placement), and the same three tool rows as A0. S22C was made by `make
eco-slice` on the release run's S22R; no release run has built it yet.

## Targets and results

A0 is the taped-out revision, B0 the stepping made by ECO on A0's routed
databases (10 ps of hold uncertainty, 80 ps data and 50 ps clock
transition). Figures name their run; runs/README.rst lists the runs and
their commits.

| Target | Specification | A0 | B0 | Run | Commit |
| --- | --- | --- | --- | --- | --- |
| Throughput, spread traffic (requests that address the eight banks in turn) | at least 990 requests per 1000 cycles | 1000 | unchanged logic | bench `workload` | 7b2699e |
| Invalidation latency, no contention | at most 10 cycles | 10 (9 with no write due) | unchanged logic | bench `latency` | 7b2699e |
| Bank size | measured at synthesis | 24,572 cells (22 entries), 31,259 routed | 31,483 routed | B13, B13-B0 | 279956d |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and with the release bars | SIGNOFF PASS, 29 checks (`signoff/dir_bank_b0.toml`), and 30 with the release bars and the record | B13, B13-B0 | 279956d, 1cb36e6 |
| Bank slack | no negative slack | setup +21.7 ps at SS, hold +4.4 ps at FF | setup +5.8 ps at SS, hold +17.7 ps at SS and +3.6 ps at FF, with 10 ps of hold uncertainty | B13, B13-B0 | 279956d, 1cb36e6 |
| Bank slew | 120 ps (A0), 80 ps (B0) | none over, worst 99.1 ps at SS | none over 80 ps, worst 78.8 ps at SS | B13, B13-B0 | 279956d, 1cb36e6 |
| Bank clock transition | 70 ps (A0), 50 ps (B0) | none over 70 ps at any corner and mode, worst 56.0 ps at SS, 47.5 ps at TT, 45.3 ps at FF (B12, before the clock repair: 4 pins over, worst 92.8 ps at the sharer row gates) | none over 50 ps at any corner and mode, worst 48.4 ps at SS; clock-pin slew 42.2 ps at TT | B13, B13-B0, `make own-transition-bank own-transition-bank-b0` | 279956d |
| Bank B0 ECO size | at most 5% of cells | -- | 339 cells, 1.08% of 31,259 (224 added, 115 resized, none moved), one round; no register or SRAM clock leaf changed | B13, `make eco-bank` | 279956d |
| Bank DRC, LVS, IR drop | clean, clean, at most 1% | clean, clean, VDD 0.558%, VSS 0.564% (the views' IR report, from the same inputs: 0.47%, 0.47%) | clean, clean, VDD 0.472%, VSS 0.515% (the views' IR report: 0.43%, 0.43%) | B13, B13-B0 | 279956d, 1cb36e6 |
| Bank hold buffers, SLVT | under 10%; at most 28% | 3.85%; 0% | -- | B13 | 279956d |
| Bank scan flush | every chain flushes | 2 chains, 2,941 flip-flops, pass | -- | B13 | 279956d |
| Slice outline | 6.65 to 7.35:1, at most 285,000 um2 | 1,388.664 x 202.77 um, 6.85:1, 281,579 um2 | frozen | S18, `make check-outline` in CI | 6af7cb9 |
| Top size | measured at synthesis | 19,272 cells without the banks; 53,056 routed after the repair stage, which added 804 | 53,172 routed (S22C) | S22R, S22C | 86725d1, becb95c |
| Top global route | no overflow | 0 (S14: 563), setup -257.1 ps, hold -58.0 ps after hold repair (B0 uncertainty) | -- | S22 | 86725d1 |
| Top detailed route | no violation | 0 (S22: 44.8 min, 12 threads; S22R, every signal net again after the repair: 0, in the repair stage's 70.5 min) | -- | S22, S22R | 86725d1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN in the release run of release 1.0, 25 checks pass, among them routing, IR drop, power, equivalence, crossings, levels and record; slack, clocks, electrical, drc and lvs open, each item in signoff/pending (the run of 86725d1: SIGNOFF FAIL, before the TT clock-pin slew row and S22R's record) | SIGNOFF OPEN, 25 checks pass, among them equiv and rtl on the B0 netlist, routing, IR drop, power and record; slack, clocks, electrical, frozen (placement), drc and lvs open, each item in signoff/pending | S22R sign-off, S22C sign-off | a1fbb07, d8e1f49 |
| Top slack | no negative slack | setup -375.3 ps at SS (425 endpoints) and -3.0 ps at TT (1); hold -12.6 ps at SS (4), -15.2 ps at TT (17), -26.5 ps at FF (60, all at the mesh and LLC input registers), the same in both modes (S19R: -331.3 ps; hold -15.4 ps at FF only) | setup -354.8 ps at SS (426 endpoints); hold -55.7 ps at SS (41), -54.9 ps at TT (93), -54.3 ps at FF (410), both modes, worst at the forward entries of bank 2's egress queue, with 10 ps of uncertainty | S22R sign-off, S22C sign-off | 86725d1, becb95c |
| Top slew, capacitance, clock slew | 120 ps; Liberty; 60 ps at TT | 208 pins over at SS (137 at TT, 130 at FF), worst 352.2 ps at an ingress pin; passes; 6 egress entry clock pins over 60 ps at TT, worst 66.7 ps (S19R: 237 pins, worst 355.9 ps; passed; passed) | 6,012 pins over 80 ps at SS (2,700 at TT, 2,416 at FF), worst 368.7 ps at an egress entry input; passes; 2 egress entry clock pins over 50 ps at TT, worst 51.7 ps | S22R sign-off, S22C sign-off | 86725d1, becb95c |
| Top DRC, LVS | clean | 92 M4.S.2 and 516 M4.W.3 markers, all inside the banks at the SRAMs' M4 stripe ends, where the top's run does not draw the SRAMs (tool rows; `make own-drc-lines` on the bank with the SRAM pins drawn: no marker on either line); LVS passes but for `wells` (tool row; `make own-wells`: 5,368 of 5,368 wells on a tap) | the same markers and wells (tool rows); `make own-drc-lines` on the B0 bank: no marker on either line; `make own-wells`: 5,368 of 5,368 wells on a tap | S22R and S22C sign-off, own checks | 86725d1, becb95c |
| Top IR drop | at most 2% | VDD 1.76%, VSS 1.76%, 298.4 mW (the views' IR report, from the same inputs: 1.68%, 1.66%) | VDD 1.77%, VSS 1.77%, 299.3 mW (the views' IR report: 1.68%, 1.66%) | S22R sign-off, S22C sign-off | 86725d1, d8e1f49 |
| Top flat timing | no negative slack | setup -392.9 ps at SS, hold -29.8 ps at SS, -26.5 ps at FF (shift mode -28.2 ps), no unconstrained endpoint | not run | S22R, `make own-checks` | 86725d1 |
| Skew across the hierarchy | 100 ps on flip-flop clock pins | 344.7 ps at SS, 217.8 ps at FF | not run | S22R, `make own-checks` | 86725d1 |
| SRAM clock advance | 50 +/- 25 ps ahead of the bank's flip-flops | 30.2 to 42.4 ps at SS, 9.8 to 14.3 ps at FF | not run | S22R, `make own-checks` | 86725d1 |
| Top clock transition | 70 ps (A0), 50 ps (B0) | 56 pins over 70 ps at SS, worst 105.2 ps; 201 over 50 ps | 104 of the top's 12,574 clock pins over 50 ps at SS (46 at TT, 39 at FF), worst 86.6 ps, the banks read from their B0 views | S22R, `make own-checks`; S22C, `make own-transition-slice-b0` | 86725d1, becb95c |
| Top hold buffers, SLVT | under 10%; at most 28% | 4.17%; 0% | -- | S22R, `make own-checks` | 86725d1 |
| Top scan flush | every chain flushes | 17 chains, 31,812 scan flip-flops, pass on the routed netlists | 17 chains, pass on S22C and the B0 bank | S22R, S22C, `make scan-flush-slice` | 86725d1, becb95c |
| Top B0 ECO size | at most 5% of cells | 4,521 cells, 8.52% of 53,056, for the full repair to the B0 figures | `make eco-slice`, one round capped at 4.6%: 2,057 cells (3.88%: 116 added, 1,941 resized), routed with no violation; the full repair stopped at 12.71% (past the budget, S22B: 17.41%) | S22R, `make stepping-slice`, S22C | 86725d1, becb95c |
| Mutants, both levels | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 at each level | -- | S13 and B12 sign-off | RTL 4a4f47d |
| Coverage, both levels | 90% of lines and branches | bank 98.9% and 96.2%, slice 99.4% and 97.9%; in CI | -- | B12 and S13 sign-off | RTL 4a4f47d |
| CI time | about 20 minutes | 19.7 min, 12 steps in two lanes, on 7 pinned cores with `SIGNOFF_JOBS=6`, beside the release run's bank flow on the other 8 (15.6 min for 11 steps alone, at 05352c1) | -- | CI trial in a fresh clone | a1fbb07 |
| RTL freeze | declared once both levels run in full | frozen at the RTL of 4a4f47d | -- | -- | 0038f29 |

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off
command, which the checks below call and whose verdict alone signs a level
off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, and rumur for the models (Debian
package `rumur`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command: what CI runs, below |
| `make sim` | the testbench runs in Verilator |
| `make xcheck` | four-state check in Icarus that no control output is unknown after reset |
| `make model` | both Murphi models (outside CI) |
| `make bank-synth bank-floorplan bank-gpl bank-place bank-route` | the bank's flow stages through placement and a trial global route |
| `make bank-cts bank-groute bank-droute bank-final` | the bank's clock tree, global and detailed route, and GDS (`make bank-all` runs every stage) |
| `make bank-clock` | the clock repair of the routed bank against the A0 figures: the ECO script repairs the tree's transitions alone and routes the nets it touches, into the variant `clock`, whose database and GDS then stand for the A0 bank (about 20 minutes on 8 threads) |
| `make signoff-bank signoff-slice` | a full sign-off run of one level |
| `make signoff` | both levels from a clean checkout, then sign-off, the own checks, the scan flushes and the B0 stepping reports of both levels, the B0 ECO of both levels and its sign-off, the B0 top's clock transition and scan flush, and the release bars on the bank's two configurations, in lanes side by side (hours, outside CI). Each step's log and verdict go to build/signoff_steps, and the run, started again at the same commit, goes on from the step it stopped in |
| `make bank-eco` | the earlier Vt-swap slew ECO trial on the routed bank (not part of `bank-all`) |
| `make eco-bank eco-slice` | the B0 ECO of a routed level into build/dir_bank_b0 or build/dir_slice_b0, failing when it changes more than 5% of the cells (the top's as one round capped at 4.6%, about 85 minutes on 12 threads); `signoff run signoff/dir_bank_b0.toml` and `signoff/dir_slice_b0.toml` sign B0 off |
| `make bank-abstract slice-synth slice-floorplan slice-place` | the top's flow stages on the bank's views |
| `make slice-cts slice-groute slice-droute slice-final` | the top's clock tree, global and detailed route, and GDS (`make slice-all` runs every stage, `make slice-repair` included) |
| `make slice-repair` | the repair of the routed top: hold and slew repaired on its extraction against the A0 limits, every signal net routed again, into the variant `repaired`, whose database and GDS then stand for the top (about an hour on 12 threads) |
| `make handoff-bank handoff-slice` | the hand-off views of a revision (`HANDOFF_REVISION=A0` or `B0`) in build/handoff: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, timing reports and IR drop, listed in runs/handoff_views.rst; the IR drop reads the workload's activity from the revision's sign-off run, which comes first |
| `make check-outline slice-congestion` | the slice outline derived from the bank's abstract and held to its targets; the top's congested gcells by net class |
| `make pin-order-test` | the recorded order of the top's link pins (flow/dir_slice/pin_order.txt, written by `scripts/pin_order.py write` from a LEF abstract of the top) against the RTL's ports, and a bad order, which must fail |
| `make scan-flush-bank scan-flush-slice` | scan shift simulation of a level's netlist (placed by default, `SCAN_BANK_NETLIST` or `SCAN_SLICE_NETLIST` for a routed one) |
| `make own-checks` | flat timing, skew, clock transition, area targets and the top GDS's well taps (`make own-wells`, in place of sign-off's lvs item `wells` at the top) beside sign-off |
| `make own-transition-bank own-transition-bank-b0 own-transition-bad` | the clock transition at every clock-tree pin of the routed bank, at each corner and mode, against 70 ps on A0 and 50 ps on its B0 ECO, and the A0 bank against 50 ps, which it must fail |
| `make own-transition-slice-b0` | the same for the top's own tree on its B0 ECO, against 50 ps, with the banks read from their B0 views |
| `make own-drc-lines own-drc-lines-bad` | the kit flow's DRC deck on the bank's GDS along the two SRAM stripe-end lines, with the SRAMs' LEF pins drawn (in place of sign-off's top `drc` rows M4.S.2 and M4.W.3, whose bank windows never cover those lines in full), and once without them, which it must fail |
| `make stepping-bank stepping-slice` | the routed level timed against the B0 figures, with the count of cells a B0 ECO would change |
| `make pictures` | the layout pictures in runs/ |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the Icarus check, the bank's flow through global placement with its
constraint, macro and supply checks and its floorplan and scan check (and
that check once on bad settings, which it must fail),
`signoff run --early` on the bank's placed database and the top's netlist,
the slice outline check, once on the bank's abstract and once on a bad
one, and the check of the top's recorded pin order, once on a bad order. The benches and the flow run in two lanes side by side. It ends with
a line "N passed, N failed".

## Releases

Release 1.0 is commit a1fbb07. Its release run, `make signoff` on a clean
clone of that commit on a new machine, started on 2026-12-27 at 03:11 UTC.
It rebuilt the bank as B12 and its B0 ECO, and the top as S22 and S22R,
with the figures of the run of 86725d1 that first built them at every
stage that both runs report (runs/README.rst), and the hand-off views
were written again from its databases, with the same sizes, slacks and
drops as before. This section was written at 09:17 UTC,
with the verdicts that the run had reached by then
(build/signoff_steps of that run):

| Step | Verdict | Figures |
| --- | --- | --- |
| bank-place to bank-abstract | passed, 76.7 min | B12 rebuilt with every recorded figure, the same views |
| eco-bank | passed, 104.0 min | the B0 ECO rebuilt, 425 cells (1.36%) |
| signoff-bank, signoff-bank-release | SIGNOFF PASS, 28 checks each | `lock` not applicable, since the clone stood beside no copy of the locked limits; `signoff lock` in the clone then passed, and the top's run compared them |
| signoff-bank-b0, signoff-bank-b0-release | SIGNOFF PASS, 29 checks each | `lock` as above |
| scan-flush-bank, stepping-bank, own-drc-lines, own-transition-bank-b0 | passed | 2 chains; 37 cells (0.12%); no marker on either line; worst clock pin 46.9 ps |
| own-transition-bank | failed | 4 clock pins of B12 over 70 ps, worst 92.8 ps (then in signoff/pending; B13 passes since `make bank-clock`) |
| slice-place to slice-repair | passed, 3 h 52 min | S22 and S22R rebuilt, every recorded stage figure the same (runs/slice_signoff.rst) |
| signoff-slice | SIGNOFF OPEN, 25 checks pass | every item that failed is in signoff/pending: slack (setup -375.3 ps at SS, hold -26.5 ps at FF), clocks (6 pins at TT, 66.7 ps), electrical (208 slew pins), drc (92 M4.S.2, 516 M4.W.3) and lvs `wells` (4,376); `record` passes against S22R's recorded figures, and `lock` passes |
| own-checks, scan-flush-slice, stepping-slice, eco-slice, signoff-slice-b0 | no verdict yet: own-checks was still running | in the run of 86725d1, on the same layout: own-checks failed (flat setup -392.9 ps, hold -26.5 ps at FF, skew 344.7 ps, 56 clock pins over 70 ps), scan-flush-slice passed (17 chains), stepping-slice and eco-slice failed (8.52% counted; the ECO stops unrouted at 12.71%), and signoff-slice-b0 was not run |

Release 1.0 delivers the bank in both revisions, signed off, and the top
in A0 only, not signed off. What stays open, each with its row in
signoff/pending and its best figure:

| Item | Best figure (run) | What limits it |
| --- | --- | --- |
| Top setup | -331.3 ps at SS (S19R, not rebuilt by the repository); -375.3 ps in the release (S22R) | the request broadcast into the far banks (230 endpoints and the worst path), limited by the broadcast's repeaters and slew within its budget, with the credit returns and bank resets across the strip (11); the far banks' valids into the egress arbiters (51), which need a registered valid, 11 cycles of latency against 10; the ingress's accept decision into the egress, ingress and CSR (69), the core reset into the egress arbiters (29), input ports behind hold repair's delay cells (27), scan hops into the far banks (6) and two paths inside the egress, for which no remedy has been worked out |
| Top hold | -15.4 ps at FF (S19R); -26.5 ps at FF, -15.2 ps at TT, -12.6 ps at SS (S22R) | the mesh and LLC input port registers, whose budgets hang on a branch of the tree about 1 ns from theirs |
| Top slew | 208 pins over 120 ps, worst 352.2 ps (S22R) | egress entry inputs and the buses' repeaters, repaired on estimates that the routed wires exceed |
| Top clock-pin slew at TT | 6 pins, worst 66.7 ps (S22R; S19R passed) | the egress entries' gated trees |
| Skew across the hierarchy, SRAM advance | 344.7 ps at SS, 217.8 ps at FF; SRAMs 9.8 to 14.3 ps ahead at FF (S22R) | separate branches of about 850 ps below the trunk; the bank's SRAM advance is built of buffer delay |
| Top clock transition | 56 pins over 70 ps, worst 105.2 ps (S22R) | the trunk, which the repair stage leaves alone |
| Bank clock transition | 4 pins over 70 ps, worst 92.8 ps (B12); none over 50 ps in B0 | the sharer row gates' leaf net; repaired after the release by `make bank-clock` (B13: none over 70 ps, worst 56.0 ps) |
| Top B0 | delivered after the release as S22C, not signed off: 2,057 cells (3.88%), setup -354.8 ps, hold -55.7 ps, 6,012 pins over 80 ps | the full repair needs 12.71% of the cells or more; the ECO's new route moved hold at bank 2's egress entries |
| SRAM power in the IR budget | each SRAM counts its Liberty's 2.42 mW and the 3 mW of the locked limits in sign-off and in the views' report (5.4 mW), where the requirements assume 3 mW; B12 at 3 mW in all: 0.34%, 0.30% | the limits take the fakeram models to carry no power (signoff/pending, `sram-power-limit`) |
| Top DRC rows M4.S.2, M4.W.3 and LVS wells | tool rows, with `make own-drc-lines` and `make own-wells` passing in their place | the sign-off run's view of the hardened banks at the top |

The earlier release run, of 86725d1 on 2026-12-26, ended with 22 of its
28 steps passed. It showed that the repository did not rebuild S19R, the
layout whose figures were then recorded, and its top, S22R, became the
top's layout (runs/slice_signoff.rst).
