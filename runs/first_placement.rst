.. ============================================================================
.. first_placement.rst : first synthesis and placement of the full design
.. ============================================================================

==========================================
Run 1 and 2: First Synthesis and Placement
==========================================

1. Purpose
==========

The first full-size synthesis fixes NUM_REQ and the outline, and the first
placement shows whether the RTL is pipelined for 1.1111 ns (design review R13
and R14).

2. Size and NUM_REQ
===================

Synthesis at the slow corner gave 39,379 standard cells with 10,249 registers
and 252 clock gates, at NUM_REQ = 64. Placement with scan flops, taps and
repair gave 48,140 standard cells, taps aside, a growth of 1.22. NUM_REQ = 64
is the largest value the specification allows and gives the count nearest to
the planned 50,000 cells, so it stays at 64. The unit estimates of the plan
were off in both directions, as the following table shows. The unit figures
come from synthesizing each unit alone at the same corner.

================================  ==========  ===============
Units                             Plan        Unit alone
================================  ==========  ===============
intake, tracker, fabric issue     12,000      2,516
translation cache                 5,000       5,885
replay queue and walker link      4,000       6,808
reassembly and completion         19,000      19,364
whole block, flat                 40,000      39,379
================================  ==========  ===============

The units synthesized alone add up to 34,573 cells. The flat synthesis of the
whole block keeps every register and buffers the nets between the units,
which accounts for the rest.

The tracker came out small because the per-request state that the plan put
there lives in the header store and in the per-slot bits of the reassembly
unit. The translation units grew because ASAP7 registers dominate them.

3. Outline
==========

The floorplan stage sizes the die from the synthesized cell area and the
macro area at 46% starting utilization with W = 2H, which gave 410.40 um by
205.20 um (46.01% at the floorplan, 48% after placement).

4. Timing
=========

Before setup repair the worst path missed by 64.5 ps. It runs from the
gather's 3-bit bank select register through a decode and about eight buffer
levels to the 512 bits of the bank mux, so one register drives both channels.
The next worst paths were the replay queue's 32-entry search and the request
ID find-first, written as a linear chain. The following excerpt is from the
placement stage's report before repair.

.. code-block:: text

   wns max -64.5   tns max -306.7   (core_clk, SS, ideal clocks)

After repair_timing in the placement stage the worst path is the replay
queue's search with 54.6 ps of slack.

.. code-block:: text

   u_replay.read_index_q[0] -> u_replay.read_fault_q      54.6
   u_tracker.taken_id_q[3]  -> u_tracker.next_id_q[0]     57.1

5. Not Checked
==============

Clocks were ideal, so skew, insertion delay, hold and port register offsets
were not judged in these runs.
