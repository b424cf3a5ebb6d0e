.. ============================================================================
.. release_1_3.rst : runs 48 to 66, the hold buffer work of release 1.3
.. ============================================================================

=====================================
Runs 48 to 66: Release 1.3
=====================================

1. Runs
=======

Release 1.3 recovers the hold buffers of release 1.2, orders the scan chains
by the clock tree and reworks the tree's balance. Runs 50 to 64 ran the tree
stage and every stage after it on a stitched database, release 1.2's
(run 46's) unless the table says otherwise, and were judged by the flow's
timing after the trunk stage and by the project's skew script on the flow's
SPEF at SS, TT and FF, and run 65 on sign-off's parasitics. The port
register sides are the capture registers after the mean arrival and the
launch registers before it at FF. The following table gives every run.

====  ====================================================  =======  ======  ========  ======  ==============  ==========================
Run   Change                                                Hold     Setup   Insert.   Skew    Port regs.      Result
                                                            buffers  SS      SS (ps)   SS      SS (ps),
                                                                     (ps)              (ps)    FF sides
====  ====================================================  =======  ======  ========  ======  ==============  ==========================
48    make final on a clone of release 1.2's commit         5,349    +42.6   --        --      --              run 46's DEF, section 2
49    hold buffer causes on run 46's layout, SS, TT and FF  --       --      --        --      --              section 2
50    spines of one length, builder's top buffers out, tap  3,686    +59.1   412.0     69.7    39.5            insertion over 350
      balance at FF on extraction-rule estimates, hold
      repair of missed ends only
51    run 50 with the HB delay cells for hold repair        2,304    +60.1   --        --      --              kept
52    run 51 with the scan chains ordered by the tree       1,324    +40.5   406.6     66.9    41.5            kept
53    run 52, SRAM ladders ending at their tap              1,249    +24.7   355.5     68.8    34.9            10 SRAM leads out
54    SRAM taps, gate copies by aim, aim 15 ps              1,539    +65.7   374.1     91.0    52.4            balance missed
55    balance at SS, BUFx24 spines                          1,248    +43.9   385.4     57.4    31.5            spines slower
56    nearest count of delay buffers                        1,098    +53.6   400.3     69.8    37.4            equal spines dropped
57    spines of one wire delay, BUFx16f, small port groups  1,208    +58.3   357.8     52.6    31.0, 101/229   insertion over 350
      to the nearest group of their aim
58    run 57, port register nets built again to 10 ps, aim  965      +56.5   357.6     80.7    45.7, 30/111    skew over 80
      20 ps
59    builder's top buffers kept, release 1.2's spines,     794      +58.5   345.7     74.4    42.0, 504/107   gated port nets unbalanced
      aim 10 ps
60    run 58 with aim 10 ps                                 1,344    +61.9   357.1     81.1    54.4, 385/319   dropped
61    run 59, only ungated port nets built again            762      +66.8   327.6     41.7    26.8, 533/84    sides fail at TT and FF
62    run 61 with aim 20 ps                                 746      +48.7   347.5     66.2    35.0, 19/13     insertion 2.5 ps inside
63    run 61 with aim 15 ps                                 822      +49.0   326.2     40.1    22.6, 352/98    kept for release 1.3
64    run 63's stages on release 1.1's placement            1,484    +45.3   351.3     45.7    25.8, 501/22    section 7
65    make signoff on a clean checkout of commit de3b6c3    822      +57.0   334.8     46.7    22.8, 165/90    section 8
66    release run on run 65's build                         --       --      --        --      --              section 9
====  ====================================================  =======  ======  ========  ======  ==============  ==========================

Setup is the flow's own func_slow figure after the trunk stage. Run 51 had
no skew run, because the tree stage was the same as run 50's. Runs 50 to 53
were judged before the sides check existed (runs 52 and 53 were judged with
it later, 20/372 and 47/48). Every detailed route of these runs finished with
no violation.

2. Release 1.2 Rebuilt, and the Causes of its Hold Buffers
==========================================================

Run 48 is ``make final`` on a clone of commit 9822147 (release 1.2) with an
empty build folder. Its final DEF has the SHA-256 digest
d8284448718fdf6244fe6702724a9976f19bed51c10369f3988403e7b99c5573, the same
as run 46's, so later rebuilds compare by hash.

Run 49 timed the worst hold path through each of the 2,812 chains of hold
buffers on that layout with sign-off's parasitics, one corner and mode a
session (``make hold-causes``, scripts/hold_causes.tcl). FF binds, and the
two modes give the same worst path through every chain. At FF 2,074 of the
5,349 buffers are what hold needs for 0 ps of slack, taking each chain's
shortfall over the mean delay of one of its buffers. The causes are given
in the following table, which splits each needed chain's shortfall into the
terms of its slack (mean skew between launch and capture, the early and late
derate spread less the common-path credit, and the hold requirement against
the path's own delay), averaged over both orders of counting.

=====================================================================  =======
Cause                                                                  Buffers
=====================================================================  =======
input ports: 5% early and late derates on the whole of the reference   1,133
register's and the capture register's clock paths, no common-path
credit (27 ps at FF)
register paths across taps: the same derates below a common point      292
of 2.4 ps at the root
input ports: capture register clocked after the reference register     282
(capture taps at +3.6 ps east and +22.3 ps in channel B, aimed -10)
register paths: capture after launch across taps, scan links most      105
port paths shorter than the hold requirement with ideal clocks         262
needed at FF for 0 ps                                                  2,074
beyond the need on chains that need some (CTS 294, global route 763,   1,069
ECO 12)
chains that meet hold at every corner without any buffer (CTS 607,     2,206
global route 1,571, ECO 28)
total                                                                  5,349
=====================================================================  =======

The global route repair found 12 ends below its 2 ps margin, the worst at
-0.9 ps, and put in 2,490 buffers, ending at +9.7 ps: the repair pads ends
that meet hold narrowly as well. No worst path starts at an SRAM output,
and none runs from QN to SI within one leaf net. The classes that start at
logic or end at other pins (553, 359 and 420 buffers) are nearly all in the
last two rows: 22 of their buffers are needed at FF. On that layout the
register that the port budgets count from lies within 0.3 ps of the mean
arrival at SS, TT and FF. The 27.7 ps quoted in release 1.2 was the worst
input hold path's capture register's late arrival less the reference
register's early arrival.

The fixes planned from these causes were: hold repair that pads missed ends
only (rows 6 to 8 of the table), the delay cells HB1xp67 to HB4xp67 for the
port paths' need (rows 1, 3 and 5: one HB4xp67 gives 36 ps at FF against
13 ps for a BUFx2, in the area of a BUFx4), chains ordered by the tree for the
scan links, and a balance that holds the capture taps before the mean at
every corner.

3. Clock Tree
=============

The Design Specification, section 9.3, gives the tree as built. Runs 50 to
56 made every spine as long as the farthest, with a detour, and took the
builder's buffers off the root and spine nets. The taps' offsets then scaled
by 0.6 to 0.7 from SS to FF on the routed block (run 54), but the near
regions' deep gated branches came behind 320 um of spine, and the insertion
delay went to 355 to 412 ps at SS. BUFx24 spine stages (run 55) were slower
than BUFx16f, because their input loads the stage before. Run 54 also showed
that balancing at FF against a target taken at SS left the capture taps 24 ps
early at SS; the balance has run at SS since run 55, with each tap's last
buffer sized for the worse of both corners. Until run 56 a tap short of its
target by less than one delay buffer got none (the count was rounded down),
which left shortfalls of 10 to 17 ps.

Runs 57, 58 and 60 cut far spines into shorter stages so that every spine
carried about the same wire delay. The insertion delay stayed at 357 to
358 ps. Run 58 also built the nets below every port tap, gated ones too,
again to 10 ps, which unbalanced the gated port taps: their registers
spread over 50 to 60 ps (run 59). Run 61 keeps release 1.2's spines and the
builder's top buffers, builds only the ungated port nets again, and closes
insertion, skew and port register distance at every corner. It leaves 533
capture registers after the mean at FF, because the far regions' capture
taps drift later against the mean from SS to FF. Aims of 20 ps (run 62) and
15 ps (run 63) were the last trials; 15 ps keeps 24 ps of insertion margin.

In release 1.2 the SRAM buffers hung on tree levels, spine nets among them,
and on run 50's tree they made the taps below 27 to 40 ps later at FF. Run 53
ended the SRAM ladders at their tap, where the leads fell below their
bounds for 10 of the 24 SRAMs. From run 54 the SRAMs hang on SRAM taps of
their own, and every lead is within its bounds.

4. Scan Order
=============

flow/scan_order.tcl orders each chain's flops by leaf net after the tree,
latest leaf first at FF. On run 63 the chains cross between leaves 931
times against 5,628 in stitch order, every crossing from a later to an
earlier leaf at FF (540 at SS), for 50.3 mm of scan wire against 32.9 mm
(point to point). The register-to-scan-input hold buffers fell from 2,004
(run 46) to 13. The scan shift simulation shifts 16 of 16 chains of run 61's
netlist with the tree stage's chain list. On a trial of the same stage it
failed on a copy of the list with two flops of chain 6 swapped.

5. Hold Buffers
===============

Hold repair keeps nothing in hand beyond its margin, and may use the HB
delay cells. The following table gives the final stage's classes on run 46
and run 63.

==========================================  ========  =======
Class (head to load)                        Run 46    Run 63
==========================================  ========  =======
input port to register data                 2,068     636
register to scan input                      2,004     13
other to register data                      553       131
register to other                           359       1
input port to other                         133       6
other to output port                        99        0
other to SRAM input                         77        27
other to other                              73        4
other to scan input                         29        0
input port to scan input                    5         3
register to register data                   4         1
total                                       5,349     822
==========================================  ========  =======

Of run 63's 822, 720 are HB delay cells (334 HB4xp67, 148 HB3xp67, 170
HB2xp67, 68 HB1xp67). The tree stage adds 699, the global route 122 (98 of
them in the repairs before its hold pass) and the ECO one. The logic
classes were read on run 58's layout: the other-to-register class is mostly
the reassembly input registers, which are capture registers clocked early,
into the buffer entries (83 buffers), the completion header stage into the
launch registers of pcie_cpl_hdr (49), and the replay walk registers into
the replay entries across taps (32). The first two are the port aims moved
onto the paths next to the ports, the third tap skew. They are left to hold
repair, at one delay cell each.

6. Extraction Without Faults
============================

Every extraction of the flow (route, ECO, trunk and the SPEF view) passed
the layout tool's option that goes on where a net's wire misses a pin. On
run 46's databases each stage gives the same SPEF with and without it, net
for net, with no net passed over, and a database with two nets opened on
purpose stopped the extraction without it and named both. The option is
gone from every stage (commits 651fc77 and 483504e), so a wire that misses
a pin now stops the stage. While it stood, the flow's own timing would have
left out the wire delay to an unreached pin, which on release 1.2 concerned
no net. The SPEF view is extracted without the platform's RC script and warns
that M8, M9 and V9 resistances are guessed; it was left as it is.

7. Release 1.1's Placement
==========================

Run 64 is run 63's tree and scan stages, and every stage after them, on
release 1.1's stitched database (a v1.1 build), as release 1.2 did in run 44.
Its final layout has 1,484 hold buffers (1,197 of them after input ports),
against release 1.1's 5,341 (run 36). On the flow's SPEF the skew script
gives 351.3 ps of insertion delay at SS, 1.3 ps over the ceiling, a register
skew of 45.7 ps and 25.8 ps for the worst port register, and every SRAM lead
within its bounds; the port register sides fail as on the grid's placement
(10 and 20 at SS, 501 and 22 at FF). The flow's setup is +45.3 ps at SS, hold
+3.9 ps at FF, and the first global route overflows 70 edges (44 in release
1.1). A first pass with the 10 ps aim gave 1,450 hold buffers and 349.7 ps.
Release 1.1's placement was not the release's, and no more runs went to it.

8. Sign-off of Run 65
=====================

Run 65 is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
on a clean checkout of commit de3b6c3 inside the project's folder, with its
build folder empty. Its final DEF has the digest
18df3fbe8ee7e5069df5246a78dad2fbe184fb7b405442d4c74c352adc642114, the same
as run 63's. The sign-off command ended as follows.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 1069 s
   PASS  clocks       16 of 16 items passed, 1835 s
   PASS  ir           2 of 2 items passed, 2464 s
   PASS  routing      6 of 6 items passed, 2733 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS breccia_ibr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed except one line of the skew script,
the port register sides, so the target failed on it.

.. code-block:: text

   clock_skew: PASS SS core_clk insertion delay: mean 308.7 ps, max 334.8 ps, limit 350 ps
   clock_skew: PASS SS core_clk port registers: 0 of 1358 beyond 40 ps of the mean arrival, worst 22.8 ps
   clock_skew: FAIL SS core_clk port register sides: 12 capture registers after the mean arrival, 17 launch registers before it
   clock_skew: FAIL TT core_clk port register sides: 157 capture registers after the mean arrival, 16 launch registers before it
   clock_skew: FAIL FF core_clk port register sides: 165 capture registers after the mean arrival, 90 launch registers before it
   clock_reference: PASS core_clk reference u_cpl.u_bank_mux.line[321]$_DFF_P_: -0.1 ps at FF, +0.0 ps at SS, -0.2 ps at TT from the mean
   manufacturability: PASS clock trunk below M5: 0 segments, 0.000 um on 679 trunk nets
   scan_shift: 0 of 16 chains failed in 704 shift cycles

walker_clk's sides fail on one or two launch registers 1.0 to 2.0 ps before
the mean. On the final layout with sign-off's parasitics, 693 of the 822
hold buffers are needed at FF for 0 ps (``make hold-causes``), against
2,074 of 5,349 in run 46.

8.1 Worst Paths
---------------

The worst paths of the final sign-off are given in the following table.

=====  ======  =====  ========  ===========================================  ===========================================
Mode   Corner  Check  Slack     Startpoint                                   Endpoint
=====  ======  =====  ========  ===========================================  ===========================================
func   SS      setup  +57.0 ps  u_cpl.u_gather.gather_slot_q[2]              u_reasm.u_bank3_lo.u_ram
shift  SS      setup  +694.2    u_walker_link.u_response_fifo.g_entry[0]     u_walker_link.u_response_fifo.read_data[9]
                                .entry_q[9] (a set_max_delay path)
func   FF      hold   +2.3 ps   pcie_hdr_data[87]                            u_intake.beat_q[87]
shift  FF      hold   +2.3 ps   pcie_hdr_data[87]                            u_intake.beat_q[87]
=====  ======  =====  ========  ===========================================  ===========================================

8.2 Before and After
--------------------

The same checks on run 46 (release 1.2) and run 65 (release 1.3) give the
figures of the following table. Timing and power are sign-off's, clock
figures the skew script's on sign-off's parasitics, and the utilization
counts the macros (31,434 um2) with the standard cells in the core of
81,792 um2.

===========================================  =================  =================
Figure                                       Run 46             Run 65
===========================================  =================  =================
final standard cells                         56,974             52,747
standard-cell area                           8,423.7 um2        8,027.1 um2
utilization                                  48.7%              48.2%
leakage of the standard cells, TT            3.18 mW            3.17 mW
total power, workload                        194.35 mW          194.2 mW
hold buffers                                 5,349              822
setup, func, SS / TT / FF                    +64.3 / +176.3 /   +57.0 / +195.9 /
                                             +201.7 ps          +217.1 ps
setup, shift, SS / TT / FF                   +686.0 / +832.0 /  +694.2 / +839.1 /
                                             +913.7 ps          +917.0 ps
hold, both modes, SS / TT / FF               +31.8 / +21.7 /    +23.1 / +13.4 /
                                             +7.6 ps            +2.3 ps
insertion delay, core_clk, SS / TT / FF      334.2 / 266.5 /    334.8 / 261.6 /
                                             230.9 ps           226.5 ps
register skew, core_clk, SS / TT / FF        62.7 / 47.5 /      46.7 / 38.8 /
                                             44.2 ps            37.7 ps
port registers, core_clk, SS / TT / FF       40.2 / 34.1 /      22.8 / 20.6 /
                                             30.2 ps            20.5 ps
reference register from the mean, worst      0.3 ps             0.2 ps
static IR drop, VDD and VSS                  1.31%, 1.20%       1.31%, 1.20%
global route overflow, before repair         8 edges            10 edges
===========================================  =================  =================

The hold buffers by class are given in section 5. The thinner hold margin at
FF (+2.3 ps against +7.6) follows from repair that keeps nothing beyond its
margin: the input paths now carry what sign-off asks for and little more.
The layout picture is doc/layout.png, drawn from run 65's final DEF.

9. Release Run (Run 66)
=======================

Run 66 was ``signoff run signoff/breccia_ibr.toml --release`` on run 65's
build at commit 1e81d07. Its record did not land: the session that ran it
ended before the run's verdict was committed, and its log is not kept.
Release 1.3 therefore rests on run 65 alone. Release 1.4's release run on
the base configuration stands for the frozen base (Runs: Release 1.4).
