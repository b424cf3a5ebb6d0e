.. ============================================================================
.. release_1_2.rst : runs 36 to 47, the closure work of release 1.2
.. ============================================================================

=====================================
Runs 36 to 47: Release 1.2
=====================================

1. Runs
=======

Release 1.2 replaces the clock tree of release 1.1 with a structure laid out
from the floorplan, puts the small-macro grid into the grid stage, and routes
the clock trunk nets again in rounds. Runs 37 to 45 were judged by the flow's
timing after the trunk stage and by the project's skew script on the flow's
SPEF at SS, TT and FF. Each was run on two placements with the same tree
stage: release 1.1's (the stitched database of a v1.1 build) and the
small-macro grid's (main). Runs 37 to 41 were made before this record's
build folder was laid anew, and their figures are those noted at the time.

====  ==========================================================  ===========  ===========  ============  ==========================
Run   Change                                                      Insertion,   Port regs.   Hold buffers  Result
                                                                  skew SS      SS (ps)      grid,
                                                                  (ps)                      release
====  ==========================================================  ===========  ===========  ============  ==========================
36    make final on a clone of v1.1                               --           --           --, 5,341     release 1.1's final DEF
37    tree stage only: class taps; then -clk_nets on taps and     356, 56      29.0         --            insertion over 350 at
      gates; then the builder below held region taps                                                      the tree stage
38    grid, a BUFx4 after each gate with more than four pins      --           --           --            trunk stage diverged
                                                                                                          (52,990 violations)
39    grid, a fence region for the completion aligner             672 (tree)   --           --            placement pushed out,
                                                                                                          dropped
40    release placement, gate and register taps shared            --           --           --            trunk stage diverged
41    gate taps apart from register taps                          --           --           --            cut off at the trunk
                                                                                                          stage
42    port register names fixed, trunk stage in rounds            360, 95      68.1         6,128, 7,069  late branch behind a
                                                                                                          BUFx4
43    run 42 without BUFx4 in the builder's list                  342, 72      47.2         6,121, 5,701  six registers on a tap
                                                                                                          of their own late
44    run 43, small register groups join the nearest large one    328, 62      40.2         5,349, 6,269  kept; grid port
                                                                                                          registers 0.2 ps over
45    run 43, small register groups join their region's gates     319, 47      28.3         6,311, 5,677  one trunk net left low
                                                                                                          on the grid
46    make signoff on a clean clone at 7d969ab (run 44)           section 8    section 8    section 8     section 8
47    release run on run 46's build                               --           --           --            section 9
====  ==========================================================  ===========  ===========  ============  ==========================

The insertion, skew and port register columns give the grid placement's
worst figure at SS, which was the worse of the two in every run from 42
on. Release 1.1's figures on the same script are 317.4 ps, 67.9 ps and
34.9 ps (run 34). Every detailed route of these runs finished with no
violation.

2. Release 1.1 Rebuilt
======================

Run 36 is ``make final`` on a clone of the v1.1 tag with an empty build
folder. Its final DEF has the SHA-256 digest ee3b61cd49d6...a4b65, the same
as an earlier build of the same tag, and its figures equal run 34's record:
setup +49.8 ps at SS and hold +10.9 ps at FF in the flow's timing, 44 and 46
overflow edges, five trunk nets routed again by the trunk stage, and 5,341
hold buffers, 2,636 of them after input ports and 2,298 before scan inputs.
The digest of run 34's own final DEF was not recorded, so the comparison is
by figures.

3. Clock Tree
=============

The structure is the Breccia-IBR Design Specification's, section 9. Its
parts were found run by run.

Run 37 tried three forms at the tree stage alone, on placement estimates.
Classes timed from each gate's output left a gate's own delay out, so that
the insertion reached 431 ps and 158 port registers lay beyond 40 ps of the
mean. One builder call restricted to the tap and gate nets left the gated
branches unbalanced (the timer's skew 343 ps). With the builder free below
held region taps, the figures were 356 ps insertion, 56.3 ps skew and
29.0 ps port registers on release 1.1's placement. Run 38 put a BUFx4 after
each gate that drove more than four pins, which made about 220 short clock
nets below M5, and the trunk stage diverged. Run 40 hung the gates on the
register taps, which left 44 trunk segments, 37 of them on nets into gates,
and the trunk stage diverged again. Run 41 gave the gates taps of their own
and was cut off with the session at the trunk stage.

Run 42 found why the port aims had not moved the port registers: the tap
classes named registers as the database does, with a bus bit's brackets
escaped, and the port register list as the timer does, so that 640 of the
646 capture registers on core_clk matched no entry. With the names fixed
the capture registers came 9.5 ps before the mean and the launch registers
8 ps after it at the tree stage (release placement), against 2 ps after and
9 ps before in release 1.1. After routing, seven registers of the grid's
channel A came 68 ps after the mean at SS, behind a BUFx4 that padded the
spine net with eight loads, 48.9 fF and a 143.6 ps slew:

.. code-block:: text

     8   48.9  143.6   58.1 1298.1 ^ clkbuf_0_core_clk_spine_channel_a_1_net/Y (BUFx4_ASAP7_75t_SL)
     1    3.0   24.0   40.9 1339.0 ^ clkbuf_2_0__f_core_clk_spine_channel_a_1_net/Y (BUFx4_ASAP7_75t_SL)

Run 43 took BUFx4 out of the builder's list, which brought the worst
register to 341.5 ps and the skew to 71.6 ps, but the registers of the
channel A tap, six east-edge port registers placed in the channel, still
lay up to 47.2 ps from the mean. Run 44 joins a register group
of fewer than eight to the nearest large one, and run 45 to its region's
gate tap instead. Run 45's clock figures were the best (47.1 ps skew,
28.3 ps port registers), but one trunk net on the grid kept an M4 patch of
0.12 um away from its pins through three rounds. Run 44 closes every clock
figure on release 1.1's placement and every one but the port registers on
the grid's (40.2 ps at SS against 40), with no trunk wire on either, and is
the release's tree. Its figures on the flow's SPEF are given in the
following table.

=====================================  ==============  ==============  ==============
Figure, core_clk (walker_clk passes)   Release 1.1     Run 44,         Run 44, grid
                                       (run 34)        release
                                                       placement
=====================================  ==============  ==============  ==============
insertion delay, max SS / TT / FF      317.4 / 252.5   325.7 / 254.8   328.4 / 260.2
                                       / 218.8         / 217.5         / 224.6
register skew SS / TT / FF             67.9 / 59.2     60.8 / 47.3     62.0 / 46.0
                                       / 54.5          / 39.5          / 41.7
port registers, worst SS / TT / FF     34.9 (FF)       20.6 / 15.6     40.2 / 33.1
                                                       / 14.1          / 29.0
SRAM leads outside bounds              0               0               0
trunk nets left below M5               0               0 (of 43)       0 (of 31)
=====================================  ==============  ==============  ==============

4. Trunk Stage
==============

The gate taps put clock gates of one region on one net, within a micron or
two of each other, so the second ECO round left 31 to 44 trunk nets with
wire below M5, against five in release 1.1. The trunk stage of release 1.1
routed them with M5 as the router's lowest layer, which holds for every net
the router touches. On the grid's run 42 layout the violations went from 7
after the first pass to 73,557 by the eighth. The router's own first-nets
option without the lowest layer ended clean but left 29 of the 32 nets low.
A first pass alone at M5 (-droute_end_iter 1) followed by a full route at
the signal layers ended with no violation and no low trunk net, with the
flow's slack unchanged, and is the stage's round now. A round with five
nets or fewer routes them in full at M5 with a seed of its own; in run 45
that left the one net low after three rounds.

5. Static IR Drop
=================

The small-macro grid of release 1.1's runs 23 to 31 is in the grid stage
(commit 0d85ed0), and every placement of this release is built on it. The
bank macros' straps are those of release 1.1, so the M6 tracks that their
thinning freed stay free. The sign-off command's ir check on run 46 gave:

.. code-block:: text

   PASS  ir  drop/VDD  1.3129 % (at most 3), 9.19 mV at u_reasm.u_bank0_hi.u_ram (281.603, 30.96)
   PASS  ir  drop/VSS  1.1986 % (at most 3), 8.39 mV at u_replay.u_payload1.u_ram (200.356, 195.504)

Both rails are within the planned 2%, and the item is closed.

6. Global Route Overflow
========================

On the grid's placement the global router left 7 to 11 gcell edges one
track over on M6 before its repair. They lie at the pin edges of the first
and third bank columns (x of 240 and 335 um, y of 76 to 83 um). The nets
over them are of two kinds: the completion aligner's registers and AO cells,
which placement splits across the first bank column (x of 201 to 205 um and
244 to 255 um), and bank write data and address nets from buffers in
channel B (x of 338 to 357 um, y of 77 to 80 um) to the pins of the second
and fourth columns, which cross the third column on M6. Two attempts
different in kind were made on the grid's run 42 placement besides run 39's
fence: routability-driven placement aiming at 90% of the tracks gave 11 and
6 edges, and strips of 6 um along every SRAM pin edge held to 40% cell
density during global placement gave 16 and 7. Neither was kept. Run 44
gave 8 before the repair and 10 after it. The router, given 200 rounds on
run 46's tree database in place of 50, reached 8 edges at its 22nd round and
held them through the 25th, where it was stopped. Every detailed route
finished clean. The item stays open.

7. Hold Buffers
===============

The hold buffers of the final layouts are counted by the final stage by
what each chain pads, given in the following table against run 34. A
chain with loads of several classes counts in each.

==============================  ========  ===================  ================
Class                           Run 34    Run 44, release      Run 44, grid
                                          placement            (run 46)
==============================  ========  ===================  ================
input port to register data     2,636     3,000                2,068
register to scan input          2,298     2,006                2,004
other to register data          152       783                  553
register to other               16        304                  359
other classes                   248       233                  420
total                           5,341     6,269                5,349
==============================  ========  ===================  ================

The input port class fell by 568 on the grid, where the capture registers
are aimed before the mean, but rose on release 1.1's placement, and the
classes that end at other pins or start at logic grew on both. The totals
of runs 42 to 45 on the grid ran from 5,349 to 6,311 for small changes of
the tree, so the count is not held by the tree stage. The release adds 8
on the grid, and the item stays open for the hold-buffer recovery.

8. Sign-off of Run 46
=====================

Run 46 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on a
clean clone at commit 7d969ab, with an empty build folder. Its layout is run
44's grid layout: the flow's slack, the 5,349 hold buffers and the overflow
are the same. The clone stood outside the project's folder, so the lock
check had nothing to compare. The command ended as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2760 s
   PASS  routing      6 of 6 items passed, 2986 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS breccia_ibr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The final layout of run 46 is shown below without its routing, as the
README shows it (``make doc/layout.png``).

.. image:: ../doc/layout.png
   :width: 480

The main figures against run 34, the sign-off of release 1.1, are given in
the following table (sign-off).

==============================  ==============  ==============
Figure                          Run 34          Run 46
==============================  ==============  ==============
setup, func at SS               +61.6 ps        +64.3 ps
setup, shift at SS              +743.5 ps       +686.0 ps
hold at FF                      +9.4 ps         +7.6 ps
router violations, DRC          0, 0            0, 0
static IR drop, VDD and VSS     2.51%, 2.74%    1.31%, 1.20%
power, workload                 193.5 mW        194.4 mW
placed cells                    57,024          56,974
cell area                       8,395 um2       8,424 um2
mutants, control mutants        93%, 100%       93%, 100%
sign-off clock skew             65.1 ps         58.7 ps
port skew                       33.4 ps         39.7 ps
==============================  ==============  ==============

The project's own checks ran after the command on its TT extraction, read
with each corner's libraries. All passed but one line of the skew script:

.. code-block:: text

   clock_skew: PASS SS core_clk insertion delay: mean 294.0 ps, max 334.2 ps, limit 350 ps
   clock_skew: PASS SS core_clk register skew: 62.7 ps (271.5 to 334.2) over 9682 registers, limit 80 ps
   clock_skew: FAIL SS core_clk port registers: 1 of 1358 beyond 40 ps of the mean arrival, worst 40.2 ps (u_reasm.input_slot_q[3]$_DFF_P_)
   manufacturability: PASS clock trunk below M5: 0 segments, 0.000 um on 612 trunk nets of core_clk, walker_clk (pin access 0.5 um)

The SRAM clock leads lie within their own bounds at SS, TT and FF (2.1 ps
least, u_reasm.u_bank7_hi.u_ram at FF), the SLVT share is 5.9%, every scan
chain shifts, the reset runs leave no output unknown, and the crossing
exceptions, the abstract and the timing models pass. u_reasm.input_slot_q[3]
is one of six east-edge port registers that placement puts in channel A;
they join the channel B capture tap, and its branch ends 40.2 ps after the
mean at SS (34.1 ps at TT, 30.2 ps at FF). The item stands in
signoff/pending.

8.1 Worst Paths
---------------

The worst functional setup path at SS runs from the intake's header beat
register to a valid row of the translation cache:

.. code-block:: text

   Startpoint: u_intake.beat_q[29]$_DFF_P_
   Endpoint: u_xlate.valid_row_q[7]$_SDFF_PP0_
      0.2772 ^ u_intake.beat_q[29]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
      1.2468 ^ u_xlate.valid_row_q[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
      1.3709 ^ u_xlate.valid_row_q[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      1.3111   data required time
      0.0643   slack (MET)

Its capture register is clocked 17.4 ps before its launch register. The
worst setup path in shift mode at SS is the walker link's response FIFO
entry read across the clock crossing, bounded by set_max_delay at one
core_clk period:

.. code-block:: text

   Startpoint: u_walker_link.u_response_fifo.g_entry[1].entry_q[16]$_DFF_P_
   Endpoint: u_walker_link.u_response_fifo.read_data[16]$_DFF_P_
      0.3639   data arrival time
      1.0499   data required time
      0.6860   slack (MET)

The worst hold path at FF, the same in both modes, is a fabric return data
input into its capture register:

.. code-block:: text

   Startpoint: fab_rsp_data[286] (input port clocked by core_clk)
   Endpoint: u_reasm.input_data_q[286]$_DFF_P_
      0.1730 v input external delay
      0.2249 v u_reasm.input_data_q[286]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.2014 ^ u_reasm.input_data_q[286]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.2172   data required time
      0.0076   slack (MET)

The input is budgeted from the clock arrival of the register that the
constraints take as the mean (u_replay.g_walk[0].pa_q[25], 173.0 ps at FF),
and the capture register is clocked 28.4 ps after it, 0.7 ps after the
registers' mean at FF (200.7 ps). The reference register lies 27.7 ps
before that mean at FF, and the inputs' hold buffers make up the
difference.

8.2 Items Before and After
--------------------------

Each item of the release plan is given in the following table, before
(release 1.1, run 34) and after (run 46, sign-off's parasitics).

===========================================  ===========================  =============================================
Item                                         Release 1.1                  Release 1.2
===========================================  ===========================  =============================================
router options outside tools/                four in the layout scripts   none
clock tree, release 1.1's placement          closes (run 34)              closes with the new tree (run 44)
clock tree, small-macro grid's placement     fails (runs 23 to 31)        closes but for one port register at 40.2 ps
insertion delay, core_clk, SS                317.4 ps                     334.2 ps
register skew, core_clk, SS / TT / FF        67.9 / 59.2 / 54.5 ps        62.7 / 47.5 / 44.2 ps
port registers, SS / TT / FF                 29.5 / 31.2 / 34.9 ps        40.2 / 34.1 / 30.2 ps (open)
SRAM clock lead at FF                        9.9 ps least                 2.1 ps least, each within its own bounds
clock trunk wire below M5                    0                            0
static IR drop, VDD and VSS                  2.51%, 2.74%                 1.31%, 1.20%
global route overflow, before repair         44 edges                     8 edges (open)
hold buffers                                 5,341                        5,349 (open)
===========================================  ===========================  =============================================

9. Release Run (Run 47)
=======================

Run 47 is ``signoff run signoff/breccia_ibr.toml --release -j 12`` on run
46's build, in a checkout of v1.2 (commit 9822147) beside the project's
folder, so that the lock check compared the locked limits. The record check
compared the run's figures with runs/signoff.csv, which holds run 46's. It
took about 46 minutes and ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS breccia_ibr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 46's: setup +64.3 ps at SS, hold +7.6 ps at FF,
194.35 mW and 8,423.7 um2 of cells. The project's own checks are not part
of the release run, and run 46's stand for the same build.
