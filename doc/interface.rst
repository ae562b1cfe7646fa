Interface of dir_slice
======================

dir_slice is one directory slice of the 64-core mesh. It receives coherence
requests and merged acknowledgements from the mesh stop on its north edge,
sends multicast invalidations and grants back to it, and forwards reads to the
LLC data slice on its south edge. A register port on the west edge gives
software its counters, error captures and error injection. This page gives
every port and register in enough detail to build a verification model, and
states the outcome wherever two events can meet on one line, set, bank or
register. The ports of the hardened bank, which face only the hub inside
the slice, are listed in the dolomite-dir specification (Bank ports).

Clocks and resets
-----------------

======================  ===  =====  =================================================
Port                    Dir  Width  Description
======================  ===  =====  =================================================
``core_clk``            in   1      Core clock, 850 MHz (period 1176 ps)
``core_rst_n``          in   1      Core reset, active low, asserted asynchronously
``cfg_clk``             in   1      Register port clock, 50 MHz, asynchronous to
                                    ``core_clk``
``cfg_rst_n``           in   1      Register port reset, active low, asserted
                                    asynchronously
``slice_id``            in   5      Static strap, the slice number on the mesh
``test_mode``           in   1      Held high in every test mode, low in function
``scan_en``             in   1      Scan shift enable
``scan_in``             in   17     Scan chain inputs, chains 0 to 15 on
                                    ``core_clk``, chain 16 on ``cfg_clk``
``scan_out``            out  17     Scan chain outputs, tied low in the RTL and
                                    connected when the netlist's chains are stitched
======================  ===  =====  =================================================

Every input and output other than the clocks, resets and straps is sampled or
driven on the rising edge of its clock. The mesh and LLC links are on
``core_clk``. The register port is on ``cfg_clk``.

Both resets are released synchronously inside the slice, two cycles of
their own clock after the pin rises (at once in test mode). You must hold
``core_rst_n`` low for at least 96 ``core_clk`` cycles, and ``cfg_rst_n`` low
for at least 4 ``cfg_clk`` cycles, with both clocks running. The longer core
figure lets the register port observe a core reset of minimum length, which
it needs to restart an access that the reset interrupted. The two resets are
independent and can be asserted in any order. While ``test_mode`` is high
the synchronizers are bypassed, and each reset pin acts on its flip-flops
directly, on the banks two ``core_clk`` cycles later.

The banks leave a core reset two ``core_clk`` cycles after the rest of the
slice and then clear their tags, one set per cycle for 256 cycles, before
they take requests. Requests that arrive in the meantime wait in the request
buffer, but a rejected request is answered at once. ``STATUS`` bit 1 shows when the clear is done.

Links
-----

Every link carries one flit per cycle with a valid bit and one credit wire in
the opposite direction. A pulse on the credit wire (one cycle high) returns
one buffer slot to the sender. The sender keeps a counter that starts at zero
after its reset, adds one for every credit pulse, subtracts one for every flit
sent, and sends only while the counter is above zero. The receiver returns its
whole buffer depth as credit pulses, one per cycle, starting 8 cycles after
its own reset release.

The mesh stop and the LLC slice are reset by ``core_rst_n`` like the slice.
Their release may differ from the slice's by at most 4 ``core_clk`` cycles in
either direction. A partner that returns credits earlier than 4 cycles after
its release, or that is released more than 4 cycles apart from the slice,
can lose credit pulses that the slice is still held from counting.

=========================  ===  =====  ==============================================
Port                       Dir  Width  Description
=========================  ===  =====  ==============================================
``mesh_req_valid``         in   1      Request flit valid
``mesh_req_flit``          in   64     Request flit
``mesh_req_credit``        out  1      Request buffer slot freed (depth 8)
``mesh_ack_valid``         in   1      Merged acknowledgement valid
``mesh_ack_flit``          in   32     Merged acknowledgement flit
``mesh_ack_credit``        out  1      Acknowledgement slot freed (depth 4)
``mesh_inv_valid``         out  1      Invalidation flit valid
``mesh_inv_flit``          out  128    Multicast invalidation flit
``mesh_inv_credit``        in   1      Credit from the mesh stop
``mesh_gnt_valid``         out  1      Grant flit valid
``mesh_gnt_flit``          out  64     Grant flit
``mesh_gnt_credit``        in   1      Credit from the mesh stop
``llc_fwd_valid``          out  1      LLC forward valid
``llc_fwd_flit``           out  64     LLC forward flit (read to core)
``llc_fwd_credit``         in   1      Credit from the LLC slice
``llc_cpl_valid``          in   1      LLC completion valid
``llc_cpl_flit``           in   32     LLC completion flit
``llc_cpl_credit``         out  1      Completion slot freed (depth 4)
=========================  ===  =====  ==============================================

The slice's output credit counters are 5 bits wide, so a partner can grant up
to 31 credits. The slice accepts an acknowledgement and a completion in every
cycle, so their credits return one cycle after each flit.

Flit formats
------------

Fields are listed from bit 0 upwards. Reserved fields are sent as zero and
ignored on input.

=================  ===========  =============================================
Flit               Bits         Field
=================  ===========  =============================================
Request            [39:0]       line address
                   [45:40]      source core
                   [48:46]      opcode: 0 GetS, 1 GetM, 2 PutS, 3 PutM,
                                4 to 7 reserved
                   [56:49]      requester transaction ID
                   [63:57]      reserved
Merged ack         [7:0]        directory transaction ID
                   [14:8]       ack count
                   [31:15]      reserved
Invalidation       [63:0]       destination mask, bit N for core N
                   [103:64]     line address
                   [111:104]    directory transaction ID
                   [114:112]    opcode: 0 invalidate a sharer, 1 invalidate
                                the owner
                   [127:115]    reserved
Grant              [39:0]       line address
                   [45:40]      destination core
                   [53:46]      requester transaction ID
                   [56:54]      grant type: 0 S, 1 M, 2 put ack, 3 error
                   [63:57]      reserved
LLC forward        [39:0]       line address
                   [45:40]      core that receives the data
                   [53:46]      directory transaction ID
                   [56:54]      opcode: 0 read to core
                   [63:57]      reserved
LLC completion     [7:0]        directory transaction ID
                   [10:8]       status, 0 for success
                   [31:11]      reserved
=================  ===========  =============================================

A line address is 40 bits of a 64-byte line. Bits [4:0] select the slice,
bits [7:5] the bank, bits [15:8] the set within the bank and bits [39:16] are
the tag. A directory transaction ID is ``{bank[2:0], entry[4:0]}``. Entries
run from 0 to one less than the pending entries per bank that ``CONFIG``
reports (22). The slice never sends a higher entry, and it ignores an ack or
a completion that names one.

The routers fork an invalidation flit to every core in its mask and merge the
cores' acknowledgements. One invalidation can therefore be answered by
several merged acks, whose counts add up to the number of bits in the mask.
The slice grants a transaction only after the sum is complete.

Protocol
--------

A line is in one of three states: I (not tracked), S (one or more clean
sharers) or M (one owner). The slice handles each request as below. The
actions of one row happen in the order given.

=============  ====================  ================================================  ==============
Request        State                 Actions                                           Final state
=============  ====================  ================================================  ==============
GetS           I                     allocate a way (back-invalidate its line if       S {requester}
                                     the set is full), read to core, grant S on
                                     completion
GetS           S                     read to core, grant S on completion               S + requester
GetM           I                     allocate a way as for GetS, read to core, grant   M {requester}
                                     M on completion
GetM           S                     invalidate the sharers other than the requester   M {requester}
                                     (no flit if there are none), read to core unless
                                     the requester was a sharer, grant M when the
                                     acks and the completion are in
GetS, GetM     M, other owner        invalidate the owner, read to core after its      S or M
                                     ack, grant on completion                          {requester}
PutS           S, sharer             remove the sharer, put ack                        S, or I when
                                                                                       none remain
PutM           M, owner              put ack                                           I
PutS, PutM     not a sharer or       put ack, no change (a put that crossed an         unchanged
               owner                 invalidation)
=============  ====================  ================================================  ==============

Only the upgrade (GetM to a line in S) removes the requester from the
invalidation mask. A back-invalidation and an owner invalidation carry the
whole sharer vector. An invalidation whose mask would be empty is not sent.
The invalidation of a line in M uses opcode 1, so its owner writes its dirty
data to the LLC, waits for the LLC's acknowledgement and only then sends its
ack. A core that gives up a line in M by PutM also writes its data to the LLC
first. A read to core that the slice sends after such an ack therefore
returns the new data.

The grant's destination core and requester transaction ID are those of the
request. Each request receives exactly one grant, and each completion and ack
count is used once.

A request is rejected when its slice bits ([4:0]) differ from ``slice_id`` or
its opcode is reserved. It changes no state and reaches no LLC. Its
requester receives a grant of type 3 (error), its line address and
transaction ID are those of the request, and the register ``REJECT_INFO``
captures it.

Ordering and conflicts
----------------------

Requests leave the request buffer in arrival order and are steered to the
bank that their bits [7:5] select. A request whose bank has no free input
slot stalls the buffer, so later requests to other banks wait behind it. A
rejected request leaves into a queue of two entries for its error grant, and
it stalls the buffer in the same way while that queue is full.

These are the outcomes where requests meet:

* Same line. A request to a line with a transaction in flight waits until
  that transaction has ended, and then runs against the state that the
  older one left. A transaction ends when its bank issues the grant, except
  that a put that empties the line ends a few cycles after its put ack, once
  the way has been cleared, and a back-invalidation, which has no grant,
  ends with its last ack. Requests to one line are handled in arrival order.
* Same set. A request can be looked up in the cycle after another request of
  its bank only if the two sets differ. A second request to the same set
  waits two cycles, until the first one's tag write has landed. No data is
  bypassed between requests. A bank also starts no lookup in a cycle in
  which the lookup that it started two cycles earlier writes its tags, so it
  starts at most two lookups in any four cycles.
* Full set. Victim choice never takes a way that another transaction in
  flight holds. A miss that finds every way of its set held waits in its pending
  entry and is looked up again when a transaction of that set ends.
* Uncorrectable way. A GetS or GetM that misses in a set with a way whose
  tag has an uncorrectable error receives a grant of type 3 (error) with
  its line address and transaction ID, changes no state and reaches no LLC.
  The damaged way may have held the line in M at another core. This lasts
  until the next core reset. A request that hits another way of the set is
  served as usual.
* Full table. A bank takes a new request from its input slots only while at
  least two pending entries are free (three while a GetS or GetM that is not
  waiting for its line is in its tag compare), and returns no request
  credits while it cannot. A miss that needs a second entry for a
  back-invalidation when none is free waits in its entry and is looked up
  again when any entry ends. Every such wait ends, because the last free
  entry can only be taken for a back-invalidation, which ends on its acks
  alone.
* Ack and completion together. A bank accepts one ack and one completion in
  the same cycle, also for the same transaction. The grant then follows as
  if they had arrived in either order.
* Several banks ready for one link. Each output link takes one flit per cycle
  from the banks by round robin. The grant link's round robin also serves
  the error grants of rejected requests as a ninth source. The order between
  sources is free. Within one bank and link, and among the rejected
  requests, flits leave in the order they were issued.
* Invalidation and grant of one transaction. A grant is never sent before
  every ack of its transaction is in, so its order against the transaction's
  invalidation is fixed. Grants and invalidations of different transactions
  leave in any order.
* A put that crossed an invalidation. A PutS or PutM from a core that the
  line no longer lists is answered with a put ack and changes nothing. So is
  every put that the protocol table does not list, such as a PutS from the
  owner of a line in M or a PutM from a sharer.

Register port
-------------

=================  ===  =====  ==================================================
Port               Dir  Width  Description
=================  ===  =====  ==================================================
``csr_req``        in   1      Access request, held until ``csr_ack``
``csr_write``      in   1      1 for a write, 0 for a read
``csr_addr``       in   16     Byte address, a multiple of 4
``csr_wdata``      in   32     Write data
``csr_ack``        out  1      Access done, high for one ``cfg_clk`` cycle
``csr_rdata``      out  32     Read data, valid while ``csr_ack`` is high
=================  ===  =====  ==================================================

The port is a valid and ready handshake on ``cfg_clk``. You raise
``csr_req`` with the other inputs and hold all of them until the cycle in
which ``csr_ack`` is high, which completes the access. ``csr_ack`` is only
ever high while ``csr_req`` is high. A new access may start in the cycle
after the acknowledgement. Accesses to the addresses 0x000 to 0x00F, which
hold ``ID``, ``CONFIG`` and ``STATUS``, are answered in the ``cfg_clk`` domain
in 2 cycles, counting the cycle in which ``csr_req`` rises and the cycle of
``csr_ack``. All other addresses cross into the ``core_clk`` domain and take
5 cycles at the nominal clock frequencies. The port takes the next access
to the ``core_clk`` domain no earlier than the third cycle after the
acknowledgement, because the handshake must first return to idle, so an
access there that starts in the cycle after the acknowledgement of another
one takes 7 cycles.

Reads of an address without a register return zero, and writes to it are
ignored. The decode uses all 16 address bits, so an address that is not a
multiple of 4 has no register. Writes to a read-only field are ignored.

=======  ====================  ======  =============================================
Address  Name                  Access  Fields
=======  ====================  ======  =============================================
0x000    ``ID``                RO      0x4449_5201
0x004    ``CONFIG``            RO      [4:0] ``slice_id``, [12:8] pending entries
                                       per bank
0x008    ``STATUS``            RO      [0] core domain in reset, [1] every bank has
                                       cleared its tags
0x010    ``REQUESTS``          RO      requests accepted from the mesh
0x014    ``INVALIDATIONS``     RO      invalidation flits sent
0x018    ``GRANTS``            RO      grant flits sent
0x01C    ``FORWARDS``          RO      LLC forwards sent
0x020    ``ECC_SINGLE``        RO      lookups with a corrected single-bit tag
                                       error
0x024    ``ECC_DOUBLE``        RO      lookups with a double-bit tag error
0x028    ``ECC_CAPTURE``       RW1C    [31] valid, [13:11] bank, [10:3] set of
                                       the first double-bit error since the
                                       valid bit was cleared, [2:0] lowest way
                                       of that lookup with any tag error
0x030    ``REJECTS``           RO      rejected requests
0x034    ``REJECT_ADDRESS``    RO      bits [31:0] of the first rejected line
                                       address since the valid bit was cleared
0x038    ``REJECT_INFO``       RW1C    [31] valid, [18:16] opcode, [13:8] source
                                       core, [7:0] address bits [39:32]
0x040    ``LLC_ERRORS``        RO      completions with a non-zero status
0x044    ``ECC_INJECT``        RW      [0] armed, [1] double, [4:2] bank
=======  ====================  ======  =============================================

The counters are 32 bits wide, wrap at the top, and are cleared by a core
reset, as is every other core-domain register, ``ECC_INJECT`` included.
``REQUESTS`` counts every request flit received, rejected ones too.
``LLC_ERRORS`` counts every completion with a non-zero status, also one that
names an entry of 22 or more. The grants of such completions are sent as
usual.

``STATUS`` bit 1 is low while the core domain is in reset and until the
banks have cleared their tags again. The two ``STATUS`` bits pass through
separate synchronizers, so for up to one ``cfg_clk`` cycle shortly after a
core reset is asserted both can read 1. Each bit shows a change of the core
domain within 3 ``cfg_clk`` cycles.

Writing 1 to bit 31 of ``ECC_CAPTURE`` or ``REJECT_INFO`` clears the whole
capture, so its fields read as zero, and ``REJECT_ADDRESS`` belongs to
``REJECT_INFO``. A new error is captured only while the valid bit is clear,
so an error in the cycle of a clear is lost unless the capture was already
clear. When several banks report a double-bit error in one cycle, the lowest
bank is captured and every one is counted.

A lookup adds at most one to each of ``ECC_SINGLE`` and ``ECC_DOUBLE``,
however many ways of its set have errors. An uncorrectable way is therefore
counted again at every lookup of its set.

Error injection
~~~~~~~~~~~~~~~

Writing ``ECC_INJECT`` with bit 0 set arms an injection for the bank in
[4:2]. The next request that the slice steers to that bank carries it, and
its tag write-back flips bit 0 of way 0's codeword in the request's set, or
bits 0 and 1 when bit 1 is set. The next lookup of that set reports a
corrected single error, which is written back corrected, or an
uncorrectable double error, after which way 0 of that set stays out of use,
and every GetS or GetM that misses in that set receives an error grant,
until the next core reset. Bit 0 reads back as 1 until a
request has taken the injection. A rejected request does not take it.
Bits [31:5] read as zero. A request that takes the injection clears bit 0
alone.

Writing 0 to bit 0 disarms the injection. A write in the cycle in which a
request takes the injection sets the register to the written value, and the
request still carries the injection that it took.

Register access and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``cfg_rst_n`` is low, ``csr_ack`` stays low and no access is taken.
``csr_ack`` falls as soon as ``cfg_rst_n`` is asserted, without waiting for
a ``cfg_clk`` edge. It is the only output that changes without a clock
edge. A port reset itself clears no register.

While the core domain is in reset, ``ID``, ``CONFIG`` and ``STATUS`` answer
normally, and an access to any other register waits, with ``csr_ack`` low,
until the reset has ended. It is then performed once. An access that a core
reset interrupts is performed again after the reset unless it had already
completed. A write can therefore take effect both before and after a core
reset, and a read returns the value after the reset.

A ``cfg_rst_n`` during an access drops it. A write that had reached the core
domain is still applied. After its reset the port waits for the core side to
finish that access before it takes the next access to the ``core_clk``
domain. ``ID``, ``CONFIG`` and ``STATUS`` are answered in the meantime.

Integration requirements
------------------------

* Release ``core_rst_n`` of the slice, the mesh stop and the LLC slice within
  4 ``core_clk`` cycles of each other.
* Keep ``slice_id`` static while ``core_rst_n`` is high.
* Send at most one merged ack per invalidation bit, and one completion per
  read to core.
* Connect cores that follow these rules for every line:

  * A core gives up a line that it holds in S only by PutS, and one that it
    holds in M only by PutM after its write-back.
  * It sends GetS only for a line that it does not hold, and GetM only for a
    line that it does not hold in M.
  * It sends a new request for a line only after the grant or put ack of its
    last one.
  * While it waits for a grant S, it acks an invalidation at once and uses
    its fill once.
  * While it waits for a grant M, it acks a sharer invalidation at once and
    takes the data of its grant, and it holds an owner invalidation until
    its grant.
  * After it has sent PutM, it acks an invalidation at once.

* Hold ``test_mode`` and ``scan_en`` low in function mode.
