# dolomite-dir

dolomite-dir is one of the 32 directory slices of a 64-core server
processor. It tracks the lines of its 1/32 of memory with a full 64-bit
sharer vector per line, in eight banks of 256 sets by 8 ways, and turns
every invalidation into one multicast mesh flit. The slice is written in
SystemVerilog and implemented in ASAP7 at 850 MHz: the top level `dir_slice`
and eight copies of the hardened bank `dir_bank`, each with six
fakeram_256x128 SRAMs, in a strip about 1:7 between a mesh stop and an LLC
slice.

![Placed dir_bank](runs/dir_bank_placed.png)

The placed bank (run B10 of runs/README.rst): six SRAMs as three facing
pairs along the south edge, the tag pair's channel wider than the sharer
pairs', ports on the north edge. The placed top is
runs/dir_slice_placed.png (run S9).

## Targets and results

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Throughput, spread traffic | at least 990 requests per 1000 cycles | 1000 | bench `workload` | 7b2699e |
| Invalidation latency, no contention | at most 10 cycles | 10 (9 with no write due) | bench `latency` | 7b2699e |
| Bank size | about 22,000 cells | 24,572 at synthesis with 22 entries, 29,126 placed, 31,378 routed | B10 | 3222af2 |
| Bank placed setup, SS | WNS no worse than -59 ps | +3.2 ps, TNS 0.0 ps | B10 | 24c4cf0 |
| Bank global route | no overflow in the pin channels | 0 in every channel and 0 in all, after the tree | B10 | 3222af2 |
| Bank detailed route | no violation | 0 after 9 iterations (48 min) | B10 | 3222af2 |
| Bank sign-off, slack | no negative slack | setup +35.9 ps at SS, hold +9.1 ps at FF | B10 sign-off | 3222af2 |
| Bank sign-off, slew | 120 ps | 4 pins over at SS, worst 127.8 ps at a clock-tree leaf buffer's input (pending) | B10 sign-off | 3222af2 |
| Bank DRC, LVS, IR drop | clean, clean, at most 1% | clean, clean, VDD 0.498% and VSS 0.443% | B10 sign-off | 3222af2 |
| Bank clock tree | SRAMs about 50 ps ahead of the registers | 53.6 ps ahead, register skew 59.3 ps, clock-pin slew 53.2 ps at TT | B10 | 24c4cf0 |
| Bank hold-buffer area | under 10% of standard-cell area | 3.94% (1,672 cells) | B10, `make own-area-bank` | 3222af2 |
| Bank utilization | 54% | 53.52% routed | B10, `make own-area-bank` | 3222af2 |
| Bank SLVT share | at most 28% of cells | 0% | B10, `make own-area-bank` | 3222af2 |
| Bank pin channels | at least 11 um | 11.016, 19.992 and 11.016 um | B10 | 24c4cf0 |
| Bank power | none set | 35.99 mW on the workload at TT | B10 sign-off | 3222af2 |
| Top size | at most 1.5 times the planned 30,000 cells at synthesis | 19,507 at synthesis, 37,057 placed | S9 | 4ba9782 |
| Top placed setup, SS | WNS no worse than -59 ps | -25.3 ps, TNS -173.3 ps | S9 | 4ba9782 |
| Slice outline | about 1:7 | 1,221.9 by 187.7 um (6.5 to 1), channels 11.88 um | S9 | 4ba9782 |
| Mutants, slice level | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (survivors in runs/mutants.rst) | sign-off `mutants` | RTL 7b2699e |
| Mutants, bank level | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | sign-off `mutants` | RTL 7b2699e |
| Coverage, bank level | 90% of lines and branches | lines 98.9% (455 of 460), branches 96.2% (152 of 158); not in CI yet | B10 sign-off | RTL 7b2699e |

## State

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the Murphi models of the protocol and the
bank pipeline (`make model`, no error), the RTL at full size, the testbench
(11 runs, every one passing under the sign-off harness), the constraints of
both levels and modes, both levels placed within the placed-timing target
(B10 and S9), and the bank's global and detailed routing.

The bank has a routed database, a GDS and a complete sign-off run (B10,
runs/bank_signoff.rst). With its figures recorded in runs/signoff.csv, the
verdict is SIGNOFF OPEN: 27 checks pass, and the slew limit on four pins is
open in signoff/pending.

Open: the bank's four slew misses; the top's clock tree, routing and GDS,
and with them flat timing, skew and clock transition across the hierarchy, the top's IR drop and its
sign-off run; a scripted ECO stage on the routed bank; the scan flush of
the routed netlists; coverage in CI; RTL freeze. Nothing is signed off.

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
| `make signoff` | both levels from a clean checkout, then sign-off and the own checks (hours, outside CI) |
| `make bank-abstract slice-synth slice-floorplan slice-place` | the top's flow stages on the bank's views |
| `make scan-flush-bank scan-flush-slice` | scan shift simulation of the placed levels |
| `make own-checks` | flat timing, skew, clock transition and area targets beside sign-off |
| `make pictures` | the layout pictures in runs/ |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both
levels, the Icarus check, the bank's flow through global placement with its
constraint, macro and supply checks and its floorplan and scan check (and
that check once on bad settings, which it must fail), and
`signoff run --early` on the bank's placed database and the top's netlist.
It ends with a line "N passed, N failed".
