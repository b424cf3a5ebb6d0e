.. ============================================================================
.. first_route.rst : first pass through clock tree, routing and sign-off
.. ============================================================================

===================================================
Runs 3 to 6: First Clock Tree, Routing and Sign-off
===================================================

1. Purpose
==========

The first pass takes the trial netlist through scan stitching, the clock
trees, routing, the ECO stage, GDS and the sign-off command, however dirty,
to find what stands between the layout and sign-off.

2. Clock Tree
=============

Both trees were built with their trunks on M5 to M7 and the SRAM clock pins
hung on the register tree. Before repair the slow corner missed setup by
221.5 ps and the fast corner missed hold by 41.7 ps. Repair with the
constraints read again added 3,070 hold buffers (design review R12 planned to
keep the SRAM inputs from needing a chain each, which held: 3,070 is far
below the 20,000 that a buffer chain on every SRAM input would cost). Repair
at global route added 4,025 more and the ECO stage 174, 7,269 in all, most of
them on scan inputs timed in the shift mode and on register data pins.

.. code-block:: text

   before repair  func_slow setup -221.5  func_fast hold -41.7
   after repair   func_slow setup  +62.5  func_fast hold +10.0

3. Routing
==========

Global routing left an overflow of 267 tracks, mostly at the mouths of the
reassembly buffer's channels, and setup at -150.5 ps before repair. The
worst paths ran from the return buffer's slot registers and the gather's
slot register into the address, enable and write data pins of the
reassembly macros, through a select that fans out to 512 bits and one long
wire per bit to eight macros in both channels. Repair at global route
brought setup to -1.1 ps. Detailed routing and the ECO stage ended with the
flow's own timing met and 2,007 router violations, of which 791 are shorts
and 607 end-of-line keep-outs.

.. code-block:: text

   detailed route  func_slow setup +51.8  func_fast hold +6.2   violations 2,105
   after ECO       func_slow setup +36.9  func_fast hold +10.5  violations 2,007

4. Sign-off Timing
==================

The sign-off command's timing of the same layout, with extracted parasitics,
found one failing path in the functional mode at both corners. It starts at
scan_in[15], which the constraints time against core_clk, and ends on the
scan input of a walker_clk flop at the head of chain 15. scan_en = 0
deselects that input in the functional mode, so the path carries no data
there, and it is timed in the shift mode with both clocks at 10 ns. A false
path from scan_in to walker_clk in the functional constraints was tried and
failed the early sign-off's exceptions check on the placed layout, where the
chains are not yet stitched and the exception matches no path, so it was
taken out again. Reordering chain 15 to start on core_clk flops, or giving
scan_in a walker_clk budget, remains to be done.

.. code-block:: text

   func SS setup -0.8218  scan_in[15] -> u_walker_link.u_response_fifo.g_entry[2].entry_q[27] SI
   func SS hold  +0.0283   func FF hold +0.0087
   shift SS setup +0.7008  shift FF hold +0.0087

5. Sign-off Report
==================

The full sign-off run on run 5's layout was stopped after the following
checks had reported, in the order they finished. Routing, drc, ir, clocks,
sdc, constrained, exceptions, mutants, goals and faults had not reported.
The unread inputs are header bits that the block does not use and are now
listed with their reason, and the crossing entry for the shift mode matched
nothing because the command does not search that mode, so it was removed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   FAIL  structure    6 of 7 items passed, 96 s
           fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": pcie_hdr_data[10], pcie_hdr_data[11], pcie_hdr_data[14], ...
   PASS  design       14 of 14 items passed, 115 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  placement    4 of 4 items passed, 391 s
   PASS  bench        16 of 16 items passed, 577 s
   FAIL  crossings    5 of 6 items passed, 655 s
           fail other/core_rst_n: core_rst_n, walker_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an inpu ...
   PASS  coverage     3 of 3 items passed, 706 s
   PASS  rtl          6 of 6 items passed, 933 s
   FAIL  lvs          6 of 7 items passed, 1096 s
           fail shorts: 308 shorts: _35959_ to net10380 to net13762 to net13788, net13390 to net19856, _14119_ to _36744_ to net13748 to net14303, net137 ...
   PASS  grid         7 of 7 items passed, 1498 s
   PASS  gatesim      24 of 24 items passed, 1762 s
   PASS  parasitics   3 of 3 items passed, 2336 s
   FAIL  electrical   7 of 13 items passed, 2336 s
           fail slew/func/SS: 1 pins over; worst hold24917/A 0.5214 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst hold24917/A 0.495 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst hold24917/A 0.4808 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold24917/A 0.5214 ns (at most 0.32)
           fail slew/shift/TT: 1 pins over; worst hold24917/A 0.495 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst hold24917/A 0.4808 ns (at most 0.32)
   FAIL  slack        36 of 39 items passed, 2341 s
           fail setup/func/SS: -0.82182 ns (at least 0), scan_in[15] to u_walker_link.u_response_fifo.g_entry[2].entry_q[27]$_DFF_P_/SI; 1 of 26153 endpo ...
           fail setup/func/TT: -0.73581 ns (at least 0), scan_in[15] to u_walker_link.u_response_fifo.g_entry[2].entry_q[27]$_DFF_P_/SI; 1 of 26153 endpo ...
           fail setup/func/FF: -0.68837 ns (at least 0), scan_in[15] to u_walker_link.u_response_fifo.g_entry[2].entry_q[27]$_DFF_P_/SI; 1 of 26153 endpo ...
   PASS  corners      11 of 11 items passed, 2343 s
   PASS  power        4 of 4 items passed, 2344 s

6. Open
=======

The router violations, the clock trunk wire below M5 measured by the
project's own check (460.6 um in 374 segments on 449 trunk nets, many of
them gated-clock nets behind the clock gates), and the reassembly write
paths that repair only just closed remain for the next pass. A change to the
reassembly buffer that chooses each write a cycle early and splits the write
data by channel was tried in simulation and synthesis only; it passed the
bench runs but changed when a return may take the gather's bank, which the
Interface Specification section 10 does not allow as written, so it is not
in this layout.
