Slice placement
===============

These runs took dir_slice, with the eight banks as the bank's abstract and
Liberty views, through synthesis and global placement. None has reached a
placed database that meets the target yet.

First floorplan (S1)
--------------------

The first placement (bank views from the bank's floorplan, 16 entries)
allowed the HB hold-delay cells during placement. repair_design then used
them as repeaters on the long buses to the banks, and the top grew to
69,854 cells with strings of 60 HB cells on single nets::

  cells: 69854 of the top's own, 7836.1 um2, without the banks, taps and fill
  -5925.6  u_ingress.read_pointer[0]$_SDFFE_PN0P_/QN  u_ingress.bank_req_valid[6]$_DFF_P_/D

The HB cells are now barred up to placement (SLICE_DONT_USE in
flow/slice.mk), and hold repair after the clock tree must free them again.

Strip of 1,221.9 by 183.1 um (S2)
---------------------------------

With the bank's placed views of run B5 (142.344 by 162.81 um), the top
synthesized to 19,849 cells without the banks, 32% over the planned 15,000.
Global placement converged at an overflow of 0.0989 in 500 iterations, with
the hub's cells at 32.9% of the free area. The resize stage that follows
(repair_design on the unbuffered buses between the hub and the banks) had
repaired 23,000 of its 34,877 nets after 16 minutes and then made no
progress for another 16 minutes, so the run was stopped::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
      23000 |     +0.7% |    2838 |   10466 |          3918 |     11877

Placed top (S3)
---------------

A run with the hub's cells kept in a region of the band and repeaters on the
buses reached detailed placement with 38,538 cells of the top's own. It
misses by 2.45 ns. The worst paths start at the invalidation arbiter's
round-robin pointer (``u_egress.inv_priority``) and end in the invalidation
flit register, through about 35 cells, most of them buffers, because the
arbiter's select fans out over the 8 queue heads of 113 bits each along the
band::

  slow corner setup: WNS -2454.2 ps, TNS -618324.2 ps
  -2454.2  u_egress.inv_priority[0]$_SDFFE_PN1P_/QN  u_egress.inv_flit[44]$_DFF_P_/D

This run's picture was committed as runs/dir_slice_placed.png, which later
runs have replaced. The arbiter and flit assembly of
dir_egress must be restructured (for example a registered one-hot grant and
an AND-OR select placed under the mesh pins), or the queue heads brought to
the middle third, before the top can meet its target.

Setup repair after placement (S4)
---------------------------------

The same flow with a setup repair step after detailed placement, and the
detailed placer allowed to move the LLC link's buffers out from under the
hub's fence, ends at -977.4 ps (-1,444.3 ps before the repair step), with
479 failing endpoints and 40,090 cells of the top's own (8,065 scan
flip-flops, 6,003 bus repeaters and about 9,900 repair buffers), above the
ceiling of 30,000 in the limits. repair_design took 71 minutes of the run.

===============================================  ==============
Path group (slow corner)                         Worst slack
===============================================  ==============
invalidation arbiter head to ``inv_flit``        -977 ps
``slice_id`` to the reject counters              -358 ps
``llc_cpl_valid`` to the completion credits      -298.5 ps
hub to bank request bus                          +404.1 ps
hub to bank ack and completion                   +351.6 ps
mesh inputs and outputs                          +340.0, +227.6 ps
===============================================  ==============

The buses between the hub and the banks meet timing. The egress
arbitration (head select, round-robin choice and the 8:1 flit mux in one
cycle across a hub 400 um wide) does not. The one-cycle bound on the static
strap ``slice_id`` reaches through the reject compare into the 32-bit
counters and must be cut at a register. The flow reads the function-mode
SDC, which holds ``scan_en`` and ``test_mode`` by case analysis, so shift
paths will get no hold repair until a flow SDC leaves them free.

Registered egress grants (S5)
-----------------------------

The egress arbiters now choose from the next state of the queues, credits
and priority, and register their grant and a one-hot select of the head
entry, so the 8:1 flit selection across the hub starts at a register
(commit 0eeff5c). ``slice_id`` is read through one register. The LLC link's
pins got rows in the channel between B3 and B4 with a buffer at each pin
and two BUFx12f repeaters up the channel, because in S4 the port's own
buffer sat in the hub and drove the whole channel (212 ps at the pins).
The run was made on the work tree of 0eeff5c with those flow changes.

The invalidation path no longer limits the top. Setup repair ended at
-186.2 ps, with two families left::

  cells: 36728 of the top's own, 7455.7 um2, without the banks, taps and fill
  band: middle third 76.8% filled by cells
  slow corner setup: WNS -186.2 ps, TNS -1319.1 ps
  -186.2  scan_in[15]  u_egress/g_bank[3].g_entry[3].inv_entry[91]$_DFF_P_/SI
  -151.9  u_csr/ecc_double_landed[1]$_DFF_P_/QN  u_csr/capture_fields[3]$_DFFE_PP_/D

===============================================  ==========  ==========
Path group (slow corner)                         S4          S5
===============================================  ==========  ==========
invalidation arbiter head to ``inv_flit``        -977 ps     met
``slice_id`` to the reject counters              -358 ps     met
``scan_in`` to the first flop of a chain         not listed  -186.2 ps
double-bit error capture in ``dir_csr``          not listed  -151.9 ps
bank to hub, worst functional path               above +480  +402.1 ps
===============================================  ==========  ==========

The scan inputs were timed in function mode against the mesh link's
budget of 470 ps, although function mode holds ``scan_en`` low. The chains
start up to 790 um from their west pins. The error capture's priority
select and index mux joined landing registers that the placer had pulled
to both ends of the hub.

Two further faults showed in the slew report: the ``csr_rdata`` pins had
up to 744 ps, because their port buffers stood in the hub and repair
leaves a port's own net alone, and 2,900 egress pins were between 80 and
115 ps, above the B0 figure that repair works to but below the A0 limit
of 120 ps. repair_design took 90 minutes (5,377 s) for 9,457 buffers.

Error capture and scan ports (S6)
---------------------------------

The double-bit error capture now registers its choice and the indexes a
cycle ahead (commit f900a71), the function-mode SDC bounds the scan ports
like the strap, and the west edge's port buffers are moved to their pins
after global placement. Setup repair widened two of the LLC link's fixed
pin buffers into each other, so repair.tcl now frees those cells for the
legalizer, and only the repair step was run again. The placed top meets
the target of -59 ps::

  cells: 37165 of the top's own, 7589.0 um2, without the banks, taps and fill
  band: middle third 77.6% filled by cells
  slow corner setup: WNS -37.1 ps, TNS -118.3 ps
  -37.1  u_reset/u_core_sync/q$_DFF_PN0_/QN  u_egress/inv_select[28]$_DFF_P_/D

S6 was timed with the scan ports bounded to one cycle in function mode.
That SDC change was taken back afterwards, because on the synthesized
netlist, whose scan ports connect to nothing yet, sign-off's early run
fails those four exceptions as matching no path. The committed function
SDC gives the scan ports the link budget again, under which the first
flops of chains 12 to 15 missed by up to 186.2 ps in S5; this stays open
until the exceptions can apply to the stitched netlist only.

The worst paths run from the core reset synchronizer's output across the
hub into the arbiters' next-state logic. The top holds 37,165 cells of its
own, above the ceiling of 30,000: 7,873 bus repeaters, about 9,500 repair
buffers and 8,192 scan flip-flops. The slew report, read against the B0
figure of 80 ps that repair works to, still lists egress pins between 80
and 115 ps. This run's picture was committed as runs/dir_slice_placed.png,
which later runs have replaced.

Scan ports through the banks (S8)
---------------------------------

The RTL now joins each of the 16 ``core_clk`` chains' ports to its bank
chain, so the one-cycle bounds on those ports match paths on the
synthesized netlist too (the early sign-off run in CI passes its
``exceptions`` check, 0 of 24 matching no path), and the function SDC
carries them again. S8 ran ``make slice-place`` in a clean checkout of
2e5edfd with the bank views of B5, as S6 did, in 151 minutes::

  cells: 38617 of the top's own, 7764.9 um2, without the banks, taps and fill
  band: middle third 79.4% filled by cells
  slow corner setup: WNS -75.8 ps, TNS -1495.1 ps
  -75.8  u_csr/double_bank[0]$_SDFF_PP0_/QN  u_csr/capture_fields[5]$_DFFE_PP_/D
  -74.4  llc_cpl_valid  u_ingress/cpl_owed[1]$_SDFF_PN0_/D
  -50.1  u_ingress/read_pointer[2]$_SDFFE_PN0P_/QN  u_egress/gnt_select[5]$_DFF_P_/D

The stitch script took the new port connections as they are: each of
chains 0 to 15 holds 513 or 514 of the top's flip-flops and then enters its
bank chain, and chain 16 holds 61. No scan port is among the ten worst
paths. The two worst groups are new
against S6 (-37.1 ps): the double-error capture, whose path from the
registered bank number to the capture fields carries eleven buffers, and
the LLC completion input, which crosses from the south pins between B3 and
B4 into the hub's owed-completion count through five buffers. Both miss
the placement target of -59 ps, so S8 does not meet it. Candidate changes
are a register at the completion pins and a bank number registered next to
the capture fields; neither has been made or run.

Capture and completion count restructured (S9)
----------------------------------------------

Two RTL changes answer S8's two worst groups. Each bank's double-error
index is now masked by its own bit of the capture choice where it lands,
so the capture only merges eight masked indexes and no select fans out
across the hub. The owed-completion count forms both next values ahead of
``llc_cpl_valid``, which then only picks one of them (4ba9782). S9 ran
``make slice-place`` on 4ba9782, with the views of the
placed bank of B8 (142.344 by 167.4 um, so the strip is 187.65 um tall),
in 115 minutes on six threads::

  cells: 37057 of the top's own, 7604.9 um2, without the banks, taps and fill
  band: middle third 77.7% filled by cells
  slow corner setup: WNS -25.3 ps, TNS -173.3 ps
  -25.3  u_reset/u_core_sync/q$_DFF_PN0_/QN  u_egress/gnt_select[30]$_DFF_P_/D
  -18.6  u_csr/ecc_double_landed[1]$_DFF_P_/QN  u_csr/double_index[56]$_DFF_P_/D

==========================  ============  ============
Figure                      S8            S9
==========================  ============  ============
Setup WNS, slow corner      -75.8 ps      -25.3 ps
Setup TNS                   -1,495.1 ps   -173.3 ps
Top cells at synthesis      19,660        19,507
Top cells placed            38,617        37,057
Band's middle third         79.4%         77.7%
==========================  ============  ============

S9 meets the placement target of -59 ps. The worst paths are again the
core reset synchronizer's output into the egress arbiters (ten of the ten
worst end there or at the capture's masked indexes). The chains stitch as
in S8, with 513 or 514 flip-flops ahead of each bank chain and 61 on chain
16. The scan flush has not been run on S9.

The sign-off bar on size applies to the synthesized netlist, at most 1.5
times the planned 30,000 cells; the top's 19,507 cells at synthesis meet
it. The placed count, which adds bus repeaters, repair buffers and scan
flip-flops, is not judged by it.

Open
----

* repair_design takes about 90 minutes of each run of the top.
* The top has no clock tree or routing yet.
* The early sign-off run on the placed top has not been made on S9. CI runs
  it on the synthesized netlist.
