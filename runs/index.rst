.. ============================================================================
.. index.rst : table of layout and sign-off runs
.. ============================================================================

=====================
Breccia-IBR Run Table
=====================

1. Runs
=======

Every run that decided something is listed in the following table, failed
ones too. Timing is at the slow corner (SS) with the specification's
uncertainty and 5% derates (10% on the SRAM macros). Slack is in ps, area in
um2 of standard cells (taps and fill aside). A dash marks a figure that the
stage does not produce.

====  ==========  ==============  ===========  =========  ========  ===========  ==========  ===============  ==========================
Run   Date        Stage reached   WNS          TNS        Hold WNS  Overflow     DRC count   Cell area        Record
====  ==========  ==============  ===========  =========  ========  ===========  ==========  ===============  ==========================
1     2026-12-20  placement       -64.5        -306.7     --        0            --          7,676            first_placement.rst
2     2026-12-20  placement       +54.6        0          --        0            --          7,676            first_placement.rst
3     2026-12-20  clock tree      +62.5        0          +10.0     --           --          --               first_route.rst
4     2026-12-20  global route    -1.1         --         +5.4      267          --          --               first_route.rst
5     2026-12-20  detailed route  +36.9        0          +10.5     --           2,007       --               first_route.rst
6     2026-12-20  sign-off        -821.8       --         +8.7      --           --          --               first_route.rst
7     2026-12-20  detailed route  +48.3        0          +9.1      38           0           --               routing_closure.rst
8     2026-12-20  sign-off        +58.9        --         +4.2      --           8,897       8,414            routing_closure.rst
9     2026-12-20  detailed route  +48.1        0          +11.2     --           0           --               routing_closure.rst
10    2026-12-20  detailed route  +37.5        0          +11.3     46           0           --               routing_closure.rst
11    2026-12-20  detailed route  +54.7        0          +11.1     43           0           --               routing_closure.rst
12    2026-12-21  sign-off        +74.7        --         +9.7      43           0           8,428            routing_closure.rst
13    2026-12-21  detailed route  +55.2        0          +10.4     42           0           --               routing_closure.rst
14    2026-12-21  detailed route  +53.6        0          +11.5     0            0           --               clock_closure.rst
15    2026-12-21  clock tree      +42.1        0          +7.5      --           --          --               clock_closure.rst
16    2026-12-21  detailed route  +40.3        0          +13.9     0            78          --               clock_closure.rst
17    2026-12-21  detailed route  +63.3        0          +11.5     48           0           --               clock_closure.rst
18    2026-12-21  detailed route  +56.4        0          +14.4     48           0           --               clock_closure.rst
19    2026-12-21  sign-off        +68.7        --         +10.2     48           0           8,492            release.rst
20    2026-12-21  detailed route  +65.8        0          +12.8     38           0           --               clock_closure.rst
21    2026-12-21  sign-off        +68.7        --         +10.2     --           0           8,492            release.rst
22    2026-12-21  detailed route  +65.8        0          +10.8     38           0           --               release_1_1.rst
23    2026-12-21  detailed route  +58.9        0          +10.9     3            0           --               release_1_1.rst
24    2026-12-21  detailed route  +80.0        0          +2.9      5            0           --               release_1_1.rst
25    2026-12-21  detailed route  +94.1        0          +10.3     36           0           --               release_1_1.rst
26    2026-12-21  detailed route  +85.7        0          +11.3     34           0           --               release_1_1.rst
27    2026-12-21  detailed route  +49.8        0          +10.9     44           0           --               release_1_1.rst
28    2026-12-21  detailed route  +97.4        0          +10.6     4            0           --               release_1_1.rst
29    2026-12-21  detailed route  +85.7        0          +11.3     34           0           --               release_1_1.rst
30    2026-12-21  detailed route  +48.5        0          +10.5     35           0           --               release_1_1.rst
31    2026-12-21  detailed route  +27.7        0          +10.7     6            0           --               release_1_1.rst
32    2026-12-21  sign-off        +61.6        --         +10.1     44           0           8,395            release_1_1.rst
33    2026-12-21  layout checks   --           --         --        44           0           --               release_1_1.rst
34    2026-12-21  sign-off        +61.6        --         +9.4      44           0           8,395            release_1_1.rst
35    2026-12-21  sign-off        +61.6        --         +9.4      --           0           8,395            release_1_1.rst
36    2026-12-21  detailed route  +49.8        0          +10.9     44           0           --               release_1_2.rst
37    2026-12-21  clock tree      --           --         --        --           --          --               release_1_2.rst
38    2026-12-21  detailed route  +32.6        --         +8.1      13           --          --               release_1_2.rst
39    2026-12-21  clock tree      --           --         --        --           --          --               release_1_2.rst
40    2026-12-21  detailed route  --           --         --        --           --          --               release_1_2.rst
41    2026-12-21  global route    --           --         --        5            --          --               release_1_2.rst
42    2026-12-21  detailed route  +73.2        0          +11.3     8            0           --               release_1_2.rst
43    2026-12-21  detailed route  +59.9        0          +8.4      7            0           --               release_1_2.rst
44    2026-12-21  detailed route  +42.6        0          +9.4      8            0           --               release_1_2.rst
45    2026-12-21  detailed route  +50.8        0          +9.5      11           0           --               release_1_2.rst
46    2026-12-22  sign-off        +64.3        --         +7.6      8            0           8,424            release_1_2.rst
47    2026-12-22  sign-off        +64.3        --         +7.6      --           0           8,424            release_1_2.rst
48    2026-12-22  detailed route  +42.6        0          +9.4      8            0           --               release_1_3.rst
49    2026-12-22  hold causes     --           --         --        --           --          --               release_1_3.rst
50    2026-12-22  detailed route  +59.1        0          +1.0      14           0           --               release_1_3.rst
51    2026-12-22  detailed route  +60.1        0          +2.2      11           0           --               release_1_3.rst
52    2026-12-22  detailed route  +40.5        0          +2.2      10           0           --               release_1_3.rst
53    2026-12-22  detailed route  +24.7        0          +2.6      9            0           --               release_1_3.rst
54    2026-12-22  detailed route  +65.7        0          +2.0      8            0           --               release_1_3.rst
55    2026-12-22  detailed route  +43.9        0          -0.2      9            0           --               release_1_3.rst
56    2026-12-22  detailed route  +53.6        0          +2.4      11           0           --               release_1_3.rst
57    2026-12-22  detailed route  +58.3        0          +3.1      12           0           --               release_1_3.rst
58    2026-12-22  detailed route  +56.5        0          +3.5      7            0           --               release_1_3.rst
59    2026-12-22  detailed route  +58.5        0          +3.7      11           0           --               release_1_3.rst
60    2026-12-22  detailed route  +61.9        0          +3.4      10           0           --               release_1_3.rst
61    2026-12-22  detailed route  +66.8        0          +2.6      13           0           --               release_1_3.rst
62    2026-12-22  detailed route  +48.7        0          +2.5      11           0           --               release_1_3.rst
63    2026-12-22  detailed route  +49.0        0          +2.5      10           0           --               release_1_3.rst
64    2026-12-22  detailed route  +45.3        0          +3.9      70           0           --               release_1_3.rst
65    2026-12-22  sign-off        +57.0        --         +2.3      10           0           8,027            release_1_3.rst
66    2026-12-22  sign-off        --           --         --        --           --          --               release_1_3.rst
67    2026-12-22  final           --           --         --        --           --          --               release_1_4.rst
68    2026-12-22  ECO stage       -288.2       --         -16.7     10           0           --               release_1_4.rst
69    2026-12-22  ECO stage       +47.3        0          +2.4      10           0           --               release_1_4.rst
70    2026-12-22  ECO stage       +47.3        0          +2.4      10           0           --               release_1_4.rst
71    2026-12-22  ECO stage       +47.3        0          +2.4      10           0           --               release_1_4.rst
72    2026-12-22  ECO stage       +47.3        0          +2.4      10           0           --               release_1_4.rst
73    2026-12-22  ECO stage       +47.0        0          +2.4      10           0           --               release_1_4.rst
74    2026-12-22  sign-off        +56.0        --         +2.4      10           0           8,042            release_1_4.rst
75    --          not run         --           --         --        --           --          --               release_1_4.rst
76    --          not run         --           --         --        --           --          --               release_1_4.rst
77    2026-12-23  final           +72.6        0          -0.2      2            0           --               release_1_5.rst
78    2026-12-23  sign-off        +81.9        --         +0.6      --           --          --               release_1_5.rst
79    2026-12-23  function        --           --         --        --           --          --               release_1_5.rst
80    2026-12-23  final           +72.6        0          -0.2      2            0           --               release_1_5.rst
81    2026-12-23  sign-off        +81.9        --         +0.6      2            0           8,152            release_1_5.rst
82    2026-12-23  release run     --           --         --        --           --          --               release_1_5.rst
83    2026-12-23  final           +95.8        0          +2.2      0            0           --               release_1_5.rst
84    2026-12-23  sign-off        +104.3       --         +1.0      0            0           8,131            release_1_5.rst
85    2026-12-23  cut off         --           --         --        --           --          --               release_1_5.rst
86    2026-12-23  release run     +104.3       --         +1.0      --           --          8,131            release_1_5.rst
87    2026-12-23  final           +91.5        0          +1.0      70           0           --               token_repair.rst
88    2026-12-23  sign-off        +107.7       --         -6.6      --           --          --               token_repair.rst
89    2026-12-23  function        --           --         --        --           --          --               token_repair.rst
90    2026-12-23  final           +91.5        0          +1.0      70           0           --               token_repair.rst
91    2026-12-23  sign-off        +107.7       --         -0.5      --           --          --               token_repair.rst
92    2026-12-23  final           +91.5        0          +4.3      70           0           --               token_repair.rst
93    2026-12-23  sign-off        +107.7       --         +1.9      --           --          --               token_repair.rst
94    2026-12-23  sign-off        +107.7       --         +1.9      70           0           8,089            token_repair.rst
95    2026-12-23  release run     +107.7       --         +1.9      --           --          8,089            token_repair.rst
96    2026-12-24  metal rules     --           --         --        --           2,583       --               metal_rules.rst
97    2026-12-24  global route    --           --         --        --           --          --               metal_rules.rst
98    2026-12-24  detailed route  --           --         --        116          105         --               metal_rules.rst
99    2026-12-24  final           +37.9        0          +4.9      131          0           --               metal_rules.rst
100   2026-12-24  metal rules     --           --         --        --           0           --               metal_rules.rst
101   2026-12-24  sign-off        --           --         --        --           0           --               metal_rules.rst
102   2026-12-24  sign-off        +47.4        --         +2.8      --           --          --               metal_rules.rst
103   2026-12-24  sign-off        +47.4        --         +2.8      131          0           8,142            metal_rules.rst
104   2026-12-24  release run     +47.4        --         +2.8      --           --          8,142            metal_rules.rst
====  ==========  ==============  ===========  =========  ========  ===========  ==========  ===============  ==========================

Runs 1 and 2 are the same placement before and after setup repair, with
ideal clocks. Runs 3 to 5 are the flow's own timing of the first routed pass
after each stage's repair, with propagated clocks; run 5 includes the ECO
stage. Run 6 is the sign-off command's timing of run 5's layout with
extracted parasitics, where the worst setup path is a scan input in the
functional mode.

Runs 7, 9, 10, 11 and 13 are the flow's own timing after the second ECO
round, with the flow's extracted parasitics, and their overflow is the
global router's total congestion figure. Runs 8 and 12 are the sign-off
command's figures, where the DRC count is the deck's judged markers and the
cell area is that of the standard cells. Run 12 is make signoff on a clean
clone, and its layout is the same as run 11's. Run 13 tried a tighter skew
target for the tree and failed: the insertion delay rose to 363.4 ps at SS,
so the change was not kept.

Runs 14 to 18 are the flow's own timing after the second ECO round, except
run 15, which was stopped after the clock tree stage and gives that stage's
timing. Run 14 changed the macro grid before placement, and the sign-off
command's ir check alone ran on it. Run 16's DRC count is the detailed
router's violations left after its last pass.

Run 19 is make signoff on a clean clone for release 1.0, and its layout is
the same as run 18's. Run 21 is the sign-off command's release run on run
19's build. Run 20 was made after run 19's layout, on the code that
follows release 1.0.

Runs 22 to 31 are the flow's own timing after the second ECO round, with
the flow's extracted parasitics, and their overflow is the global router's
count of gcell edges over capacity before its repair. Run 30 is make signoff
at commit 054d772, stopped in the sign-off command once the project's own
skew check had failed on its layout. Run 31 put the small-macro grid under
routability-driven placement and was not kept. Runs 32 to 35 are the
sign-off command's figures, with the flow's global-route overflow before
repair: run 32 is make signoff on a clean clone at commit 9838e1b, run 33
the trunk stage on run 32's layout judged by the command's layout and clock
checks alone (with --only), and run 34 make signoff on a clean clone at
commit 07320ff, whose layout is run 33's. Run 35 is the release run on run
34's build at commit 0c9f4b9.

Runs 36 to 45 are the flow's own timing after the trunk stage (after the
second ECO round in run 38), with the flow's extracted parasitics, on the
small-macro grid's placement; run 36 is ``make final`` on a clone of v1.1,
on release 1.1's placement. Runs 37 and 39 stopped at the clock tree stage,
run 40 in the trunk stage and run 41 at the session's end, and their
figures were not kept beyond those in their record.

Run 46 is make signoff on a clean clone at commit 7d969ab, with the
sign-off command's figures and the flow's global-route overflow before
repair; its layout is run 44's. Run 47 is the release run on run 46's build
at commit 9822147.

Run 48 is ``make final`` on a clone of release 1.2's commit 9822147, with
run 46's flow figures and final DEF. Run 49 is the hold buffer analysis of
run 46's layout on sign-off's parasitics. Runs 50 to 63 are the tree stage
and the stages after it on run 46's stitched database, and run 64 on release
1.1's, with the flow's own timing after the trunk stage. Run 65 is make
signoff on a clean checkout inside the project folder at commit de3b6c3,
with the sign-off command's figures and the flow's global-route overflow
before repair, and run 66 the release run on run 65's build, whose record
did not land.

Run 67 is ``make final`` on a clean clone of commit 1e81d07, which gave run
65's final DEF. Runs 68 to 73 are the ECO stage of ECO 1 on run 67's final
database, with the stage's own timing on its extracted wires, func setup at
SS and the worse hold at FF of the two modes (run 68's hold is the
functional mode's, -33.2 ps in shift). Their overflow is the incremental
global route's count of gcell edges over capacity, all on nets of release
1.3. Run 74 is make signoff of the base and of ECO 1 in that clone, and its
row gives the ECO configuration's figures; the base configuration gave run
65's. Runs 75 and 76, the release runs of both configurations, were not run.

Runs 77 and 80 are make final at commit d8eaf62 in the working checkout
and on a clean clone at commit b1f408a, with the flow's own timing at its
last stage, and both gave the same final DEF. Run 78 is the sign-off
command's slack, electrical and clocks checks on run 77, run 79 its function
checks, and run 81 make signoff in the clone of run 80. Run 82 is the
release run on run 81's build. Run 83 is run 77 from the clock tree stage
with a change to the tap balance, which run 84, make signoff on a clean
clone, rebuilt and signed off. Run 85, the release run on run 84's build,
was cut off by a stop of the machine and gave no result. Run 86 rebuilt
the layout on a new clean clone at the commit that holds run 84's record
and made the release run on it.

Runs 87, 90 and 92 are make final in the working checkout, with the
flow's own timing at its last stage and the first global route's overflow.
Runs 88, 91 and 93 are the sign-off command's slack check (run 88 also
electrical and clocks) on those layouts, and run 89 its function checks.
Run 94 is make signoff with --record in the working checkout at commit
95ee21c with its build folder empty; it rebuilt run 92's final DEF, and its
overflow is that of the route stage's global route. Run 95 is the release
run on a new clean clone at commit d85469a, which rebuilt the same final
DEF.

Run 96 is the project's metal rule check (its DRC count is the places
that it found) and the sign-off command's DRC with --seed 1 on release
1.6's layout. Run 97 was stopped in global route. Run 98's detailed router
left 105 violations and its route stage failed. Run 99 is make final in the
working checkout with commit 0d80b82's content, run 100 the metal rule
check on it, run 101 the sign-off DRC with --seed 1 and run 102 the
sign-off command's slack, electrical and clocks checks. Run 103 is make
signoff with --record at commit 0d80b82 on run 99's build. Run 104 is the
release run on a new clean clone at commit 5ae5ea8, whose layout was built
at commit 0d80b82 with run 99's final DEF digest.

runs/signoff.csv holds the main figures of run 103. It is written by the
sign-off command's --record option, and its record check compares later runs
with it.

