==========================
Breccia-IBR Verification
==========================

1. Testbench
============

The testbench breccia_ibr_tb checks the block at its ports against the
Breccia-IBR Interface Specification. It instantiates breccia_ibr once, with no
parameter override, and drives it from three agents that play the PCIe
controller, the coherent fabric and the IOMMU. A scoreboard holds a reference
model of the block and checks every transfer that the agents see. The bench
reaches nothing inside the block, writes no file and uses no DPI.

The bench is made of the files in the following table.

============================  ==================================================
File                          Contents
============================  ==================================================
tb/ibr_model_pkg.sv           reference model: header decode, fragments,
                              cutting, completion headers and data,
                              translation table
tb/ibr_scoreboard_pkg.sv      scoreboard: requests, slot ownership, line reads,
                              invalidation and fault record checks
tb/ibr_pcie_agent.sv          request headers in, completion sink
tb/ibr_fabric_agent.sv        line reads, credited returns, poisoned lines
tb/ibr_iommu_agent.sv         walker link: flits, walks, fills, invalidations,
                              link reset handshake
tb/ibr_completer_id_check.sv  completer ID of every completion (section 5.2)
tb/ibr_tb.sv                  clocks, resets, the block, the runs
============================  ==================================================

core_clk runs at the period given by the plusarg period_ns (1.1111 ns) and
walker_clk at 1.6667 ns. Both are rounded to the 1 ps time precision, and the
walker clock starts at a phase drawn from the seed. Both resets fall just
after time zero in every run and are held low together for 40 cycles of
core_clk, past the 32 cycles that clear the link reset token.

All random choices come from the bench's own generator, one draw at a time, so
that a seed gives the same run in every simulator.

2. Agents
=========

2.1 PCIe controller
-------------------

The agent offers headers from a queue, with random idle cycles between them
when asked, and holds valid and the header until the block takes it. Unused
header fields and DW3 of a 3DW header carry random bits in some runs, and the
header bus carries random bits in idle cycles. The completion sink drives pcie_cpl_ready at random
or holds it low for a stall. It takes every beat that the block shows, and
flags a beat shown in a cycle n when ready was low in cycle n-2. The agent is
reset with the core domain. A header queued during a core reset is offered
from the first cycle after the reset ends.

2.2 Fabric
----------

The fabric agent drives fab_req_ready at random or holds it low for a stall,
and flags a read shown without ready two cycles before. Each read returns after
a fixed latency or after a random one in a range, which returns lines in any
order. The latency runs from the cycle in which the read is shown on fab_req\_
to the cycle in which its return is shown on fab_rsp\_. A return is sent only
with a credit in hand, and the agent flags a block that grants more than
RET_CREDITS credits ahead of the returns. Line data is a fixed function of the
physical line address and the DW lane. A line can be held back for a given
number of cycles, returned poisoned (fab_rsp_err), or poisoned at random. The
agent is reset with the core domain and then holds no credits.

2.3 IOMMU
---------

The IOMMU agent keeps the page table, keyed by requester ID and page. Every
change of an entry makes a new version with a physical page of its own, so
that each line address on fab_req\_ names the version that produced it. A
change of an entry that was mapped before is followed by an INV of the page.

The agent answers each WALK with one FILL after a latency in walker_clk
cycles, with the entry as it stood when the WALK arrived. Walks of a page can
be held back. It accepts flits from the block at random or at full rate,
independently of its own responses, and can leave gaps between the flits that
it sends or pause a FILL after its first flit.

The agent learns of a reset only from LINK_RESET. It then drops every walk
received before it, finishes or cuts the message in progress, queues a
LINK_RESET_ACK with the token of that LINK_RESET and queues again every INV
not yet acknowledged, with its tag. Acknowledgements still owed for earlier
LINK_RESETs keep their place ahead of it, together with the INVs queued
after them, so that every LINK_RESET is answered once and in order. The
agent keeps sending while the block is in reset, so that a FILL can lose its
head and a flit can be offered in the first cycle after the reset ends.

The agent can hold its acknowledgements back. A run then resets the block
again after the first LINK_RESET, and releases them once the second has
arrived, so that the block receives the older acknowledgement and the INVs
behind it before the current one. After an acknowledgement that the block
must discard, the agent sends nothing for 40 walker_clk cycles, which leaves
a block that wrongly took it time to send a message that gives it away. The
agent can also send an acknowledgement with another token while the link is
up.

The IOMMU counts as reset when both reset pins have been low together for 32
cycles of core_clk (35.6 ns). The agent then expects the token of the next
LINK_RESET to be 0 and drops the acknowledgements that it still owes. Pins low
together for fewer than 28 cycles make one link reset like any other, so the
agent keeps every acknowledgement that it owes and expects the token to
advance by one. Between 28 and 32 cycles the block may take either view. The
agent then accepts a token of 0 or the advanced one, and the tokens that
follow count from the one received. It also drops the acknowledgements that
it owes, as an IOMMU reset with the pins would. No run owes one across such an
overlap, so this choice is not exercised.

A WALK whose walk ID still has a FILL owed is flagged, and the agent sends
that FILL all the same, so that a block that takes it for the new walk also
shows on fab_req\_.

3. Reference Model
==================

The model decodes each header that the block takes and predicts, in
acceptance order, the exact completion stream of each memory read: headers,
data packed from lane 0, dw_en, sop and eop, Byte Count, Lower Address, EP and
the Completer Abort. Configuration packets set the registers that the
following reads capture, and headers that the block must drop get no
completion. The model's headers carry a completer ID of 0, so the PCIe agent
receives pcie_cpl_hdr with bits [63:48] cleared, and the completer ID is
checked on its own (section 5.2).

Where the specification allows more than one outcome, the model accepts each
allowed outcome and nothing else. The outcomes are told apart as follows:

- The physical page of a line read names the translation version used. The
  version must belong to the fragment's requester ID and page, must allow
  reads, and must not have been withdrawn by an INV_ACK before the read. It
  must also have reached the block in a FILL that was completed on wlk_rsp\_
  outside a link reset handshake. The testbench top finds the fragment from
  the slot of the read, so a read through another page's translation is
  reported with both pages.
- A fragment may fault only through a version without read permission that
  was live after the request was taken, or through a fault FILL sent after
  the request was taken. The completions of a request must match the cutting
  with no fault, or the cutting with one of the fault points that these
  fragments allow.
- The data of each completion is checked against the versions seen on
  fab_req\_, and every line that a completion carries must have returned
  before its first beat. EP must equal the OR of the error bits of the lines
  that the completion carries.

The slot ring starts at slot 0 after every core reset, and each accepted read
takes the next slots in order, so the model knows the slot of every fragment.

4. Checks
=========

The following table lists the checks that hold in every run. A check that
fails prints a line starting with BENCH ERROR, and the run then ends with
BENCH FAIL.

=====================================================  ===================
Check                                                  Specification
=====================================================  ===================
completion stream equals an allowed outcome            sections 6, 7
pcie_cpl\_, fab_req\_, wlk_req\_ valid only with         section 3.2
ready two cycles before
no more credits than RET_CREDITS ahead of the          section 3.3
returns, and all credits back when idle
every read is an unread fragment of an active          sections 4.3, 6.1
request, and no slot is read while a read on it is
outstanding
no read through a translation that faults, lacks       sections 6.2, 8.4
read permission or was withdrawn at an INV_ACK
INV_ACK in INV order, only after every read of the     section 8.4
page shown before the INV has returned, and with no
read through the withdrawn version outstanding
at most one walk outstanding per page; a walk ID is    section 8.2
reused only after its FILL; every read uses a
translation delivered by a FILL for its own page
a stale walk is sent again with its ID and page        section 8.4
one FAULT record per faulted request with              section 8.3
fault_report set, none for others, except where a
reset may have lost it
flit framing, message lengths, unlisted bits 0,        section 8.1
a message cut only by a reset
LINK_RESET first after a reset, nothing else before    section 8.5
LINK_RESET_ACK with its token, no acknowledgement of
an INV from before the reset
LINK_RESET only after a reset, its token one more      section 8.5
(mod 256) than the last for each link reset since,
or 0 after both pins low together for 32 cycles,
either of the two after 28 to 31 cycles
every walk outstanding at a walker reset sent again    section 8.5
with its walk ID and page
first read after core reset on the slot of a ring      section 4.3
that starts at slot 0
completer ID of every completion within the values     sections 5, 7.3, 10
that the configuration packets allow, never going
back, 0 after core reset
pcie_hdr_ready, pcie_cpl_valid, fab_req_valid,         section 9
fab_rsp_credit low in core reset; wlk_req_valid,
wlk_rsp_ready low in either reset
no unknown value on valid, ready, sop, eop, credit     sections 7.4, 9
and last once the first reset has acted, nor on
pcie_cpl_hdr, pcie_cpl_dw_en and pcie_cpl_data
=====================================================  ===================

The reset checks begin at the third rising edge of each domain's clock after
the pin falls, and the value that the agent samples at that edge must already
be low. Transfers at the first two edges are treated as traffic cut by the
reset. The walker link outputs are counted on walker_clk edges from the fall
of either pin, so a core reset alone is checked from the third walker_clk
edge after core_rst_n falls. A walk counts as outstanding at a walker reset
when its FILL had not been completely sent by that third edge. A walk whose
FILL left just before may be sent again or not.

5. Runs
=======

The sign-off command runs the bench once for each entry of the following
table, with +period_ns=1.1111 added. Each run starts with both resets, ends
when all its traffic has finished and the agents are idle, and prints BENCH
PASS as its last line only when every check held. A watchdog ends a run that
stops making progress with BENCH FAIL.

=======================  ======================================================
Plusargs                 Content
=======================  ======================================================
+test=workload           512-byte reads that hit, MPS 512, fabric latency
                         8 x NUM_REQ - 16 = 496 cycles, ready held high;
                         throughput over 3,000 cycles of steady state
+test=latency            hit latency of fragment 0 for 16 isolated reads of
                         several shapes; single-line read rate; 192
                         single-line reads two cycles apart at 300 cycles of
                         fabric latency, which hold all NUM_REQ request IDs
                         at once (checked at the peak of reads outstanding)
                         and take each ID again as it is released; the rate
                         steps of section 5.1
+test=sizes              22 shapes, from one DW to 4 KB, aligned and not,
                         crossing pages, 65-line and unknown headers, at every
                         MPS and RCB, with random byte enables and unused bits
+test=config             configuration packets between reads in flight, then
                         the completer ID cases of section 5.2
+test=misses             one set filled by 24 pages, misses around a fill,
                         full walk table and replay queue, faults of every
                         kind, the read at 0x3F00 with a faulting first page
                         and a held second page while 16-line reads wrap the
                         slot ring
+test=invalidate         INV in mid-request at RCB 128 and 64, INV while hits
                         wait on fab_req_ready, INV against a held read, stale
                         walks, several INVs in flight, random remapping
+test=poison             poisoned last line of a multi-line completion,
                         poisoned lines at each MPS, poisoned lines next to a
                         fault point, random errors
+test=backpressure       random ready on all three output links, stalls,
                         random fabric and walker latency, header gaps
+test=core_reset         the partial overlaps of reset_overlap and the
                         overlaps of token_band, then three core resets in
                         mid-traffic, a header in the first cycle after
                         each, a second core reset during the
                         link handshake with the first LINK_RESET answered
                         late, both resets together for 40 cycles
+test=walker_reset       the FILLs at the reset edge of fill_at_reset, then
                         walker resets with INVs and acknowledgements queued,
                         fills in flight, messages cut both ways, a flit
                         offered in the first cycle after the reset, three
                         back-to-back resets with six walks outstanding and a
                         stale acknowledgement, a stale acknowledgement while
                         the link is up, 260 link resets in all
+test=random +seed=1     random mix of shapes, configuration, remapping,
                         errors and back-pressure in four phases
+test=random +seed=2     as seed 1, with one walker reset and one core reset
=======================  ======================================================

make bench also runs the bench with the plusargs of the following table.
fill_at_reset is the first part of walker_reset, and reset_overlap and
token_band are the first two parts of core_reset. Each runs its own part
alone, with the steps that the table gives.

=======================  ======================================================
Plusargs                 Content
=======================  ======================================================
+test=fill_at_reset      walker_rst_n falling 0 to 7 walker_clk cycles after
                         the last flit of a FILL that 128 fragments wait on,
                         in 22 steps of a third of a cycle (half a core_clk
                         cycle); 12 trials of FILLs waiting behind an INV
                         that a held read blocks, with a walker reset one
                         core_clk cycle later in each trial among the FILLs
                         taken back to back, replays stalled on fab_req\_,
                         the walks sent again answered 600 walker_clk cycles
                         late and reads of other pages asking for walk IDs
+test=reset_overlap      three rounds of partial overlaps of the two resets,
                         staggered in both orders and nested, up to 22.5
                         core_clk cycles together: one answered at once, then
                         two with both acknowledgements owed and a read that
                         needs a walk, the older acknowledgement sent 300
                         walker_clk cycles ahead of the current one; then
                         both pins low together for 40.5 core_clk cycles,
                         staggered, with one acknowledgement owed
+test=token_band         33 overlaps of the two resets, which fall together
                         0.05 of a cycle after a core_clk edge and rise
                         together 28 to 32 core_clk cycles later, in steps
                         of an eighth of a cycle. All but the last leave 28
                         to 31 edges with both pins low. Each comes after a
                         walker reset alone, which moves the token off 0,
                         and is followed by a read that needs a walk and
                         must complete within 2,000 cycles
=======================  ======================================================

A FILL that reaches the message head in the cycle in which a walker reset
acts may complete its walk or be discarded, and neither is seen at the ports.
The bench checks the consequences of a FILL that does both: a second walk of
the page, a walk ID given out while its FILL is owed, and a read through a
translation that was not delivered for its page. The step of a third of a
walker_clk cycle relies on the rated clock periods, whose ratio is 3 to 2.

The runs print the figures in the following table.

================================  ===========  =================================
Figure                            Run          Meaning
================================  ===========  =================================
throughput_gbytes_per_s           workload     completion data bytes over the
                                               window's simulated time, 57.6 at
                                               one beat per cycle
hit_latency_cycles                latency      worst cycles from the header's
                                               transfer to fab_req_valid of
                                               fragment 0, at most 6
single_line_gbytes_per_s          latency      single-line completions over
                                               800 cycles, 28.8 at one request
                                               every two cycles
================================  ===========  =================================

5.1 Completion rate
-------------------

The rate steps check that the block issues one fragment and sends one
completion beat per cycle for reads of two lines and more (Breccia-IBR
Interface Specification, section 11). The sign-off command takes twelve runs
at most, so the steps end the latency run, and make bench also runs them alone
as +test=rate. Every read hits one cached page, both ready inputs are held
high, the walker link is idle, and the fabric returns each line 40 cycles
after its read, in order.

The reads of a shape are offered back to back, and the shapes follow one
another without a pause. The shapes are given in the following table. The
first three are run at each of the six settings of MPS (128, 256 and 512
bytes) and RCB (64 and 128 bytes), so they make 144 shapes.

==================  ================================================  ================
Shape               Reads                                             MPS and RCB
==================  ================================================  ================
at line 0           2 to 9 lines from line 0 of the page              every setting
at random lines     2 to 9 whole lines from a random line             every setting
inside a line       2 to 9 lines from a random DW (1 to 15) of a      every setting
                    random line, with a random length
at DW 8             64 DW from DW 8 of a random line, which are       512, 64
                    5 lines and completions of 8 and 56 DW
odd and even lines  32 DW from a random line                          512, 128
==================  ================================================  ================

Each shape is measured over one window of 200 cycles, or 1,000 cycles for the
last two. The window opens once the beats of the shape's first 64 lines have
left on pcie_cpl\_, when every earlier read has completed and the request IDs
in use belong to the shape. Reads of the shape are offered until the window
closes. The bench counts the cycles of the window with fab_req_valid high and
those with pcie_cpl_valid high, and the checks are given in the following
table.

==========================================  ====================================
Count                                       Must reach
==========================================  ====================================
fragments, every shape                      the window's length
beats, shapes whose every read has as       the window's length less one
many beats as lines
==========================================  ====================================

A beat that starts inside a line needs the next line as well. A completion
path that runs right behind the returns can therefore lose one cycle once, to
build a line of slack that it then keeps, and the beat count allows for that
one cycle. One lost cycle per read takes at least 20 beats off a window of 200
cycles, because no read has more than nine lines. A read that starts inside
an even line at RCB 128 and ends before the next 128-byte boundary is one
completion with fewer beats than lines. The beat rates of the two-line shapes
inside a line at RCB 128 are therefore printed in parentheses and not held.

A completion path that falls behind slows fab_req\_ only once its reads hold
every request ID. Since the shapes run without a pause, the IDs stay held from
one shape into the next, and the fragment counts of the shapes after the first
slow one show the steady rate. Before then only the beat count shows a slow
completion path.

The run prints one SUMMARY line for each setting and start, with the rates of
2 to 9 lines in order, and one for each of the last two shapes. Every shape
below its rate is reported at the end of the steps.

5.2 Completer ID
----------------

The completer ID is checked in every run by ibr_completer_id_check, which
watches the ports beside the PCIe agent. It keeps the value of every
configuration packet transferred on pcie_hdr\_ since the last core reset,
with 0 as the first value, and compares bits [63:48] of pcie_cpl_hdr on the
sop beat of every completion, CplD and Completer Abort alike.

The bench cannot see a configuration packet leave the head of the header
queue, so a packet counts as accepted at any time after its transfer. A
completion must carry the value of the last packet transferred before its
read, or of a packet transferred after it but before the sop beat, and the
values along the completion stream never return to an earlier one. Where
the two bounds meet the check is exact. The read is the scoreboard's oldest
pending request, taken at the falling core_clk edge before the sop beat,
because a completion that ends at the beat's rising edge retires it there.

Configuration packets carry random bits in DW1[31:16] in the sizes and
config runs, and random IDs in the random runs. The sign-off command takes
twelve runs at most, so the config run goes on with the completer ID cases
after its own traffic. make bench also runs those cases alone as
+test=completer_id, whose content the following table gives.

=======================  ======================================================
Plusargs                 Content
=======================  ======================================================
+test=completer_id       two packets with nonzero IDs before traffic; 18
                         changes while idle (walking ones, FFFF, 0000), each
                         checked exactly; changes with reads outstanding,
                         behind full request IDs, behind a full slot ring and
                         two packets back to back during a ready stall; three
                         Completer Aborts with a nonzero ID; two core resets,
                         one in mid-traffic with ID 9C3A, each followed by a
                         completion that must carry 0000; a walker reset that
                         keeps the ID
=======================  ======================================================

The completer_id and config runs fail on copies of the RTL whose header
carries the ID tied to 0, with two bits swapped, with its bits reversed,
with bit 11 stuck at 0, or as it stood at the previous completion, and on a
copy whose core reset sets the ID to 0001. A register written when the
packet arrives on pcie_hdr\_ rather than when it leaves the head of the
queue is not told apart by these checks.

6. Coverage of the Design Reviews
=================================

The findings of the Breccia-IBR design review (R1 to R15) and the cases of its
second review (S1 to S5) are covered by the runs in the following table.
Findings about the layout and the budgets are covered outside the bench.

=====  ======================================================  ==========================
Case   Situation                                               Covered by
=====  ======================================================  ==========================
R1     fill of one way of a tag row next to a valid way        misses, random
R2     core reset alone with fills queued, walks and returns   core_reset, random seed 2
       outstanding, access in the first cycle after
R3     walker reset alone with an INV and an acknowledgement   walker_reset, random seed 2
       queued
R4     INV while a hit waits on fab_req_ready                  invalidate
R5     INV in mid-request at RCB 64 and 128, fault on the      invalidate
       second line of a boundary block
R6     misses to one page around its fill                      misses
R7     read at 0x3F00, first page faults, second held in the   misses
       fabric while newer reads fill the ring
R8     poisoned last line of a multi-line completion           poison
R9     full rate at 496 cycles of fabric latency               workload
R10    unknown control output after reset                      every run in the four-state
                                                               simulator
R11    port register skew                                      not a bench matter
R12    SRAM hold buffers                                       not a bench matter
R13    cell count                                              not a bench matter
R14    gather path wire                                        not a bench matter
R15    single-line read rate                                   latency
S1     walker_rst_n falls just before a core_clk edge with     walker_reset
       fills in the core half of the link
S2     the entry changes and its INV arrives while the walk    invalidate, random
       is outstanding; the FILL is discarded and sent again
S3     INV of a page whose read the fabric holds               invalidate, walker_reset
S4     reset in the middle of a 3-flit message in both         walker_reset
       directions, a FILL tail arriving after the reset
S5     INV lost in a link reset, sent again and acknowledged   walker_reset
=====  ======================================================  ==========================

7. Limits
=========

The bench does not check which lookups hit, since replacement depends on the
history of a set. It does check that a page alone in its set is walked once
for all the misses around its fill, that a page is walked again after a
walker reset, and that the walk table fills to NUM_WALKS. pcie_cpl_hdr is
compared on the beat with sop only, where the specification makes it valid.
The values of the data lanes of a Completer Abort and of the data buses in
idle cycles are not checked, only that they are known.

The rate steps hold the rates of hits only, at 40 cycles of fabric latency with
every ready input high. Full rate up to 496 cycles of fabric latency is
checked by the workload run, for 512-byte reads at MPS 512 alone.

A second reset is applied only after the LINK_RESET of the first has reached
the agent. A reset that comes before that LINK_RESET leaves, and so advances
the token past a LINK_RESET never sent, is not run.

8. Code Coverage and Mutants
============================

The sign-off command's coverage check measures the lines and branches of the
RTL that the runs of section 5 reach, against 90% of each. It runs in CI with
the bench and mutants checks. The clean-checkout sign-off run of run 12 gave
100% of lines and 99.5% of branches, and 90% of the 30 general mutants and
all 20 control mutants caught, against bars of 85% and 70%.

After the ID reuse phase was added to the latency run (commit 6934cb4), the
clean-checkout sign-off run of release 1.0 (run 19) gave 100% of lines and
99.5% of branches, and 28 of the 30 general mutants (93%) and all 20 control
mutants caught. The survivors are mutants 6 and 20.

The mutants check inserts one fault at a time into the RTL and repeats the
runs of section 5 on it. A mutant is caught when a run fails or hangs. The survivors analysed so far are listed in the following
table.

======  ==============================================  ===========================
Number  Mutant                                          Outcome
======  ==============================================  ===========================
6       compare_set_q[4] stuck at 0 in the enable of    extra clock enable only,
        the valid clock gate of translation set 45      by reasoning
20      write enable of u_replay.u_payload0 stuck at 1  not observable at the ports,
                                                        proved (make mutant-proof)
22      bit 2 of the taken-ID compare constant          test gap, caught by the
        inverted in u_tracker.unavailable               latency run since its ID
                                                        reuse phase
93      u_cpl.u_gather.issue stuck at 0 in the term of  slot ring timing beyond
        release_valid that frees a slot as it is read   the specified bounds only,
                                                        by measurement
98      carried & want_read stuck at 1 in the op_carry  changes no output, by
        register of u_cpl.u_gather                      reasoning
======  ==============================================  ===========================

Mutant 6 opens the clock gate of set 45 on some cycles in which no register
of the set is written. Every register behind the gate keeps its own write
enable, so an extra gate opening changes no state. It was not proved.

Mutant 22 acts on one of the 64 compares of the mask that keeps the ID just
taken out of the search, the one of ID 49 (6'b110001), whose constant becomes
53 (6'b110101). In the cycle after ID 49 is taken its busy bit is still
being written, so the search can return ID 49 again. The search is
registered, and its result becomes alloc_id two cycles after the take, when
alloc_ok may be high again. The argument given here before looked only at the
cycle right after the take. A single-line read whose fragment leaves in its
acceptance cycle leaves the fragment generator idle, so a read at the head of
the header queue is accepted two cycles later, with ID 49 a second time.

The bench of commit 96e550c made that spacing often (599 times in the latency
run), but never right after ID 49 was taken. Only the workload run, whose
reads are eight cycles apart, and one acceptance of the invalidate run reached
ID 49. These counts come from the simulator on a scratch copy of the RTL in
the build folder with a counter in ibr_tracker, which was not committed.

The latency run therefore ends with 192 single-line reads two cycles apart at
300 cycles of fabric latency. The first 64 take every request ID, each but the
last with a read accepted two cycles behind it, and the later reads take each
ID again as it is released. The run also checks that exactly NUM_REQ reads are
outstanding at the peak. The reads are a phase of the latency run, the run of
single-line reads, and not a run of their own, because the sign-off command
allows at most twelve runs and the bench already has twelve.

The mutation was applied to a copy of the RTL in the build folder, with the
RTL's assertions turned into prints since the mutants check leaves them out.
On that copy all twelve runs of the bench of commit 96e550c passed in the
simulator, and the new latency run failed. The completion of request 673
carried the header of the read behind it (tag A2 in place of A1), and 65 reads
were outstanding at once. On the RTL all twelve runs pass (make bench at
commit 6934cb4). In the mutants check of that commit the latency run caught
mutant 22 with the same errors.

Mutant 20 lets the first payload macro of the replay queue write in every
cycle in which it is enabled, so every read of a parked fragment also writes
the entry being read. The macro returns the old word on a write, and the entry
is freed at the same edge. The next access to that entry is the park that
fills it again, and the word read out by that park is discarded, because no
read of a parked fragment completes in the cycle after a park. The corrupted
word therefore never reaches a port, and no run of the bench can catch the
mutant. The check keeps it as a survivor because its own analysis of the
macro's pins does not finish within its time limit.

In the mutants check of run 12 every run passed with mutant 20 in place. The
target make mutant-proof, which runs outside CI, proves the mutant
unobservable by k-induction in SymbiYosys. It applies the mutation to a copy
of ibr_replay in the build folder, by a patch that ties the write enable of
u_payload0 to 1 and leaves out the module's own assertions. The harness
models the mutated macro and an unmutated one beside it as arrays of 32
words, and u_payload1 as an array too. Every input of ibr_replay is free, and
the gated registers are moved onto core_clk with their gate as an enable. A
read word after a cycle without chip enable is left free in both models, as
the simulation model makes it unknown.

From the first reset on, the proof holds the properties of the following
table in every cycle.

========  ===================================================================
Property  Statement
========  ===================================================================
P1        Every valid entry holds the same word in both macros.
P2        The word read by the data stage is the same in both macros.
P3        A fragment in the read stage sits in a valid entry (needed by the
          induction).
========  ===================================================================

The proof needs no assumption on the inputs. It also holds where a fragment
is parked into an occupied entry, which the module's overflow assertion rules
out, because a park writes the same word into both macros. P2 also shows that
the data stage never uses a word read in a cycle without chip enable.

The target first runs a bad case that must fail. The same harness, with both
arrays assumed equal up to the first cycle after a reset, asserts that every
entry holds the same word in both macros whether it is valid or not. The
proof must find the mutant's write into the entry freed by a read, as a
counterexample from reset. A proof that ends undecided, times out or cannot
run fails the target as well.

Mutant 93 drops the term of release_valid that frees a slot in the cycle of
its gather read, so every slot leaves through release_owed_q one cycle later.
As long as the gather issues the same operations, the stream of releases is
the RTL's delayed by exactly one cycle. The tracker counts each slot free a cycle
later, which reaches the ports only where the slot ring holds back the next
fragment.

The mutation was applied to a copy of the RTL in the build folder, with its
modules renamed and its assertions kept. The copy ran beside the RTL in the
testbench on the same inputs, and every output of the two was compared in
every cycle. All fifteen runs of make bench passed on the copy, and thirteen
gave the RTL's outputs. In the misses run and random seed 1 the slot ring
fills, and the mutant then shows fragments on fab_req\_ one cycle late.

The workload run was also repeated with the read size, offset, MPS, RCB and
fabric latency set by plusargs, every lookup hitting and both ready inputs
high. The following table gives the longest fixed fabric latency at which
back-to-back aligned reads at MPS 512 and RCB 64 keep a read on fab_req\_ in
every cycle.

==========================  =====  =========
Reads                       RTL    Mutant 93
==========================  =====  =========
512 bytes (8 lines)         497    497
576 bytes (9 lines)         498    497
1024 and 4096 bytes         498    497
==========================  =====  =========

The request IDs bound the 512-byte reads and the slot ring binds the longer
ones. At 496 cycles the mutant gave the RTL's outputs for 246 streams of one
shape each (512 bytes to 4 KB, offsets up to 3968 bytes, every MPS up to 512,
both RCBs) and for 48 streams of random reads of 8 to 64 lines. In 75 of 352
streams of 480- to 520-byte reads at DW offsets, all at RCB 128, the mutant
left fab_req\_ idle for one cycle at the first turn of the ring after the
stream started from idle, and the rate in the measurement window was the
RTL's. The RTL leaves one such cycle at 496 cycles of fabric latency, and none
at 495, for 512-byte reads that start on an odd line at MPS 512 and RCB 128,
because no request ID is free yet for the read at the head of the queue.

The Breccia-IBR Interface Specification bounds full rate by the request IDs
alone (section 11) and gives no time for a fragment that waits for its slot
(section 4.3). Every difference that the mutant makes lies outside these
bounds, so no check whose expectation rests on the specification can catch
it, and none was added. A check for a read on fab_req\_ in every cycle from
the start of a stream at 496 cycles would fail on the RTL as well.

Mutant 98 sets op_carry for every operation, so the carry register of the
aligner loads the rotated line at every move of the line stage, and not only
for the reads of a carried completion and for read-aheads. Only beats with
op_merge or op_flush read the register. In the RTL each such beat comes right
after the operation that read the line it takes from the register, in its own
completion or as the read-ahead of the completion before, and both kinds of
operation load the register.
Operations pass the line stage one at a time in the order of issue, and the
register loads only when the stage moves, so an extra load never falls
between that load and the beat that uses it. A Completer Abort never reads
the register, and a core reset empties the stage. Every beat therefore
carries the RTL's data. It was not proved.

The argument was checked on a copy of the RTL built as for mutant 93. No
output differed in any cycle in the fifteen runs of make bench, in 86 more
runs (random with seeds 3 to 40, and backpressure, sizes, poison and
invalidate with seeds 1 to 12), or in 1008 streams of reads from 1 DW to 4032
bytes at 7 offsets, every MPS up to 512 and both RCBs, with pcie_cpl_ready
high or random. A monitor on the RTL's
aligner found each of the 275,413 beats that read the carry register in these
runs right after an operation that loaded it. On a copy whose read-ahead does
not load the register, the monitor and the compare both failed in the sizes
run.
