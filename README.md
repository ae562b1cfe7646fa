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

The placed bank (run B7 of runs/README.rst): six SRAMs as three facing pairs
along the south edge, ports on the north edge. The placed top is
runs/dir_slice_placed.png (run S8).

## Targets and results

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Throughput, spread traffic | at least 990 requests per 1000 cycles | 1000 | bench `workload` | fd04f42 |
| Invalidation latency, no contention | at most 10 cycles | 10 (9 with no write due) | bench `latency` | fd04f42 |
| Bank size | about 22,000 cells | 24,343 at synthesis with 22 entries, 29,732 placed | B7 | work tree of 2e5edfd, RTL of ff61812 |
| Bank placed setup, SS | WNS no worse than -59 ps | +1.8 ps, TNS 0.0 ps | B7 | work tree of 2e5edfd, RTL of ff61812 |
| Bank setup and hold after the clock tree | no negative slack at sign-off | setup -20.4 ps, TNS -106.2 ps, hold +4.9 ps (from placement parasitics) | B7 | b6ab1ca |
| Bank clock tree | SRAMs about 50 ps ahead of the registers | 54.3 ps ahead, register skew 67.4 ps | B7 | b6ab1ca |
| Bank hold-buffer area | under 10% of standard-cell area | 4.28% after the tree | B7 | b6ab1ca |
| Bank utilization | 54% | 53.74% placed, 55.33% after the tree (over) | B7 | b6ab1ca |
| Bank pin channels | at least 11 um | 14.008 um | B5 | 9e0b7ab |
| Bank global route in the pin channels | no overflow | 90, 1,686 and 2 (fails), total 19,775; setup at global route -389.0 ps | B7 | b6ab1ca |
| Top size | about 15,000 cells (ceiling 30,000) | 38,617 placed (over the ceiling) | S8 | 2e5edfd |
| Top placed setup, SS | WNS no worse than -59 ps | -75.8 ps, TNS -1,495.1 ps (misses; worst paths the double-error capture and the LLC completion input) | S8 | 2e5edfd |
| Slice outline | about 1:7 | 1,221.9 by 183.1 um (6.7 to 1), channels 11.88 um | S2 | fd04f42 |
| Mutants, slice level | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (survivors in runs/mutants.rst) | sign-off `mutants` | RTL ff61812 |
| Mutants, bank level | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` | RTL ff61812 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` | fd04f42 |

The bank has a clock tree and a congested global route (B7). Its detailed
route, GDS and sign-off runs, the top's clock tree and routing, clock
transition, flat skew, IR drop, DRC and LVS are not measured yet.

## State

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the Murphi models of the protocol and the
bank pipeline (`make model`, no error), the RTL at full size, the testbench
(11 runs, every one passing under the sign-off harness), the constraints of
both levels and modes, and the bank's placement on its designed floorplan.

The bank meets the placed-timing target (B7); the top misses it by 16.8 ps
(S8). The scan chains of both placed levels flush in simulation (`make
scan-flush-bank scan-flush-slice`, not yet run on B7 or S8), and `make
own-checks` holds the targets that `signoff` does not measure.

Open: the top's placed timing and cell count, the bank's global-route
congestion in its tag pin channel, and everything after the bank's global
route (detailed routing, GDS, views, the top's clock tree and routing, full
sign-off runs). Nothing is signed off, and no full sign-off run has been
made yet, so there is no signoff/pending file.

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
| `make bank-synth bank-floorplan bank-gpl bank-place bank-route` | the bank's flow stages |
| `make bank-abstract slice-synth slice-floorplan slice-place` | the top's flow stages on the bank's views |
| `make scan-flush-bank scan-flush-slice` | scan shift simulation of the placed levels |
| `make own-checks` | flat timing, skew, clock transition and area targets beside sign-off |
| `make pictures` | the layout pictures in runs/ |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both
levels, the Icarus check, the bank's flow through global placement with its
constraint, macro and supply checks and its floorplan and scan check, and
`signoff run --early` on the bank's placed database and the top's netlist.
It ends with a line "N passed, N failed".
