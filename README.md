# dolomite-dir

dolomite-dir is one of the 32 directory slices of a 64-core server
processor. It tracks the lines of its 1/32 of memory with a full 64-bit
sharer vector per line, in eight banks of 256 sets by 8 ways, and turns
every invalidation into one multicast mesh flit. The slice is written in
SystemVerilog and implemented in ASAP7 at 850 MHz: the top level `dir_slice`
and eight copies of the hardened bank `dir_bank`, each with six
fakeram_256x128 SRAMs, in a strip about 1:7 between a mesh stop and an LLC
slice.

![Routed dir_bank](runs/dir_bank_routed.png)

The routed bank (run B12 of runs/README.rst): six SRAMs as three facing
pairs along the south edge, the tag pair's channel wider than the sharer
pairs', ports on the north edge. The top after its clock tree is
runs/dir_slice_placed.png (run S14, with the 43.2 um band), the routed top
is runs/dir_slice_routed.png (S14), and the placed bank of B12 is
runs/dir_bank_placed.png. `make pictures` draws all four.

## Targets and results

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Throughput, spread traffic | at least 990 requests per 1000 cycles | 1000 | bench `workload` | 7b2699e |
| Invalidation latency, no contention | at most 10 cycles | 10 (9 with no write due) | bench `latency` | 7b2699e |
| Bank size | about 22,000 cells | 24,572 at synthesis with 22 entries, 29,063 placed, 31,257 routed | B12 | 23235f9 |
| Bank placed setup, SS | WNS no worse than -59 ps | +8.9 ps, TNS 0.0 ps | B12 | 23235f9 |
| Bank global route | no overflow in the pin channels | 0 in every channel and 0 in all, after the tree | B12 | 23235f9 |
| Bank detailed route | no violation | 0 (38 min) | B12 | 23235f9 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (B11: 28) | B12 sign-off | 23235f9 |
| Bank sign-off, slack | no negative slack | setup +22.7 ps at SS, hold +5.4 ps at FF | B12 sign-off | 23235f9 |
| Bank sign-off, slew | 120 ps | none over, worst 99.1 ps at SS (B10 had 4 pins over, worst 127.8 ps) | B12 sign-off | 23235f9 |
| Bank DRC, LVS, IR drop | clean, clean, at most 1% | clean, clean, VDD 0.502% and VSS 0.490% | B12 sign-off | 23235f9 |
| Bank clock tree | SRAMs about 50 ps ahead of the registers | 53.6 ps ahead, register skew 42.8 ps, clock-pin slew 42.4 ps at TT | B12 | 23235f9 |
| Bank clock transition, B0 | 50 ps at every clock-tree pin | 9 pins over, worst 92.8 ps at a clock gate's clock pin (SS) | B12, `make stepping-bank` | 23235f9 |
| Bank B0 ECO size | within 5% of the cells | 37 cells, 0.12% | B12, `make stepping-bank` | 23235f9 |
| Bank hold-buffer area | under 10% of standard-cell area | 3.85% (1,633 cells) | B12, `make own-area-bank` | 23235f9 |
| Bank utilization | 54% | 53.48% routed | B12, `make own-area-bank` | 23235f9 |
| Bank SLVT share | at most 28% of cells | 0% | B12, `make own-area-bank` | 23235f9 |
| Bank pin channels | at least 11 um | 11.016, 19.992 and 11.016 um | B12 | 23235f9 |
| Bank power | none set | 36.02 mW on the workload at TT | B12 sign-off | 23235f9 |
| Bank scan flush | every chain flushes | 2 chains, 2,941 scan flip-flops, pass | B12, `make scan-flush-bank` | 23235f9 |
| Top size | at most 1.5 times the planned 30,000 cells at synthesis | 19,507 at synthesis, 42,281 placed | S12 | 5cce23c |
| Top placed setup, SS | WNS no worse than -59 ps | -25.4 ps, TNS -49.3 ps (S13); -62.3 ps, TNS -87.4 ps with the pins off the straps (S14) | S13, S14 | f2f2ab9, e7a35f1 |
| Top clock tree | plan's trunk and binary tree, top matched to the banks' insertion | bank pins within 6.2 ps, top registers 1,295 to 1,459 ps, means 1,417 and 1,423 ps against the banks' 1,430 ps | S12 | 5cce23c |
| Top setup after the tree, SS | no negative slack at sign-off | -164.0 ps, TNS -6,959 ps, hold -0.6 ps (S13); -95.0 ps, TNS -2,396 ps, hold -1.1 ps with the clock gates cloned (S14) | S13, S14 | f2f2ab9, e7a35f1 |
| Top global route | no overflow | 563 tracks of overflow after 10 rounds (S13: 708; S10 in the 20 um band: 184,489, not converged) | S14 | e7a35f1 |
| Top detailed route | no violation | 0 violations (45.7 min, 12 threads); S13 had 11 where mesh pins stood on an M5 strap | S14 | e7a35f1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, IR drop, routing and levels among them); drc, lvs, slack, clocks and electrical miss, each in signoff/pending | S14 sign-off (runs/slice_signoff.rst) | 39009a4 |
| Top sign-off, slack | no negative slack | setup -389.9 ps at SS (405 endpoints), hold -185.4 ps at SS and -138.5 ps at FF (2,598 endpoints at FF); S13: -479.0, -303.2 and -226.5 ps | S14 sign-off | 39009a4 |
| Top sign-off, slew and clocks | 120 ps; capacitance; port skew 58.8 ps; clock slew 60 ps at TT | 1,544 pins over at SS, worst 1,308 ps at the cloned gates' enables; 11 drivers over their capacitance; port skew passes; clock slew 87.3 ps at TT | S14 sign-off | 39009a4 |
| Top DRC and LVS | clean | DRC 580 markers in 2 rules, all at SRAM edges inside the banks, where the bank's own DRC on the same GDS passes (tool rows); S13's 4 at the north pins are gone; LVS passes but for `wells` (a tool row, `make own-wells`: 5,382 of 5,382 wells on a tap); routing passes | S14 sign-off | 39009a4 |
| Top IR drop | at most 2% | VDD 1.85%, VSS 1.98%, power 298.1 mW (S13: 1.82%, 1.99%) | S14 sign-off `ir` | 39009a4 |
| Top flat timing | no negative slack across the hierarchy | setup -403.6 ps at SS, hold -209.3 ps at SS and -148.7 ps at FF (S13: -488.4, -322.9, -237.3 ps) | S14, `make own-checks` | 39009a4 |
| Skew across the hierarchy | at most 100 ps | 352.3 ps at SS (1,231.3 to 1,583.6 ps), 222.0 ps at FF (S13: 459.6 ps) | S14, `make own-checks` | 39009a4 |
| Top clock transition | 70 ps (A0), 50 ps shown (B0) | 119 pins over 70 ps, 501 over 50 ps at SS, worst 132.7 ps (S13: 220.4 ps) | S14, `make own-checks` | 39009a4 |
| Top hold-buffer area, SLVT | under 10%; at most 28% | 1.60% (1,470 cells); 0% | S14, `make own-checks` | 39009a4 |
| Top scan flush | every chain flushes | 17 chains, 31,812 scan flip-flops, pass on the routed netlists | S14, `make scan-flush-slice` | 39009a4 |
| Top B0 ECO size | within 5% of the cells | 7,421 cells, 16.42% of 45,200 (S13: 18.73%) | S14, `make stepping-slice` | 39009a4 |
| Slice outline | about 1:7 | 1,221.9 by 210.6 um (5.8 to 1), band 43.2 um, channels 11.88 um; fixed at RTL freeze, listed in signoff/pending | S12 | 9f8e5a3 |
| Mutants, slice level | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (survivors in runs/mutants.rst) | S13 sign-off `mutants` | RTL 4a4f47d |
| Mutants, bank level | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | B12 sign-off `mutants` | RTL 7b2699e |
| Coverage, bank level | 90% of lines and branches | lines 98.9%, branches 96.2%; in CI | B12 sign-off | RTL 7b2699e |
| Coverage, slice level | 90% of lines and branches | lines 99.4%, branches 97.9%; in CI | S13 sign-off `coverage` | RTL 4a4f47d |
| RTL freeze | declared once both levels have run in full | frozen at the RTL of 4a4f47d (doc/plan.rst, RTL freeze) | -- | declared in 0038f29 |

## State

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the Murphi models of the protocol and the
bank pipeline (`make model`, no error), the RTL at full size, the testbench
(every run passing under the sign-off harness), the constraints of both
levels and modes, and the bank from RTL to GDS.

The bank is signed off: `signoff run signoff/dir_bank.toml` ends SIGNOFF
PASS on B11 (28 checks) and on B12 (29 checks, its record check included),
and B12's figures are in runs/signoff.csv (runs/bank_signoff.rst). B12,
with every pin on M5, is the bank's current layout. Its scan chains flush
on the routed netlist.

The top's band is 43.2 um tall (1,221.9 by 210.6 um), sized by the hub's
wiring on S10's global route, which did not converge in the 20 um band.
S13, the top on B12's views with the egress arbiter's push through one
gate, was the first top with a complete sign-off run; S14 is S13 with its
north pins kept off the M5 straps and its clock gates cloned, one clone per
40 um of their registers' span. S14 places at -62.3 ps, ends its tree at
-95.0 ps, routes globally with 563 tracks of overflow and in detail with
no violation, and has a GDS (runs/slice_clock_route.rst).

S14's complete sign-off run (runs/slice_signoff.rst) passes 23 checks,
among them the bench, coverage, mutants, gate-level simulation, both
equivalence checks, structure, crossings, routing, power, IR drop (1.98% at
most) and levels. DRC, LVS, slack, clocks and slew miss, and each miss
stands in signoff/pending with its figure and cause: setup -389.9 ps on
the buses to the far banks, hold -185.4 ps into the egress entries, whose
gated trees still come later once routed than on their estimate, and
1,544 pins over the slew limit, the worst at the cloned gates' enables,
which the next run buffers; no repair runs on the routed estimate yet.
Three rows are tool rows: the lvs item `wells`, for which `make own-wells`
stands in, and DRC's M4.S.2 and M4.W.3 markers inside the banks at the
SRAM edges, which the top's run checks without the SRAMs' LEF pins and for
which the bank's own DRC runs on the same GDS stand in. The own checks
(flat timing, skew, clock transition, area), the scan flush of the routed
top and the hand-off views of both levels have run on S13 and S14; the
flat timing, skew, clock transition and the B0 stepping report fail.

The RTL is frozen at 4a4f47d (doc/plan.rst, RTL freeze), with both
levels' outlines.

Open: the top's timing, slew, clock skew and the enables of the cloned
clock gates, and the tool rows. Only the bank is signed off.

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
| `make signoff-bank signoff-slice` | a full sign-off run of one level |
| `make signoff` | both levels from a clean checkout, then sign-off, the own checks, the scan flushes and the B0 stepping reports of both levels (hours, outside CI) |
| `make bank-eco` | the Vt-swap slew ECO on the routed bank (not part of `bank-all`) |
| `make bank-abstract slice-synth slice-floorplan slice-place` | the top's flow stages on the bank's views |
| `make slice-cts slice-groute slice-droute slice-final` | the top's clock tree, global and detailed route, and GDS (`make slice-all` runs every stage) |
| `make handoff-bank handoff-slice` | the hand-off views of a routed level in build/handoff: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make scan-flush-bank scan-flush-slice` | scan shift simulation of a level's netlist (placed by default, `SCAN_BANK_NETLIST` or `SCAN_SLICE_NETLIST` for a routed one) |
| `make own-checks` | flat timing, skew, clock transition, area targets and the top GDS's well taps (`make own-wells`, in place of sign-off's lvs item `wells` at the top) beside sign-off |
| `make stepping-bank stepping-slice` | the routed level timed against the B0 figures, with the count of cells a B0 ECO would change |
| `make pictures` | the layout pictures in runs/ |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the Icarus check, the bank's flow through global placement with its
constraint, macro and supply checks and its floorplan and scan check (and
that check once on bad settings, which it must fail), and
`signoff run --early` on the bank's placed database and the top's netlist.
It ends with a line "N passed, N failed".
