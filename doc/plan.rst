dolomite-dir specification
==========================

dolomite-dir is one of the 32 directory slices of a 64-core server
processor. It tracks the lines of its 1/32 of physical memory that the cores
hold, with a full 64-bit sharer vector for each line, and issues one
multicast invalidation flit whenever sharers must be removed. The slice sits
in a 1:7 strip between a core tile's mesh stop on its north edge and the LLC
data slice on its south edge. The RTL is SystemVerilog, the process is
ASAP7, and the core clock runs at 850 MHz at the SS corner.

The ports, flits, registers and the outcomes of colliding requests are in
the interface description (doc/interface.rst). This document describes how
the slice is built: its units, the bank pipeline cycle by cycle, the pending
table, the memories, the resets, the floorplan and the timing budgets.

Units
-----

=====================  ===========  ====================================================
Unit                   Level        Function
=====================  ===========  ====================================================
``dir_ingress``        dir_slice    request buffer (8 deep, flow-through when empty),
                                    bank steering, bank-conflict stall, rejection of
                                    requests for another slice, ack and completion
                                    routing to the banks
``dir_egress``         dir_slice    per-bank output queues, three round-robin arbiters,
                                    flit assembly, output credit counters, output
                                    registers
``dir_csr``            dir_slice    register port, clock-domain crossing, counters,
                                    error captures, error injection
``dir_reset``          dir_slice    reset synchronizers and the pipelined reset to the
                                    banks
``dir_bank_pipe``      dir_bank     request input slots and credits, slot scheduling,
                                    replay arbitration, output credits
``dir_tag_array``      dir_bank     two tag SRAMs, SEC-DED check and correct, 8-way
                                    compare, victim choice, read-modify-write
``dir_sharer_array``   dir_bank     four sharer SRAMs, way select, read-modify-write
``dir_pending_table``  dir_bank     ``PENDING_ENTRIES`` entries in flip-flops, line and
                                    set compare, ack and completion tracking
``dir_multicast``      dir_bank     sharer vector to invalidation mask, popcount of the
                                    expected acks
``dir_sram_256x128``   wrapper      one fakeram_256x128 macro
``dir_clock_gate``     wrapper      ICGx1 clock gate with test enable
``dir_sync``           wrapper      two-stage synchronizer
=====================  ===========  ====================================================

The bank is hardened once and placed eight times as ``u_bank_0`` to
``u_bank_7``.

Bank ports
----------

The bus between a bank and the hub carries only the fields that the bank
owns. The hub adds the bank and slice bits of the line address and the
reserved bits of each flit. Line addresses on these ports are bits [39:8] of
the line address, so bits [7:0] of the bus are the set and bits [31:8] the
tag. Entries are numbered from 0 to ``PENDING_ENTRIES`` - 1.

====================  ===  =====  =====================================================
Port                  Dir  Width  Description
====================  ===  =====  =====================================================
``core_clk``          in   1      core clock
``core_rst_n``        in   1      synchronous reset, active low, from the hub's reset
                                  pipeline
``req_valid``         in   1      request valid
``req_addr``          in   32     line address bits [39:8]
``req_core``          in   6      source core
``req_opcode``        in   2      0 GetS, 1 GetM, 2 PutS, 3 PutM
``req_txn``           in   8      requester transaction ID
``req_inject``        in   2      error injection: 0 none, 1 single, 2 double
``req_credit``        out  1      one input slot freed (4 slots)
``ack_valid``         in   1      merged ack valid
``ack_entry``         in   5      entry of the directory transaction ID
``ack_count``         in   7      ack count
``cpl_valid``         in   1      LLC completion valid
``cpl_entry``         in   5      entry of the directory transaction ID
``inv_valid``         out  1      invalidation valid
``inv_mask``          out  64     destination mask
``inv_addr``          out  32     line address bits [39:8]
``inv_entry``         out  5      entry
``inv_owner``         out  1      1 for an owner invalidation (opcode 1)
``inv_credit``        in   1      one slot of the hub's invalidation queue freed
``gnt_valid``         out  1      grant valid
``gnt_addr``          out  32     line address bits [39:8]
``gnt_core``          out  6      destination core
``gnt_txn``           out  8      requester transaction ID
``gnt_type``          out  2      0 S, 1 M, 2 put ack, 3 error
``gnt_credit``        in   1      one slot of the hub's grant queue freed
``fwd_valid``         out  1      read to core valid
``fwd_addr``          out  32     line address bits [39:8]
``fwd_core``          out  6      core that receives the data
``fwd_entry``         out  5      entry
``fwd_credit``        in   1      one slot of the hub's forward queue freed
``event_ecc_single``  out  1      a corrected single-bit tag error, one cycle
``event_ecc_double``  out  1      an uncorrectable tag error, one cycle
``event_ecc_index``   out  11     {set, way} of the error
``event_ready``       out  1      the tags have been cleared since reset
``scan_en``           in   1      scan shift enable, also the clock gates' test enable
``scan_in``           in   2      scan chain inputs
``scan_out``          out  2      scan chain outputs
====================  ===  =====  =====================================================

The links between a bank and the hub follow the credit rules of the external
links. Each of the hub's per-bank queues (4 deep) returns its depth as credit
pulses starting 8 cycles after its own release, and the bank returns its
4 request slots only after it has cleared its tags.

Bank pipeline
-------------

A bank handles one request every two cycles on average, because both the tag
and the sharer SRAM are read and then written for every lookup. Each row of
the table is the cycle in which that work is done, and each ends in a
register. Cycle 0 is the cycle in which the request is valid on
``mesh_req_*``.

=====  =====  ==========================================================================
Cycle  Where  Work, ending in a register
=====  =====  ==========================================================================
0      hub    input register at the pins
1      hub    buffer head, steering, conflict check, request bus register
2      wire   hub to bank, ending in the bank's input slot
3      bank   stage A: slot choice, line and set compare, entry allocation, tag SRAM
              address
4      bank   stage B: tag data, SEC-DED and compare of 8 ways, hit or victim
5      bank   stage C: sharer SRAM address of the hit or victim way, tag SRAM write
6      bank   stage D: sharer data, invalidation mask, output register
7      wire   bank to hub, ending in the hub's per-bank queue
8      hub    queue head, arbitration, flit register at the pins
9      pins   invalidation flit valid on ``mesh_inv_*``
=====  =====  ==========================================================================

The sharer SRAM is written in cycle 7. A lookup that starts in cycle t
therefore uses the tag SRAM in cycles t (read) and t+2 (write), and the
sharer SRAMs in cycles t+2 (read) and t+4 (write).

Slot rule
~~~~~~~~~

A lookup may start in any cycle in which no tag write of the bank is due,
that is in a cycle t when no lookup started in t-2. Lookups can therefore
start in two adjacent cycles and then wait two. Because the sharer accesses
follow the tag accesses by two cycles, they never collide either.

A lookup may not start in the cycle after a lookup of the same set, because
the first one's tag write lands only in the cycle after. The second waits
until the write has landed. No data is bypassed between lookups. A lone
request that arrives in a cycle with a write due starts one cycle later,
which is the tenth cycle of the latency count.

In each cycle that the slot rule allows, the bank starts the first of:

1. a tag clear of an entry (see Puts below),
2. a replay of an entry that has been woken, lowest entry first,
3. the request in the oldest input slot, if an entry is free.

A lookup starts only when the bank holds one credit for each of its three
output links, and it keeps those credits until stage D. The candidate of
the highest class is the only one tried in a cycle. If it cannot start, the
slot stays empty.

Stage A
~~~~~~~

A new request is given the lowest free entry. The request's line is compared
with the line of every valid entry, and its set with the set of every entry
that holds a way. The entry allocated in the previous cycle is already in the
table, and a lookup in stage B is of another set, so the compare is complete.

If the line matches an entry, the request's entry waits behind the youngest
entry of that line and does nothing else in this lookup. A replay does no
line compare, because a woken entry already heads its line. If the entry
that a lookup would wait on ends before the wait is registered, the lookup
is woken at once, and a miss that parks on a set is woken at once if an
entry of its set ended during its stages A and B. Without these two rules a
wake-up is lost and the request is never granted. The tag write of
stage C writes the row back unchanged. The entries of one line therefore form
a chain in arrival order, and each entry wakes only the one behind it when it
ends.

The set compare gives an 8-bit mask of the ways that entries of the same set
hold.

Stage B
~~~~~~~

Both tag SRAMs return their row of four ways each. Every way is checked by
its (32,26) SEC-DED code. A syndrome of odd weight is a single-bit error: it
is corrected, the corrected way is used and written back, and
``event_ecc_single`` is raised. A non-zero syndrome of even weight is a
double-bit error: it raises ``event_ecc_double``, and the way is treated as
neither a hit nor a victim and is always written back as read, also by a tag
clear. Both events can pulse in one cycle, once each, and
``event_ecc_index`` names the lowest way with an error. A triple error that
matches no column is reported as single and left uncorrected, which is the
usual limit of a Hsiao code.

A way hits when its state is S or M and its tag equals the request's. If no
way hits, a request that needs a way (GetS or GetM) takes a victim: the
lowest way in state I that no other entry holds, otherwise the first way at
or after the bank's rotating pointer that is held by no other entry.
The pointer moves to the way after the victim only when it chose the
victim, and it moves even if the request then parks for lack of an entry.
If no way can be taken, the request is parked in its entry until an entry
of its set ends.

A GetS or GetM that hits no way in a set with an uncorrectable way takes no
victim. The damaged way may have held the requested line, owned in M by a
core, so a fresh grant could return stale data. The request receives an
error grant (type 3) with its line address and transaction ID instead. It
sends no invalidation and no read, changes no state, and its entry ends in
its own lookup. This lasts until the next core reset clears the tags, so a
set whose eight ways are all uncorrectable never parks a request either.

An entry that waits behind another of its line also holds that line's way.
It takes the way over when it is allocated, and every lookup that writes a
line's way refreshes the way held by the entries of that line. Without this,
a waiter whose predecessor has just ended holds nothing, and a replay of
another line in the same set could evict its line while the waiter still
has to replay. The waiter would then miss and read the LLC while the
back-invalidation of its own line is still out, which returns stale data
for a line in M.

A victim in S or M needs a second entry for its back-invalidation. If no
entry is free, the request is parked until any entry ends, and it is woken
at once if an entry ended during its stages A and B (an end in its stage C
wakes it as usual). One entry is kept for
back-invalidations: a new request starts from its input slot only when two
entries are free, or three while a GetS or GetM is in stage B, so that it
and the lookup ahead of it each find the entry they may need. A new request
therefore never parks for a free entry, and only a replay can. When the
last free entry is taken by a back-invalidation, that entry ends on its
acks alone, so some entry always ends and wakes the parked ones. Without
the kept entry, every entry that ends could be taken by the next new miss,
which then parks too, until every entry is parked and none can end. The
second entry is the lowest free one other than the
entry that a new request takes in the same cycle. Otherwise the
second entry is allocated with the victim's line and way and waits for the
acks of the back-invalidation. The victim's way is given to the new line at
once: the request does not wait for the back-invalidation, because the two
lines are different and requests to the victim's line wait on the second
entry.

Stage C
~~~~~~~

The tag row is written with the new state of the way, which follows from the
request and the old state alone (GetS gives S, GetM gives M, and the row of
a put is unchanged). The codeword of every way is regenerated. The sharer
SRAM that holds the way is read.

Stage D
~~~~~~~

The sharer data of the way arrives. The bank works out the rest of the
protocol table from the old state, the old sharer vector and the request,
and issues at most one invalidation, one read to core and one grant. The new
sharer vector is written in the next cycle. The invalidation mask is the old
vector for an owner invalidation or a back-invalidation, and the old vector
without the requester for an upgrade. The entry records the number of acks
that it expects, which is the number of bits of the mask.

Puts
~~~~

A PutS that removes the last sharer, or a PutM from the owner, must set the
way to I. Its tag write in stage C came before the sharer vector was known,
so the entry stays in the table after its put ack, marked for a tag clear.
The clear is a lookup of its own, ahead of replays and new requests, that
writes the way back in state I with its tag and fresh check bits. The entry ends with the clear, so a request
to the line waits until the way is free.

Ending an entry
~~~~~~~~~~~~~~~

The table counts the acks and notes the completion of every entry. An ack
and a completion may arrive in the same cycle. An entry that waits for an
owner's ack issues its read to core when the ack is in. An entry ends with
its grant, which leaves when every expected ack and, if it sent a read to
core, its completion are in. A back-invalidation entry ends when its acks
are in, and sends no grant. Grants and reads to core from the table use the
output links in cycles that no lookup uses.

The table takes a lookup's results two cycles after stage D (cycle 8), and
an entry that ends in its own lookup, or with its tag clear, ends there.
The table sends at most one grant or back-invalidation end per cycle,
grants first, and only in cycles with no lookup in stage D. Acks and
completions for an entry number at or above ``PENDING_ENTRIES`` are
ignored.

When an entry ends it wakes, in the next cycle, the entry that waits behind
it on its line, every entry parked on its set, and every entry parked for a
free entry. A woken entry replays from the cycle after that at the
earliest, so a new request can start in between, which the kept entry
allows for. A request that arrives in the cycle its predecessor ends still
waits and is replayed.

Memories and bit fields
-----------------------

Each bank has six fakeram_256x128 macros (16.72 um by 84 um, no write mask,
typical-only Liberty). Every write is a whole row, so each array keeps the
row it read for its read-modify-write.

=======  =======  =====================================================================
Array    Macros   Row contents
=======  =======  =====================================================================
Tag      2        four ways of {tag 24, state 2, check 6}, a (32,26) Hsiao code; tag
                  SRAM 0 holds ways 0 to 3 and tag SRAM 1 ways 4 to 7
Sharer   4        two ways of a 64-bit sharer vector, no ECC; sharer SRAM k holds ways
                  2k and 2k+1
=======  =======  =====================================================================

A way's 32 bits are ``{check[5:0], state[1:0], tag[23:0]}`` with the tag in
the low bits. The states are encoded 0 I, 1 S and 2 M, and 3 is never
written. The all-zero codeword is valid, so the tag clear after reset writes
zeros. The sharer vectors carry no ECC, which is a known weakness: a flipped
sharer bit sends an invalidation to a core that does not hold the line, or
misses one that does.

After reset each bank writes all 256 rows of both tag SRAMs with zeros, one
row per cycle, before it returns its request credits. The sharer SRAMs are
not cleared, because a way in state I is never read.

Hub
---

Ingress
~~~~~~~

The request input register at the pins feeds an 8-deep buffer. When the
buffer is empty the registered flit flows through to the buffer head in the
same cycle. The head is decoded and steered in cycle 1:

* A rejected request (wrong slice bits or a reserved opcode) leaves the
  buffer into the hub's 2-deep reject queue, which feeds the grant arbiter.
  It is captured and counted by ``dir_csr``. A full reject queue stalls the
  buffer.
* Any other request goes to the bank in bits [7:5] if the hub holds a
  request credit of that bank, and stalls the buffer otherwise (a bank
  conflict). The hub's credit counter of each bank starts at zero and counts
  the bank's ``req_credit`` pulses.

A request that leaves the buffer returns one ``mesh_req_credit`` pulse. An
armed error injection rides on the first request steered to its bank.

Acks and completions are registered at the pins, decoded by their
transaction ID's bank bits in cycle 1, and registered again at the bank's
port in cycle 2. They return their credit one cycle after arrival, so the
mesh stop and the LLC each see 4 free slots at all times.

Egress
~~~~~~

Every bank output (invalidation, grant and forward) lands in a 4-deep queue
of the hub in cycle 7. Each of the three output links has a round-robin
arbiter over its eight bank queues, and the grant link's arbiter also serves
the reject queue. The arbiter picks one head whose link holds a credit for
cycle 8, but it works from the next state of the queue pointers, link
credits and priority in cycle 7, as the bank's output lands, and registers
its grant and a one-hot select of the head entry. In cycle 8 the registered
select takes the granted head through one AND-OR level of the 32 entries,
the flit is assembled with the bank and slice bits, and the flit register
at the pins is loaded. The grant is the one that the queues' state in
cycle 8 gives, so the order of service is the same as if it were chosen in
cycle 8; only the round-robin choice has moved ahead of the 8:1 selection,
whose wires span the hub. A queue returns a credit pulse to its bank for
every entry taken.

The request decode and the flit assembly read ``slice_id`` through one
register on ``core_clk``, loaded every cycle, so no path runs from the strap
pins through the logic. The strap holds still while ``core_rst_n`` is high,
and the core reset's minimum length covers the register's one cycle.

Register port
~~~~~~~~~~~~~

The registers at 0x000 to 0x00C are answered in the ``cfg_clk`` domain. All
others live in the ``core_clk`` domain. An access crosses with a four-phase
handshake: the ``cfg_clk`` side holds the address, write data and direction
in registers and raises a request level, the ``core_clk`` side samples it
through a synchronizer, performs the access in one cycle, holds the read
data in a register and raises an acknowledge level, which returns through a
synchronizer. The read data register is stable from the acknowledge until
the next access, so the ``cfg_clk`` side can capture it directly.

A core reset drops the acknowledge. The ``cfg_clk`` side sees the core
domain's reset through a synchronizer. If it is waiting for an acknowledge
when it sees the reset, it drops its request, waits until the reset has
ended and the acknowledge is low, and then raises the request again. The
``core_clk`` side leaves reset waiting for a low request before it serves
one, so it never serves an access twice from one request level. A core reset
must last long enough for the ``cfg_clk`` side to observe it, which sets the
minimum length below.

A ``cfg_clk`` reset drops the request. The ``core_clk`` side completes an
access that it had begun, raises its acknowledge, sees the low request and
drops it. The ``cfg_clk`` side leaves reset waiting for a low acknowledge
before it takes an access.

Resets
------

Each reset is asserted asynchronously at its pin and released through a
two-stage synchronizer on its own clock. Every other flip-flop has a
synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. In test mode the synchronizers are bypassed, so that scan controls the
reset.

``core_rst_n`` reaches the hub's logic from the synchronizer's output, and
the banks through two more pipeline stages that are placed in the spine band.
Each bank's queues in ``dir_egress`` take their reset from the same stage as
the bank, so a bank and its queues leave reset in the same cycle.

=================  ==============================  ====================================
Reset              Minimum length                  What sets it
=================  ==============================  ====================================
``core_rst_n``     96 ``core_clk`` cycles          the register port's synchronizer of
                                                   the core reset, which needs up to 3
                                                   ``cfg_clk`` cycles (60 ns, 51
                                                   cycles), plus the synchronizer and
                                                   the two pipeline stages
``cfg_rst_n``      4 ``cfg_clk`` cycles            the synchronizer and the handshake's
                                                   low request
=================  ==============================  ====================================

A core reset alone clears the pending tables, buffers, queues, credit
counters and counters, and the banks clear their tags again afterwards. The
register port keeps running and holds a core-register access until the
reset has ended. A register port reset alone leaves the core domain running
and its counters intact.

Every receiver of a credit link starts returning credits 8 cycles after its
own release. The largest release skew allowed between the two ends of a link
is 4 cycles, so the delay exceeds it with margin.

Floorplan
---------

The slice is a strip between the mesh stop on its north edge and the LLC
slice on its south edge. The eight banks stand in one row along the south
edge, ``u_bank_0`` (B0) in the west to ``u_bank_7`` (B7) in the east. The
hub stands in a column of the strip's full height between B3 and B4, under
the mesh pins and over the LLC pins, and the other neighbours have a plain
channel of at most 12 um between them. A band along the whole north edge
above the banks holds the buses to the banks with their repeaters, the
reset pipeline and the clock trunk. B0 to B3 are mirrored (MY), so that
every bank's request, credit and grant pins stand at the end of its north
edge nearest the hub. The top routes M1 to M7, over the banks on M6 and M7,
and M8 and M9 carry its power.

Bank outline
~~~~~~~~~~~~

Inside a bank the six SRAMs stand upright in one row along the south edge
as three pairs whose pin edges face each other: sharer 0 and 1, tag 0 and
1, and sharer 2 and 3, in R0 and MY orientation only. Each pin channel
holds its pair's row registers and read-modify-write datapath, because the
256 write-data nets of a pair would not fit through a narrower one. The
pending table, control and port registers fill the region north of the
SRAMs, and every port is on the north edge, on M5 and M3.

The width follows from the channels. The sharer channels are at the 11 um
minimum. The tag channel holds the check, correction and compare of eight
ways as well as the row register and the write merge, about 580 um2 of cells
against about 290 um2 in a sharer channel, and takes the rest of a width on
the 0.054 um site grid. At 14.008 um for every channel, the bank's global
route overflowed in the tag channel and over the SRAMs beside it (run B7 in
runs/bank_clock_route.rst); with these widths it had none at placement
(run B8)::

  width  = 6 x 16.72 + 2 x 11.016 + 19.992 = 142.344 um

The height follows from the utilization of 54% (cells, taps and SRAMs over
the core). The placement of run B7, with 22 pending entries, measured
3,934.5 um2 of cells and 92.8 um2 of taps, and its clock tree and repair
added 9.4% to the cell area, so 10% is kept for them::

  core   = (1.10 x 3934.5 + 92.8 + 6 x 1404.48) / 0.54 = 23,792 um2
  height = 23,792 / 142.344 = 167.14 um, so 620 rows of 0.27 um = 167.4 um

Bank size
~~~~~~~~~

``PENDING_ENTRIES`` is 22. The first RTL had 16 entries (run B1), and the
shared package then set 21 and soon after 22. The package records only
that the number was chosen from the bank's synthesized size, and the cells
of those first syntheses were not recorded. The bank's planned size was
then about 22,000 cells, and B5's synthesis at 22 entries, on an older
RTL, measured 22,424.

To record what an entry costs, the frozen RTL was synthesized again at
four settings with the flow's own synthesis step, one thread each, and the
cells were counted without the six SRAMs. At 22 entries this gives the
24,572 cells of the flow's runs::

  make -f $FLOW_HOME/Makefile -f flow/dir_bank/stages.mk \
    DESIGN_CONFIG=flow/dir_bank/config.mk WORK_HOME=<scratch> NUM_CORES=1 \
    DONT_USE_CELLS="<the bank's list, hold cells included>" \
    VERILOG_TOP_PARAMS="PENDING_ENTRIES <n>" <scratch>/results/asap7/dir_bank/base/1_2_yosys.v

=======  ==========  =============
Entries  Bank cells  Pending table
=======  ==========  =============
16       20,001      9,769
21       23,390      12,977
22       24,572      14,251
28       28,345      17,880
=======  ==========  =============

From 16 to 28 entries the bank grows by 695 cells per entry, 676 of them
in the pending table. The outline above must be derived again whenever
``PENDING_ENTRIES`` changes.

The planned sizes are the measured ones. The bank is 24,572 cells at
synthesis, its SRAMs not counted (run B12, with the bank's RTL of
7b2699e), against the first estimate of about 22,000. The top's own logic
is 19,272 cells at synthesis, the eight banks not counted (runs S13 and
S14, the frozen RTL), against about 15,000. The ceilings of sign-off's
size check, set at twice the first estimates, did not change.

Slice outline
~~~~~~~~~~~~~

Chip integration places the slice between the mesh stop and the LLC slice,
in a slot that takes a strip of about 1:7 (a length of 6.65 to 7.35 times
its height) and at most 285,000 um2. The outline frozen with the RTL, a
43.2 um band with the hub in its middle third, gave 1,221.9 by 210.6 um
(5.8:1), and its global route ended with 563 tracks of overflow where the
eight banks' buses converged on the hub inside the band (run S14 in
runs/slice_signoff.rst). The outline was therefore changed after the
freeze, with the RTL unchanged. Two floorplans were taken to global route
on the frozen RTL (runs/slice_floorplan.rst): banks reshaped to 159 by
150 um under a 43.2 um band (candidate A), and the signed-off banks with
the hub in a full-height column (candidate B). B routed with no overflow,
and A with 147 tracks of it at the hub, so B was taken.

The band is sized from the wires that cross it at each edge of the column.
Each bank has 213 outputs and 9 inputs of its own, and the 68 request
wires are shared, so 956 wires pass each edge, against about 28 usable
horizontal tracks per um of band on M2, M4 and M6. The height is then
fixed, and the ratio sets the length, with the column taking what the
banks and their six channels leave. B4's west edge is rounded down to the
0.432 um grid that keeps the bank's pins on the top's tracks::

  pitch  = 0.432 x floor((142.344 + 12) / 0.432) = 154.224 um
  wires  = 4 x 222 + 68 = 956
  band   = 956 / 28 = 34.1 um, so 127 rows (34.29 um) and a 1.08 um halo = 35.37 um
  height = 167.4 + 35.37 = 202.77 um
  B4     = 0.432 x floor((6.85 x 202.77 - 3 x 154.224 - 142.344) / 0.432) = 783.648 um
  column = 783.648 - (3 x 154.224 + 142.344) = 178.632 um
  length = 783.648 + 3 x 154.224 + 142.344 = 1,388.664 um

The strip is 1,388.664 by 202.77 um, a ratio of 6.85 and 281,579 um2. The
ratio of 6.85 leaves the area 1.2% under its ceiling, and a taller band
would take it over (at 7:1 a 35 um band needs 286,760 um2). The channels are
11.88 um wide, and the column spans 605.016 to 783.648 um, inside the north
edge's middle third (462.9 to 925.8 um). scripts/check_outline.tcl derives
the outline from the bank's abstract with the floorplan's own rules and
holds it to these figures in CI.

Pins
~~~~

=========================================  =============================================
Pins                                       Side
=========================================  =============================================
``mesh_req_*``, ``mesh_ack_*``,            north edge, middle third, each link
``mesh_inv_*``, ``mesh_gnt_*``             contiguous
``llc_fwd_*``, ``llc_cpl_*``               south edge, under the hub's column
``csr_*``, clocks, resets, ``slice_id``,   west edge
``scan_*``, ``test_mode``
none                                       east edge
=========================================  =============================================

Clocks
------

``core_clk`` enters on the west edge at the band. Its trunk runs along the
band to the middle of the hub's column, where the hub's registers are, and
from there a binary tree along the band feeds the eight bank clock pins and
another the top's register groups, each group behind a delay chain of its
own that starts at the centre of its registers. The trunk and tree buffers
stand in the band at a spacing chosen for the B0 clock transition of 50 ps.
Each bank builds its own tree from its clock pin. The SRAMs are clocked
about 50 ps ahead of the bank's registers, because their inputs need 50 ps
of hold at every corner and a hold buffer at each of a bank's 828 SRAM
inputs would break the hold-buffer budget. Before the tree exists the
constraints give the SRAM clock pins a latency of -50 ps for the same
reason. The hub's register groups are delayed to match the banks'
insertion. ``cfg_clk`` clocks the register port only and has a tree of its
own.

Skew across the hierarchy is measured flat, at the slow and the fast
corner, on the flip-flop clock pins of both levels, and must be at most
100 ps. The SRAM clock pins are left out of that figure, because their
advance is planned: each SRAM must be clocked 50 +/- 25 ps ahead of the mean
arrival at its own bank's registers. The 48 SRAM clock pins alone spanned
79 ps on S13, so counted with the registers the planned advance would
leave the 100 ps out of reach. Both figures come from the same script
(``make own-clocks``).

Every bank-to-hub and hub-to-bank path runs through separate branches of
the tree below the trunk's end, about 850 ps on each side at the slow
corner, and 5% of on-chip variation on both costs about 85 ps of each such
cycle (Timing budgets).

Scan and clock gating
---------------------

Every flip-flop but the synchronizers is a scan flip-flop. ASAP7's only scan
cell, SDFH, has no asynchronous reset and only an inverted output, so the
RTL uses synchronous resets and every chain inverts at each stage. The flow
maps plain flip-flops (DFFHQx4 is not used, because it has no scan twin),
swaps them for SDFH cells after the floorplan and stitches the chains by
location after global placement. Each bank has two chains. The top has 16
chains on ``core_clk``, each passing through one bank chain (top chains 2b
and 2b+1 through bank b's chains 0 and 1), and one on ``cfg_clk``. No chain
crosses a clock domain or ends on a synchronizer's first stage, and lockup
latches join a chain where it passes between the top's tree and a bank's.
The RTL already joins each top chain's ports to its bank chain, and the
flow stitches the top's own flip-flops in front of the bank. In function
mode the tester holds the chains still, so the function-mode constraints
bound only the wires of the 16 ``core_clk`` chains' ports, to one cycle,
and shift mode times them against the tester's budget.

Wide register groups that load rarely sit behind ``dir_clock_gate``, an
ICGx1 cell whose test enable is ``scan_en``, so shift clocks every flip-flop.
At 22 entries a bank has 34 gates (one per pending entry, one per input
slot, the stage B, C and D groups, the row registers and the three output
groups) and the hub has 110 (buffer, queue and capture entries).

Timing budgets
--------------

The period is 1176 ps, with 35 ps of setup uncertainty, 5% OCV on cells and
nets, and 10% on the SRAMs, which have a typical view only. The SRAM's
clock-to-output of 218 ps plus SEC-DED, the 8-way compare and victim choice
set the bank's longest stage. The flow repairs transition and hold against
the B0 figures (80 ps data, 50 ps clock, 10 ps hold uncertainty) while
sign-off reads the A0 figures, so that the B0 ECO stays within its budget of
5% of the cells.

The mesh links have 470 ps outside the slice and the LLC link 530 ps, both
counted from the mean clock arrival at the port registers, which sit in the
band under the pins. The register port has 9 ns of its 20 ns period.

The buses between the hub and a bank have a whole cycle each way. The
first budgets (below) took up to 600 um of band wire repeated every
100 um, a timed RC chain of which (M6, six BUFx4f, slow corner, late
derate) takes 573 ps from the hub's clock to the bank's pin and 525 ps from
the bank's pin into the hub's register with its setup. Inside the bank a
port needs a buffer and at most 150 um of wire, about 170 ps in and 210 ps
out with the clock-to-output. Each side got its need and half of the
1141 ps that remain after the uncertainty. The bank's constraints keep these
figures, with which it was signed off:

============  =========================================  ========  ========
Bank port     Derivation                                 Maximum   Minimum
============  =========================================  ========  ========
input         573 + (1141 - 573 - 170) / 2 = 772         770 ps    35 ps
output        525 + (1141 - 525 - 210) / 2 = 728         730 ps    0 ps
============  =========================================  ========  ========

The input minimum is the hub register's fast-corner clock-to-output of
39 ps, rounded down.

Derived again for the 1,388.7 um strip, the output budget does not close.
The farthest grant pin (B0's, mirrored) stands about 590 um from the egress
arbiters in the middle of the column, and the trial runs measured the
band's repeated bus at 0.84 ps per um (512 ps over 610 um on B after the
tree, runs/slice_floorplan.rst). The arbiters read each bank's valid in its
arrival cycle, and their logic took 470 to 513 ps from the bus to the
select register on A and B. Both ends are clocked through separate branches
of about 850 ps below the trunk's end, whose 5% of on-chip variation takes
about 85 ps from the cycle. With the hub register's setup of 38 ps:

============  ==================================================  ========
Bank port     Need of each side                                   Sum
============  ==================================================  ========
input         hub 100 + 500 + 85 = 685, bank 170                  855 ps
output        hub 500 + 490 + 85 + 38 = 1113, bank 210            1323 ps
============  ==================================================  ========

The input fits the 1141 ps with 286 ps to share, for a maximum of about
830 ps. The output is 182 ps over, before any margin, so no split of the
cycle meets it. The arbiters would have to read a registered copy of each
bank's valid and fields, registered at the column's edge, and arbitrate a
cycle later. That change adds a cycle to every bank-to-mesh path, and the
fixed latency from mesh request to multicast flit, 10 cycles today, would
become 11, over the requirements' 10. The RTL stays frozen, and the
bank-to-arbiter paths stand as a listed miss (signoff/pending).

Power and IR drop
-----------------

The bank routes and straps M1 to M5, with M5 straps over the SRAMs joining
their M4 rails. Its supply pins are short M5 shapes only where the top's
via rows land, four rows 40.7 um apart, the lower two over the SRAMs, so that
the bank's own IR run sees its real feed points. The top feeds the banks
from M7 straps through stacked vias in those rows, whose M6 tracks are
reserved, and carries M8 and M9 above. The static IR-drop limit of 3% is
shared as 1% in the bank and 2% at the top, because the drops of the two
levels add, with 3 mW assumed for each SRAM.

RTL freeze
----------

The RTL is frozen at commit 4a4f47d: rtl/ and the design files in designs/
as they stand there. The freeze was declared in commit 0038f29. Both levels were taken from it to GDS and through a
complete sign-off run: the bank as B12 (its RTL has not changed since
7b2699e), SIGNOFF PASS, and the top as S13 and again as S14, SIGNOFF FAIL
with every miss in signoff/pending (runs/bank_signoff.rst, runs/slice_signoff.rst). In
those runs the bench passes every run at both levels, coverage is 98.9%
of lines and 96.2% of branches in the bank and 99.4% and 97.9% in the
slice, and 28 of 30 mutants and 20 of 20 control mutants are caught at
each level.

The outlines are fixed with it: the bank at 142.344 by 167.4 um and the
slice at 1,221.9 by 210.6 um with its 43.2 um band. The slice's outline
was changed after the freeze, with the RTL unchanged, to the hub column's
1,388.664 by 202.77 um, because chip integration needs a strip of about
1:7 and the old band did not route (Slice outline). From
here on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

Model checking
--------------

The protocol and the bank pipeline were model-checked with rumur before
and while the RTL was written (``make model``, outside CI). The message
model has three cores, two lines in one set of one way, three pending
entries and unordered networks, and checks single ownership, the data value
that every read to core returns, per-line order and deadlock. The pipeline
model runs one bank cycle by cycle with two cores, two sets of two ways,
four entries, two input slots and two credits per link, and checks one
grant per request, victim choice, deadlock with a hot set and a full
table, that no new request leaves the table without a free entry, and the
tag and sharer state after every transaction.

=========  ==========  ==========  ======  ========
Model      States      Rules       Time    Result
=========  ==========  ==========  ======  ========
messages   11,809,558  64,374,950  193 s   no error
pipeline   14,772,104  60,913,486  252 s   no error
=========  ==========  ==========  ======  ========

The specification failed five times. Each fix is now in the sections
above, and each counterexample is a testbench case:

* A lost wake-up, when the entry that a lookup would wait on ends before the
  wait is registered (Stage A).
* One entry taken twice, by a back-invalidation in stage B and a new request
  in stage A of the same cycle (Stage B).
* A replay that waits behind its own waiter, because its line compare found
  the entries chained behind it (Stage A).
* A woken entry that holds no way, so that another replay evicts its line
  (Stage B).
* A new request that takes the last free entry and then needs a second one
  for its back-invalidation. Repeated, every entry parks for a free entry
  and none can end (Stage B). At the model's size the hang itself is out of
  reach, so the model checks the step that leads to it.

The models leave out ECC, error injection, the hub and reset. The message
model allows one outstanding request per core and treats a lookup as one
step, never reaches parking for a free entry, and takes a request whenever
any entry is free. The pipeline model runs
three requests from 32 start states, sends whole ack counts, and lets
requests arrive faster than the hub's credit loop allows.

Decisions that the protocol leaves open were made in the models as
follows. The networks are unordered and the protocol needs no order on any
link. The cores follow the rules that the interface of dir_slice gives
them (Integration requirements). During an eviction write-back a core acks
after the LLC's acknowledgement and drops its PutM. A core takes a line only when it has both the data and the
grant.
