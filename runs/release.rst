.. ============================================================================
.. release.rst : clean-checkout sign-off and release run of release 1.0
.. ============================================================================

================================
Runs 19 and 21: Release 1.0
================================

1. Runs
=======

Run 19 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a clean
clone at commit 68ddf0e, with an empty build folder. It rebuilt synthesis,
every layout stage, the GDS and the hand-off views, ran the sign-off command
and then the project's own checks. Synthesis took 2 minutes, the layout to
GDS 14 minutes and the sign-off command 92 minutes at eight jobs. The final
DEF is the same as run 18's, byte for byte. Commit 3966a9a adds the
figures that ``--record`` wrote to runs/signoff.csv, and run 21 is
``signoff run signoff/breccia_ibr.toml --release -j 8`` on run 19's build at
that commit.

2. Sign-off of Run 19
=====================

The command ended as follows.

.. code-block:: text

   SIGNOFF PASS breccia_ibr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures against run 12 are given in the following table.

==============================  ==============  ==============
Figure                          Run 12          Run 19
==============================  ==============  ==============
setup, func at SS               +74.7 ps        +68.7 ps
setup, shift at SS              +732.5 ps       +731.9 ps
hold at FF                      +9.7 ps         +10.2 ps
router violations, DRC          0, 0            0, 0
static IR drop                  2.74%           2.74%
power, workload                 193.5 mW        193.6 mW
placed cells                    57,344          58,022
cell area                       8,428 um2       8,492 um2
mutants, control mutants        90%, 100%       93%, 100%
sign-off clock skew             67.5 ps         63.3 ps
port skew                       39.5 ps         39.5 ps
==============================  ==============  ==============

The project's own checks passed on the four-state reset (RTL and netlist),
the SLVT share (7.2%), padding, the reserved M7 tracks, clock insertion and
skew of both domains at every corner, scan shift, the abstract and the timing
models. They failed on the clock trunk wire (30.8 um in 29 segments), three
core_clk port registers at FF (40.7 ps) and the SRAM clock lead of
u_reasm.u_bank5_hi.u_ram at FF (7.6 ps against 10 ps), so make signoff exited
with an error. Runs 14 to 20: Clock Closure (runs/clock_closure.rst) gives
their causes.

3. Worst Paths
==============

The worst functional setup path at SS runs from a register of the replay
unit to a valid row register of the translation cache, through 21 cells:

.. code-block:: text

   Startpoint: u_replay.walk_sent_q[2]$_SDFFE_PP0P_
   Endpoint: u_xlate.valid_row_q[3]$_SDFF_PP0_
      0.2723 ^ u_replay.walk_sent_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      0.9150 ^ _52394_/Y (OR2x4_ASAP7_75t_L)
      1.2522 v u_xlate.valid_row_q[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
      1.3607 ^ u_xlate.valid_row_q[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      0.0687   slack (MET)

The path is logic depth, with no long wire: its largest stage is 77 ps into a
load of 11 fF. Its capture register is clocked 23 ps before its launch
register, which the path pays, and it keeps 68.7 ps.

The worst setup path in shift mode at SS is not a scan path but a walker
link FIFO entry read across the clock crossing, bounded by set_max_delay at
one core_clk period:

.. code-block:: text

   Startpoint: u_walker_link.u_response_fifo.g_entry[3].entry_q[10]$_DFF_P_
   Endpoint: u_walker_link.u_response_fifo.read_data[10]$_DFF_P_
      0.3229   data arrival time
      1.0548   data required time
      0.7319   slack (MET)

Every scan path has over 4.8 ns left at the 10 ns shift clock. The worst hold
path at FF is a scan connection, QN to SI, between two registers behind
neighbouring clock gates of the translation cache's hit stage:

.. code-block:: text

   Startpoint: u_xlate.g_hit[0].entry_q[53]$_DFF_P_
   Endpoint: u_xlate.g_hit[1].entry_q[52]$_DFF_P_
      0.1560 ^ u_xlate.g_hit[0].entry_q[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1930 v u_xlate.g_hit[1].entry_q[52]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      0.1822 ^ u_xlate.g_hit[1].entry_q[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0102   slack (MET)

The capture register is clocked 26 ps after the launch register, through the
other gate, and the chain joins them directly. The timer checks SI in the
functional mode too, so the hold repair's 2 ps margin is what is left.

4. Release Run (Run 21)
=======================

Run 21 is ``signoff run signoff/breccia_ibr.toml --release -j 8`` on run 19's
build at commit 3966a9a, with the release bars. It took 86 minutes and ended
as follows.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS breccia_ibr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 19's (setup +68.7 ps, hold +10.2 ps, IR drop 2.74%,
power 193.6 mW), and the record check, which was not applicable in run 19,
passed against the figures that run 19 recorded. The sign-off command does
not run the project's own checks, so the three that fail on this layout
(section 2) are not part of its verdict, and the block is not signed off.
