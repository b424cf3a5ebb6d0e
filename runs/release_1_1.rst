.. ============================================================================
.. release_1_1.rst : runs 22 to 35, the closure work of release 1.1
.. ============================================================================

=====================================
Runs 22 to 35: Release 1.1
=====================================

1. Runs
=======

Run 22 rebuilt the layout of the code that followed release 1.0, and its
final figures are run 20's (trunk wire 14.7 um, port registers 35.7, 38.0
and 39.9 ps at SS, TT and FF). Runs 23 to 31 each changed one thing on top
of it, or on top of the run named in the following table, and were judged
by the flow's timing after the second ECO round and by the project's own
checks on the flow's SPEF. Runs 32 and 34 are ``make signoff`` on clean
clones, before and after the trunk stage, and run 35 is the sign-off
command's release run on run 34's build. The table gives the flow's own
figures; section 8 gives sign-off's.

====  ===========================================================  ========  ========  ==========  ========  =================
Run   Change                                                       Setup     Hold      Overflow    Hold      Result
                                                                   SS (ps)   FF (ps)   GR, after   buffers
                                                                                       repair
====  ===========================================================  ========  ========  ==========  ========  =================
22    code after release 1.0 (run 20), rebuilt                     +65.8     +10.8     38, 65      6,574     reference
23    run 22, crossing exceptions on D pins, small-macro grid      +58.9     +10.9     3, 5        6,982     tree late, kept
                                                                                                             as a step
24    run 23 and the single-load buffer bypass                     +80.0     +2.9      5, 10       5,716     IR 1.31%, tree
                                                                                                             fails
25    run 22 and the single-load buffer bypass                     +94.1     +10.3     36, 56      6,679     port registers
                                                                                                             34.5 ps at FF
26    run 25, D-pin exceptions, root buffer under the pin,         +85.7     +11.3     34, 51      6,470     trunk 13 segments
      gates moved with their buffers
27    run 26 with a 15 ps late limit and late leaves hung higher   +49.8     +10.9     44, 46      5,341     port registers
                                                                                                             31.8 ps at FF
28    run 27 with the small-macro grid and routability-driven      +97.4     +10.6     4, 2        6,806     tree fails
      placement
29    run 26 with the router's own first-nets option on the        +85.7     +11.3     34, 51      6,470     same layout as
      trunk nets                                                                                             run 26
30    make signoff at 054d772: run 27, late leaves hung on         +48.5     +10.5     35, 59      6,403     register skew
      buffer-driven nets only                                                                                84.8 ps, stopped
31    run 28, a clock gate's output takes one late leaf at most    +27.7     +10.7     6, 10       7,076     tree fails
32    make signoff at 9838e1b: run 27's tree rebuilt               +49.8     +10.9     44, 46      5,341     sign-off passes,
                                                                                                             trunk 13.9 um
33    trunk stage on run 32's layout, sign-off's layout checks     +49.8     +10.9     44, 46      5,341     trunk 0, checks
                                                                                                             pass
34    make signoff at 07320ff: run 32 and the trunk stage          +49.8     +10.9     44, 46      5,341     section 8
35    release run on run 34's build                                --        --        --          --        section 9
====  ===========================================================  ========  ========  ==========  ========  =================

The overflow columns are the global router's gcell edges over their adjusted
capacity before and after the repair at global route. Every run's detailed
router finished with no violation.

2. Crossing Exceptions
======================

The sign-off command's exceptions check noted that the false path from the
FIFO pointers to the synchronizers' first stages acts inside one clock. It
did: the four walker-link crossing exceptions named whole registers in -to,
which covers their scan inputs, and the scan stitch joins
u_walker_link.u_response_fifo.read_gray_q[1] to the scan input of
u_walker_link.u_response_fifo.u_write_sync.first_q[2] (core_clk, chain 8)
and u_walker_link.u_response_fifo.write_gray_q[2] to the scan input of
u_walker_link.u_request_fifo.u_write_sync.first_q[1] (walker_clk, chain 15).
Neither connection had a hold check in either mode.

The exceptions now end on the D pins of the 10 first stages and the 156 head
registers. The project's exception check (scripts/check_exceptions.tcl)
writes the exceptions as the timer holds them, finds every pair of
registers that each one covers and compares their clocks. On run 22's layout
with the constraints of release 1.0 it fails in both modes:

.. code-block:: text

   exceptions: FAIL func FF 1 set_max_delay 1111 -ignore_clock_latency: from 10 objects, 30 endpoints, 12 pairs, 2 of one clock

With the new constraints every register pair of the four exceptions crosses
clocks (10 and 476 pairs), and the two scan connections are timed:

.. code-block:: text

   exceptions: PASS func FF scan connection ...read_gray_q[1] -> ...u_write_sync.first_q[2]/SI (core_clk to core_clk): hold +22.1 ps
   exceptions: PASS func FF scan connection ...write_gray_q[2] -> ...u_request_fifo.u_write_sync.first_q[1]/SI (walker_clk to walker_clk): hold +24.0 ps

The figures above are run 22's, with the flow's SPEF. In shift mode the
layout's timer passes no rising clock edge through a clock gate whose SE pin
is held at 1, so 159 of the 166 scan inputs of excepted registers get no
check there at all, whatever the exceptions say. The check counts those
apart and judges the scan inputs in the functional mode too, where the timer
checks them. Sign-off's own timer clocks the gated registers in shift mode.

On the release layout (run 34, sign-off's parasitics) the check passes in
both modes at SS and FF. The two scan connections hold +22.2 ps (core_clk)
and +23.8 ps (walker_clk) at FF in both modes, and +65.0 and +66.8 ps at SS;
the worst scan input of an excepted register in the functional mode holds
+15.6 ps at FF. The item is closed.

3. Static IR Drop
=================

Run 23 put the small-macro grid into the grid stage: the replay payload and
completion header macros (under 100 um2) get M5 strap pairs at the finest
pitch and M8 straps 1.2 um wide (0.5 um on the 6 um high header macros). The
bank macros' grid is unchanged. The sign-off command's ir check on run 24's
layout gave:

.. code-block:: text

   PASS  ir  drop/VDD  1.3129 % (at most 3), 9.19 mV at u_reasm.u_bank0_hi.u_ram (281.603, 30.96)
   PASS  ir  drop/VSS  1.1986 % (at most 3), 8.39 mV at u_replay.u_payload1.u_ram (200.356, 195.504)

That meets the planned 2% on both rails. The placement built on that grid
changes the clock tree, however, and neither tree closed. In run 23 the
tree stage left 174 registers up to 54.5 ps after the mean. In run 24 the
bypass of section 6 brought that to 34.6 ps at the tree stage, but after
routing 111 port registers lay up to 47.0 ps from the mean at SS (44.5 ps on
sign-off's parasitics), behind clkbuf_5_8_0_core_clk, a BUFx16f that drives
14 loads with an 81.6 ps slew, and the clocks of u_reasm.u_bank3_hi.u_ram
and u_reasm.u_bank3_lo.u_ram came 10.3 and 0.6 ps after their registers. Run
28 added routability-driven placement and the 15 ps limit: the tree stage
hung five leaf buffers of u_issue.u_output_gate's subtree on the gate's own
output net, which an ICGx1 then drove with a 188.6 ps slew, and the register
skew rose to 111.9 ps at SS.

Run 31 repeated run 28 with the rule that a clock gate's output net takes
one late leaf at most. The tree stage hung clkbuf_leaf_5__15519_ on the
output of u_issue.u_output_gate, an ICGx1, beside the gate's first buffer.
The leaf's own registers came in (16.9 to 5.3 ps after the mean), but the
second load raised the gate's output slew to 66.2 ps, and the gate's other
registers, fab_req\_ port registers among them, came later: 9 of 1,358 port
registers lay up to 45.7 ps from the mean at SS (34.4 ps at TT, 33.6 ps at
FF). The clocks of banks 2, 3, 4 and 7 also came after their registers, by
up to 24.9 ps at FF against a least lead of 0. The rehang judges only the
moved leaf's registers, not the registers that share the new net, which is
a weakness of the tree stage that this run shows and that is not mended in
release 1.1. Its trunk wire was 53 segments and 53.2 um, all on nets into
clock gates and between buffers. Release 1.1 therefore keeps the grid and
placement of release 1.0, and the item stays open, at 2.74% (run 19).

4. Global Route Overflow
========================

Every run on release 1.0's placement ends global routing with 34 to 65 gcell
edges one track over on M6, all within the 5% that the router holds back.
They lie at the pin edges of the west bank columns (x of 240 um and 335 um,
y of 65 to 110 um). The nets over them are read data of the bank macros
going down their channel, and the completion aligner's muxes, which
placement puts in the channel between the bank columns and whose outputs
cross the west column on M6, the only horizontal layer over the macros. On
the small-macro grid's placement the overflow fell to 3 and 5 (run 23), and
routability-driven placement on it gave 4 and 2 (run 28), but those
placements are the ones whose trees did not close. Run 31, on the same
grid and placement options with the tree stage's one-leaf rule, gave 6 and
10. No run reached zero, so the item stays open. The detailed router routes
every one of them clean.

5. Clock Trunk Wire
===================

The trunk count by net class is given in the following table, in segments
and um below M5 beyond the 0.5 um pin access, from the project's
manufacturability script on each final layout.

=========================  ==================  ==================  ==================  ==========
Net class                  Run 22              Run 26              Run 32              Run 34
=========================  ==================  ==================  ==================  ==========
core_clk port net          2, 2.7 um           0                   0                   0
clock gate outputs         6, 5.3 um           0                   0                   0
nets into clock gates      4, 4.8 um           10, 11.8 um         10, 12.8 um         0
nets between buffers       3, 2.0 um           3, 1.4 um           2, 1.1 um           0
total                      15, 14.7 um         13, 13.3 um         12, 13.9 um         0
=========================  ==================  ==================  ==================  ==========

The root buffer now stands with its input above the core_clk pin and the
strip below it is blocked from M1 to M4, which put the port net on M5. The
five clock gates that had no free site beside their first buffer moved,
each with its buffer, to the nearest place where both fit, which removed
every gate-output segment. What was left are nets that reach several gates
or buffers within one or two gcells, which the router joined on M2 to M4
(clknet_leaf_27_core_clk alone had five such segments in run 26). Run 29
gave the router's own first-nets option the trunk nets, with their guides
on M5 to M7 away from their pins, and the layout came out the same as run
26's, byte for byte. That option was dropped.

The trunk stage, new in release 1.1, runs on the second ECO round's
database. It finds every trunk net with wire below M5 beyond pin access,
removes its wires, gives it new guides moved off M1 to M4 away from its
pins, and routes it again with M5 as the router's lowest layer, so that
its pins are reached by via stacks; every other net keeps its wires. On
run 32's layout (run 33) it found five nets, clknet_leaf_7_core_clk,
clknet_5_0__f_core_clk, clknet_leaf_21_core_clk, clknet_leaf_27_core_clk
and clknet_0__15695_, and left none, with no router violation and the
flow's slack unchanged to 0.1 ps in every mode and corner. The sign-off
command's routing, drc, lvs, clocks and electrical checks passed on that
layout (run 33, with --only), and run 34 is the whole sign-off of the same
layout from a clean checkout. The item is closed.

6. Port Registers
=================

The late fabric return registers hung below clkbuf_4_3_0_core_clk, which fed
clkbuf_5_2_0_core_clk alone, which fed clkbuf_6_6__f_core_clk. The tree
stage now takes out such single-load buffers above registers that lie more
than the late limit after the mean, when that brings them in. In run 25 the
bypass of clkbuf_5_2_0_core_clk took the latest register from 29.5 to
20.1 ps after the mean at the tree stage, and the worst port register from
35.7, 38.0 and 39.9 ps to 30.8, 32.1 and 34.5 ps at SS, TT and FF. Run 27
lowered the late limit to 15 ps, which adds leaf buffers hung higher and
more upsizing: 30.4, 28.4 and 31.8 ps, with 2,636 input-port hold buffers
against 3,478, and setup at SS fell from +85.7 to +49.8 ps at the flow's
last ECO round.

In run 27 the tree stage had hung one late leaf, clkbuf_leaf_3__15522_, on
its clock gate's output net beside the gate's first buffer. Run 30 barred
clock gate outputs from the re-hang altogether; that leaf then stayed late,
and the register skew at SS rose to 84.8 ps (241.5 to 326.3 ps), against
80 ps, at the registers of u_reasm.g_buffer[1] under clock gate 15704.
Run 30 was stopped in the sign-off command. The rule now lets a clock
gate's output take one leaf at most, while the gate drives its first buffer
alone, which rebuilds run 27's tree (runs 32 and 34; run 31 shows the limit
of that rule on another placement, section 3).

On the sign-off command's parasitics of the release layout the worst port
register lies 29.5, 31.2 and 34.9 ps from the mean at SS, TT and
FF (run 34), against 36.4, 38.7 and 40.7 ps in release 1.0 (run 19, flow
SPEF). The item is closed.

7. SRAM Clock Lead
==================

Each macro's least lead now comes from its own shortest input path on the
placed netlist, with the formula of the Breccia-IBR Design Specification,
section 9.1, and the skew script prints and judges it per macro. On run 22's
placement the largest least lead is 5.9 ps, on u_replay.u_payload0.u_ram at
FF, and bank 5's high macro, with a shortest path of 91.0 ps at FF, has 0.
Run 19's 7.6 ps for that macro failed the old bound of 10 ps and would pass
its own bound of 0. The script fails a macro under its own bound in the
case tests/cases/sram_lead_short_path.def (a lead of 9.3 ps against a bound
of 21.4 ps).

On the release layout (run 34, sign-off's parasitics) every macro lies
within its own bounds at every corner. The leads run from 33.8 to 86.2 ps at SS,
18.3 to 70.7 ps at TT and 9.9 to 64.6 ps at FF. The least at FF is bank 5's high
macro again, whose own lower bound is 0; against the old uniform bound of
10 ps it would still fall 0.1 ps short. The item is closed with the
per-macro bound.

8. Sign-off of Run 34
=====================

Run 32 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on a
clean clone at commit 9838e1b, with an empty build folder. Its layout is
run 27's, byte for byte in the final DEF. The sign-off command ended in
SIGNOFF PASS with 28 checks passed, and every own check passed but the
clock trunk wire (12 segments, 13.9 um). Run 33 is the trunk stage on that
layout, judged by the sign-off command's routing, drc, lvs, clocks and
electrical checks with --only. Run 34 is the same command as run 32 on a
clean clone at commit 07320ff, which adds the trunk stage; its layout stages
and views were built first with ``make final gds views`` and ``make
signoff`` then found them up to date. Its final DEF equals run 33's.

The command ended as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5492 s
   PASS  routing      6 of 6 items passed, 5982 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS breccia_ibr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures against run 19, the sign-off of release 1.0, are given in
the following table (sign-off).

==============================  ==============  ==============
Figure                          Run 19          Run 34
==============================  ==============  ==============
setup, func at SS               +68.7 ps        +61.6 ps
setup, shift at SS              +731.9 ps       +743.5 ps
hold at FF                      +10.2 ps        +9.4 ps
router violations, DRC          0, 0            0, 0
static IR drop                  2.74%           2.74%
power, workload                 193.6 mW        193.5 mW
placed cells                    58,022          57,024
cell area                       8,492 um2       8,395 um2
mutants, control mutants        93%, 100%       93%, 100%
sign-off clock skew             63.3 ps         65.1 ps
port skew                       39.5 ps         33.4 ps
==============================  ==============  ==============

The project's own checks ran after the command, side by side, on the
parasitics that it extracted (its TT extraction, read with each corner's
libraries). All of them passed, so make signoff ended
without an error: the four-state reset on the RTL and the netlist, the SLVT
share (7.8%), the manufacturability counts, clock insertion, skew, port
registers and SRAM clock lead of both domains at SS, TT and FF, the
crossing exceptions in both modes at SS and FF, scan shift through all 16
chains, the abstract and the timing models. The manufacturability lines
were:

.. code-block:: text

   manufacturability: PASS clock trunk below M5: 0 segments, 0.000 um on 413 trunk nets of core_clk, walker_clk (pin access 0.5 um)
   manufacturability: PASS padding: 0 of 10875 padded cells without one site (0.054 um) free on each side
   manufacturability: PASS reserved M7 tracks: 0 wires and 0 via landings of 0 nets on 1606 reserved tracks (every 4 of 6421)

and the clock lines of core_clk at FF:

.. code-block:: text

   clock_skew: PASS FF core_clk insertion delay: mean 182.9 ps, max 218.8 ps, limit 350 ps
   clock_skew: PASS FF core_clk register skew: 54.5 ps (164.3 to 218.8) over 9682 registers, limit 80 ps
   clock_skew: PASS FF core_clk port registers: 0 of 1358 beyond 40 ps of the mean arrival, worst 34.9 ps (u_reasm.input_data_q[146]$_DFF_P_)
   clock_skew: INFO FF core_clk SRAM clock lead: 0 of 24 SRAMs outside their own bounds, leads 9.9 to 64.6 ps

The sign-off IR items were 2.5123% on VDD (17.6 mV at
u_cpl.u_hdr_store0.u_ram) and 2.7357% on VSS (19.1 mV at
u_replay.u_payload1.u_ram). Run 34's figures differ from run 32's only through the five rerouted clock
nets: hold at FF went from +10.1 to +9.4 ps on the same path, setup and the
sign-off clock skew are equal to 0.1 ps, and the wire length grew by 60 um.

8.1 Worst Paths
---------------

The worst functional setup path at SS runs inside the request tracker, from
u_tracker.taken_id_q[3] to u_tracker.next_id_q[0], through 26 cells of the
free-ID search:

.. code-block:: text

   Startpoint: u_tracker.taken_id_q[3]$_DFF_P_
   Endpoint: u_tracker.next_id_q[0]$_DFF_P_
      0.2796 ^ u_tracker.taken_id_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      1.2522 v u_tracker.next_id_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      1.3356 ^ u_tracker.next_id_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      1.3138   data required time
      0.0616   slack (MET)

It is logic depth, with no long wire. Its capture register is clocked
55 ps before its launch register, of which reconvergence gives back 29.5
ps, and the path pays the rest.

The worst setup path in shift mode at SS is again the walker link's
response FIFO entry read across the clock crossing, bounded by
set_max_delay at one core_clk period:

.. code-block:: text

   Startpoint: u_walker_link.u_response_fifo.g_entry[3].entry_q[10]$_DFF_P_
   Endpoint: u_walker_link.u_response_fifo.read_data[10]$_DFF_P_
      0.3355   data arrival time
      1.0790   data required time
      0.7435   slack (MET)

The worst hold path at FF, the same in both modes, is the input
pcie_cpl_ready into u_cpl.u_align.ready_q:

.. code-block:: text

   Startpoint: pcie_cpl_ready (input port clocked by core_clk)
   Endpoint: u_cpl.u_align.ready_q$_DFF_P_
      0.1583 v input external delay
      0.2066 v u_cpl.u_align.ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.1815 ^ u_cpl.u_align.ready_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1972   data required time
      0.0094   slack (MET)

The input is budgeted from the register nearest the mean clock arrival
(158.3 ps here, with a minimum delay of 0), and ready_q is clocked 23 ps
later, so a chain of hold buffers pads the input; the hold repair's margin
is what is left.

8.2 Items Before and After
--------------------------

Each item of the release plan is given in the following table, before (release
1.0, run 19 unless named) and after (run 34).

===========================================  ===========================  ===============================================
Item                                         Release 1.0                  Release 1.1
===========================================  ===========================  ===============================================
scan connections in the crossing exceptions  untimed in either mode       timed, hold +22.2 and +23.8 ps at FF
static IR drop                               2.74%                        2.74% (open, planned 2%)
global route overflow, before repair         48 edges (run 19)            44 edges (open)
clock trunk wire below M5                    29 segments, 30.8 um         0
SRAM clock lead at FF                        7.6 ps least, against 10 ps  9.9 ps least, every macro within its own bounds
port registers, SS / TT / FF                 36.4 / 38.7 / 40.7 ps        29.5 / 31.2 / 34.9 ps
===========================================  ===========================  ===============================================

The release 1.0 clock figures are on the flow's SPEF, and release 1.1's on
sign-off's parasitics.

8.3 Hold Buffers
----------------

The final stage counts the hold buffers of run 34 by what each chain pads,
as given in the following table. Release 1.0 had 6,527: 3,573 from input
ports to register data, 2,511 on scan inputs and 79 on SRAM inputs (run 18's
count, which run 19 rebuilt).

======================================  =======
Class                                   Run 34
======================================  =======
input port to register data             2,636
register to scan input                  2,298
other to register data                  152
input port to other                     95
other to SRAM input                     63
other to output port                    46
other to scan input                     19
register to other                       16
other to other                          12
input port to scan input                11
register to register data               2
total                                   5,341
======================================  =======

The later clocks at the fabric return edge that the tree stage now pulls in
take fewer input-port chains. Reducing the rest is not part of this release.

9. Release Run (Run 35)
=======================

Run 35 is ``signoff run signoff/breccia_ibr.toml --release -j 12`` on run
34's build at commit 0c9f4b9, the release commit, which adds run 34's
record to runs/signoff.csv. It took about 99 minutes and ended as follows.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS breccia_ibr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 34's (setup +61.6 ps, shift setup +743.5 ps, hold
+9.4 ps, IR drop 2.74%, power 193.5 mW). The sign-off
command's SS, TT and FF parasitics were the same file, byte for byte, so the
own checks' reading of the TT file at each corner's libraries is the same
as reading each corner's own. The sign-off command does not run the
project's own checks; they passed in run 34 on the same build.
