==================================
Breccia-IBR Protocol Models
==================================

1. Design
=========

The replay, invalidation, walker link and completion ordering rules of
Breccia-IBR are checked in two Murphi models. The message model
(model/ibr_messages.m) follows every message between the block, the IOMMU, the
fabric and the PCIe controller at the size where requests first collide. The
lookup model (model/ibr_lookup.m) follows the translation cache and its tables
cycle by cycle. Both are checked exhaustively by Rumur, and model/run.sh runs
them.

The failures that the models found and the rules taken for them are listed
in section 5, and the testbench cases made from them in section 6.

2. Message Model
================

2.1 Agents
----------

The model contains the block's request table, translation cache, walk table,
epoch counters and invalidation state, the two directions of the walker link
as bounded FIFOs, the fabric and the IOMMU. The IOMMU reads the page table
when a WALK arrives and may send the FILL much later, so a FILL can carry a
translation that an INV sent before it has already withdrawn. The fabric
returns reads in any order, and the model takes each read at its return, so a
read issued before an INV_ACK but returned after it counts as a read through a
withdrawn translation. Each link reset is either a walker reset (link and
cache valid bits) or a core reset (the whole core domain, the fabric and the
PCIe controller). The IOMMU is never reset and keeps every LINK_RESET_ACK
that it owes across the block's resets.

2.2 Size
--------

The model is checked at the size in the following table.

====================  =====  ==============================================
Item                  Value  Note
====================  =====  ==============================================
pages                 2      scalarset
request IDs           2      scalarset, 2 lines each
requests accepted     3      so that one request ID is used twice
walk table entries    2      scalarset
invalidations         1      the page and its new kind (readable, not
                             readable, not mapped) are free choices
resets                2      each one walker or core, at any point
walker link FIFOs     3      messages in each direction
====================  =====  ==============================================

2.3 Checks
----------

The checks in the following table are made in every reachable state or
transition. A message that its receiver does not expect in its present state
is an error.

=====================  =========================================================
Check                  Fails when
=====================  =========================================================
ownership              a fabric read returns through a translation whose
                       INV_ACK the IOMMU has already received
walk ID                the IOMMU receives a WALK for an ID that it has not
                       answered, or the block takes a FILL sent for an
                       earlier WALK with the same ID
data                   a FILL releases a fragment of another page
slots                  a return arrives for a slot with no read outstanding,
                       or a read is issued to a slot that has one
order                  the builder leaves a request before its last line or
                       its Completer Abort (completions are taken from the
                       head of the acceptance queue in line order)
epoch counts           a count differs from the number of translated fragments
                       of that epoch not yet returned
link                   a second LINK_RESET_ACK with the block's own token, an
                       INV_ACK for an invalidation not outstanding or out of
                       order, a FILL for a walk not outstanding
deadlock               a state has no enabled rule and is not the finished
                       state (all budgets spent, link up, nothing pending)
=====================  =========================================================

Every budget in the model is finite and no rule undoes another, so every run
ends. The deadlock check therefore also shows that every invalidation is
acknowledged and every request completes.

2.4 What it leaves out
----------------------

The message model leaves out the following.

* A second invalidation in flight. The specification allows the IOMMU to send
  the next INV before the previous one is acknowledged. A run with two
  invalidations, one walker reset and no core reset was stopped at the time
  limit after 19 million states, so one is checked.
* ``fab_req_`` back-pressure as a separate state. A translated fragment
  enters the fabric at once. The hazard of a read held at ``fab_req_`` is
  kept, because the read is taken at the return.
* Flits. Messages are whole, so the start bit rules are not checked. A message
  cut by a reset is lost with the FIFO.
* FAULT records, poisoned returns, byte counts, RCB and MPS cutting, and the
  return credits. Each request line is one RCB.
* A core reset and a walker reset asserted together.
* The width of the link reset token (section 5). The model's token is a count
  that never wraps, while the block's token is 8 bits wide. The Breccia-IBR
  Interface Specification, section 8.5, bounds the link resets while an
  acknowledgement is owed, so that 8 bits suffice.
* Fragments after the fault point. The model drops a request's fragments
  that lie after its fault point, both those not yet translated and those
  parked when their FILL arrives. The RTL issues or faults every fragment.
  The Breccia-IBR Interface Specification, section 6.2, allows both.

3. Lookup Model
===============

3.1 Pipeline
------------

The lookup model steps one core_clk cycle per rule. The pipeline stages and
the tag port are listed in the following table.

=============  ===============================================================
Stage          Action in its cycle
=============  ===============================================================
tag            the tag port reads the row, compares both ways with the valid
               flops, and registers a hit or a miss (fill and invalidation
               take the port first and the lookup waits)
miss           the miss is held, and compared with the filled way while a
               fill writes the set
walk table     the miss joins an outstanding walk, takes the page of a walk
               in its visibility window, is compared with the filled way, or
               starts a walk
fill           In the first tag cycle the row is read, parked fragments are
               released with the fill's page and the walk becomes visible
               for two cycles. In the second the row is written with the
               other way from the read and the valid flop is set.
invalidation   In one tag cycle every matching way is cleared by hit vector,
               outstanding walks of the page are marked stale and visible
               ones end.
=============  ===============================================================

A stale fill is dropped at the link and its walk is sent again. A walker
reset clears every valid flop and sends the outstanding walks again. Intake
takes a fragment only while a replay entry is free for it.

3.2 Size
--------

The model holds one set with one macro row of two ways, two pages that both
index that set, two walks, three replay entries, two invalidations and one
walker reset. The fill's victim way is a free choice, so any way can be
replaced.

3.3 Checks
----------

The checks in the following table are made.

=====================  =========================================================
Check                  Fails when
=====================  =========================================================
at most one hit        two valid ways hold one page, or a lookup or invalidation
                       matches two ways
no second walk         a walk starts for a page that a valid way holds, or two
                       walks in the table (outstanding or visible) have one page
no lost way            a fill write changes the other valid way of its row
ownership              a fragment is translated through a way or a walk whose
                       page was invalidated in an earlier cycle
replay                 a parked fragment waits on a walk that is not outstanding,
                       or the replay entries overflow
=====================  =========================================================

3.4 What it leaves out
----------------------

Only one set is modelled, because lookups of other sets do not touch its row
or its walks. Permission bits, fault fills, LRU state and the walker link
timing are left to the message model.

The RTL spends one more cycle ahead of the two modelled fill cycles to choose
its way, so a fill holds lookups off for three cycles (Breccia-IBR Design
Specification, section 3.6). The model's victim is a free choice, so it covers
every way that the RTL can choose.

4. Runs
=======

model/run.sh translates each model with Rumur (installing the Debian package
rumur if it is missing), compiles the verifier with gcc -O2 -mcx16, runs it
with four threads and a limit of five minutes, and fails on an error, an
assertion, a deadlock, a time-out or a log without the completion line. It
takes model files as arguments and checks both models without them. Its
output goes to build/model/.

The runs of the committed models gave the results in the following table
(Rumur 2025.02.02, four threads).

=============  ===========  ============  ===========  ======
Model          States       Rules fired   State size   Time
=============  ===========  ============  ===========  ======
ibr_messages   16,449,624   64,706,259    286 bits     119 s
ibr_lookup     25,207       82,027        87 bits      0 s
=============  ===========  ============  ===========  ======

tests/cases/model_bad_ack.m is the message model with the drain condition
taken off the INV_ACK, which acknowledges an invalidation as soon as the old
epoch's reads have been issued. run.sh fails on it after 404,209 states with
the following line.

::

   Assertion failed: tests/cases/model_bad_ack.m:582.5-101: read through a translation after its invalidation was acknowledged

5. Findings and Rules
=====================

The models found the failures in the following table. Each was found on an
earlier version of a model, fixed in the protocol, and checked again in the
runs of section 4. Rule L1 is now part of the Breccia-IBR Interface
Specification (sections 8.1 and 8.5). Rules L2 to L5 are internal to the
block and stand in the Breccia-IBR Design Specification (sections 3.6 to 3.8).

====  ============================================  ===========================================
Rule  Failure found                                 Rule taken
====  ============================================  ===========================================
L1    Two walker resets close together. The IOMMU   LINK_RESET carries a link token and
      owes the LINK_RESET_ACK of the first when     LINK_RESET_ACK returns it. The block comes up
      the second clears the link, so the block      only on the acknowledgement with its own
      comes up on the older acknowledgement and     token and discards every other one, also
      the newer one arrives while it is up.         while up. The IOMMU answers each LINK_RESET
      Discarding a LINK_RESET_ACK that arrives      once, in order. The token must differ from
      while up is not enough, because the block     that of every earlier LINK_RESET whose
      then takes a FILL answering a WALK sent       acknowledgement can still arrive.
      before the second reset (found after 4.6
      million states).
L2    A request whose line 0 faults and whose       A request ID is released only when every
      line 1 is translated but not yet issued is    translated fragment of it has been issued
      released at its Completer Abort. The          and has returned, and none is parked.
      translated line is lost and its epoch
      count never returns to zero, so a later
      INV_ACK would never be sent.
L3    A walker reset falls between an INV's tag     An INV takes its tag access only when the
      access and its INV_ACK. The resent INV        count of the epoch other than the current
      flips the epoch back to the one still         one is zero. A walker reset drops the
      holding the reads of the first, finds the     pending INV_ACK but not the drain.
      new old epoch empty and is acknowledged
      while those reads are outstanding.
L4    With neither the visibility window nor the    Both are kept. In the modelled pipeline
      filled-way compare, a miss that read the      each alone is enough, and a one-cycle window
      row before a fill starts a second walk and    without the compare passes too.
      the page ends up in two ways.
L5    A fill that writes the row without the way    The fill reads the row in its first tag
      it read loses the other valid way.            cycle and writes it back in its second.
====  ============================================  ===========================================

The models also showed the following. With rules L1 and L3 and one
invalidation in a run, no INV_ACK arrived for an invalidation that the IOMMU
did not hold outstanding. An invalidation that ends the visibility window of
its page's walk is not needed with a window of two or three cycles, because
the fill and the invalidation both hold the tag port, but the model ends it. A
stale mark survives a walker reset, so the resent walk's first FILL is
discarded once more, which costs a walk and is safe. The RTL clears the stale
mark at a walker reset instead (Breccia-IBR Design Specification, section
5.3). This is safe too, because the IOMMU sends no FILL for a WALK that it
received before the LINK_RESET.

An earlier text of the Breccia-IBR Interface Specification, section 8.5, had
the block discard a LINK_RESET_ACK that arrives while the link is up and the
IOMMU answer in order, with no token. tests/cases/model_untagged_link_reset.m
is the message model changed to that text (no token, and no FILL while the
IOMMU owes a LINK_RESET_ACK). It fails after 417,480 states. The block comes
up on the first reset's acknowledgement and then takes the FILL of a WALK
that the IOMMU received before the second LINK_RESET, which it has not yet
read. Rule L1 is therefore needed, and the block carries the token in the
core half of its walker link.

6. Testbench Cases
==================

Each failure of section 5 is a testbench case, listed in the following table
with its stimulus and the outcome to check.

==========================  ================================================  ================================================
Case                        Stimulus                                          Expected outcome
==========================  ================================================  ================================================
link_double_reset           Walker reset. The IOMMU model holds its            The block discards the first acknowledgement,
                            LINK_RESET_ACK, then a second walker reset. The    comes up only on the one carrying its current
                            IOMMU model sends both acknowledgements.           token, and sends no WALK before it.
link_late_fill              Miss, WALK taken by the IOMMU model, walker        The FILL of the first WALK is discarded. The
                            reset, then the stale LINK_RESET_ACK of the        walk is sent again after the block's own
                            previous reset and the FILL of the first WALK      LINK_RESET_ACK and its FILL releases the
                            before the IOMMU model reads the new LINK_RESET.   fragment with that FILL's page.
release_after_fault         Two-line read across a page boundary. The first    Completer Abort for the whole request. The
                            page gets a fault FILL, the second hits, with      request ID is not reused before the second
                            fab_req_ready low for 50 cycles.                   line's return, and its slot sees exactly one
                                                                               return.
inv_walker_reset_drain      A line hits page P and its return is held for      INV_ACK for P only after the held return, even
                            200 cycles. INV of P, then a walker reset before   though the resent INV arrives first.
                            INV_ACK, and the IOMMU model resends the INV.
inv_ack_after_return        A line hits page P, fab_req_ready low for 50       INV_ACK after the line's return on ``fab_rsp_``,
                            cycles, then INV of P.                             never after acceptance alone.
fill_racing_miss            Back-to-back misses to one page in the cycles      One WALK only. Both ways of the set never hold
                            before, during and after its FILL.                 the page, and every fragment gets the FILL's
                                                                               page.
fill_row_neighbour          Fill way 4 of set 9, then way 5 of set 9, then     Both lookups hit, with their own pages.
                            lookups of both pages.
==========================  ================================================  ================================================
