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

The routed bank (run B11 of runs/README.rst; B12 differs only in its pins): six SRAMs as three facing
pairs along the south edge, the tag pair's channel wider than the sharer
pairs', ports on the north edge. The top after its clock tree is
runs/dir_slice_placed.png (run S13, with the 43.2 um band), the routed top is
runs/dir_slice_routed.png (S13), and the placed bank of B10 is
runs/dir_bank_placed.png.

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
| Top placed setup, SS | WNS no worse than -59 ps | -63.1 ps, TNS -1,815.5 ps (S12); -25.4 ps, TNS -49.3 ps with the arbiter's one-gate push (S13) | S12, S13 | 5cce23c, f2f2ab9 |
| Top clock tree | plan's trunk and binary tree, top matched to the banks' insertion | bank pins within 6.2 ps, top registers 1,295 to 1,459 ps, means 1,417 and 1,423 ps against the banks' 1,430 ps | S12 | 5cce23c |
| Top setup after the tree, SS | no negative slack at sign-off | -312.6 ps, TNS -27,034 ps, hold -1.7 ps (S12); -164.0 ps, TNS -6,959 ps, hold -0.6 ps (S13) | S12, S13 | 5cce23c, f2f2ab9 |
| Top global route | no overflow | 708 tracks of overflow after 10 rounds, where the buses cross the band's middle (S10 in the 20 um band: 184,489, not converged) | S13 | f4bcf35 |
| Top detailed route | no violation | 11 violations, all at one point of the north edge where mesh pins stand on an M5 strap (44.4 min, 12 threads) | S13 | bac8a47 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, IR drop and levels among them); routing, drc, lvs, slack, clocks and electrical fail, each in signoff/pending | S13 sign-off (runs/slice_signoff.rst) | a34a9ce |
| Top sign-off, slack | no negative slack | setup -479.0 ps at SS (374 endpoints), hold -303.2 ps at SS and -226.5 ps at FF (3,525 endpoints at FF) | S13 sign-off | a34a9ce |
| Top sign-off, slew and clocks | 120 ps; port skew 58.8 ps; clock slew 60 ps at TT | 1,231 pins over at SS, worst 771.6 ps; port skew 108.6 ps; cfg_clk slew 81.7 ps at TT | S13 sign-off | a34a9ce |
| Top DRC and LVS | clean | DRC 584 markers in 3 rules (4 at the north pins on a strap, 580 at SRAM edges inside the banks, where the bank's own DRC on the same GDS passes; the M4.W.3 row is a tool row); LVS one short at those pins, and `wells` (a tool row, `make own-wells`: 5,382 of 5,382 wells on a tap) | S13 sign-off | a34a9ce |
| Top IR drop | at most 2% | VDD 1.82%, VSS 1.99%, power 297.5 mW | S13 sign-off `ir` | a34a9ce |
| Top flat timing | no negative slack across the hierarchy | setup -488.4 ps at SS, hold -322.9 ps at SS and -237.3 ps at FF | S13, `make own-checks` | 1643bd8 |
| Skew across the hierarchy | at most 100 ps | 459.6 ps at SS (1,268.2 to 1,727.8 ps), 309.6 ps at FF | S13, `make own-checks` | 1643bd8 |
| Top clock transition | 70 ps (A0), 50 ps shown (B0) | 109 pins over 70 ps, 745 over 50 ps at SS, worst 220.4 ps in the egress entries' gated trees | S13, `make own-checks` | 1643bd8 |
| Top hold-buffer area, SLVT | under 10%; at most 28% | 1.51% (1,395 cells); 0% | S13, `make own-checks` | 1643bd8 |
| Top scan flush | every chain flushes | 17 chains, 31,812 scan flip-flops, pass on the routed netlists | S13, `make scan-flush-slice` | 1643bd8 |
| Top B0 ECO size | within 5% of the cells | 8,424 cells, 18.73% of 44,981 | S13, `make stepping-slice` | 1643bd8 |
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
gate, places at -25.4 ps, ends its tree at -164.0 ps, routes globally with
708 tracks of overflow and in detail with 11 violations at one point, and
has a GDS (runs/slice_clock_route.rst).

S13 has had a complete sign-off run (runs/slice_signoff.rst): SIGNOFF
FAIL, with 23 checks passing, among them the bench, coverage, mutants,
gate-level simulation, both equivalence checks, structure, crossings,
power, IR drop (1.99% at most) and levels. Routing, DRC, LVS, slack,
clocks and slew fail, and each miss stands in signoff/pending with its
figure and cause: setup -479.0 ps on the buses to the far banks, hold
-303.2 ps into the egress entries, whose gated clock trees come out about
150 ps slower once routed than on the estimate they were balanced on, and
1,231 pins over the slew limit, since no repair runs on the routed
estimate yet. The routing and LVS shorts come from three north pins on an
M5 strap, which the flow now avoids (flow/dir_slice/pin_straps.tcl); the
top has not been routed with it. Two rows are tool rows: the lvs item
`wells`, for which `make own-wells` stands in, and DRC's M4.W.3 markers
inside the banks at the SRAM edges, which the top's run checks without
the SRAMs' LEF pins and for which the bank's own DRC runs on the same GDS
stand in. The own checks (flat timing, skew,
clock transition, area), the scan flush of the routed top and the hand-off
views of both levels have run on S13; the flat timing, skew, clock
transition and the B0 stepping report fail.

The RTL is frozen at 4a4f47d (doc/plan.rst, RTL freeze), with both
levels' outlines.

Open: the top's timing, slew and clock skew, its route with the pins off
the straps, and the two tool rows. Only the bank is signed off.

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
