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
====  ==========  ==============  ===========  =========  ========  ===========  ==========  ===============  ==========================

Runs 1 and 2 are the same placement before and after setup repair, with
ideal clocks. Runs 3 to 5 are the flow's own timing of the first routed pass
after each stage's repair, with propagated clocks; run 5 includes the ECO
stage. Run 6 is the sign-off command's timing of run 5's layout with
extracted parasitics, where the worst setup path is a scan input in the
functional mode.
