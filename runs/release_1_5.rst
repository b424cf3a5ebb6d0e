.. ============================================================================
.. release_1_5.rst : runs 77 to 86, release 1.5
.. ============================================================================

==========================
Runs 77 to 86: Release 1.5
==========================

1. Runs
=======

Release 1.5 carries three RTL repairs, of the walker link at a reset and of
the completion rate, into the layout together with release 1.4's completer
ID register. The register, which release 1.4 added as ECO 1 on release 1.3's
routed database, is now part of the RTL, so the layout is one new run of the
whole flow from synthesis. The following table gives every run.

====  =========================================================  ==========================
Run   Change                                                     Result
====  =========================================================  ==========================
77    make final THREADS=8 at commit d8eaf62, the three          final DEF 37003bd2...cb7f8,
      repairs and the completer ID register in the RTL           section 3
78    sign-off slack, electrical and clocks on run 77            passed, section 3
79    sign-off function checks at commit b1f408a                 passed, section 4
80    make final, views and GDS on a clean clone at b1f408a      run 77's DEF, section 5
81    make signoff with --record in the clone of run 80, at      sign-off passed, section 5
      commit f4f5838
82    release run on run 81's build at commit 9b665de            passed, section 8
83    run 77 from the clock tree stage, taps of fewer than       section 6
      eight registers kept from setting the tap aim
84    make signoff with --record on a clean clone at commit      kept, section 6
      a3b038c, which holds run 83's change
85    release run on run 84's build                              cut off, section 8
86    make final, views and GDS on a clean clone at commit       run 84's DEF, passed,
      25e76ed, then the release run on that build                section 8
====  =========================================================  ==========================

2. Repairs
==========

2.1 A FILL taken as a walker reset arrives
------------------------------------------

In ibr_walker_link, message_valid was link_up & incoming_valid & (kind !=
KIND_ACK), and in the first core_clk cycle with the synchronized walker
reset high the link state still read LINK_UP. A FILL at the head of the
response FIFO was therefore taken in that cycle. ibr_replay marked the walk
filled at the same edge at which its walker reset branch cleared the sent
flags of every walk that was not yet filled, so the walk ended filled and
unsent. Its fragments left with the FILL's translation, the walk was sent
again, and its ID was freed while the IOMMU still owed the resent walk's
FILL. An INV, an INV_ACK, a WALK or a FAULT taken in that cycle met the same
edge.

The link now counts as up only while neither reset is high in the core
domain (commit cf6905d), so no message is offered or taken while a reset
acts, and a message at the head is discarded with the others. The test is
+test=fill_at_reset, the first part of the walker_reset run: walker_rst_n
falls 0 to 7 walker_clk cycles after a FILL's last flit in steps of a third
of a cycle, and twelve trials hold FILLs behind a blocked INV, answer the
walks sent again 600 walker_clk cycles late and let reads of other pages ask
for walk IDs. The IOMMU agent flags a WALK whose ID still has a FILL owed and
a second walk of a page, and the testbench top checks that every read on
fab_req\_ uses a translation delivered for its own page.

2.2 A partial overlap of the two resets
---------------------------------------

The token register was cleared in every core_clk cycle in which both
synchronized resets were high, which every partial overlap of the two pins
makes. The Interface Specification, section 8.5, now states the sequence
that counts as both resets asserted together: both pins low, with both
clocks running, for at least 32 core_clk cycles, as at power-up, applied by
the top only when it resets the IOMMU too. Pins low together for fewer than
28 cycles are resets of each pin alone. The link clears the token only after
32 consecutive cycles with both synchronized resets high, counted by a
32-bit shift register so that the count is known at power-up (commit
cf6905d). The Integration Notes, sections 2 and 5, the Design Specification,
section 5.3, and the Verification's IOMMU agent follow the same rule, and
the testbench's power-up now holds both pins low for 40 cycles.

The test is +test=reset_overlap, the first part of the core_reset run:
three rounds of partial overlaps, staggered in both orders and nested, up to
22.5 core_clk cycles together, two of them with both acknowledgements owed
and the older one sent 300 walker_clk cycles ahead of the current one, then
40.5 cycles together, which reset the IOMMU and return the token to 0.

2.3 Completion rate off an RCB boundary
---------------------------------------

Two causes lay in ibr_cpl_gather. A shifted completion whose last line held
no data for a beat of its own ended with a flush operation that read no
line, so it took one cycle more than it had lines. The descriptor queue of
two entries took a push only while its registered count was below two, so
the scanner stalled behind it and the gather later found it empty.

The last beat from the carry register now goes out with the first read of
the next descriptor, whose lines then pass through the carry register one
operation behind the reads, and a shifted completion of one line is rotated
without the carry register (commit d8eaf62). Every operation reads one line
and sends at most one beat. The queue holds four entries with a registered
count, so the scanner runs far enough ahead that the next descriptor is in
place for the read ahead, and no path from the gather's accept to the
scanner was added. A trial of two entries with a pop making room in the same
cycle still lost 6% at mixed starts, because the scanner had no room to run
ahead.

The test is +test=rate, the last part of the latency run: 144 shapes of two
to nine lines from line 0, from random lines and from a random DW inside a
line, at every MPS and RCB, and the two shapes of 64 DW from DW 8 and of
32 DW from random lines. Each must issue one fragment in every cycle of its
window, and one beat in every cycle but one where its reads have as many
beats as lines.

2.4 Tests on release 1.4
------------------------

The new tests were run in the simulator on release 1.4's RTL (commit
0c937b8, the completer ID register folded in) with the present testbench,
and on the repaired RTL. The results are given in the following table.

==================  =============================================================  ==========
Run                 Release 1.4's RTL                                              Repaired
==================  =============================================================  ==========
fill_at_reset       WALK ID 1 for rid 0100 page 00000000d4005 while walk 0 is      passes
                    outstanding for that page
reset_overlap       LINK_RESET token 00, expected 01                               passes
rate                MPS 128, RCB 64, reads inside a line: below one fragment per   passes
                    cycle at lines 2 3 4 5 6 7 8 9
walker_reset        as fill_at_reset                                               passes
core_reset          as reset_overlap                                               passes
latency             as rate                                                        passes
==================  =============================================================  ==========

On release 1.4's RTL the rate steps gave 0.833 fragments per cycle for 64 DW
from DW 8 (MPS 512, RCB 64), 0.884 for 32 DW from random lines (RCB 128),
0.665 for two-line reads inside a line at RCB 64 and 0.900 for nine-line
reads inside a line.

3. Layout (Runs 77 and 78)
==========================

Run 77 is ``make final THREADS=8`` in the working checkout at commit d8eaf62,
the first commit with all three repairs, with its build folder empty. It took
5.6 minutes. Synthesis gave 41,476 cells (10,452 registers), and the flow's
own timing at its last stage was the following, on its own extraction.

.. code-block:: text

   func_slow  setup    72.6  hold    24.3
   func_fast  setup   333.3  hold    -0.2
   shift_slow setup   709.3  hold    18.8
   shift_fast setup   922.9  hold    -0.2
   Hold buffers: 1053

The first global route left 2 gcell edges one track over on M6, and the
repair's incremental route 3. The detailed router finished with no
violation. Run 78 ran the sign-off command's slack, electrical and clocks
checks on run 77's GDS, which passed with setup +81.9 ps at SS and hold
+0.65 ps at FF on sign-off's own parasitics, so the flow's -0.2 ps at FF was
its extraction's.

4. Function Checks (Run 79)
===========================

Run 79 is ``signoff run signoff/breccia_ibr.toml --only
lock,design,bench,coverage,mutants -j 6`` at commit b1f408a, with the
completer ID checks and the walker link tests merged. It passed, with
mutants 93 (u_cpl.u_gather.issue stuck at 0 in the release of a read slot)
and 98 ('carried & want_read' stuck at 1 in op_carry) among the survivors.
Neither was caught by a new test: mutant 93 only moves slot releases a cycle
later, which the Interface Specification does not bound, and mutant 98 changes
no output. The Verification, section 8, gives the reasons and what was run.

5. Sign-off (Runs 80 and 81)
============================

Run 80 is ``make final views build/flow/final/final.gds THREADS=8`` on a
clone of main at commit b1f408a in the project folder (/work/rel15), with
its build folder empty. It took 7.1 minutes and gave run 77's final DEF,
SHA-256 37003bd21abd25653964e173fffaadc335abdf083f4a57bf4ddf3f00b52cb7f8.

Run 81 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in that clone, brought by git pull to commit f4f5838, which changed documents
and the layout picture only. make found the layout's inputs unchanged by
content. The sign-off command ran for 58 minutes and ended with SIGNOFF
PASS, 28 checks passed, setup +81.9 ps at SS and hold +0.65 ps at FF. The
project's own checks then passed but two lines of the skew script.

.. code-block:: text

   clock_skew: FAIL SS core_clk insertion delay: mean 321.1 ps, max 351.9 ps, limit 350 ps
   clock_skew: FAIL FF core_clk port register sides: 460 capture registers after the mean arrival, 37 launch registers before it, worst 17.5 ps (u_replay.fill_pa_q[31]$_DFF_P_)

6. Insertion Delay (Runs 83 and 84)
===================================

The tap balance of the clock tree stage aimed every tap of a clock at the
latest tap at SS, timed on placement estimates. In run 77 that was a gate tap
of two input capture registers at the far end of channel A, 17.9 ps later
than the latest tap of eight registers or more, and every other tap was
padded to it. The tree came out 12 ps later on average than release 1.3's,
and its latest register 1.9 ps beyond the ceiling.

Run 83 repeated run 77 from the clock tree stage in the working checkout with
taps of fewer than eight registers kept from setting the aim. The aim fell by
17.9 ps. At the clock tree stage the reassembly SRAMs' clock leads fell to
-0.8 to 4.8 ps at SS on the flow's estimate, since the SRAM taps do not come
earlier with the registers, but the ECO rounds, which resize the SRAM clock
buffers outside their bounds, brought them to 4.6 to 10.7 ps. The flow gave
setup +95.8 ps at SS, hold +2.2 ps at FF, 755 hold buffers and a first global
route with no overflow. The change is commit a3b038c, and the Design
Specification, section 9.3, states the rule.

Run 84 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on a clone of main's branch at commit a3b038c in the project folder
(/work/rel15b), with its build folder empty. It rebuilt every stage, gave
run 83's final DEF, SHA-256
b195f82dae84082ef3d1e27bcf03e3f1c1df6bd728efe48d1016ad3814305dd2, and took
74 minutes, with run 82 beside it. The sign-off command ended as follows.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 1534 s
   PASS  slack        39 of 39 items passed, 1656 s
   PASS  clocks       16 of 16 items passed, 2613 s
   SIGNOFF PASS breccia_ibr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record it wrote is runs/signoff.csv. The project's own checks passed but
the port register sides, which signoff/pending holds.

.. code-block:: text

   clock_skew: PASS SS core_clk insertion delay: mean 307.7 ps, max 329.9 ps, limit 350 ps
   clock_skew: PASS SS core_clk register skew: 44.8 ps (285.2 to 329.9) over 9884 registers, limit 80 ps
   clock_skew: INFO FF core_clk SRAM clock lead: 0 of 24 SRAMs outside their own bounds, leads 1.2 to 19.7 ps
   clock_skew: FAIL FF core_clk port register sides: 139 capture registers after the mean arrival, 254 launch registers before it, worst 16.9 ps (u_reasm.g_buffer[0].slot_q[4]$_DFF_P_)
   vt_share: PASS SLVT   5.5%   2913 of 52865 cells, limit 35%

The worst paths of run 84's sign-off are given in the following table.

=====  ======  =====  =========  ==============================================  ==============================================
Mode   Corner  Check  Slack      Startpoint                                      Endpoint
=====  ======  =====  =========  ==============================================  ==============================================
func   SS      setup  +104.3 ps  u_tracker.taken_id_q[1]                         u_tracker.next_id_q[0]
shift  SS      setup  +692.7 ps  u_walker_link.u_response_fifo.g_entry[3]        u_walker_link.u_response_fifo.read_data[19]
                                 .entry_q[19] (a set_max_delay path)
func   FF      hold   +1.0 ps    wlk_rsp_data[0]                                 u_walker_link.u_flit_rx.data_q[0]
shift  FF      hold   +1.0 ps    wlk_rsp_data[0]                                 u_walker_link.u_flit_rx.data_q[0]
=====  ======  =====  =========  ==============================================  ==============================================

7. Before and After
===================

Run 74's ECO database (release 1.4), run 81 and run 84 (release 1.5) give the
figures of the following table, all from sign-off but the clock figures,
which are the skew script's on sign-off's parasitics.

===========================================  =================  =================  =================
Figure                                       Run 74, ECO 1      Run 81             Run 84
===========================================  =================  =================  =================
synthesized cells                            39,331 (patched    41,452             41,452
                                             copy)
placed standard cells                        52,861             53,633             52,865
standard-cell area                           8,041.5 um2        8,151.5 um2        8,131.4 um2
total power, workload                        194.23 mW          194.09 mW          193.85 mW
hold buffers                                 823                1,053              755
setup, func, SS                              +56.0 ps           +81.9 ps           +104.3 ps
setup, shift, SS                             +694.2 ps          +714.8 ps          +692.7 ps
hold, both modes, FF                         +2.4 ps            +0.65 ps           +1.0 ps
insertion delay, core_clk, SS / TT / FF      334.7 / 261.6 /    351.9 / 274.3 /    329.9 / 257.3 /
                                             227.2 ps           236.1 ps           222.7 ps
register skew, core_clk, SS / TT / FF        46.6 / 38.8 /      52.0 / 39.6 /      44.8 / 35.3 /
                                             38.2 ps            35.5 ps            33.7 ps
port registers from the mean, worst          22.6 ps            28.1 ps            22.6 ps
port register sides, core_clk, FF            165 / 89           460 / 37           139 / 254
SRAM clock lead, least                       --                 16.9 ps (SS)       1.2 ps (FF)
static IR drop, VDD                          1.31%              1.31%              1.31%
wire length                                  1,229,431 um       1,226,760 um       1,222,429 um
global route overflow, before repair         10 edges           2 edges            none
mutants, general / control                   93% / 100%         93% / 90%          93% / 90%
===========================================  =================  =================  =================

The SRAM clock leads of run 84 lie within every SRAM's own bounds, but the
least is now 1.2 ps at FF against 16.9 ps at SS in run 81.

8. Release Runs (Runs 82, 85 and 86)
====================================

Run 82 is ``signoff run signoff/breccia_ibr.toml --release -j 6`` in the
clone of run 81 at commit 9b665de, which holds run 81's record. It took 62
minutes and passed, with the record check comparing its figures with run
81's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS breccia_ibr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 85 was the same release run in the clone of run 84 at commit 25e76ed,
which holds run 84's record and whose message begins "Release 1.5". A stop
of the machine cut it off, together with run 84's build, and it gave no
result.

Run 86 is ``make THREADS=8 build/flow/final/final.gds build/flow/synth/synth.v
views`` in a new clean clone at commit 25e76ed with its build folder empty
(16 minutes), then ``signoff run signoff/breccia_ibr.toml --release -j 8`` on
that build (95 minutes, with the continuous integration run side by side for
its first 22 minutes). The final DEF has run 84's SHA-256 digest,
b195f82dae84082ef3d1e27bcf03e3f1c1df6bd728efe48d1016ad3814305dd2, and the
record check passed, with the same main figures as run 84.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.10432 hold_slack_ns=0.001038 timed_endpoints=54872 ...
   SIGNOFF PASS breccia_ibr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks then ran on run 86's build with sign-off's
parasitics (the make call of the signoff target's checks, -j 4). Every one
passed but the core_clk port register sides of the skew script, with run
84's figures: 10 and 48 at SS, 12 and 195 at TT, 139 and 254 at FF.

9. Open Items and Weaknesses
============================

- The port register sides, with 139 capture registers after the mean and
  254 launch registers before it at FF (signoff/pending).
- Hold at FF is +1.0 ps on sign-off's parasitics, and the least SRAM clock
  lead is 1.2 ps at FF.
- Mutants 93 and 98 survive, for the reasons in the Verification, section 8.
- ``+test=random +seed=29``, outside the sign-off runs, fails with a FAULT
  record that the scoreboard matches to no faulted request, on release 1.4's
  testbench and RTL as on this release's. Its cause is not known.
- At 496 cycles of fabric latency, a stream of 512-byte reads from odd lines
  at RCB 128 loses one fab_req\_ cycle once, early in the stream, while no
  request ID is free yet. It was seen in a measurement on a scratch copy of
  the workload run on the repaired RTL, and the workload run's window, which
  opens later, does not see it.
- The token is cleared after 31 cycles of both pins low at one clock phase
  that was measured, one cycle inside the 32 that the specification gives.
