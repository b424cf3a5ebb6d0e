==================================
Breccia-IBR Design Review
==================================

The plan of Breccia-IBR, which has since become the Breccia-IBR Design
Specification, was reviewed before any design work against the customer's
requirements. The review worked concrete cases through it, recomputed its
budgets, and reports only the faults that it could show with a failing case.
The plan was then fixed, and the fixes stand in the Design Specification and
in the Breccia-IBR Interface Specification. No requirement was eased. The
findings are given in the following table, each with the run or script that
covers it and whether that has run and passes on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 35 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - The tag macros have no write mask. A fill of way 5 in set 9 rewrites
       the whole row of its macro, so way 4 in the same row loses its tag and
       page while its valid flop stays set.
     - A fill reads the row and writes it back with the new way, holding
       lookups off for three cycles. A lookup of the same set in flight is
       compared with the filled way.
     - misses and random runs (run, passing), and the at-most-one-hit
       assertion in the RTL
   * - R2
     - high
     - core_rst_n alone. The walker half of the link keeps its pointers and
       sends stale flits, the core reads used fills again, and a stale fill
       completes a new walk with the wrong page. Late fabric returns set the
       filled bits of reused slots, and the fabric's credits count twice.
     - The walker link is one reset domain behind four reset synchronizers.
       A link reset handshake comes before any walk, and the IOMMU sends no
       FILL for a WALK from before the link reset. The PCIe controller and the fabric agent
       are reset with the core.
     - core_reset and random seed 2 runs (run, passing)
   * - R3
     - high
     - walker_rst_n alone drops a queued invalidation, so a translation that
       the IOMMU withdrew stays valid. A walk sent again and a late fill give
       one walk two fills.
     - A walker reset clears every cache valid bit. Walks are sent again only
       after the link reset handshake.
     - walker_reset and random seed 2 runs (run, passing)
   * - R4
     - high
     - A fragment that hit page P waits 50 cycles with fab_req_ready low. The
       invalidation of P is acknowledged meanwhile, and the fragment then
       reads a freed page.
     - The acknowledgement waits until every fragment translated before the
       invalidation has returned on fab_rsp\_ (tightened by S3 below).
     - invalidate run (run, passing)
   * - R5
     - medium
     - RCB 128, a 512-byte read at 0x5000. Lines 0 to 2 hit, an invalidation
       lands, and line 3 faults. The data would end at 0x50C0, off the RCB
       boundary.
     - The fault point is the first faulted line rounded down to an RCB
       boundary, and the Completer Abort carries the remaining byte count.
     - invalidate run at RCB 64 and 128 (run, passing)
   * - R6
     - medium
     - A fill retires walk W0 for page P while fragment G of P, which read the
       tags a cycle earlier, misses and starts W1. Two ways then hold P, and
       an encoded hit index selects a third way.
     - A walk stays visible for two cycles after its fill. An invalidation
       clears every matching way by hit vector, and an assertion checks that
       at most one way hits.
     - protocol model of the lookup pipeline (run, passing), and misses run
       with misses to one page around its fill (run, passing)
   * - R7
     - medium
     - A read at 0x3F00 crosses two pages. Page 3 faults at once while page
       4's fragments are in the fabric. The request's ID and slots are
       released at the Completer Abort, and page 4's late returns land in the
       slots of a newer request.
     - Every fragment ends either issued or faulted, never dropped. The
       Completer Abort waits until every line after the fault point is
       resolved, and those slots are released after it.
     - misses run with a faulting first page and a held second page (run,
       passing)
   * - R8
     - medium
     - The eighth line of a 512-byte completion returns with fab_rsp_err set
       after the header has left. The poisoned data goes out with EP clear,
       and no flop keeps the error.
     - Each slot's state records a poisoned return, and a completion starts
       only when every line that it carries is filled.
     - poison run (run, passing)
   * - R9
     - medium
     - A request ID lived for the fabric latency plus 22 cycles, so full rate
       held only up to about 488 cycles of fabric latency.
     - The ID is released once the builder has queued its last completion,
       and slots are released as they are gathered. As built an ID turns
       over in the fabric latency plus 15 cycles, so full rate holds up to
       497 cycles at NUM_REQ 64.
     - workload run, 57.61 GB/s at 496 cycles (run, passing)
   * - R10
     - medium
     - An idle unit's clock gate latches an unknown enable at power-up, so its
       flops never see their synchronous reset and pcie_cpl_valid stays
       unknown.
     - The clock-gate wrapper forces its enable while its domain's reset is
       asserted.
     - four-state reset simulation on the RTL and on the synthesized and
       placed netlists (run, passing)
   * - R11
     - medium
     - An 80 ps skew tree can put the pcie_hdr\_ registers 62 ps from the mean
       arrival, beyond the sign-off's port register bar of 55.6 ps.
     - Port registers lie within 40 ps of their clock's mean arrival at every
       corner.
     - skew script on the routed layout with the flow's SPEF (run 12: 41.0
       ps at SS and 39.6 ps at TT; run 19: 36.4 ps at SS, 38.7 ps at TT and
       40.7 ps at FF), and on sign-off's parasitics of release 1.1 (run 34:
       29.5 ps at SS, 31.2 ps at TT and 34.9 ps at FF, passing).
       Sign-off's own port register bar of 55.6 ps passes with 33.4 ps
       (run 34).
   * - R12
     - medium
     - The 5,458 SRAM input pins each need about 63 ps of hold at the fast
       corner, which would take 22,000 to 27,000 hold buffers.
     - The SRAM clock pins are clocked ahead of the registers that drive
       them, as a designed offset reported apart from the register skew,
       within bounds derived per corner in the Design Specification,
       section 9.1.
     - hold buffer count of the clock tree runs (run 5: 3,070 at the tree
       and 7,269 after routing; run 12: 2,782 at the tree and 5,414 after
       routing; run 19: 79 hold buffers on SRAM inputs in the final
       netlist). The SRAM lead of run 19 is 32.0 to 90.4 ps at SS, 16.1 to
       68.2 ps at TT and 7.6 to 60.7 ps at FF, where bank 5's high macro
       stayed under the uniform 10 ps bound. Each macro's lower bound is now
       derived from its own shortest input path (Design Specification,
       section 9.1); in run 34 the leads are 33.8 to 86.2 ps at SS, 18.3 to 70.7 ps at TT
       and 9.9 to 64.6 ps at FF, every macro within its own bounds, with
       63 hold buffers on SRAM inputs (passing).
   * - R13
     - low
     - The unit estimates add up to 40,000 cells at synthesis, while NUM_REQ
       was to bring synthesis to 50,000, and NUM_REQ moves the count by only
       about 2,000 cells.
     - The target is 50,000 placed cells. NUM_REQ is set from the synthesis
       count times its growth, and a larger miss is reported as a corrected
       estimate.
     - first synthesis and placement counts (run, 48,140 placed cells, and
       NUM_REQ stays at 64)
   * - R14
     - low
     - No single 8 to 1 bank mux can lie within 90 um of all 16 bank macros,
       whose rows span 140 um and whose channels lie 87 um apart.
     - A 4 to 1 mux in each channel is followed by a 2 to 1 stage, with about
       120 um of wire budgeted.
     - placed timing of the gather path (run, the bank mux path met after
       repair in the first routed pass, while the write paths into the same
       macros only just met)
   * - R15
     - low
     - The single-ported header store needs a write and a read for each
       request, so 64-byte reads run at one request every two cycles
       (28.8 GB/s).
     - None. It is stated as a limit, because full rate is required for
       512-byte reads.
     - latency run, rate of single-line reads (run, passing)

A later review of the fixed plan found the cases in the following table. Each
is fixed in both specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 42 30 8 15

   * - ID
     - Failing case
     - Fix
     - Status
     - Covered by
   * - S1
     - core_rst_n falls a few picoseconds before a walker_clk edge while the
       link is sending. The synchronizer output follows at once and reaches
       the synchronous resets of the walker half through paths that no timing
       check covers, so at that edge some flops take the reset, others do not
       and some go metastable. wlk_req_valid can then rise for one cycle with
       a garbled flit, which the IOMMU, not being reset with the core, takes.
     - Two ordinary flops follow each reset synchronizer, so that the reset
       also asserts on a clock edge and every reset path is timed.
     - fixed
     - walker_reset run (run, passing)
   * - S2
     - A walk for page P is outstanding when the IOMMU changes P's mapping and
       invalidates it. The block has nothing cached and acknowledges at once.
       The fill, read from the old page table, then arrives and installs the
       withdrawn translation.
     - An invalidation marks every walk for its page that has already been
       sent as stale. The first fill of a stale walk is discarded and the walk is sent again
       with the same walk ID.
     - fixed
     - invalidate and random runs (run, passing)
   * - S3
     - A read of page P has been accepted by the fabric but not yet returned
       when the invalidation of P is acknowledged. The IOMMU reuses the page,
       and the late read returns another owner's data.
     - The acknowledgement waits until every fragment translated before the
       invalidation has returned on fab_rsp\_, counted by two epoch counters
       and an epoch bit for each slot.
     - fixed
     - invalidate and walker_reset runs (run, passing)
   * - S4
     - walker_rst_n is asserted after the first flit of a WALK. After the
       reset the block sends LINK_RESET, which the IOMMU takes as the second
       flit of the unfinished WALK, so it never answers and the link stays
       down.
     - Every flit carries a start bit, and a start flit discards any
       unfinished message.
     - fixed
     - walker_reset run (run, passing)
   * - S5
     - An INV waits in the block's response FIFO when walker_rst_n clears the
       link. The invalidation is lost, and the IOMMU waits for its
       acknowledgement forever.
     - After LINK_RESET_ACK the IOMMU sends again every INV not yet
       acknowledged. The block discards the acknowledgements pending at the
       reset and treats the resent INVs as new.
     - fixed
     - walker_reset run (run, passing)

Two findings were made after the reviews, one by the message model and one by
the workload run. They are given in the following table. L1 keeps its number
from the Breccia-IBR Protocol Models.

.. list-table::
   :header-rows: 1
   :widths: 5 42 30 8 15

   * - ID
     - Failing case
     - Fix
     - Status
     - Covered by
   * - L1
     - Found by the message model. Walker resets follow one another while
       the IOMMU still owes the LINK_RESET_ACK of an earlier LINK_RESET. The
       block takes that stale acknowledgement for the current one and then
       takes a FILL answering a WALK sent before the latest reset.
     - A link reset token in the core half of the walker link, carried by
       LINK_RESET and LINK_RESET_ACK. It advances at every link reset and is
       cleared only when both resets are asserted together (Breccia-IBR
       Interface Specification, sections 8.1 and 8.5).
     - fixed
     - message model and walker_reset run (run, passing)
   * - P1
     - Found by the workload run. Each read took all of its ring slots at
       acceptance, so the slot ring bound full rate at about 488 to 492
       cycles of fabric latency, and the run gave 57.03 GB/s at 496 cycles.
     - Slots are taken one fragment at a time, each waiting until the gather
       of an earlier request frees it (Breccia-IBR Interface Specification,
       section 4.3). The run now gives 57.61 GB/s at 496 cycles.
     - fixed
     - workload run (run, passing)

The clock tree items (R11, R12) and the placed gather path (R14) were run on
the routed layouts. In release 1.1 (run 34) the port registers of R11 and
the SRAM clock leads of R12 are within their bounds at every corner.

Clock Tree Structure
--------------------

The clock tree structure of the Breccia-IBR Design Specification, section 9,
was read before it was built, against the requirements and the plan alone,
by working placements, corners and scan shift through it. The findings are
given in the following table, each with the fix that the tree stage took or
the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 35 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - T1
     - high
     - Classes timed from a gate's output leave out the ICGx1's own delay. A
       gate that drives 16 registers directly (12 to 22 fF) takes 100 to
       165 ps at SS against about 35 ps for one that drives two, so two
       gates of one class lie about 85 ps apart, and the 16-pin gate's slew
       can pass the cell's 320 ps limit.
     - Gate classes were dropped. Gates hang on taps of their own, and the
       tree builder builds each gate's subtree from its output and balances
       every net around the held taps and spines with the depth of the
       branches below, gate delay included. A BUFx4
       after each gate with more than four pins was tried in run 38 and
       taken out: it made about 220 short clock nets below M5 that the trunk
       stage could not route.
     - runs 44 and 46, tree stage and skew script
   * - T2
     - high
     - One delay buffer in front of a BUFx16f tap is 31 to 55 ps at SS, so
       an 8 ps window cannot be met by whole buffers.
     - The last delay buffer of each tap, or the tap itself, is sized to the
       nearest fit from a list of sizes, and each tap's remaining offset is
       printed.
     - tap balance report of runs 44 and 46
   * - T3
     - high
     - Most port registers sit below the 512 to 530 register gates, so a
       per-class aim cannot steer them, and the budget of a gated port
       register (aim, class, tap skew, gate skew) comes to 50 ps or more.
     - Ungated port registers get taps of their own, and so do the gates
       of a region whose registers are mostly capture or mostly launch
       registers, so that the aim steers the gate's whole subtree. Gates
       with mixed registers rest on the tree builder's balance below their
       tap.
     - skew script's port registers at SS, TT and FF on runs 44 and 46
   * - T4
     - high
     - A trunk of about 400 um with repeaters, a tap, an ICGx1 and a deep
       gated subtree add up to 450 to 490 ps at SS (estimate), over the
       350 ps ceiling, and the balance only adds delay.
     - Gates are copied where their registers spread (T8), and the tree
       builder balances every net around the held cells, so that the
       padding goes into the short branches only.
     - skew script's insertion delay on runs 44 and 46
   * - T5
     - high
     - The balance runs on placement estimates at SS. Wire and cell delays
       scale differently to FF and after routing, so taps balanced at SS
       drift apart by 11 to 40 ps.
     - None in the tree stage. The routed figures are judged at SS, TT and
       FF by the skew script, and the ECO rounds change SRAM clock buffers
       only.
     - skew script on the routed runs 44 and 46 (open as a weakness where
       they drift)
   * - T6
     - high
     - An SRAM buffer hung at the level that gives a 53 ps lead would lie
       inside a gated subtree for banks fed by gated registers, and the bank
       would lose its clock while that gate is off.
     - The SRAM ladder starts at the leaves of the ungated tree and climbs
       through buffers only, never through a gate, and passes over the
       delay buffers' nets.
     - SRAM clock report of runs 44 and 46
   * - T7
     - medium
     - The regions do not cover the core, the central split is ambiguous,
       walker_clk sinks outside the north strip have no region, and a
       region class with one or two sinks gets a tap of its own.
     - A sink takes the first region whose box holds it and the last region
       holds the rest, the split is the core's middle, every walker_clk sink
       goes to its one region, port classes under eight sinks join the
       region's other registers, and a register group still under eight
       joins the nearest larger one.
     - clock tap report of runs 44 and 46
   * - T8
     - medium
     - A 530-register gate across 134 um of the west edge, with one buffer
       against its output, gets a wide subtree whose spread lies on port
       registers.
     - Gates are copied for each part of their registers that spans more
       than 60 um or holds more than 128 registers (110 and 129 copies on
       the two placements).
     - runs 44 and 46
   * - T9
     - low
     - Chains ordered by placement cross between taps with different aims,
       and each such crossing may need hold buffers in shift.
     - None. Hold repair covers both modes, and the count of scan hold
       buffers is reported against release 1.1.
     - hold buffer classes of the final runs
   * - T10
     - low
     - The text leaves the corner of the balance, the common arrival and
       the trunk net list undefined.
     - Section 9 names SS on placement estimates, defines the target as
       the latest tap's mean less its aim, and the trunk stage takes its
       net list by query.
     - Design Specification, section 9

Balance at Every Corner and Scan Order
--------------------------------------

The Breccia-IBR Design Specification's sections 5.6, 9, 9.3 and 10.4 for
release 1.3 were read before the tree and scan stages were changed, against
the requirements and the plan alone, by working the FF corner after routing,
a gate copied across regions and a chain crossing two taps in shift. The
findings are given in the following table, each with the fix that the flow
took or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 35 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - high
     - The balance times only each tap's mean. With an 8 ps balance window,
       about 9 ps of estimate error and a tap spread of 30 ps, a fabric
       capture register aimed 10 ps early can lie 22 ps after the mean at
       FF, and a launch register 42 ps after it at SS. TT is not timed and
       no step after the tree stage can mend a routed miss.
     - The registers below the capture and launch taps and their gates are
       built again to a skew of 10 ps, a gate is copied for each aim of its
       registers, and a small group of port registers joins the nearest
       large group of its own aim. The skew script checks every port
       register's side of the mean, not only its distance, at SS, TT and FF
       on the routed layout. A routed repair of the tree was not built.
     - skew script, port registers and their sides, runs 61 to 63 and 65
   * - S2
     - medium
     - SRAM clock buffers hung inside a tap's subtree after the builder load
       part of the tap, which the balance cannot move alone. In run 46 the
       loaded channel B capture tap lay 31 ps after the mean at SS.
     - Each region's SRAMs hang on an SRAM tap of their own on the region's
       spine, placed with the other taps before the builder, and the
       balance times it as a tap aimed 53 ps early that sets no target.
     - skew script, SRAM leads, runs 61 to 63 and 65
   * - S3
     - high
     - One gate tap per region and aim leaves gated capture and launch
       registers of the west and east regions on taps aimed the wrong way,
       and a gate copy standing in the next region joins that region's tap
       of aim 0, up to 32 ps after the mean.
     - A gate is copied for each aim of its registers (capture, launch, the
       rest), so every copy is of one aim and joins the gate tap of that aim
       in the region where it stands.
     - skew script, port register sides, runs 61 to 63 and 65
   * - S4
     - medium
     - Leaf groups ordered at FF on estimates interleave taps and regions,
       a link between regions carries about 19 ps of derate at FF, and the
       order can flip at SS or after routing. The lockup latch's clock and
       phase are not given.
     - The order rule stands: it cut the crossings between leaves from
       5,639 to 891 and the scan-input hold buffers from 2,004 to a few
       dozen, and hold repair times shift mode for the links that still
       miss. The Design Specification, section 5.6, now gives the latch's
       clock (the walker_clk flop before it) and phase (open while
       walker_clk is low).
     - hold buffer classes and scan shift simulation, runs 52 and 65
   * - S5
     - medium
     - An equal-length spine whose detour turns back against its shorter
       leg lays less wire than its length (central south 250 um of 320).
     - The tree stage ran the shorter leg with the half out past the
       region, so no spine turned back (laid length equal to the path in
       runs 50 to 56). Equal-length spines were then dropped for S6.
     - clock tap reports of runs 50 to 56
   * - S6
     - high
     - Every spine as long as the farthest puts the near regions' deep
       gated branches behind 320 um of spine, and the insertion delay comes
       to about 360 ps at SS against 350.
     - Confirmed: 355 to 412 ps at SS in runs 50 to 56. The spines went
       back to their own lengths, with shorter stages on the far spines so
       that their wire delay stays near that of the near ones.
     - skew script, insertion delay, runs 50 to 56, 63 and 65
   * - S7
     - medium
     - Hold repair that keeps nothing beyond its margin rests on ECO rounds
       whose last one is not required to add nothing, and the text does not
       say which corners, modes and derates the repairs time.
     - Every repair reads the sign-off constraints of both modes at SS and
       FF, derates and uncertainty included (Design Specification, section
       10.4). The second ECO round repairs what the first leaves on its own
       extracted wires, and sign-off's hold check on the final layout
       decides.
     - sign-off slack check, run 65

ECO 1: Completer ID Register
----------------------------

The Interface Specification's text for ECO 1 (sections 5, 7.3 and 10) and
the ECO plan of the Design Specification, section 12, were read before the
ECO was built, against the requirements and the plan alone, by working a
configuration packet with reads outstanding, a core reset in mid-traffic
with a nonzero ID, the Completer Abort, a shift through the new registers,
their hold at FF in both modes and the frozen comparison. The findings are
given in the following table, each with the fix that was taken or the
reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 35 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - medium
     - Packets P1 (B) and P2 (C) around a read R that is sent between them.
       The sop rule gives R the value C, the "new value" sentence gives B,
       and a read outstanding across both packets may carry A, B or C,
       where the text allowed only old or new. A design that returns to an
       earlier value would pass a bench written from section 10.
     - The rule is stated at the ports: the values follow the packets in
       their order on pcie_hdr\_ and never return to an earlier one, and a
       read that follows a packet carries that packet's value or a later
       one (Interface Specification, sections 5 and 10).
     - testbench check along the completion stream, runs config and
       completer_id, sign-off bench of run 74
   * - E2
     - low
     - Acceptance of a configuration packet was not defined at the ports.
       A packet written at the edge that loads a sop beat leaves the beat
       with the old value while the register holds the new one. With a
       ready latency of two cycles a beat in the output register always
       leaves in its own cycle, so "a waiting sop beat" refers to no state.
     - The value is the one at the edge after which the sop beat is
       offered. Outstanding is counted from the read's transfer on
       pcie_hdr\_, and the bench takes a packet as accepted any time after
       its transfer. The sentence on the waiting beat is gone (Design
       Specification, section 12.1).
     - testbench, run completer_id with pcie_cpl_ready low around a
       packet, sign-off bench of run 74
   * - E3
     - medium
     - With leaves at 200, 190 and 180 ps and the configuration leaf at
       185 ps, "the flop clocked latest among those earlier than the leaf"
       puts the new flop after a 180 ps flop, launching earlier than it
       captures. Chain 15's walker_clk flops have no comparable arrival.
     - A new flop enters between a flop clocked no earlier and a flop
       clocked no later than its own leaf, both core_clk flops, within a
       5 ps allowance where a chain has no such place (Design
       Specification, section 12.4). Each insertion and its arrivals are
       reported.
     - scan_insertions.rpt of runs 73 and 74, scan shift simulation and
       shift-mode hold in run 74's sign-off
   * - E4
     - medium
     - One new flop in each of ten or more chains sends scan wires of up
       to 500 um across the SRAM field, hung on the QN nets of existing
       flops whose functional paths pass through no new cell.
     - Not taken. Passing a boundary flop from chain to chain would rewire
       many scan nets of the frozen design for an ECO of sixteen flops.
       The long scan nets are open to repair, which buffers them where a
       slew or capacitance limit breaks, and sign-off times every
       functional path from those flops.
     - slack and electrical checks of run 74's ECO sign-off
   * - E5
     - medium
     - The completer_id to header path and the registers whose clock gate
       takes sixteen new sinks (mps, rcb) were outside the repair, so a
       few ps of extra clock delay could break hold that was repaired to a
       2 ps margin.
     - Repair opens the new cells, every net that the ECO touched, and the
       data and scan inputs of the registers on the two gates (Design
       Specification, sections 12.3 and 12.5).
     - slack check of run 74's ECO sign-off, both modes at SS and FF
   * - E6
     - high
     - Taking out all fill and placing it again renames more than 100,000
       fill cells, which fails cells_added and cells_removed.
     - Only the fill within 3 um and one row of each new cell is taken
       out and put back where sites stay free. The frozen check does not
       count fill cells, so cells_added counts the ECO's logic alone.
     - frozen check of runs 70 to 74 (cells_moved 0 from run 72)
   * - E7
     - medium
     - Repair after the fill is back and after routing leaves a repair
       buffer with no site and no wire.
     - Repair runs on the routed and extracted change, its cells are
       legalized into cleared sites and routed incrementally, in up to
       three passes, before the fill goes back.
     - ECO stage log, placement, routing and drc checks of run 74
   * - E8
     - high
     - Picking the changed registers by comparing the structure of the two
       netlists takes registers whose hold buffers or restructured logic
       differ, and copying their cones would drop repair and add far more
       than 200 cells.
     - Confirmed: 66 other registers differ in the registers that their
       fan-in reaches. The ECO takes the registers that eco/registers.txt
       lists and stops unless the new ones are exactly those listed and each
       listed one differs; equivalence decides the rest.
     - cone step of the ECO stage and its bad cases in tests/cases,
       equivalence check of run 74
   * - E9
     - medium
     - No testbench change was named, so a removed reset term, swapped ID
       bits or a Completer Abort with ID 0 would survive.
     - The testbench patch in eco/ checks completer_id on every
       completion, and the config run and the completer_id run cover
       packets before traffic, changes while idle and with reads
       outstanding, Completer Aborts, core and walker resets.
     - bench and mutants of run 74's ECO sign-off, on the patched RTL
   * - E10
     - low
     - A new scan flop legalized into a one-site gap beside a scan flop
       breaks the padding rule.
     - The ECO stage loads the rule script before legalizing, so the
       padding holds for the new cells.
     - manufacturability counts on run 74's ECO database
   * - E11
     - low
     - A new cell's M1 pin placed under an existing M1 wire shorts with it.
     - The detailed router repairs such conflicts, and the nets it reroutes
       are counted.
     - routing, drc and lvs checks of run 74's ECO sign-off
