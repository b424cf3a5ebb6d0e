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
====  ==========  ==============  ===========  =========  ========  ===========  ==========  ===============  ==========================

Runs 1 and 2 are the same placement before and after setup repair, with
ideal clocks.
