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

The picture is runs/dir_slice_placed.png. The arbiter and flit assembly of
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

Open
----

* The buses must be buffered by a script of the flow (flow/dir_slice/
  repeaters.tcl places repeaters in the band) before repair_design, so that
  repair has only local work left.
* The top's cell count is 32% above the plan. Most of it is dir_egress,
  whose 24 four-deep queues hold about 6,200 flip-flops.
* Placed timing, the layout picture and the early sign-off run on a placed
  top are not available yet. CI runs the early sign-off run on the
  synthesized netlist.
