.. ============================================================================
.. token_repair.rst : runs 87 to 95, the link reset token repair
.. ============================================================================

=========================================
Runs 87 to 95: Link Reset Token Repair
=========================================

1. Runs
=======

Release 1.5 could leave the walker link waiting for ever after both reset
pins were released together after about 29.5 core_clk cycles low. The
repair in ibr_walker_link changes the RTL, so the layout is one new run of
the whole flow from synthesis. The following table gives every run.

====  =========================================================  ==========================
Run   Change                                                     Result
====  =========================================================  ==========================
87    make final THREADS=8 at commit 2bdbc36, the token repair   section 3
      in the RTL
88    sign-off slack, electrical and clocks on run 87            hold missed at input
                                                                 ports, section 3
89    sign-off function checks at commit 8309772, with the       passed, section 4
      token_band run
90    make final at commit 205f751, input ports padded 20 ps     section 5
      beyond the ECO rounds' own timing
91    sign-off slack on run 90                                   one register path missed
                                                                 by 0.55 ps, section 5
92    make final with the ECO rounds' hold margin at 4 ps        section 6
93    sign-off slack on run 92                                   section 6
94    make signoff with --record at commit 95ee21c               SIGNOFF PASS, section 7
95    release run on a clean clone at commit d85469a             SIGNOFF PASS, section 8
====  =========================================================  ==========================

2. Repair
=========

ibr_walker_link cleared token_q when all 32 bits of a shift register of
core_reset & walker_reset_core were set, one core_clk edge after the 32nd
sample. When both synchronized resets released at the edge that took that
sample, the clear fell in the first cycle out of reset. In that cycle the
link is in SEND_RESET and queues LINK_RESET with the old token, while the
same edge sets the token to 0. The link then waited in WAIT_ACK for token 0,
and every acknowledgement carried the other token.

Commit 2bdbc36 keeps the 31 earlier samples in the shift register and
clears the token when they and the current sample are all set. The clear
therefore falls at an edge that both resets still hold, and the LINK_RESET
that follows carries the cleared token. The count of samples is unchanged.
A reading of the RTL found no other register that acts on a registered copy
of a reset. Every other reset condition is used in the cycle in which it
holds. One register acts a cycle after a fill that a walker reset overtakes: lru_write_q in
ibr_xlate can write the LRU bits of one set in the first cycle after a
two-cycle walker reset. The valid bits are cleared, so only the choice of
victim in that set is affected, and it was left alone.

The test is +test=token_band, the second part of the core_reset run. It
holds both pins low together for 28 to 32 core_clk cycles in 33 steps of an
eighth of a cycle, released at one instant, each trial from a token that a
walker reset alone has advanced, and follows each with a read that needs a
walk and must complete within 2,000 cycles. In that band the IOMMU agent
takes either token, 0 or the advanced one. On release 1.5's walker link the
run fails as follows.

.. code-block:: text

   BENCH ERROR at 9396.333 ns: read after both resets were low together for 30.000 core_clk cycles did not complete within 2000 cycles (token 21 before, last LINK_RESET token 22)
   BENCH FAIL: 1 errors in run token_band

On the repaired RTL it passes.

.. code-block:: text

   SUMMARY: token band: 17 of 33 lengths cleared the token, the shortest at 30.000 core_clk cycles; the longest that advanced it 29.875
   BENCH PASS

3. Layout (Runs 87 and 88)
==========================

Run 87 is ``make THREADS=8 build/flow/final/final.gds build/flow/synth/synth.v
views`` in the working checkout at commit 2bdbc36, with its build folder
empty. It took 15 minutes. The flow's own timing at its last stage was the
following.

.. code-block:: text

   func_slow  setup    91.5  hold    20.4
   func_fast  setup   343.0  hold     1.0
   shift_slow setup   734.5  hold    19.9
   shift_fast setup   934.6  hold     1.0

The first global route ended with 70 gcell edges one track over their
adjusted capacity, all on M6 and all with free tracks, near (238, 77) um
over the reassembly banks. Run 84 had none. The detailed router finished
with no violation. The register less in the shift register moved placement
this much, and no setting was changed for it.

Run 88 ran the sign-off command's slack, electrical and clocks checks on
run 87. Electrical and clocks passed, and setup was +107.7 ps at SS. Hold
missed at every corner, on input ports alone.

.. code-block:: text

   fail hold/func/FF: -0.006623 ns (at least 0), scan_in[4] to u_cpl.u_align.pcie_cpl_data[398]$_DFF_P_/SI; 8 of 26683 endpoints miss, by 0.01259 ns in all
   fail hold/func/TT: -0.004266 ns (at least 0), scan_in[4] to u_cpl.u_align.pcie_cpl_data[398]$_DFF_P_/SI; 1 of 26683 endpoints miss, by 0.004266 ns in all
   fail hold/shift/SS: -0.00109 ns (at least 0), scan_in[4] to u_cpl.u_align.pcie_cpl_data[398]$_DFF_P_/SI; 1 of 26679 endpoints miss, by 0.00109 ns in all

The layout's timing, read on run 87's final database, gave the same paths
+7.5 ps (scan_in[4]) and +15.3 ps (pcie_hdr_data[78] to u_intake.beat_q[78])
at FF, against -6.6 and -2.5 ps at sign-off. The ECO rounds load SS and FF
in one session, so each port budget counts from one reference register
chosen for both corners, u_reasm.g_buffer[1].data_q[155] at 184.7 ps at FF.
Sign-off times FF alone and counts from u_replay.g_walk[0].page_q[34], at
176.9 ps on its parasitics. Its capture clocks were also later, by 5 to
10 ps. Run 84 had the same difference, but its port paths kept enough slack.

4. Function Checks (Run 89)
===========================

Run 89 is ``signoff run signoff/breccia_ibr.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit 8309772, which merges
the token_band run. It passed: bench 16 of 16 items, in 436 s. The
survivors are the same four as before (6, 20, 93 and 98).

5. Input Port Hold (Runs 90 and 91)
===================================

Commit 205f751 lowers every minimum input delay by input_hold_lead, which
the ECO rounds set to 20 ps and sign-off does not set, so that the rounds
pad input port paths past the 18 ps that sign-off read tighter. Run 90 is
make final in the working checkout at that commit (21 minutes). The first
ECO round found 272 ends under its margin and inserted 74 hold buffers, and
the layout has 873 in all (800 in run 87). Its final DEF has the SHA-256
digest d585192707d9e54d616371608d3d5490df5b38c9504124b99cd5ee418c6190d0.

Run 91, the sign-off slack check on run 90, met hold on every port path
and missed on one register path by 0.55 ps at FF, where the layout's last
timing gave at least +1.0 ps.

.. code-block:: text

   fail hold/func/FF: -0.000548 ns (at least 0), u_cpl.u_align.stage_header_q[44]$_DFF_P_/QN to u_cpl.u_align.pcie_cpl_hdr[39]$_DFF_P_/D; 1 of 26683 endpoints miss, by 0.000548 ns in all
   figures: period_ns=1.1111 setup_slack_ns=0.10774 hold_slack_ns=-0.000548

A clean clone at commit 205f751 was being built for the full sign-off when
run 91 ended. It was stopped in routing and gave no result.

6. Hold Margin (Runs 92 and 93)
===============================

Commit 4ab3b76 raises the ECO rounds' hold margin from 2 to 4 ps, to cover
the 1.6 ps by which sign-off read the register path of run 91 tighter. Run
92 is make final in the working checkout at that settings change (11
minutes, from the clock tree stage). The first ECO round found 376 ends
under its margin and inserted 151 hold buffers, the second found nothing to
repair, and the layout has 950 in all. The detailed router left no
violation. The final DEF has the SHA-256 digest
5001254c075dc557f838657120a23a585aa3eddd50c88b208f46279936973fec.

.. code-block:: text

   func_slow  setup    91.5  hold    42.3
   func_fast  setup   343.0  hold     4.3
   shift_slow setup   734.5  hold    29.1
   shift_fast setup   934.6  hold     4.3

Run 93 is ``signoff run signoff/breccia_ibr.toml --only slack -j 8`` on run
92 (20 minutes). It passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1171 s
   figures: period_ns=1.1111 setup_slack_ns=0.10774 hold_slack_ns=0.001941

The table compares the figures of run 84 (release 1.5) and run 92.

=============================================  =================  =================
Figure                                         Run 84             Runs 92 and 93
=============================================  =================  =================
setup, func, SS, sign-off                      +104.3 ps          +107.7 ps
hold, FF, sign-off                             +1.0 ps            +1.9 ps
hold buffers                                   755                950
global route overflow, first route             none               70 edges, M6
detailed route violations                      0                  0
=============================================  =================  =================

7. Full Sign-off (Run 94)
=========================

Run 94 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in the working checkout at commit 95ee21c, with its build folder empty. make
rebuilt every stage, and the final DEF has run 92's SHA-256 digest,
5001254c075dc557f838657120a23a585aa3eddd50c88b208f46279936973fec. The
sign-off command took 46 minutes and passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1214 s
   PASS  electrical   13 of 13 items passed, 1213 s
   PASS  clocks       16 of 16 items passed, 1852 s
   PASS  ir           2 of 2 items passed, 2552 s
   PASS  routing      6 of 6 items passed, 2730 s
   figures: bench_throughput_gbytes_per_s=57.61 bench_hit_latency_cycles=4 bench_single_line_gbytes_per_s=28.8 synth_cells=41870 die_area_um2=84436 core_area_um2=81792 cell_area_um2=8089 wire_length_um=1.2241e+06 power_mw=193.55 period_ns=1.1111 setup_slack_ns=0.10774 hold_slack_ns=0.001941 timed_endpoints=54862 exceptions=9 excepted_endpoints=680 max_delays_ns=1.111
   SIGNOFF PASS breccia_ibr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The --record option wrote runs/signoff.csv from this run. The project's own
checks passed but one line of the skew script, the port register sides,
which stands in signoff/pending.

.. code-block:: text

   clock_skew: FAIL SS core_clk port register sides: 5 capture registers after the mean arrival, 24 launch registers before it, worst 17.7 ps (u_replay.g_walk[7].rid_q[7]$_DFF_P_)
   clock_skew: FAIL SS walker_clk port register sides: 0 capture registers after the mean arrival, 2 launch registers before it, worst 0.4 ps (u_walker_link.u_flit_rx.wlk_rsp_ready$_DFF_P_)
   clock_skew: FAIL TT core_clk port register sides: 128 capture registers after the mean arrival, 44 launch registers before it, worst 16.4 ps (u_reasm.g_buffer[1].data_q[250]$_DFF_P_)
   clock_skew: FAIL FF core_clk port register sides: 147 capture registers after the mean arrival, 49 launch registers before it, worst 15.5 ps (u_reasm.g_buffer[1].data_q[250]$_DFF_P_)

Against run 84, the core_clk registers on the wrong side are fewer at
every corner (29 against 58 at SS, 172 against 207 at TT, 196 against 393
at FF), but more of them are capture registers at TT (128 against 12) and
FF (147 against 139). walker_clk has two launch registers 0.4 ps before its
mean at SS, where run 84 had none. Every port register lies within 40 ps of
its clock's mean at every corner (worst 31.6 ps, SS). The other clock
figures of the skew script are the following.

.. code-block:: text

   clock_skew: PASS SS core_clk insertion delay: mean 301.9 ps, max 333.5 ps, limit 350 ps
   clock_skew: PASS SS core_clk register skew: 49.3 ps (284.2 to 333.5) over 9883 registers, limit 80 ps
   clock_skew: INFO FF core_clk SRAM clock lead: 0 of 24 SRAMs outside their own bounds, leads 15.8 to 27.8 ps
   vt_share: PASS SLVT   6.1%   3205 of 52972 cells, limit 35%

8. Release Run (Run 95)
=======================

Release 1.6 is commit d85469a, which adds run 94's record. Run 95 cloned it
into a new folder with an empty build folder, ran ``make THREADS=8
build/flow/final/final.gds build/flow/synth/synth.v views`` (14 minutes),
which gave run 94's final DEF digest, and then ``signoff run
signoff/breccia_ibr.toml --release -j 8`` on that build, with the clone's
tree clean. It passed in 50 minutes, and the record check found the figures
of runs/signoff.csv.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS breccia_ibr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks were not rerun in this clone; run 94 ran them on
the same final DEF.

9. Open Items
=============

- The port register sides (signoff/pending) stay open with run 94's
  figures.
- The first global route of this layout leaves 70 gcell edges one track
  over their adjusted capacity on M6, none short of tracks, which run 84
  did not. The detailed router and sign-off's routing check found no
  violation.
- Mutants 93 and 98 still survive, for the reasons in the Verification,
  section 8.
- The token_band run steps the release by an eighth of a cycle at one fall
  phase, and no run owes an acknowledgement across a band overlap, so the
  agent's dropping of owed acknowledgements there is not exercised.
