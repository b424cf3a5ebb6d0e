.. ============================================================================
.. clock_closure.rst : clock trunk, SRAM lead, port registers and IR drop
.. ============================================================================

============================
Runs 14 to 20: Clock Closure
============================

1. Purpose
==========

Run 12 passed the sign-off command, and three of the project's own checks
failed on it: clock trunk wire below M5, the core_clk port registers at SS and
the SRAM clock lead. These runs work on those three and on the global route
congestion and the static IR drop, on the frozen RTL and outline. Each run
starts from run 12's synthesized netlist. Runs 16 to 18 have run 12's
placement, byte for byte, since the floorplan stage now takes the frozen
outline as fixed settings and no change in them reaches placement.

2. Clock Trunk Wire (Runs 12 and 17)
====================================

The skew script's trunk count on run 12, split by net class, showed that the
short nets from each clock gate to its first buffer held most of the wire:

.. code-block:: text

   manufacturability: FAIL clock trunk below M5: 138 segments, 121.917 um on 416 trunk nets
   manufacturability:      _15660_: M2 0.576 um at (87.300, 198.486)
   manufacturability:      _15659_: M3 0.900 um at (88.956, 193.806)

The tree builder places a gate's first buffer at the centre of the gate's
registers, a micron or two from the gate, and the router joins the two pins
on M2 and M3 within their own gcells, where the trunk guides keep the low
layers for pin access. The tree stage now puts that buffer against the
gate's output side, where the two pins lie 0.06 um apart, and holds both
FIRM for the rest of the flow. A buffer that drives a single buffer within
3 um gets the same treatment. In run 17, 242 buffers were moved, by 0.8 um at
the median and 7.3 um at most, and 23 found no free site beside their
driver. The ECO rounds now also move the guides of the trunk nets that they
reroute. The counts by class are given in the following table.

==============================  ==============  ==============
Net class                       Run 12          Run 17
==============================  ==============  ==============
gate to first buffer            108, 93.7 um    10, 9.4 um
into gates (leaf nets)          18, 16.9 um     11, 13.4 um
buffer to buffer                10, 8.6 um      3, 1.8 um
port to root buffer             2, 2.7 um       2, 2.7 um
total                           138, 121.9 um   26, 27.3 um
==============================  ==============  ==============

The ten gate nets left are the gates whose output side was taken. The leaf
nets into gates also reach several buffers and gates within a few microns,
and the router joins those pins in their own gcells. The core_clk pin lies
on the die edge, 2.16 um from the first row, so its wire to the root buffer
cannot stay within 0.5 um of either pin.

3. SRAM Clock Lead (Runs 14, 15 and 17)
=======================================

The window of 40 to 60 ps at every corner could not hold, because a lead of
cell delays shrinks by nearly half at FF while the macros' 50 ps hold does
not. The bounds are now derived per corner in the Design Specification,
section 9.1: at least 10 ps at FF, from hold on the shortest
register-to-SRAM path, and at most 240 ps at SS, from setup on the longest.
Run 12 meets them except for u_reasm.u_bank5_hi.u_ram at FF (7.9 ps).

Run 15 chose each SRAM's tree level for the FF bound already at the tree
stage. Two banks then took leads of 125 to 142 ps at SS, and hold repair at
the tree stage grew from 2,782 to 3,846 buffers, so the run was stopped
there. Run 17 left the tree stage as in run 12 and let the first ECO round
move a buffer up to two levels on the routed block where no size sufficed.
Every SRAM then met its bounds at every corner (41.2 to 67.7 ps at SS, 26.1
to 55.4 ps at TT and 18.2 to 54.0 ps at FF), but the bank 5 buffers hang on
the branch that clocks the fabric return registers, and the moves loaded it.
The clock paths to u_reasm.input_data_q[27] in runs 12 and 17 show where the
time went:

.. code-block:: text

   run 12   clkbuf_4_3_0_core_clk  54.3   clkbuf_7_8__f_core_clk  31.5   register clock 1381.0
   run 17   clkbuf_4_3_0_core_clk  59.3   clkbuf_7_8__f_core_clk  39.7   register clock 1396.4

The first stage grew with the moved SRAM buffers on its net, and the second
with an ECO upsizing of the buffer above it, which the legalizer moved and
the router rerouted. The ECO rounds now resize only an SRAM clock buffer
whose lead lies outside the bounds, and never move one.

4. Port Registers (Runs 17 and 18)
==================================

The core_clk port registers outside 40 ps of the mean arrival are the input
registers of the fabric return edge (u_reasm.input_data_q), at the far end of
the tree, 41.0 ps late at SS in run 12. Their lateness also costs hold
buffers, because their inputs are budgeted from the mean arrival with no
minimum delay. Run 17 upsized the leaf buffers and their parents at the tree
stage and on the routed block, and run 18 every buffer above the late
registers at the tree stage only. Upsizing gains 1 to 2 ps a stage on this
branch, because its slowest stage is wire: clkbuf_4_3_0_core_clk drives a
long net at 54 ps. The results are given in section 7.

5. Global Route Congestion (Runs 12, 14 and 16)
===============================================

Run 12's global route left 43 gcell edges one track over on M6, at x of 240
and 264.5 um and 334.6 um, y from 55 to 108 um. These are the pin edges of
the bank 1 and bank 5 macros. The nets there are the write data of the bank
channels and the return data that fans out to the banks of both channels,
together with nets from logic west of the bank array to registers in the
channel, all of which cross the banks on M6, the only horizontal layer over
the macros. Run 14, with a different placement, had no overflow. Run 16
removed the 5% that the global router holds back on M6: the global route
then had no overflow, but the detailed router left 78 violations (62 shorts,
70 on M6) at exactly those pin edges after its last pass, and the ECO rounds
could not clear them. The hold-back was put back. The overflow stays, and
the detailed router routes run 12's layout clean.

6. Static IR Drop (Runs 12 and 14)
==================================

The sign-off IR report of run 12 puts the worst drop at the small macros,
not the rows:

.. code-block:: text

   u_replay.u_payload1.u_ram,VSS,M1,200.3560,195.5040,0.019150
   u_replay.u_payload0.u_ram,VSS,M1,192.3100,195.5040,0.015910
   u_cpl.u_hdr_store0.u_ram,VSS,M1,49.4350,6.8640,0.015450
   u_reasm.u_bank0_hi.u_ram,VSS,M1,281.6030,30.5760,0.007854

The replay payload and header macros draw half the current of a bank macro
through a fraction of its stacks: two M8 straps of 0.4 um and two M5 strap
pairs each. Run 14 gave the macros under 100 um2 M5 straps at the finest
pitch and M8 straps 1.2 um wide (0.5 um on the 6 um high header macros, for
the 1 um spacing that M8 wants beside straps over 10 um long). The sign-off
command's ir check on run 14 gave 1.31% (VSS) and 1.20% (VDD), against
2.74% in run 12. The grid change also changed the placement (60,187
instances against 60,006), and the clock tree built on it came out 29 ps
later at the far end at the tree stage, and 362.9 ps of insertion delay and
99.5 ps of skew at SS after routing. Adding the straps after placement, so
that placement stays as in run 12, failed in the grid generator (PDN-0233).
The grid was left as in run 12, and the Integration Notes state the block's
share of the drop from the signed-off figure.

7. Results
==========

The following table gives the project's own clock checks on the routed
runs, with the flow's SPEF.

===================================  ==========  ==========  ==========  ==========
Figure                               Run 12      Run 17      Run 18      Run 20
===================================  ==========  ==========  ==========  ==========
core_clk insertion, max, SS          315.8 ps    330.5 ps    309.7 ps    317.0 ps
core_clk register skew, SS           74.1 ps     87.7 ps     67.5 ps     74.6 ps
port registers, worst, SS            41.0 ps     54.1 ps     36.4 ps     35.7 ps
port registers, worst, TT            39.6 ps     55.2 ps     38.7 ps     38.0 ps
port registers, worst, FF            39.5 ps     57.4 ps     40.7 ps     39.9 ps
SRAM lead, least, FF                 7.9 ps      18.2 ps     7.6 ps      8.8 ps
clock trunk below M5                 121.9 um    27.3 um     30.8 um     14.7 um
hold buffers                         6,141       6,492       6,527       6,574
===================================  ==========  ==========  ==========  ==========

Run 18 keeps the tree within its insertion and skew targets at every corner
and both domains, and the port registers within 40 ps at SS and TT. Three
of them are 40.7 ps from the mean at FF, and bank 5's high macro leads its
registers by 7.6 ps at FF, while the ECO round had timed it at 11.7 ps on the
first round's wires with a sample of its registers. Both stay in
signoff/pending, as does the trunk wire.

Run 19 is make signoff on a clean clone at the code of run 18, and its
layout is the same as run 18's, byte for byte (Release 1.0, in
runs/release.rst). Run 20 took the gates whose output side was taken one step
further: the tree stage now also tries the rows above and below the gate,
with the buffer's input over the gate's output pin. 258 buffers were then
placed against their drivers and 7 found no site, against 242 and 23. The
trunk wire fell to 15 segments and 14.7 um (6 gate nets, 4 leaf nets into
gates, 3 buffer nets and the core_clk pin's 2), and the changed placement
brought the port registers to 35.7 ps at SS, 38.0 ps at TT and 39.9 ps at FF,
within the 40 ps at every corner, with insertion 317.0 ps and skew 74.6 ps at
SS. Bank 5's high macro leads by 8.8 ps at FF, still under 10 ps. Run 20 was
made after run 19's sign-off had started, so it is not part of release 1.0
and has not been through the sign-off command.

Hold buffers are counted by name in the final netlist (the final stage's
hold_buffers.rpt). In run 12, 3,245 of them pad input ports to their
registers and 2,461 pad scan inputs in shift mode; 84 are on SRAM inputs. In
run 18 the figures are 3,573, 2,511 and 79. The input ports are budgeted
from the mean clock arrival with no minimum delay, so every register of the
fabric return edge, clocked up to 40 ps after the mean, takes a chain of
hold buffers on its input.
