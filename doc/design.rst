=====================================
Breccia-IBR Design Specification
=====================================

1. Design
=========

Breccia-IBR is the inbound DMA read splitter and completion combiner of one
PCIe x16 root port. It takes memory read requests from the PCIe controller,
cuts each read into 64-byte fragments, translates every fragment through its
own translation cache, reads the lines from the coherent fabric and returns
the data to the controller as completions. It is one flat block in ASAP7,
clocked by core_clk at 900 MHz (1.1111 ns). A small walker_clk domain at
600 MHz (1.6667 ns), asynchronous to core_clk, carries the link to the
IOMMU's page walker.

Data flows west to east and back. Headers enter on the west edge, line reads
leave to the fabric on the east edge, returns come back on the east edge into
the reassembly buffer, and completions leave on the west edge. Misses go north
to the walker and come back as fills. At full rate the block issues one
fragment and sends one 512-bit completion beat per cycle, which is 57.6 GB/s.

The ports, link protocols, message formats and the outcome wherever requests
meet are specified in the Breccia-IBR Interface Specification. This document
describes how the block is built.

2. Units
========

2.1 Modules
-----------

The RTL has one module per unit, listed in the following table. Parameters
and shared types are in the package ibr_pkg.

===============  ==========================  ===================================================
Module           Storage                     Job
===============  ==========================  ===================================================
ibr_intake       flops                       pcie_hdr\_ input register and skid buffer, decode,
                                             configuration registers, acceptance, fragment
                                             generator (one fragment per cycle)
ibr_tracker      flops                       request ID allocation, slot ring tail and free
                                             slot count
ibr_xlate        4 macros, flops             lookup pipeline, 8-way tag compare, permission
                                             check, fill and invalidation writes, pseudo-LRU,
                                             valid bits, hit queue, invalidation epochs
ibr_replay       2 macros, flops             parks missed and faulted fragments, walk table of
                                             NUM_WALKS walks, merges misses to one page, stale
                                             walk marks, release after the fill, fault events
                                             and fault records
ibr_walker_link  flops                       asynchronous FIFOs in both directions, flit
                                             packing with start bits, link reset handshake and
                                             token, wlk\_ ports
ibr_issue        flops                       arbitration of replays over hits, fab_req\_ output
                                             register
ibr_reasm        16 macros, flops            fab_rsp\_ input register, return buffer, bank write
                                             arbitration, slot state, return credits, bank
                                             read port
ibr_cpl          2 macros, flops             acceptance-order queue, header store, slot scan,
                                             completion cutting, descriptor queue, bank mux,
                                             byte aligner, completion header, pcie_cpl\_ output
                                             register
breccia_ibr      none                        instances, the four reset synchronizers and the
                                             scan_out tie-off
===============  ==========================  ===================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers in
the following table. Each SRAM wrapper holds one macro instance named u_ram
and no logic.

===============  ===================================  ===========================================
Wrapper          Ports                                Content
===============  ===================================  ===========================================
ibr_sram_64x256  clk, ce, we, addr[5:0], wdata,       fakeram7_64x256, 256-bit words
                 rdata
ibr_sram_32x46   clk, ce, we, addr[4:0], wdata,       fakeram_32x46, 46-bit words
                 rdata
ibr_sram_64x28   clk, ce, we, addr[5:0], wdata,       fakeram7_64x28, 28-bit words
                 rdata
ibr_clock_gate   clk, enable, force_on, scan_en,      ICGx1_ASAP7_75t_R with ENA = enable | force_on
                 gclk                                 and SE = scan_en
ibr_sync         clk, d, q (WIDTH bits)               two flops without reset
ibr_reset_sync   clk, arst_n, scan_mode, rst          two flops with asynchronous clear, a scan
                                                      bypass, then two ordinary flops (section 5.2)
===============  ===================================  ===========================================

SRAM read data is valid only in the cycle after a cycle with ce high. A write
also returns the old word.

2.2 Unit Interfaces
-------------------

All unit interfaces are on core_clk, and resets inside the core domain are
synchronous and active high. A valid/ready interface transfers in a cycle
with both high, and ready may depend on valid in the same cycle. An event is a
valid pulse of one cycle with its fields and no ready, so the receiver must
take it in that cycle. The interfaces are listed in the following table.

==================================  ===========  ===================================================
Interface                           Kind         Signals
==================================  ===========  ===================================================
fragments, intake to xlate          valid/ready  frag_valid, frag_ready, frag_slot[8:0],
                                                 frag_req[5:0] (request ID), frag_rid[15:0]
                                                 (requester ID), frag_iova[63:6], frag_report
allocation, intake and tracker      request      alloc_req, alloc_lines[6:0], alloc_ok,
                                                 alloc_id[5:0], alloc_base[8:0], alloc_take
fragment slots, intake and tracker  request      slot_room, slot_take
acceptance, intake to cpl, replay   event        acc_valid, acc_id[5:0], acc_hdr[55:0]
hits, xlate to issue                valid/ready  hit_valid, hit_ready, hit_slot[8:0],
                                                 hit_addr[51:6]
replays, replay to issue            valid/ready  rpl_valid, rpl_ready, rpl_slot[8:0],
                                                 rpl_addr[51:6]
faults, replay to reasm             event        flt_valid, flt_slot[8:0], at most one per cycle
returns, reasm to xlate             event        ret_valid, ret_slot[8:0], one for each return
                                                 taken from fab_rsp\_
slot release, cpl to tracker        event        slot_free (one slot, in ring order, at most one
                                                 per cycle, combinational with the gather read),
                                                 id_free_valid, id_free_id[5:0]
==================================  ===========  ===================================================

The tracker raises alloc_ok from flops when a request ID is free. It never
raises it in the cycle after an acceptance, because the ID search is
registered, so reads are accepted at most every other cycle. The intake
accepts a read in a cycle with alloc_ok high and commits it with alloc_take.
The slot ring plays no part in acceptance. Each fragment is handed to ibr_xlate
only while slot_room is high, and slot_take tells the tracker that it has
taken its slot. The acceptance event carries the header-store word, which
ibr_cpl writes into the header store in that cycle while it pushes acc_id into
its acceptance-order queue. ibr_replay uses the same event to clear the
request's fault-reported flag. The header-store word is laid out as the
following table gives.

=======  ======================  ===========================================
Bits     Field                   Note
=======  ======================  ===========================================
55:40    requester ID            DW1[31:16] of the header
39:32    tag                     DW1[15:8]
31:29    TC                      DW0[22:20]
28:26    Attr[2:0]               Attr[2] from DW0[18], Attr[1:0] from DW0[13:12]
25:22    first DW byte enables   DW1[3:0]
21:18    last DW byte enables    DW1[7:4]
17:8     length                  raw field, 0 means 1024 DW
7:6      mps                     as captured at acceptance
5        rcb                     as captured at acceptance
4:0      addr[6:2]               DW address bits within a 128-byte block
=======  ======================  ===========================================

The slot base of a request is not stored. Requests take the ring in
acceptance order, so ibr_cpl follows the ring itself, starting at slot 0
after reset, and derives each request's line count from addr[5:2] and the
length.

ibr_reasm owns the 16 bank macros and the state of the 512 slots. Each slot
has two state bits rather than separate filled, error and faulted bits,
encoded as the following table gives.

========  ======  ===============================================
resolved  marked  Slot state
========  ======  ===============================================
0         0       unresolved
1         0       filled
1         1       filled with error (fab_rsp_err)
0         1       faulted
========  ======  ===============================================

A return and a fault never name the same slot. ibr_cpl reads the state by
slot, reads the banks through a read port of ibr_reasm, and clears a slot's
state when it releases the slot. The signals between these two units, and
those between the translation cache, the replay queue and the walker link,
are internal to each pair.

3. Pipeline
===========

3.1 Requests and Slots
----------------------

A read is accepted on a free request ID alone. The ring holds NUM_SLOTS (512)
line slots, and each request is given consecutive slots, one for each line
that it touches (1 to 64). Its fragments take these slots one at a time. A
fragment whose slot is still in use waits until the gather of an earlier
request frees it (Breccia-IBR Interface Specification, section 4.3). The
fragment generator starts on the next read only after the last fragment of
the current one has been handed on.

Slot s lies in bank s mod 8 at row s / 8, so consecutive lines of a request
fall in consecutive banks. A slot is released when the gather reads it, which
is ring order.

The tracker keeps the ring's tail and a count of free slots. The tail moves
past all of a request's lines when it is accepted. The count drops by one for
each fragment handed to translation and rises by one for each slot_free.
slot_room is a zero detect on the count register, so a released slot can be
taken from the cycle after its slot_free. A count of one also reads as no room
while a fragment taken in the previous cycle is still being counted.

3.2 Hit Pipeline
----------------

Every fragment looks up the translation cache. The set index is IOVA[17:12],
and the tag is the requester ID with IOVA[63:18] (62 bits). The pipeline of a
hitting fragment 0 is counted in core_clk edges from the edge that transfers
its header, as the following table gives.

====  ==========================================================================
Edge  Stage
====  ==========================================================================
0     header captured in the pcie_hdr\_ input register
1     header decoded, read accepted, request ID allocated, fragment 0 takes its
      slot and its set index is taken by the tag macros
2     tags read, 8-way compare and permission check, hit and physical page
      written into the hit queue
3     fab_req\_ output register loaded, fab_req_valid high
====  ==========================================================================

The latency run of the testbench measures 4 cycles from the header's transfer
to fab_req_valid (run 12). The Breccia-IBR Interface Specification (section
11) allows six cycles without contention, so two registers are left for skid
buffers or retiming.

The output links use a ready latency of 2. fab_req_ready, pcie_cpl_ready and
wlk_req_ready are each captured in a register, and the output register takes
a valid beat only at an edge at which the captured ready is high.

3.3 Returns and Gather
----------------------

A return is captured in the fab_rsp\_ input register and written into its
bank in the next cycle. Its slot becomes filled with the write, or filled
with error when fab_rsp_err is high. A return whose bank is being read by the
gather in that cycle waits in the return buffer until its bank is free. The
return buffer has two entries beside the input register. When both entries
are full and the return in the input register cannot write either, the
oldest entry takes its bank ahead of the gather, which waits a cycle, so the
buffer never overflows. The credit of a return is sent when its line is
written.

The gather reads one line slot per cycle in the stages given in the following
table.

====  ==========================================================================
Edge  Stage
====  ==========================================================================
g     slot row taken by both macros of the bank
g+1   bank read, 4 to 1 mux in each channel, 2 to 1 stage, line registered
g+2   byte aligner, beat loaded into the pcie_cpl\_ output register
====  ==========================================================================

The builder reads a slot only when the stages behind it can hold every beat in
flight, so pcie_cpl_ready low stops the reads and never drops a beat. The
slot is released to the tracker with slot_free in the cycle of its read,
combinationally.

3.4 Completions
---------------

The builder walks the requests in acceptance order and each request's slots
in address order. It reads the header-store word once for each request into
a staging buffer of two entries. A scanner then checks the slot state line by
line and writes one descriptor for each completion into a descriptor queue of
four entries, from which the gather reads the lines.

The first completion ends at the first RCB boundary after the request's
first DW address A, unless 4A lies on one, and every later completion
carries MPS bytes or the rest. Every completion after the first therefore
starts line-aligned, and only the first one is shifted by the byte aligner. A
completion starts only when every line that it would carry is either filled
or faulted. Its header then already knows where a fault cuts the request and
whether to set EP.

A shifted completion of two lines or more passes its lines through the carry
register of the aligner, so each beat joins the end of one line with the
start of the next, one read behind. When its last line holds no data for a
beat of its own, the last beat comes from the carry register alone, and the
gather sends it with the first read of the next descriptor, whose lines then
pass through the carry register as well. A shifted completion of one line is
rotated in the aligner and needs no carry. Every operation of the gather
therefore reads one line and sends at most one beat, and the stream loses no
cycle at a completion boundary. The descriptor queue holds four entries, so
that the next descriptor is in place when a last beat reads ahead.

The intake holds completer_id (Breccia-IBR Interface Specification, section
5) in sixteen registers beside mps, rcb and fault_report, on the same clock
gate, enabled by a configuration packet leaving the head of the header queue.
The aligner places completer_id in DW1[31:16] of the header that the output
header register loads with each sop beat. With a ready latency of two
cycles, a beat in the output register always leaves in the cycle after it is
loaded, so the header carries completer_id as it stands at that edge. A
configuration packet leaves the head at least seven edges before any sop of
a read behind it can be loaded, so such a read always carries the new
value.

3.5 Rate
--------

With every lookup hitting and both ready inputs high, one fragment is issued
and one beat sent per cycle. A 512-byte read at MPS 512 is one completion of
eight beats.

Full rate needs a free request ID for every eight cycles. An ID is held from
acceptance for the fabric latency L plus the cycles that the request spends in
intake, issue and the builder, and the tracker needs two more cycles before it
can give the ID out again. The intervals are given in the following table.

=============================================================  ==========
Interval                                                       Cycles
=============================================================  ==========
acceptance to fragment 0 on fab_req\_                          2
fragments 1 to 7 on fab_req\_                                  7
fabric latency of fragment 7                                   L
return of fragment 7 to the ID release                         4
acceptance to ID release                                       L + 13
ID release to reuse in the tracker                             2
ID turnover                                                    L + 15
=============================================================  ==========

NUM_REQ IDs therefore sustain full rate while L + 15 is at most 8 x NUM_REQ,
which is up to 497 cycles of fabric latency at NUM_REQ 64. The Breccia-IBR
Interface Specification (section 11) holds an ID to L + 16 cycles and asks for
full rate up to 496 cycles.

A slot is held from its fragment's hand-off to its gather. In the first RTL a
read took all of its slots at acceptance, so its later slots were held up to
seven cycles longer. The ring then bound full rate at about 488 to 492 cycles
of fabric latency, and the workload run gave 57.03 GB/s at 496 cycles. With
slots taken one fragment at a time, the workload run gives 57.61 GB/s at 496
cycles (run 12). A sweep of its fabric latency holds full rate up to 497
cycles, which is the request ID bound.

The header store is single-ported and takes one write and one read for each
request. The write goes first. Reads of a single line are therefore limited
to one request every two cycles (28.8 GB/s), which is also the acceptance
limit of the tracker. The latency run measures 28.80 GB/s for them (run 12).
Full rate holds for reads of two lines and more.

3.6 Misses and Walks
--------------------

A fragment that misses is parked in the replay queue (NUM_PARKED entries). A
miss to a page that has a walk outstanding joins that walk, and otherwise the
replay queue opens a walk in its walk table (NUM_WALKS entries) and sends a
WALK. A walk stays visible to the lookups behind the tag read for two cycles
after its fill, so that no page is walked twice. A miss that finds the replay
queue full, or needs a walk while every walk ID is in use, holds the fragment
stream until an entry frees. Fills take the tag macros ahead of lookups, so a
held stream never blocks the fill that frees an entry.

A fill releases the fragments parked on its walk to the fabric issue with the
fill's physical page, without a second lookup. Replays have priority over hits
at the issue. A fill without the fault bit is also written into the cache.
The tag macros have no write mask, so a fill holds lookups off for three
cycles. In these it chooses its way from the set's valid and LRU flops, reads
the set's row, and writes the row back with the new way. The way is the
lowest invalid way of the set, or else the victim of the tree pseudo-LRU. A
lookup of the same set in flight is compared with the filled way as well.

3.7 Invalidations
-----------------

An invalidation clears every way that matches, by hit vector, and an assertion
checks that at most one way ever hits. It also marks every walk for its page
that has already been sent as stale. A walk not yet sent reads the page table
after the invalidation anyway. The first fill of a stale walk is discarded,
neither cached nor releasing fragments, and the walk is sent again with the
same walk ID.

The acknowledgement waits until every fragment translated before the
invalidation has returned on fab_rsp\_. ibr_xlate keeps two epoch counters and
an epoch bit for each slot. A fragment is counted when it is translated for
issue, in the compare stage for a hit and as the issue unit takes it for a
released replay. Its slot's epoch bit takes the current epoch, and that
epoch's counter is incremented. A faulted fragment is never issued and never
counted. Each return event decrements the counter named by its slot's
epoch bit. An invalidation is applied in the compare stage, in order with the
lookups, and switches the current epoch. Its INV_ACK is sent once the other
epoch's counter reads zero.

An invalidation starts only when three conditions hold. The idle epoch's
counter must be zero, so at most two epochs are ever open. No earlier
invalidation may still be draining. No filled walk may have fragments still
waiting to be issued, so that released replays are counted in the epoch of
their fill. The first condition also covers an invalidation that the IOMMU
sends again after a link reset, while the older epoch may still hold reads.

3.8 Faults and Poisoned Returns
-------------------------------

A fragment is faulted by a fault fill or by a hit on a page whose read
permission is clear. Such a hit is parked in the replay queue as a fault, so
ibr_replay is the only source of flt events, and each flt event marks its slot
faulted. Every fragment ends either issued, when its return resolves it, or
faulted. None is dropped, including those after the fault point.

The fault point is the first faulted line rounded down to an RCB boundary, and
no earlier than the request's start. The builder sends the data before it as
completions cut at the usual boundaries. It then waits until every line past
the fault point is resolved before it sends one Completer Abort with the
remaining byte count, and releases those slots one per cycle in ring order
after it. A late return therefore always lands in its own slot. The request
ID is released when the Completer Abort is queued.

With fault_report set, ibr_replay sends one FAULT for the first of the
request's fragments to be marked faulted. Its record queue holds one record,
and a record not yet sent at either reset is lost.

A return with fab_rsp_err marks its slot filled with error, and the
completion that carries the line is sent with EP set.

3.9 Walker Link
---------------

ibr_walker_link takes the outgoing messages in the core domain with INV_ACK
first, then WALK, then FAULT. Each message crosses to walker_clk whole, through
an asynchronous FIFO of two messages, and is cut into flits there. Incoming
flits are assembled into messages in the walker domain and cross back through
an asynchronous FIFO of four messages.

4. Memories
===========

The block contains 24 single-ported macros from the kit's fakeram set,
organised as the following table gives.

========================  ===============  =====  ================================================
Instances                 Macro            Count  Organisation
========================  ===============  =====  ================================================
u_xlate/u_tag0..3         fakeram7_64x256  4      64 sets, two ways of 128 bits in each row. Way w
                                                  lies in u_tag(w/2), bits 127:0 for even w and
                                                  bits 255:128 for odd w.
u_reasm/u_bank<b>_lo/_hi  fakeram7_64x256  16     8 banks of 64 lines, the low and high 256 bits
                                                  of each line in the _lo and _hi macro
u_replay/u_payload0..1    fakeram_32x46    2      32 entries of 92 bits
u_cpl/u_hdr_store0..1     fakeram7_64x28   2      64 entries of 56 bits (section 2.2), indexed
                                                  by request ID
========================  ===============  =====  ================================================

Each name is the wrapper's instance, and the macro is u_ram inside it. A way
holds the 62-bit tag, PA[51:12] and the read permission. Its valid bit is kept
in flops so that a reset clears the cache.

Each macro has one user at a time. Fills and invalidations take the tag macros
ahead of lookups. Returns take a bank ahead of the gather only when the return
buffer is full. Header-store writes go ahead of reads.

The kit's views of fakeram7_64x256 and fakeram7_64x28 are black boxes, so the
project writes its own behavioural models of all three macros. A read returns
the old word one cycle after ce, and rd_out is unknown after a cycle with ce
low. The macros have typical timing views only, so they carry a derate of 10%
early and late, and every figure that rests on them is an estimate.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

core_clk and walker_clk are asynchronous. Only the walker link crosses between
them, through two FIFOs with Gray-coded pointers whose synchronizers are
ibr_sync instances. All SRAMs are on core_clk.

5.2 Reset Synchronizers
-----------------------

Both reset pins are asynchronous and active low. Each reaches each clock
domain through a reset synchronizer of its own, which makes the four listed in
the following table.

=================  ============  ==========  ===================================================
Output             Input         Clock       Resets
=================  ============  ==========  ===================================================
core_reset         core_rst_n    core_clk    the whole core domain, including the core half of
                                             the walker link
walker_reset_core  walker_rst_n  core_clk    the core half of the walker link, the cache valid
                                             bits, the walk state of the replay queue and the
                                             pending INV_ACKs
core_reset_walker  core_rst_n    walker_clk  the walker half of the link
walker_reset       walker_rst_n  walker_clk  the walker half of the link
=================  ============  ==========  ===================================================

In each synchronizer two flops with asynchronous clear synchronize the
release. They are the only flops in the design with an asynchronous reset,
because the kit's scan flops have none. Two ordinary flops follow them, so that
the assertion too reaches the logic on a clock edge and every reset path is
timed as a synchronous path. The reset output therefore asserts at the second
clock edge after the pin falls, and the reset takes effect at the third rising
edge (Breccia-IBR Interface Specification, section 9). The port outputs of
that domain are low in every cycle after that edge. The reset output releases
at the fourth edge after the pin rises. In scan mode the pin bypasses the two
clearing flops.

5.3 Each Reset Alone
--------------------

The walker link is one reset domain, so either reset clears both of its
halves. What each reset does when asserted alone is given in the following
table.

=============  ===================================================================================
Reset          Effect
=============  ===================================================================================
core_rst_n     The core domain returns to idle (configuration registers, request IDs, slots,
               cache valid bits, walks, replay queue, epoch counters and return credits). The
               walker link is reset and performs its link reset. Requests in progress are lost.
walker_rst_n   The walker link is reset and performs its link reset, and every cache valid bit is
               cleared. Requests, parked fragments and walks are kept. Every outstanding walk loses
               its stale mark and is sent again after LINK_RESET_ACK. Pending INV_ACKs and unsent
               FAULTs are discarded.
=============  ===================================================================================

While either half of the link is in reset, wlk_req_valid and wlk_rsp_ready
are low. The link then sends LINK_RESET and sends nothing else until the
LINK_RESET_ACK that carries the same token arrives. Every flit carries a start
bit, so a reset in the middle of a message cannot leave the IOMMU waiting for
the rest of it.

The link reset token (Breccia-IBR Interface Specification, sections 8.1 and
8.5) is an 8-bit register in the core half of ibr_walker_link. It advances by
one at every link reset and is cleared only when both resets are asserted
together, which the link takes as both synchronized resets high for 32
consecutive core_clk cycles. A 31-bit shift register of that condition and
the current sample count them, because a counter would keep its unknown
power-up value through the reset. The clear therefore falls at an edge at
which both resets are still high, and LINK_RESET carries the cleared token.
A pin released for fewer than three core_clk cycles may never release its
synchronized reset (section 5.2), so such a release may count as no break. Every LINK_RESET_ACK with another token is discarded, whether the
link is up or not. While either reset is high in the core domain, the link
offers no message and takes none, so a message at the head when a reset
arrives is discarded with the others and never acted on.

5.4 Clock Gating
----------------

Register groups that share an enable are clocked through ibr_clock_gate, so
that idle units and idle tracker entries stop their clocks. The wrapper's
force_on input is its domain's synchronous reset. The gate is forced open
while the reset is asserted so that every gated flop receives its reset, and
an unknown enable at power-up cannot keep a flop unreset.

5.5 Modes
---------

The block has two modes, set as the following table gives.

=====  =======  =========  ==========  ==========
Mode   scan_en  scan_mode  core_clk    walker_clk
=====  =======  =========  ==========  ==========
func   0        0          1.1111 ns   1.6667 ns
shift  1        1          10 ns       10 ns
=====  =======  =========  ==========  ==========

In shift mode both clocks are driven by the tester. The scan flops are
inserted in the layout, after synthesis, and scan_out is tied low until then.
The chains are given in section 5.6.

5.6 Scan Chains
---------------

Sixteen chains are balanced to within one flop, about 640 flops each at the
10,249 registers of the first synthesis (estimate). Run 12 has 10,234 scan
flops in chains of 639 and 640. Each chain enters through a buffer from its
scan_in pin and leaves through the port buffer of its scan_out pin. Every
flop's QN drives the next SI, so the shifted value inverts at each flop.

The chains are stitched after placement and ordered again once the clock
tree is built. The stitch gives each of the fifteen core_clk chains the flops
of one region of the core, five columns of three, and chain 15 the walker_clk
flops followed by the core_clk flops nearest to them. It fixes each chain's
members, its length and its one passage between clock domains, which goes
through a lockup latch, clocked by the walker_clk flop before it and open
while walker_clk is low, so that the first core_clk flop takes the value of
the cycle before. The tree stage then orders the flops of each chain
within each clock domain, before any timing repair, as follows.

- Flops that hang on the same leaf net of the tree (the net at their clock
  pins) follow one another, in a short path that starts near the end of the
  group before.
- The leaf groups follow one another from the latest-clocked to the
  earliest, by the mean arrival of each group at FF on the tree stage's
  estimates, so that a shift path that passes between leaves is launched
  later than it is captured.
- No chain ends on a synchronizer's first stage, so a value that the first
  stage caught from the other domain passes at least one more flop before
  it reaches scan_out.

A shift path between two flops of one leaf net sees only that net's wire
skew, a few ps, and the early and late derates apply to that wire alone,
since the flops share the rest of the tree. A path between leaves sees the
skew between them and the derates on every branch that the two flops do
not share, which on a tree of about 190 ps at FF reaches about 19 ps. In
release 1.2 the chains followed placement across taps and gates, and 2,004
hold buffers padded register-to-scan-input paths (Runs: Release 1.3,
section 2). Ordering the groups late to early turns a crossing's skew into
hold margin at every corner where the order holds, and shift mode's 10 ns
period leaves setup untouched. The chains keep their members, so they stay
balanced and keep the domain split and the lockup latch. The tree stage
writes the scan definition that the scan shift simulation reads, in place of
the stitch's.

6. Size
=======

Area follows NUM_REQ, the number of outstanding requests, which may be set
from 48 to 64. The target is about 50,000 placed standard cells, fill, tap
and decap cells aside. The first synthesis and placement run measured the
counts in the following table at NUM_REQ 64.

============================================  ================
Count (first synthesis and placement run)     Measured
============================================  ================
standard cells at synthesis                   39,379
registers at synthesis                        10,249
clock gates at synthesis                      252
standard cells after placement, taps aside    48,140
============================================  ================

Placement grew the count by a factor of 1.22. NUM_REQ moves the count by only
about 2,000 cells, and 64 is the largest value allowed and gives the count
nearest to 50,000, so NUM_REQ stays at 64. The specification's ceiling of
100,000 cells bounds the synthesized netlist.

The plan's estimate for each unit and the count of the same unit synthesized
alone in that run are given in the following table.

=======================================  ==============  ====================
Unit                                     Plan estimate   Measured, unit alone
=======================================  ==============  ====================
ibr_intake                               3,000           1,591
ibr_tracker                              8,000           556
ibr_xlate                                5,000           5,885
ibr_replay                               4,000 (with     5,065
                                         the link)
ibr_walker_link                          --              1,743
ibr_issue                                1,000           369
ibr_reasm                                8,000           8,115
ibr_cpl                                  11,000          11,249
total at synthesis                       40,000          39,379 (whole block)
repair, clock tree and scan buffers      about 10,000    --
total placed                             about 50,000    48,140
=======================================  ==============  ====================

The units synthesized alone add up to 34,573 cells, against 39,379 for the
whole block. The tracker is far below its estimate because the slot base is
implicit, the request state lies in the header store, and the slot state sits
in ibr_reasm at two bits a slot. The translation units are above theirs. Hold
buffers on SRAM inputs would come on top of these counts, and the clock plan
avoids them (section 9).

The outline was derived from the macro area and an estimate of the cell area,
as the following table gives.

==================================================  ================
Quantity                                            Value
==================================================  ================
20 x fakeram7_64x256 (33.25 x 46.8 um)              31,122 um2
2 x fakeram_32x46 (6.08 x 11.2 um)                  136 um2
2 x fakeram7_64x28 (14.63 x 6.0 um)                 176 um2
macros                                              31,434 um2
standard cells (estimate)                           about 8,000 um2
core at 46% starting utilization                    about 85,700 um2
height, with the width twice the height             about 207 um
width                                               about 414 um
==================================================  ================

The floorplan stage repeats this derivation with the synthesized cell area.
In the first synthesis and placement (runs 1 and 2) it gave a die of
410.40 um by 205.20 um, at 46.01% utilization at the floorplan. The outline
was frozen at run 12's figures (section 7). The keep-out (section 7.1) takes
about 1,700 um2 of the core.

7. Floorplan
============

The RTL and the outline are frozen at commit fc6d6da. The outline is the one
that the floorplan stage derived in run 12 from the synthesized cell area of
the frozen RTL (section 6), and its figures are given in the following table.
The RTL has not changed since, and the testbench gained one phase of its
latency run (Breccia-IBR Verification, section 8).

====================  ====================================================
Figure                Run 12
====================  ====================================================
die                   410.94 um by 205.47 um (84,435.8 um2)
core box              2.16 um (eight rows) inside the die on each side,
                      406.62 um by 201.15 um (81,791.6 um2)
starting utilization  46.03% at the floorplan
====================  ====================================================

The locked limits carry the die area as a sign-off goal of 84,430 to
84,442 um2. The goal was added after run 12, so run 12 did not check it. The
floorplan stage now takes the die as fixed settings, and run 19 met the goal
with 84,435.8 um2 at the same 46.03% starting utilization.

7.1 Regions
-----------

The floorplan follows the data flow. Its regions, at the starting outline,
are given in the following table.

================================  ==========================================================
Region                            Placement
================================  ==========================================================
keep-out                          square of side 0.2 H (about 41 um) centred at x = 0.4 W,
                                  y = 0.5 H, blocked for cells and for M1 to M7
reassembly buffer                 east, from x of about 216 um, a 4 by 4 array of
                                  fakeram7_64x256. Columns 1 and 2 face each other across
                                  channel A (banks 0 to 3), columns 3 and 4 across channel
                                  B (banks 4 to 7). Each bank is the pair of macros in one
                                  row across its channel.
return strip                      between column 4 and the east edge, with the return
                                  input register and the return buffer
translation cache                 north-west, a 2 by 2 array facing one channel that holds
                                  the compare logic, near the intake
replay queue and walker link      north, between the keep-out and the reassembly buffer,
                                  under the wlk\_ pins
completion builder                south-west, with the header store. The gather bus runs
                                  west from the reassembly buffer south of the keep-out.
intake and tracker                west, north of the keep-out's row, near the pcie_hdr\_
                                  pins
================================  ==========================================================

The bank mux is a 4 to 1 mux in the middle of each channel followed by a
2 to 1 stage, because no single mux can lie near all 16 macros.

The fakeram pins all lie on one vertical edge of the macro, so every macro is
placed R0 or MY, with its pins facing its channel. Scan flops are padded
(section 7.3), which crowds the flop-dense tracker and replay queue, so their
regions are given room for it.

7.2 Pins
--------

Pins are placed by edge and layer as the following table gives. Pins on the
north and south edges keep off the reserved M7 tracks.

=====  =================================  ========  ====================================
Edge   Ports                              Layers    Position
=====  =================================  ========  ====================================
west   pcie_hdr\_ (130 pins)              M4, M6    north third of the edge
west   pcie_cpl\_ (628 pins)              M4, M6    rest of the edge
east   fab_req\_ (57 pins)                M4, M6    north part of the edge
east   fab_rsp\_ (524 pins)               M4, M6    rest of the edge
north  wlk\_ (70 pins), walker_clk,       M5, M7    between the keep-out and the
       walker_rst_n                                 reassembly buffer
south  core_clk, core_rst_n, scan\_       M5, M7    around the middle of the edge
=====  =================================  ========  ====================================

7.3 Manufacturability Rules
---------------------------

The rules are applied by script at build time as blockages, padding and layer
settings on the installed kit, so the kit's own decks still hold. They are:

- Every fourth M7 track is a routing blockage from the south edge to the north
  edge, reserved for chip routing over the block.
- Scan flops, full adders and four-input AOI and OAI cells get one site of
  padding on each side. The cells are found by their Liberty views (a
  register with scan pins, two outputs that are the majority and parity of
  three inputs, or a four-input AOI or OAI function).
- Clock nets above the leaf level route on M5 to M7, pins aside.

Signals route on M1 to M7. Three counts must read zero on the routed database:
clock trunk wire below M5 beyond pin access, padding violations, and signal
wire on reserved tracks.

8. Power Grid
=============

8.1 Structure
-------------

The grid is built from the cells' M1 and M2 rails, vertical straps on M9 and,
over the macros only, horizontal straps on M8. The M9 straps are the block's
supply pins. The standard-cell rails join the M9 straps they cross directly,
through via stacks from M2 to M9.

Each macro's M4 supply pins are horizontal, so they are tied by vertical M5
straps laid over the macro. M8 straps over the same macro join the M5 straps
below and the M9 straps above.

Every horizontal signal across the macros runs on M6, because the macros block
M1 to M4. Each M5 by M8 crossing is a via stack whose M6 landing is 26 nm
less tall than the M8 strap is wide, so the macro grid is kept sparse: M8 straps 0.4 um wide, M5
straps 0.12 um wide at a pitch of 6.144 um (half or a quarter of that over the
narrow macros), and no M5 strap within 2 um of a pin edge, where the router
reaches the 48 nm pin pitch from M5. With 1.6 um M8 straps and 3.072 um M5
straps the stacks took about 30% of the M6 tracks across each macro, and the
router left 2,105 violations (Runs 7 to 13: Routing Closure and the Sign-off,
section 2). The V6 and V7 cuts of the M2 to M9 stacks are spaced at 0.114 um,
because the default arrays put V6 cuts 34 nm apart and the deck wants 45 nm.

An M6 shape may be at most 640 nm tall (M6.W.2), so no M8 strap over a macro
is wider than 0.666 um, and the grid stage stops on one that would be.

The M2 to M9 stacks leave M3 pads 142 nm wide and 28 or 34 nm tall. On M1 to
M3 an edge of 36 nm or less wants 25 nm from a longer edge (M3.S.2), and the
router keeps only the layer's 18 nm. The grid stage therefore patches each
such pad to 40 nm tall, so that its ends are long edges, to which 18 nm is
enough (M3.S.1). While the detailed router runs, every patched pad carries a
routing blockage as wide as the pad that reaches 7 nm beyond its long sides,
so that a wire's end stays 25 nm from them. The blockage lies over the pad's
own tracks and takes no other track; it is removed after each detailed route
(flow/short_pads.tcl).

The plan had M8 straps across the rows as well. With them the grid tool left
rails unconnected, because an M8 strap covers rails of both nets and the rails
under it got no stack to M9. The M8 straps were therefore kept to the macros,
which departs from the plan.

Every stack keeps its M7 landing off the reserved tracks. The M9 straps, and
the M5 straps over the macros, are centred between two reserved M7 tracks.
The M9 straps are placed at a pitch of 5.12 um, which is twenty periods of the
reserved tracks (0.256 um), so that every stack lands at the same place
between two of them.

8.2 Static IR Drop
------------------

The specification allows 3% of the supply on VDD and on VSS, which is 21 mV
at the typical corner's 0.7 V. Because the top level's drop adds to the
block's own, the block's grid is planned for at most 2%, or 14 mV (Breccia-IBR
Integration Notes, section 7). The load is taken as given in the following
table.

=============================================  ==============  ==============
Load                                           Power           Current
=============================================  ==============  ==============
20 x fakeram7_64x256 at 5 mW                   100 mW          143 mA
4 smaller macros at 1 mW                       4 mW            6 mA
standard cells at full rate (plan estimate)    about 50 mW     about 71 mA
=============================================  ==============  ==============

The supply is taken as fed along the M9 straps, which are the pins at which
the top level feeds the block, so the drop lies in the via stacks and the
layers below. Cells cover about 15% of the area outside the
macros on average and up to 60% where they are dense, so the densest rows
draw about four times the average. A VDD rail every 0.54 um then carries up to
about 2.9 uA per um of its length. The M2 rail has 46 ohm per um, M1 being
neglected, and a single-cut stack from M9 to M2 about 80 ohm.

A rail segment between two M9 straps at pitch p is fed from both ends, so its
worst drop is j r p^2 / 8, where j is the rail's current per um and r its
resistance per um, and each stack carries j p. The drops for three
pitches are given in the following table.

=================  =================  ==============  ====================
M9 pitch           Rail segment       Via stack       Total
=================  =================  ==============  ====================
40 um              26.7 mV            9.3 mV          36 mV (5.1%)
20 um              6.7 mV             4.7 mV          11.4 mV (1.6%)
5.12 um (built)    0.4 mV             1.2 mV          1.6 mV (0.2%)
=================  =================  ==============  ====================

The plan held the M9 strap pitch to 20 um or less, and the built grid uses
5.12 um. The M8 straps over each macro are placed at a pitch of 10.8 um, or
half the macro's height where that is less, which puts four straps across
each 46.8 um macro and keeps their own drop under 1 mV (estimate). A
fakeram7_64x256 draws about 7 mA, so its stacks from M8 to its M4 pins must
come to no more than about 0.7 ohm on each net, which is about 60 single-cut
stacks (5 mV). The sign-off analysis of run 12, with the workload run's
activity and ideal supplies at the M9 pins, gave 2.74% (19.2 mV), within the
specification's 3% but above the 2% planned for the block, with the worst
drop at the four small macros. Each draws half a bank macro's current
through two M8 straps and two M5 strap pairs, so the grid stage gives every
macro under 100 um2 M5 strap pairs at the finest pitch (a quarter of the
bank pitch) and wider M8 straps: four pairs 0.6 um wide on the 11.2 um high
replay payload macros, and two pairs 0.5 um wide on the 6 um high header
macros, since an M8 strap over a macro may be at most 0.666 um wide
(section 8.1). With them the drop is 1.31% on VDD and 1.12% on VSS, both at
a bank macro (run 103). The figures rest on the macro loads above and are
therefore estimates.

9. Clock Tree
=============

Each clock has one tree with its trunk on M5 to M7. The targets, which hold at
every corner and are measured by the project's skew script, are given in the
following table. The insertion delay is a ceiling on the latest register.

=================================  ======================  ======================
Target                             core_clk                walker_clk
=================================  ======================  ======================
source pin                         middle of the south     north edge, beside the
                                   edge                    wlk\_ pins
insertion delay                    350 ps at most          350 ps at most
skew over registers                80 ps                   80 ps
port registers from mean arrival   40 ps at most           40 ps at most
SRAM clock lead                    section 9.1             no SRAMs
=================================  ======================  ======================

The insertion delay is set to balance the block with the port's neighbours.
Port registers are held closer than the skew target because sign-off holds
them to 5% of the period (55.6 ps for core_clk), and an 80 ps tree could put
them 62 ps from the mean.

The tree stage builds the top of each tree by script from the floorplan, and
the tree builder builds and balances every clock net around what the script
placed. Every object
is found by query on the placed database, so that the same stage, with the
same settings, serves any placement of the frozen floorplan. The parts are
given in the following table, from the clock pin down.

==================  ==========================================================
Part                Structure
==================  ==========================================================
root                one BUFx24 in the first row, its input straight above the
                    clock pin (section 9.2)
spines              one for each region: one BUFx16f for every 80 um of the
                    way but the first, evenly along it, north or south
                    first, the last at the centroid of the region's sinks
taps                BUFx16f cells, placed at the centroid of their sinks, on
                    the end of their region's spine: one for the registers
                    of each region and one for its clock gates, so that no
                    register hangs on a net that feeds a gate; one for the
                    input capture registers and one for the output launch
                    registers of a region that has eight or more of them
                    outside clock gates; one for the gates of a region
                    that clock capture registers and one for those that
                    clock launch registers; and one for the SRAMs of a
                    region. A register group of fewer than eight joins the
                    nearest larger one.
tree builder        every clock net around the held root, spines and taps,
                    with BUFx8 and BUFx12f only, held to a skew of 30 ps
                    (10 ps below the capture and launch register taps) and
                    to the slew and fanout limits of the cells' Liberty
                    views
clock gates         a copy of a gate for each aim of its registers (input
                    capture, output launch, the rest), and for every part
                    of those that spans more than 60 um or holds more than
                    128 registers
SRAM clocks         one BUFx8 at each SRAM's clock pin, on its region's
                    SRAM tap (section 9.1)
==================  ==========================================================

The regions follow the floorplan of section 7.1, and a sink belongs to the
first region in the following table whose box holds it. The boxes are taken
from the placed macros and the keep-out. walker_clk has one region, the north
strip, with all of its sinks.

=============  ===============================================================
Region         Box
=============  ===============================================================
west ports     the 30 um of core next to the west edge
east return    east of the fourth bank column
channel A      from the first bank column to the middle of the gap between the
               second and third columns
channel B      from there to the east side of the fourth bank column
tag array      the box of the four tag macros, up to the north edge
north strip    from the keep-out's west edge to the first bank column, north
               of the keep-out
central north  the rest west of the first bank column, north of the core's
               middle
central south  the rest of the core
=============  ===============================================================

The spines and taps are the only clock cells whose place the stage chooses.
They are placed first and held, and the tree builder then builds every
clock net around them, below the gates too. It balances each net's sinks
with the delay of the branches below them, so that it pads the nets above
the register taps, root and spine nets included, to the depth of the gated
branches (a gate, its copy and the builder's subtree below it, 135 to
170 ps at SS). The builder's list leaves out BUFx4,
because a BUFx4 padding a spine net drove 48.9 fF at a 144 ps slew and its
branch came out of routing up to 68 ps after the mean arrival (run 42).

The tap balance then pads the taps with delay buffers, as section 9.3
gives. No other step changes the tree, and timing repair leaves the stage's
own cells alone.

A clock gate is copied where its registers spread, because a gate that
clocks 512 registers across the bank array needs a subtree of about 150 ps
at SS below it, against about 90 ps for a copy beside each part. The copies
take the same enable, test enable and clock, so that they are equivalent by
construction. The tree builder then builds each gate's subtree from the
gate's output, so that an ICGx1 drives the builder's first buffers and not
the registers' spread.

The insertion delay follows from the deepest branch. At SS a spine stage of
80 um takes about 30 ps, and the spines, all as long as the farthest (the
west ports, about 320 um from the root), bring every region's taps their
input about 190 ps after the clock pin (estimate). The gated branches below
a tap take 135 to 170 ps and the register branches 50 to 120 ps, so that the
padding brings every tap to about 300 ps, against the 350 ps ceiling. In
release 1.2, whose far spines had the same length, routing brought the mean
arrival to 273 ps at SS (run 46).

9.1 SRAM Clock Lead
-------------------

Every fakeram input needs 50 ps of hold (typical-only model, so an
estimate), and there are 5,458 such pins (address, data and control of the
24 macros). A buffer chain on each would cost over 20,000 cells. The SRAM
clock pins are therefore hung on the register tree at a point that clocks
them ahead of the registers that drive them. The lead L of an SRAM is the
mean clock arrival at the registers that drive its inputs less the arrival
at its clock pin. It is a designed offset, which the skew script reports
apart from the register skew. It gives the read paths out of the macros that
much more time and takes it from the paths into them.

The lead is bounded by hold at the SRAM inputs at FF and by setup on the same
paths at SS. With d_min the shortest register-to-SRAM path of the macro
itself, d_max the longest of any macro, the hold uncertainty u_h (8 ps), the
setup uncertainty u_s (30 ps), the early derate of 0.95 and the period T
(1111 ps), the bounds are

- L >= t_hold + u_h - 0.95 d_min, so that the macro's shortest input path
  needs no hold buffer when its register is clocked at the mean, and
- L <= T - u_s - t_setup - d_max, so that the longest path meets setup.

The lower bound is therefore each macro's own. Its d_min is timed at each
corner on the placed netlist, ahead of the clock tree and hold repair, from
the registers of the macro's clock (the place stage's database with ideal
clocks, the place stage's parasitic estimates and the functional
constraints). The hold slack of that path is then 0.95 d_min - t_hold - u_h,
and the bound is its negative, held at 0 or more so that no SRAM is clocked
after its registers. The skew script prints d_min, both bounds and the lead
of every macro and fails each macro outside its own bounds. It cannot run
without the shortest paths of its corner.

Both SRAM checks are 50 ps. The longest path is the victim select into the
tag write data, with d_max of 790 ps at SS (routed block of run 12, derate
included). The upper bound is 241 ps at SS and larger at the faster corners,
where the SS figure is kept. The bounds that the skew script applies are
given in the following table.

======  =======================================  ===========
Corner  Lead, least                              Lead, most
======  =======================================  ===========
SS      per macro, t_hold + u_h - 0.95 d_min     240 ps
TT      per macro, t_hold + u_h - 0.95 d_min     240 ps
FF      per macro, t_hold + u_h - 0.95 d_min     240 ps
======  =======================================  ===========

The shortest input paths at FF on the place stage's database of run 22, a
rebuild of the layout after release 1.0, are given in the following table, with the
least lead that each gives. At TT and SS every least lead of that database
is 0 (d_min of 76.6 ps and more at TT).

=========================  ======  ======================  ==============
Macros                     Count   d_min at FF             Least lead, FF
=========================  ======  ======================  ==============
replay payload             2       54.9 ps, 63.0 ps        5.9 ps, 0 ps
completion header store    2       56.0 ps, 101.7 ps       4.8 ps, 0 ps
reassembly banks           16      69.9 ps to 148.5 ps     0 ps
translation tags           4       69.9 ps to 111.8 ps     0 ps
=========================  ======  ======================  ==============

The shortest path into a replay payload macro is a register and an inverter.
Bank 5's high macro (u_reasm.u_bank5_hi.u_ram) has a d_min of 91.0 ps at FF,
so its least lead is 0.

A lead made of cell delays shrinks with the corner, by about a quarter at TT
and by nearly half at FF. The SRAM clock buffers of each region hang on an
SRAM tap of their own on the region's spine, which the tap balance times as
a tap aimed 53 ps early (section 9.3), so that an SRAM loads no register
tap's subtree. In release 1.2 the buffers hung on levels of the register
tree, spine nets included, and the tap whose net they loaded came out of
routing 31 ps after the mean (run 46). Each ECO round then times every SRAM on the extracted
wires at SS and FF, and an SRAM whose lead lies outside 14 ps at FF or 200 ps
at SS gets the size of clock buffer that brings it nearest. The 200 ps keeps
40 ps inside the upper bound, and the 14 ps lies 8 ps or more above every
macro's own least lead in the table above. The other SRAMs keep their
buffers, because each change loads the tree net that the buffer hangs on.
The two bank 5 macros hang on the branch that also clocks the port registers
of the fabric return edge, and moving their buffers up that branch on the
routed block made those registers 13 ps later (Runs 14 to 18: Clock Closure, in runs/clock_closure.rst).

9.2 Placement of Clock Cells
----------------------------

The root buffer of core_clk stands in the first row with its input straight
above the core_clk pin, and the strip between the pin and the row is kept
clear of M1 to M4 for the router, so that the port net runs on M5. Each
clock gate's first buffer, and a buffer's single nearby buffer load, is
placed against its driver's output, and a gate with no free site beside it
moves with its buffer to the nearest place in its own or the two rows on
either side where both fit.

The detailed router still joins clock pins that lie within one or two gcells
of each other on M2 to M4, where the trunk guides keep their own layers. The
gate taps put such pins close together, since the clock gates of one region
stand in groups (31 to 44 trunk nets on the two placements of runs 42 to
45, against 5 in release 1.1). The trunk stage, the last layout stage
before the final database, finds every trunk net with wire below M5 beyond
pin access, removes its wires and routes it again with M5 as the router's
lowest layer, so that its pins are reached by via stacks. That lowest layer
holds for every net that the router touches, and a full route at it
diverged (runs 38, 40 and 42), because the nets moved aside could not reach
their pins. Each round of the stage therefore runs the router's first pass
alone at M5 and then a full route at the signal layers, which clears the
few violations that the first pass leaves, and it repeats for any trunk
net that is still low, three rounds at most. Every other net keeps its
wires, and the stage stops if a net it removed has no wire afterwards.

9.3 Balance at Every Corner
---------------------------

A branch of the tree is a chain of cells and wires, and the two scale apart
between corners. The kit has one set of RC rules for all corners, so a
wire's delay stays put, while the cells' delays shrink to about 0.68 of
their SS value at FF (the mean insertion delay of run 46 is 273 ps at SS
and 187 ps at FF). Two branches that match at SS therefore match at FF only
if they hold about the same wire and the same cells. In release 1.2 they did
not: the far regions reached their taps over three spine stages and about
280 um of wire, the near ones over one stage and buffers that the builder or
the balance added in its place. On run 46's routed block the far taps moved
9 to 12 ps later against the mean from SS to FF and channel A's taps 10 ps
earlier, and the one channel B capture tap that the SRAM buffers had loaded
lay 31 ps after the mean at SS (Runs: Release 1.3, section 2).

Two ways of making the branches alike were built and dropped, because each
broke the 350 ps ceiling on the insertion delay at SS.

- Spines of one length for every region, each as long as the farthest with
  a detour (runs 50 to 56), held the balance across corners, with every
  tap's offset scaling by 0.6 to 0.7 from SS to FF, but put the deep gated
  branches of the near regions behind 320 um of spine: 355 to 412 ps.
- Spines cut into shorter stages the farther they run, so that every spine
  carries about the same wire delay, with the builder's buffers taken off
  the root and spine nets (runs 57, 58 and 60): 357 to 358 ps.

The tree therefore keeps release 1.2's spines and the builder's padding on
the root and spine nets, and the balance rests on the following rules.

- The balance is timed on estimates made from the kit's extraction rules,
  which foretell the extracted wire where the router will lay it. On
  run 46's final placement these put every tap within 9 ps of its
  extracted arrival at SS, against up to 18.5 ps for estimates from the
  platform's wire values.
- The balance is timed at SS and at FF together. A tap's lateness at a
  corner is the mean clock arrival of its registers less its aim, the aim
  being 15 ps early for input capture registers, 15 ps late for output
  launch registers, 53 ps early for the SRAMs of an SRAM tap and 0 for the
  rest. Delay buffers go in front of each tap that lies more than 8 ps
  before the latest tap of eight registers or more at SS, the nearest count
  to the shortfall. Neither an SRAM tap nor a smaller tap sets the target,
  since a lone far gate of a few registers would delay the whole tree, and
  a smaller tap later than the target keeps its own lateness. The last buffer of each tap, or the tap itself where
  it has none, is then sized to the size whose worse miss of the two
  corners is least, the FF miss scaled to SS by the ratio of the targets.
- A gate is copied for each aim of its registers, so that every capture
  and launch register below a gate hangs on a gate tap of its own aim, in
  the region where the copy stands, and a group of fewer than eight
  capture or launch registers joins the nearest large group of its aim.
  The nets below the capture and launch register taps are built again to
  a skew of 10 ps.

The far regions' branches still carry more wire than the near ones', so
their taps drift later against the mean from SS to FF, and part of the input
capture registers of the west and east edges, aimed 15 ps early at SS, come
out after the mean at FF. No register lies more than 40 ps from the mean at
any corner, which closes the distance bound, but the side of the mean is
not held at every corner (Runs: Release 1.3, section 3).

The register that the port budgets count from is the one nearest the mean
arrival at every corner (midway between early and late arrival). On run 46
that register lies 0.3 ps or less from the mean at SS, TT and FF. The
27.7 ps quoted against it in release 1.2 was the capture register's late
arrival less the reference register's early arrival of the worst input hold
path at FF, which the input's hold check sees in full: the 5% early and late
derates apply to the whole of both clock paths there, since a port's
reference register gets no credit for the tree that it shares with the
capture register. Together with the hold uncertainty and the register's
hold time, an input path at FF needs about 43 ps plus the capture
register's offset from the mean, against about 13 ps of input buffer and
wire, so an input capture register at the mean needs about three BUFx2 of
hold padding, and one 10 ps early needs about two. A larger aim would trade
these for hold padding on the paths that the capture registers launch, such
as the reassembly input register into the buffer entries, which had 15 ps
of hold slack at FF on run 46. On the final tree an aim of 10 ps left 533
capture registers after the mean at FF (run 61), and one of 20 ps left 19
but brought the insertion delay to 347.5 ps at SS, 2.5 ps inside the
ceiling (run 62), so the aim is 15 ps (run 63).

10. Timing Budgets
==================

10.1 Ports
----------

Every port is registered with no logic between the pin and the register. The
port budgets are the specification's, and the time left inside the block
after the outside delay and the setup uncertainty is given in the following
table. Hold uncertainty is 8 ps on both clocks.

==================  =====  ======  ===========  ===========  ===========
Interface           In     Out     Setup        Left for     Left for
                                   uncertainty  input path   output path
==================  =====  ======  ===========  ===========  ===========
west (core_clk)     500    450     30           581          631
east (core_clk)     555    500     30           526          581
north (walker_clk)  667    667     50           950          950
==================  =====  ======  ===========  ===========  ===========

All figures are in ps. Setup and hold are checked in both modes at the slow
corner (SS, 0.63 V, 100 C) and at the fast corner (FF, 0.77 V, 0 C), with 5%
derates early and late on cells and nets.

10.2 Internal Paths
-------------------

The tag compare path runs from the tag macro's clock through its 218 ps
clock-to-output (240 ps derated), the wire from the farthest tag macro, the 62-bit
compare and the 8-way select into the hit register. The bank mux path runs
from a bank macro's clock through the 4 to 1 channel mux, about 120 um of wire
from the farthest macro and the 2 to 1 stage into the gather line register.
Both are planned at about 700 ps (estimate) against the 1081 ps left after
setup uncertainty, before the early SRAM clock gives them more. The 512-bit
gather bus crosses about 200 um between registers (plan figure), and the
512-bit return bus fans out from the return strip to all 16 bank macros in one
cycle.

10.3 Clock Crossings
--------------------

The Gray pointer bits that cross into a synchronizer's first stage, and the
FIFO data read in the other domain, are bounded at one core_clk period
(1111 ps) by set_max_delay with -ignore_clock_latency. The written reason is
that the bound keeps every bit of a pointer within one cycle of the others,
so a synchronizer never sees more than one bit in change, and that the FIFO
data settles before its pointer has passed the synchronizer. Hold is not
checked on these paths, because the synchronizer and the pointer order settle
it. The reset pins are bounded to the clearing flops of their synchronizers
in the same way.

The crossing exceptions end on the D pins of the first stages and of the
head registers, never on the registers as a whole. A register given as the
end of an exception would take its scan input with it, and the scan stitch
joins a pointer register to a first stage, and head registers to one
another, within one clock. Those scan connections therefore keep their
setup and hold checks. The project's exception check times every
register-to-register exception in both modes and fails one that covers a
pair of registers on the same clock.

10.4 Hold Repair
----------------

Hold is repaired three times: in the tree stage on estimates, at global
route, and in the ECO rounds on the extracted wires, with margins of 5 ps,
2 ps and 4 ps. The ECO rounds keep 4 ps because sign-off read a register
path 1.6 ps tighter than the layout's last timing (run 91). Every repair times both modes at SS and FF with the
constraints that sign-off reads, derates and uncertainty included. Each repair pads only the ends that miss its margin and keeps
nothing in hand beyond it, because each later repair sees better wires than
the one before and mends what those wires take away. In release 1.2 the
repairs also padded ends that met their margin narrowly: at global route
12 ends missed and 2,490 hold buffers went in (run 46), most of them on
paths that met hold at FF on the routed block without them.

Input ports are the exception. A repair loads both corners in one session,
so each port budget counts from one reference register chosen for both,
while sign-off times each corner alone from the register nearest that
corner's mean. On input ports the layout's timing therefore read up to 18 ps
more hold slack at FF than sign-off (run 88). The ECO rounds read the
constraints with input_hold_lead set to 20 ps, which lowers every minimum
input delay by that much, so that input port paths are padded to 24 ps in
the layout's own timing. Sign-off reads the constraints without it.

10.5 Threshold Voltages
-----------------------

SLVT cells are at most 35% of the cell count. LVT is unrestricted.

11. Verification and Sign-off
=============================

The Interface Specification and a SystemVerilog reference model come before
the RTL. The replay, invalidation, walker link and completion ordering rules
are model-checked in Murphi, with one model of the messages and one of the
lookup pipeline with its tables, each at the smallest size at which requests
collide. make model runs them outside CI, and both pass (Breccia-IBR Protocol
Models, section 4). Each counterexample becomes a testbench case.

The self-checking testbench is written from the Interface Specification by an
author other than the RTL's, with the reference model as its scoreboard. Its
runs, named as in the Breccia-IBR Verification, section 5, are listed in the
following table. Each of them has been run on the RTL and passes.

============  ====================================================================
Run           Content
============  ====================================================================
workload      512-byte reads that hit, MPS 512, 496 cycles of fabric latency. It
              prints the throughput over its steady-state window (section 3.5)
              and gives the activity for power.
latency       header to fab_req_valid of a hitting fragment on an idle block
              (section 3.2), the rate of single-line reads (section 3.5), and
              one fragment and one beat per cycle for reads of two to nine
              lines from every start, at every MPS and RCB (section 3.4)
sizes         reads of every length and alignment, 3DW and 4DW headers, page
              crossings, dropped headers, at every MPS and RCB
config        configuration packets with reads in flight, then the completer ID
              cases
misses        misses, walk merging, fills of both ways of one row, misses around a
              fill, fault fills, pages without read permission, a faulting first
              page of a page-crossing read under long fabric latency
invalidate    invalidations in mid-request at RCB 64 and 128, under fabric
              back-pressure, against outstanding walks and against reads still in
              the fabric
poison        fab_rsp_err on the first, a middle and the last line of a completion
backpressure  ready low on every output link and gaps on every input link
core_reset    partial overlaps of the two resets with acknowledgements owed,
              both resets together for 28 to 32 core_clk cycles, each followed
              by a read that needs a walk, then core reset alone in mid-traffic
              and an access in the first cycle after it ends
walker_reset  FILLs taken as a walker reset arrives, then walker reset alone in
              mid-traffic and in mid-message, then an access
              in the first cycle after it ends, and link resets in quick
              succession with stale acknowledgements
random        a random mix of all of the above, with seeds 1 and 2
============  ====================================================================

There is one level, breccia_ibr, with the modes func and shift, configured in
signoff/ with the specification's limits. Sign-off checks the testbench on
RTL and netlists, equivalence, clock-domain crossings, timing in both modes at
the slow and fast corners, the layout, the power grid and static IR drop.
The project's own scripts measure the rest:

- the scan shift simulation through every chain
- the four-state reset simulation on the RTL and on the netlist, in which no
  control output is unknown after reset
- the floorplan check of the placed design (utilization, keep-out, pin sides,
  macro orientation, chains and routing layers), run in CI
- the skew script (insertion delay, register skew, port registers and
  their side of the mean, and the SRAM clock lead of each macro against its
  own bounds at every corner) and the reference check (the register nearest
  the mean arrival at every corner lies within 10 ps of it)
- the SLVT share
- the three manufacturability counts on the routed database
- the metal rules that turn on edge lengths and widths, on every shape of
  the final GDS (Breccia-IBR Integration Notes, section 7.2)
- the hold buffer count of the first clock tree run
- the first synthesis and placement counts, which set NUM_REQ
- the placed timing of the gather path

Each of them fails when it cannot run. The four-state reset simulation has
been run on the RTL and on the synthesized and placed netlists, and passes.
The first synthesis and placement counts are given in section 6. Measured
figures in this document name the run that gave them, and the others are
plan figures or estimates.
