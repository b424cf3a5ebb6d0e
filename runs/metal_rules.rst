.. ============================================================================
.. metal_rules.rst : runs 96 to 104, the metal rule repair
.. ============================================================================

=====================================
Runs 96 to 104: Metal Rule Repair
=====================================

1. Runs
=======

Release 1.6's GDS broke two metal rules of the ASAP7 PDK Design Rule Manual
that its sign-off did not report. The sign-off command runs the kit's DRC
deck on 177 of the die's 882 windows of 10 um, and the deck passes some gaps
at short edges. The following table gives every run.

====  =========================================================  ==========================
Run   Change                                                     Result
====  =========================================================  ==========================
96    the metal rule check and the sign-off DRC with --seed 1    2 of 30 rules missed;
      on release 1.6's layout (final DEF 5001254c...)            rule/M6.W.2 failed,
                                                                 section 2
97    make final with blockages around the short M3 pads in      stopped in global route,
      the grid stage                                             section 3
98    make final with those blockages only while the detailed    105 routing violations,
      router runs                                                route stage failed,
                                                                 section 3
99    make final at commit 0d80b82: replay payload M8 straps     routed clean, section 4
      0.6 um in four pairs, short M3 pads patched to 40 nm,
      blockages beside their long sides while routing
100   the metal rule check on run 99                             0 of 30 rules missed,
                                                                 section 4
101   sign-off DRC with --seed 1 on run 99                       passed, section 4
102   sign-off slack, electrical and clocks on run 99            passed, section 4
103   make signoff with --record at commit 0d80b82               section 5
104   release run on a clean clone at commit 5ae5ea8             SIGNOFF PASS, section 6
====  =========================================================  ==========================

2. Release 1.6 Measured (Run 96)
================================

The working checkout at commit 788a013 rebuilt release 1.6's layout from an
empty build folder, with run 94's final DEF digest. The project's metal rule
check (scripts/metal_rules.py, Breccia-IBR Integration Notes, section 7.2)
read every shape of its GDS in 3 minutes, and the sign-off command's DRC with
``--only drc --seed 1`` drew windows that cover the replay payload macros.

.. code-block:: text

   metal_rules: FAIL M6.W.2: 18 places wider than 640 nm, first at (192.369, 190.893) (192.423, 192.067); ...
   metal_rules: FAIL M3.S.2: 2565 places below its spacing, first at (352.818, 103.315) (352.841, 103.577) 23 nm between edges of 34 and 262 nm; ...
   metal_rules: FAIL 2 of 30 rules missed on .../old_final.gds

   FAIL  drc          3 of 4 items passed, 952 s
           fail rule/M6.W.2: 4 of 'Max. vertical width of M6 : 640nm' at (192.40, 191.48) in breccia_ibr, (193.93, 191.48) in breccia_ibr, (193.16, 194.28) in breccia_ibr and 1 more; stock blocks have none
           note: the deck ran on 177 of the die's 882 windows; --seed draws others

Both rules come from the supply grid.

- M6.W.2: the two replay payload macros (6.08 by 11.2 um) had M8 straps
  1.2 um wide. Each M5 by M8 crossing is a via stack whose M6 pad is 26 nm
  less than the strap's width, 1.174 um tall, where M6 allows 640 nm.
- M3.S.2: the M2 to M9 stacks leave M3 pads 142 nm wide and 34 nm tall.
  On M1 to M3 an edge of 36 nm or less wants 25 nm from a longer edge, and
  the router keeps 18 nm. Of the 2,565 places, 2,476 are a pad's 34 nm end
  19, 21 or 23 nm from a wire on the next track, and 89 a wire's 18 nm end
  20 nm from a pad's long side. The deck's M3.S.2 drops every marker that
  touches an edge of 36 nm or more, which every such gap does.

The check's other 28 rules passed, those of M1 and M2 among them.

3. Blockages Around the Pads (Runs 97 and 98)
=============================================

Run 97 put a routing blockage 7 nm larger on every side around each short
M3 pad in the grid stage, 61,996 of them (one for each via's pad, before
they were merged). It was stopped in global route, because the first
global route overflowed by 326,243 tracks, which was read as the
blockages' doing. That reading was wrong: run 98's first global route,
without them, overflowed by 331,316 tracks, and the global router took
6.86% of M3's tracks out with them against 6.83% without.

Run 98 placed 30,998 merged blockages only while the detailed router ran.
Beside each pad end they leave the next M3 track free only where its wire
lies 25 nm or more from the pad. The router left 105 violations: on M6 64
shorts, 26 end-of-line keep-outs, 5 end-of-line spacings and 3 spacings,
and 7 on M4. The places it listed lie over and beside the bank macros (x
from 239.8 to 335.7 um). Extraction then refused the layout (121 faults)
and the route stage failed.

4. Patched Pads (Runs 99 to 102)
================================

Commit 0d80b82 changes the grid stage and the detailed router's runs
(Breccia-IBR Design Specification, section 8.1, and flow/short_pads.tcl).

- The replay payload macros get four pairs of M8 straps 0.6 um wide, at a
  pitch of a quarter of the macro's height, in place of two pairs 1.2 um
  wide. Their stacks' M6 pads are 0.574 um tall. The grid stage stops on
  any macro strap whose pad would pass 640 nm.
- Each of the 30,998 short M3 pads is patched to 40 nm tall, so that its
  ends are edges of more than 36 nm, to which 18 nm is enough (M3.S.1).
- While the detailed router runs, each patched pad carries a blockage as
  wide as the pad that reaches 7 nm beyond its long sides. It lies over the
  pad's own tracks, so no other track loses room.

Run 99 is make final THREADS=8 in the working checkout with that content.
The flow reran from the floorplan stage. The first global route overflowed
by 131 gcell edges, 130 on M6 and 1 on M2, none short of tracks, at the
west edges of the east bank macros (run 94: 70 on M6). The detailed router
left no violation. The ECO rounds added 1,357 hold buffers (run 94: 950).
The final DEF's SHA-256 digest is
dd995df53fcc597c9f9e4cf81566876b4c1836e6cd0ff705b6f7e8c43353909c.

Run 100, the metal rule check on run 99's GDS, missed none of its 30 rules.
Run 101, the sign-off DRC with ``--seed 1``, passed on the same windows as
run 96. Run 102, the sign-off command's slack, electrical and clocks checks,
passed with setup slack +47.4 ps at SS and hold slack +2.8 ps at FF.

.. code-block:: text

   metal_rules: PASS M6.W.2: none wider than 640 nm (4 s)
   metal_rules: PASS M3.S.2: none below its spacing (13 s)
   metal_rules: PASS 0 of 30 rules missed on build/flow/final/final.gds

   PASS  drc          3 of 3 items passed, 1402 s
           note: the deck ran on 177 of the die's 882 windows; --seed draws others

5. Full Sign-off (Run 103)
==========================

Run 103 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in the working checkout at commit 0d80b82, on run 99's build: make found
every stage's inputs unchanged and rebuilt none, so the final DEF is run
99's. The sign-off command passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1309 s
           note: the deck ran on 177 of the die's 882 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2418 s
   PASS  routing      6 of 6 items passed, 2688 s
   figures: bench_throughput_gbytes_per_s=57.61 bench_hit_latency_cycles=4 bench_single_line_gbytes_per_s=28.8 synth_cells=41870 die_area_um2=84436 core_area_um2=81792 cell_area_um2=8141.9 wire_length_um=1.2087e+06 power_mw=193.92 period_ns=1.1111 setup_slack_ns=0.047363 hold_slack_ns=0.002832 timed_endpoints=54866 exceptions=9 excepted_endpoints=680 max_delays_ns=1.111
   SIGNOFF PASS breccia_ibr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The --record option wrote runs/signoff.csv from this run. Against run 94,
setup slack at SS fell from +107.7 to +47.4 ps (u_tracker.taken_id_q[2] to
u_tracker.next_id_q[0]), hold slack at FF rose from +1.9 to +2.8 ps, the
static IR drop is 1.31% on VDD and 1.12% on VSS, both at
u_reasm.u_bank0_hi.u_ram (run 94: 1.31%), and the placed cells rose from
52,972 to 54,119 with 1,357 hold buffers against 950. The flow reran from
the floorplan stage, and this run did not separate how much of the change
the grid's new shapes caused.

The project's own checks passed but the port register sides of the skew
script, which stand in signoff/pending with this run's figures. The metal
rule check missed none of its 30 rules.

.. code-block:: text

   metal_rules: PASS 0 of 30 rules missed on build/flow/final/final.gds
   clock_skew: PASS SS core_clk insertion delay: mean 311.4 ps, max 346.3 ps, limit 350 ps
   clock_skew: PASS SS core_clk register skew: 50.9 ps (295.4 to 346.3) over 9883 registers, limit 80 ps
   clock_skew: FAIL SS core_clk port register sides: 8 capture registers after the mean arrival, 11 launch registers before it, worst 34.9 ps (u_reasm.g_buffer[0].data_q[327]$_DFF_P_)
   clock_skew: FAIL TT core_clk port register sides: 72 capture registers after the mean arrival, 13 launch registers before it, worst 28.4 ps (u_reasm.g_buffer[0].data_q[327]$_DFF_P_)
   clock_skew: FAIL FF core_clk port register sides: 378 capture registers after the mean arrival, 13 launch registers before it, worst 24.2 ps (u_reasm.g_buffer[0].data_q[327]$_DFF_P_)
   clock_skew: FAIL FF walker_clk port register sides: 1 capture registers after the mean arrival, 34 launch registers before it, worst 2.5 ps (u_walker_link.u_response_fifo.u_read_sync.first_q[2]$_DFF_P_)
   clock_skew: INFO FF core_clk SRAM clock lead: 0 of 24 SRAMs outside their own bounds, leads 15.6 to 28.1 ps
   vt_share: PASS SLVT   6.7%   3629 of 54119 cells, limit 35%

The sign-off DRC with ``--seed 2`` on the same layout, built again from
commit 0d80b82 in a new clean clone with the same final DEF digest, also
passed on its 177 windows.

6. Release Run (Run 104)
========================

Release 1.7 is commit 5ae5ea8, which adds run 103's record. The release
clone was made at commit 0d80b82 into a new folder with an empty build
folder, where ``make THREADS=8 build/flow/final/final.gds
build/flow/synth/synth.v views`` gave run 99's final DEF digest. The clone
was then brought to commit 5ae5ea8, which changes no input of a stage, and
``signoff run signoff/breccia_ibr.toml --release -j 8`` ran on that build
with the clone's tree clean. It passed in 53 minutes, and the record check
found the figures of runs/signoff.csv.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS breccia_ibr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks were not rerun in this clone; run 103 ran them on
the same final DEF.

7. Open Items
=============

- The port register sides (signoff/pending) stay open with run 103's
  figures; at FF 378 core_clk capture registers lie after the mean arrival
  (run 94: 147).
- The first global route leaves 131 gcell edges one track over their
  adjusted capacity, 130 on M6 and 1 on M2, none short of tracks (run 94:
  70 on M6). The detailed router and sign-off's routing check found no
  violation.
- The sign-off DRC reads 177 of the 882 windows on each run; seeds 1 and 2
  passed on this layout. The metal rule check covers the whole die for its
  30 rules only; the deck's other rules were not run on every window.
- Setup slack at SS is +47.4 ps, against +107.7 ps in run 94, and the
  cause of the change was not traced.
- Mutants 93 and 98 still survive, for the reasons in the Verification,
  section 8.
