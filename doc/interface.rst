======================================
Breccia-IBR Interface Specification
======================================

1. Design
=========

Breccia-IBR takes memory read requests from the PCIe controller of one x16
root port, splits each read into 64-byte fragments, translates every fragment
through its own translation cache, reads the lines from the coherent fabric
and returns the data to the controller as completions. Misses are translated
by the IOMMU's page walker over a narrow link. The block is clocked by
core_clk (900 MHz) and, for the walker link, by walker_clk (600 MHz), which is
asynchronous to core_clk.

This document specifies what is seen at the ports, fully enough to verify the
block from. Internal structure is described in the Breccia-IBR Design
Specification.

The following parameters are used below.

======================  =======  ===============================================
Parameter               Value    Meaning
======================  =======  ===============================================
NUM_REQ                 64       request IDs, outstanding requests
NUM_SLOTS               512      line slots in the reassembly buffer
RET_CREDITS             6        fabric return credits granted after reset
NUM_WALKS               8        walks outstanding at once
NUM_PARKED              32       fragments parked in the replay queue
======================  =======  ===============================================

2. Ports
========

Every port name starts with the prefix of its interface. Every input is
captured in a register with no logic between the pin and the register, and
every output is driven from a register. The ports are listed in the following
table.

==================  ====  =====  =====  ==========  ==============================================
Port                Dir   Width  Edge   Clock       Description
==================  ====  =====  =====  ==========  ==============================================
core_clk            in    1      south  --          core clock, 1.1111 ns
core_rst_n          in    1      south  --          core reset, asynchronous, active low
walker_clk          in    1      north  --          walker link clock, 1.6667 ns
walker_rst_n        in    1      north  --          walker reset, asynchronous, active low
pcie_hdr_valid      in    1      west   core_clk    request header valid
pcie_hdr_ready      out   1      west   core_clk    request header ready
pcie_hdr_data       in    128    west   core_clk    request header (section 4)
pcie_cpl_valid      out   1      west   core_clk    completion beat valid
pcie_cpl_ready      in    1      west   core_clk    completion ready, ready latency 2
pcie_cpl_sop        out   1      west   core_clk    first beat of a completion
pcie_cpl_eop        out   1      west   core_clk    last beat of a completion
pcie_cpl_hdr        out   96     west   core_clk    completion header, valid with sop (section 7.3)
pcie_cpl_data       out   512    west   core_clk    completion data, 16 DW
pcie_cpl_dw_en      out   16     west   core_clk    DW enables of the beat
fab_req_valid       out   1      east   core_clk    line read valid
fab_req_ready       in    1      east   core_clk    line read ready, ready latency 2
fab_req_addr        out   46     east   core_clk    physical line address PA[51:6]
fab_req_slot        out   9      east   core_clk    line slot of the read
fab_rsp_valid       in    1      east   core_clk    line return valid
fab_rsp_slot        in    9      east   core_clk    line slot of the return
fab_rsp_data        in    512    east   core_clk    line data
fab_rsp_err         in    1      east   core_clk    line read error
fab_rsp_credit      out   1      east   core_clk    one return credit per cycle high
wlk_req_valid       out   1      north  walker_clk  flit to the walker valid
wlk_req_ready       in    1      north  walker_clk  flit ready, ready latency 2
wlk_req_data        out   32     north  walker_clk  flit (section 8)
wlk_req_last        out   1      north  walker_clk  last flit of a message
wlk_rsp_valid       in    1      north  walker_clk  flit from the walker valid
wlk_rsp_ready       out   1      north  walker_clk  flit ready
wlk_rsp_data        in    32     north  walker_clk  flit (section 8)
wlk_rsp_last        in    1      north  walker_clk  last flit of a message
scan_en             in    1      south  --          scan shift enable
scan_mode           in    1      south  --          scan mode, bypasses reset synchronizers
scan_in             in    16     south  --          scan chain inputs
scan_out            out   16     south  --          scan chain outputs
==================  ====  =====  =====  ==========  ==============================================

In functional mode scan_en and scan_mode are 0, and scan_in is ignored.
scan_out is driven low until the chains are stitched in the layout.

3. Link Protocols
=================

3.1 Input links
---------------

pcie_hdr\_ and wlk_rsp\_ are valid/ready links. A beat is transferred at every
rising clock edge at which valid and ready are both high. The sender holds
valid and the beat until it is transferred. The block drives ready from a
register and may lower it at any time.

3.2 Output links
----------------

pcie_cpl\_, fab_req\_ and wlk_req\_ are valid/ready links with a ready latency of
2 cycles. The block raises valid in cycle n only if the receiver held ready
high in cycle n-2, and every beat presented with valid high is transferred in
that cycle. The receiver must accept any beat in cycle n for which it raised
ready in cycle n-2. The latency lets the block capture ready in a register
before using it.

3.3 Fabric return credits
-------------------------

The fabric return link has no ready. The fabric sends a return only while it
holds a credit and spends one credit for each return. At reset the fabric
holds no credits. After core reset ends, the block grants RET_CREDITS
credits, one for each cycle with fab_rsp_credit high, and afterwards grants
one credit for each return that it has written into the line store. Six
credits cover a loop of four cycles (credit register, one cycle of fabric
turnaround, return input register, write) plus two returns delayed by
conflicts with the gather.

A return carries the slot of the read that it answers. The fabric returns
every read that it accepted, exactly once, in any order. fab_rsp_err set
marks the line's data as poisoned.

4. Request Header
=================

4.1 Layout
----------

pcie_hdr_data carries one header of up to four DWs, with DW n in bits
[32n+31:32n]. Bit numbering inside each DW follows the PCIe Base
Specification's header figures (bit 31 is the most significant bit of byte 0).
The fields that the block uses are listed in the following table.

==========  ========  ====================================================
DW          Bits      Field
==========  ========  ====================================================
DW0         31:29     Fmt
DW0         28:24     Type
DW0         22:20     TC
DW0         18        Attr[2] (ID-based ordering)
DW0         13:12     Attr[1:0]
DW0         9:0       Length in DW (0 means 1024)
DW1         31:16     Requester ID
DW1         15:8      Tag
DW1         7:4       Last DW byte enables
DW1         3:0       First DW byte enables
DW2         31:2      address[31:2] (3DW header)
DW2         31:0      address[63:32] (4DW header)
DW3         31:2      address[31:2] (4DW header)
==========  ========  ====================================================

4.2 Header kinds
----------------

The block recognises three kinds of header by DW0[31:24].

================  ===============  ==============================================
DW0[31:24]        Kind             Action
================  ===============  ==============================================
8'h00             MRd, 3DW         memory read, address[63:32] is zero
8'h20             MRd, 4DW         memory read
8'h7F             configuration    sets the configuration registers (section 5)
any other         --               dropped with no other effect
================  ===============  ==============================================

A memory read whose lines (section 6.1) number more than 64 is dropped. A
read that a PCIe device may send never touches more than 64 lines. A read that
crosses a 4 KB page boundary but touches at most 64 lines is served, each
page being translated on its own.

4.3 Acceptance
--------------

Headers are taken in order. A memory read is accepted only when a request ID
is free, and it waits at the head of the header queue until then. Its
fragments then take their slots one at a time, each waiting until the slot
has been freed by the gather of an earlier request. A configuration packet or a dropped
header behind it waits too. Each accepted read gets the next slots of the
ring of NUM_SLOTS in order, one per line, and a request ID. After core reset
the ring starts at slot 0. A read with Length above 1 and last DW byte
enables of 0 is not legal PCIe, and its byte count is undefined.

5. Configuration Registers
==========================

A configuration packet (DW0[31:24] = 8'h7F) writes the registers below from
its DW1 when it leaves the head of the header queue (section 4.3). Each memory
read captures mps, rcb and fault_report as they are when it is accepted, so a
configuration packet acts on the reads behind it and never on a read already
accepted. Core reset returns the registers to their reset values, which the
following table gives.

=============  ========  ========  ============================================
Register       DW1 bits  Reset     Meaning
=============  ========  ========  ============================================
mps            1:0       0         max payload: 0 = 128 B, 1 = 256 B, 2 = 512 B, 3 = 512 B
rcb            4         0         read completion boundary: 0 = 64 B, 1 = 128 B
fault_report   8         0         send a fault record for each faulted request
completer_id   31:16     0         Completer ID of every completion
=============  ========  ========  ============================================

completer_id is not captured at acceptance. Each completion, CplD and
Completer Abort alike, carries the value that completer_id holds at the clock
edge after which its sop beat is offered on pcie_cpl\_ (pcie_cpl_valid high
with pcie_cpl_sop), and the beat leaves in that cycle (section 3.2).

Seen at the ports, the values follow the configuration packets in their
order on pcie_hdr\_ and never return to an earlier one along the completion
stream. Every completion of a read that follows a configuration packet on
pcie_hdr\_ carries that packet's value or the value of a later packet. A
read is outstanding from its transfer on pcie_hdr\_ until its last
completion has left, and a read that is outstanding when a configuration
packet is transferred may carry the value from before the packet in any of
its completions (section 10). After core reset the value is 0 until a
configuration packet is taken.

6. Fragments and Translation
============================

6.1 Fragments and slots
-----------------------

A read of Length L DW at DW address A covers DW addresses A to A+L-1. Its lines
are the 64-byte lines from line(A) to line(A+L-1), and each is one fragment.
Fragment k of a request uses slot (base + k) mod 512, where base is the
request's first slot. Fragments of one request enter translation in address
order.

6.2 Translation
---------------

Each fragment is translated by its 4 KB page. The cache key is the requester
ID with IOVA[63:12]. A page is translated by a cached entry, or else by a walk
(section 8). A translation gives PA[51:12], a read permission bit and a fault
bit. The fragment is faulted when the translation carries the fault bit or
lacks read permission. Otherwise the block issues a line read on fab_req\_ with
addr = {PA[51:12], IOVA[11:6]} and the fragment's slot.

The block issues a read only through a translation that is valid when the
fragment is translated, and no fragment is translated through an entry after
an invalidation of its page has been applied (section 8.4). Reads of lines
after a request's fault point may or may not be issued. fab_req\_ reads leave
in any order.

6.3 Cache content
-----------------

A walk's fill without the fault bit is cached, with its read permission. A
fault fill is not cached. An invalidation removes the page. Replacement is
pseudo-LRU within the set. Whether a given lookup hits therefore depends on
the history of the set, and a bench may check that a walk is never sent for a
page that has a walk outstanding, but not which lookups miss.

7. Completions
==============

7.1 Cutting
-----------

Completions of different requests leave in request acceptance order, and
each request's completions leave in address order. The beats of one
completion are consecutive among the valid beats, and valid may be low
between them.

The first completion of a request ends at the first read completion boundary
(RCB) after the request's first DW address A, unless 4A lies on one. Every later
completion carries max payload (MPS) bytes or the rest of the request. mps and
rcb are those captured when the request was accepted.

A fragment that is faulted ends the request at its fault point, which is the
faulted line's address rounded down to an RCB boundary, and no earlier than
the request's start. With several faulted lines, the first in address order
sets the fault point. The data before the fault point is sent as completions
cut as above, then one Completer Abort completion carries the remaining byte
count.

7.2 Byte counts
---------------

Let lead be the index of the lowest set bit of the first DW byte enables (0
when they are 0). For Length 1, trail is 3 minus the index of the highest set
bit of the first DW byte enables. For Length above 1, trail is 3 minus the
index of the highest set bit of the last DW byte enables. The request's bytes
run from start_byte = 4A + lead to end_byte = 4(A+L) - trail, exclusive. A
read of Length 1 with first DW byte enables 0 has a byte count of 1.

A completion whose first DW address is S has Byte Count = end_byte -
max(4S, start_byte) and Lower Address = max(4S, start_byte)[6:0]. A Byte
Count of 4096 is sent as 0. For the Completer Abort, S is the fault point.

7.3 Completion header
---------------------

pcie_cpl_hdr carries DW n in bits [32n+31:32n], with the fields in the
following table. Fields not listed are 0.

=====  ======  ============================================================
DW     Bits    Field
=====  ======  ============================================================
DW0    31:29   Fmt: 3'b010 (CplD) with data, 3'b000 (Cpl) for Completer Abort
DW0    28:24   Type: 5'b01010
DW0    22:20   TC, from the request
DW0    18      Attr[2], from the request
DW0    14      EP: 1 if any line that the completion carries returned with fab_rsp_err
DW0    13:12   Attr[1:0], from the request
DW0    9:0     Length in DW of the data; 0 for Completer Abort
DW1    31:16   Completer ID: completer_id (section 5)
DW1    15:13   Status: 3'b000 successful, 3'b100 Completer Abort
DW1    11:0    Byte Count (section 7.2)
DW2    31:16   Requester ID, from the request
DW2    15:8    Tag, from the request
DW2    6:0     Lower Address (section 7.2)
=====  ======  ============================================================

7.4 Data beats
--------------

A completion with data of N DW takes ceil(N/16) beats. Its data is packed
from DW lane 0 of its first beat: DW i of the completion lies in lane i mod 16
of beat i/16, with lane k in pcie_cpl_data[32k+31:32k]. pcie_cpl_dw_en[k] is 1
for each lane that carries data, so only the last beat can have lanes
disabled. Bytes of the first and last DW that the byte enables leave out are
undefined. Bytes inside a DW keep their order: byte j of a DW lies in bits
[8j+7:8j] of its lane, as in fab_rsp_data, whose lane k is DW k of the line.
pcie_cpl_sop and pcie_cpl_eop are valid with every beat, and pcie_cpl_hdr
with the beat that has sop set. While pcie_cpl_valid is low the other
pcie_cpl\_ outputs carry no meaning. pcie_cpl_sop and pcie_cpl_eop are never
unknown after reset, while pcie_cpl_hdr, pcie_cpl_data and pcie_cpl_dw_en may
be unknown in a four-state simulation until the first completion.

A Completer Abort is one beat with sop and eop high and pcie_cpl_dw_en zero.
Its data lanes are undefined.

8. Walker Link
==============

8.1 Flits
---------

Messages on wlk_req\_ and wlk_rsp\_ are sequences of 32-bit flits. Bit 31 of
every flit is the start bit, 1 on the first flit of a message and 0 on the
others. On a start flit, bits [30:28] give the message type. wlk_*_last is
high on the last flit. A start flit discards any unfinished message. A flit
without a start before it is discarded. A message whose type is unknown, or
whose last flit comes at another position than the table gives, is
discarded. Bits not listed are 0.

Messages from the block to the IOMMU are listed in the following table.

=====  ===========  =====  ======================================  ==================  ==================
Type   Message      Flits  Flit 0                                  Flit 1 [30:0]       Flit 2
=====  ===========  =====  ======================================  ==================  ==================
1      WALK         3      [27:25] walk ID, [15:0] requester ID    IOVA[42:12]         [20:0] IOVA[63:43]
2      FAULT        3      [15:0] requester ID                     IOVA[42:12]         [20:0] IOVA[63:43]
3      INV_ACK      1      [7:0] invalidation tag                  --                  --
7      LINK_RESET   1      [7:0] link reset token                  --                  --
=====  ===========  =====  ======================================  ==================  ==================

Messages from the IOMMU to the block are listed in the following table.

=====  ===============  =====  ==============================================  ==============  =================
Type   Message          Flits  Flit 0                                          Flit 1 [30:0]   Flit 2
=====  ===============  =====  ==============================================  ==============  =================
1      FILL             3      [27:25] walk ID, [24] fault, [23] read allowed  PA[42:12]       [8:0] PA[51:43]
2      INV              3      [23:16] invalidation tag, [15:0] requester ID   IOVA[42:12]     [20:0] IOVA[63:43]
7      LINK_RESET_ACK   1      [7:0] link reset token                          --              --
=====  ===============  =====  ==============================================  ==============  =================

8.2 Walks and fills
-------------------

A fragment that misses waits in the replay queue. A miss on a page that
already has a walk outstanding joins that walk, so a page has at most one walk
outstanding. The block sends WALK with a free walk ID and the page's requester
ID and IOVA[63:12]. The IOMMU answers each WALK with exactly one FILL carrying
the same walk ID, in any order. A FILL releases every fragment waiting on its
walk, with the FILL's translation, and frees the walk ID. The IOMMU must accept
walk requests without waiting for the block to take its responses.

8.3 Fault records
-----------------

When the request's captured fault_report is 1, the block sends one FAULT for
each request that has a faulted fragment, with the requester ID and the page
of the first of its fragments to be marked faulted. Its order against the
request's completions is free. A FAULT not yet sent when either reset is
asserted is lost.

8.4 Invalidations
-----------------

INV names one page of one requester ID. The block removes the page from its
cache, and marks any outstanding walk for that page as stale. The first FILL
that arrives for a stale walk is discarded without caching it or releasing
fragments, and the walk is sent again with the same walk ID, so that no
fragment uses a translation that the IOMMU read before the invalidation.

The block answers with INV_ACK carrying the INV's tag once every fragment
translated before the invalidation took effect has returned on fab_rsp\_.
After INV_ACK no read through the old translation is outstanding or will be
issued. INV_ACKs leave in the order of their INVs. The IOMMU may send the next
INV before the previous one is acknowledged.

8.5 Link reset
--------------

Either reset clears both halves of the walker link. While either half is in
reset, wlk_req_valid and wlk_rsp_ready are low. When the link leaves reset,
the block sends LINK_RESET and sends no other message until it has received
the LINK_RESET_ACK that carries the same token. It discards every other
message received before that acknowledgement, and every LINK_RESET_ACK with
another token, whether the link is up or not.

The token advances by one at every link reset and survives a reset of either
domain alone, so that an acknowledgement still owed for an earlier
LINK_RESET is never taken for the current one. It returns to 0 only when both
resets are asserted together: core_rst_n and walker_rst_n are both low, with
both clocks running, for at least 32 cycles of core_clk without a break (a
release shorter than three core_clk cycles may count as none), as at
power-up. The top applies this sequence only when it resets the IOMMU too.
Pins that are low together for fewer than 28 cycles of core_clk, in either
order of fall and rise, are resets of each pin alone. They make one link
reset, the token advances by one, and the IOMMU still owes every
acknowledgement. More than 255 link resets while one acknowledgement is still
owed are not supported.

The IOMMU answers every LINK_RESET once, in order, with a LINK_RESET_ACK
carrying its token. It sends no FILL for a WALK that it received before the
LINK_RESET. After the LINK_RESET_ACK, it sends again every INV that has not
been acknowledged, with its tag. The block discards the acknowledgements that
were pending at the reset, and treats the resent INVs as new ones. Walks
outstanding at a walker reset are sent again with their walk IDs.

9. Resets
=========

Each reset can be asserted alone at any time, and is asserted for at least
four cycles of its own clock. These rules hold with core_clk and walker_clk
at their periods of section 2. walker_clk may stop while neither reset pin
is asserted. Walker link traffic then waits. A reset reaches the logic of each clock domain
through a reset synchronizer followed by two plain registers, so that it
takes effect at the third rising edge of that domain's clock after the pin
falls. No port accepts a transfer while the logic behind it is in reset:
pcie_hdr_ready, pcie_cpl_valid, fab_req_valid and fab_rsp_credit are low in
every cycle after the third core_clk edge that follows the fall of
core_rst_n, and wlk_req_valid and wlk_rsp_ready are low in every cycle after
the third walker_clk edge that follows the fall of either reset pin, until
the reset has been released. A transfer at that edge or an earlier one
belongs to the traffic in progress, which the reset may cut (section 8.1
covers a cut walker message). Ready and valid outputs stay low for a few
cycles after a reset pin rises, until the synchronizers release. Inputs
offered from the first cycle after a reset ends are taken once the block
raises ready, and are never lost or taken twice.

A core reset returns the whole core domain to idle: configuration registers,
request IDs, slots, the translation cache, walks, the replay queue and the
return credits. It also resets the walker link, which then performs its link
reset. The PCIe controller and the fabric agent of the port are reset with it
(Breccia-IBR Integration Notes, section 2), so no return of a read issued
before the reset arrives after it, and the fabric's credits restart from
zero. Requests in progress are lost and get no completion.

A walker reset resets the walker link and clears every valid bit of the
translation cache. Requests, parked fragments and walks in the core domain
are kept. Every walk outstanding is sent again after LINK_RESET_ACK, and
pending INV_ACKs are discarded (section 8.5). Fault records not yet sent are
lost.

10. Where Requests Meet
=======================

The outcome is specified wherever two requests meet on one address or
resource, as the following table gives.

=============================================  ==================================================================================
Case                                           Outcome
=============================================  ==================================================================================
two misses to one page                         one walk, and both fragments are released by its FILL
fill racing a lookup of the same set           the lookup sees the old row or the filled way, never a row that lost another way
miss to a page whose fill just arrived         no second walk, and the fragment is released with that fill or hits
invalidation against an outstanding walk       the walk's first FILL is discarded and the walk is sent again
invalidation against fragments in flight       INV_ACK waits until they have returned on fab_rsp\_
invalidation of a page cached in two ways      not possible, because at most one way matches a key
return to a bank that the gather is reading    the return waits in the return buffer, and the order of writes is free
header store write against read                the write goes first and the read waits a cycle
configuration packet with reads in flight      reads already accepted keep the mps, rcb and fault_report that they captured
completer_id written with reads outstanding    old, new or later value in each completion, never going back
two reads of one address                       independent, with completions in acceptance order
core reset in mid-traffic                      section 9, and the first header after it is accepted normally
walker reset in mid-traffic                    section 9, and waiting fragments complete after the link handshake
=============================================  ==================================================================================

11. Performance
===============

With pcie_cpl_ready and fab_req_ready held high, every lookup hitting and no
walker traffic, the block issues one fragment and sends one completion beat
per cycle, which is 57.6 GB/s. Reads of one line are limited to one request
every two cycles (28.8 GB/s), because the header store takes one write and
one read for each request.

A hitting fragment 0 reaches fab_req\_ (fab_req_valid high) at most six
core_clk cycles after the cycle in which its header was transferred, without
contention.

A request ID lives for the fabric latency plus at most 16 cycles, so full rate
for 512-byte reads (8 lines) holds up to 8 x NUM_REQ - 16 = 496 cycles of
fabric latency, counted from the cycle a read leaves on fab_req\_ to the cycle
its return arrives on fab_rsp\_.
