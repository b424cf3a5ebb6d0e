.. ============================================================================
.. release_1_4.rst : runs 67 to 76, ECO 1 and release 1.4
.. ============================================================================

=====================================
Runs 67 to 76: Release 1.4
=====================================

1. Runs
=======

Release 1.4 is release 1.3's routed block with ECO 1, the completer_id
register (Breccia-IBR Interface Specification, section 5), made on the final
database by the ECO stage of eco/ (Breccia-IBR Design Specification,
section 12). Runs 68 to 73 ran the ECO stage on the final database of run
67 and were judged by the stage's own timing on its extracted wires (func
setup at SS, hold at FF in both modes) and, from run 70 on, by sign-off's
frozen check alone. The following table gives every run.

====  ====================================================  =====  ========  ========  ========  ==========================
Run   Change                                                Cells  Setup SS  Hold FF   Hold FF   Result
                                                            added  func      func      shift
====  ====================================================  =====  ========  ========  ========  ==========================
67    make final on a clean clone of commit 1e81d07         --     --        --        --        run 65's DEF, section 2
68    new registers at the centre of their pins, chain      87     -288.2    -16.7     -33.2     stopped before repair
      ends allowed, no repair
69    registers beside their gates, places inside the       114    +47.3     +2.4      -9.3      hold and slew missed
      chains, one repair pass
70    up to three repair passes, the gates' registers open  116    +47.3     +2.4      +2.4      4 base cells moved
71    run 70 with every base cell locked in legalization    116    +47.3     +2.4      +2.4      the same 4 moved
72    every step held to the base's places                  116    +47.3     +2.4      +2.4      chains 639 to 641
73    every short chain takes a new flop first              130    +47.0     +2.4      +2.4      kept, section 3
74    make signoff in the clone of run 67, ECO at 82af9d1   130    +56.0     +2.4      +2.4      section 4
75    release run of the ECO configuration                  --     --        --        --        not run, section 7
76    release run of the base configuration                 --     --        --        --        not run, section 7
====  ====================================================  =====  ========  ========  ========  ==========================

Every detailed route of runs 69 to 73 finished with no violation.

2. Release 1.3 Rebuilt
======================

Run 67 is ``make final THREADS=8`` on a clone of main at commit 1e81d07,
with its build folder empty, in the project folder (/work/base13). It took
23 minutes and gave run 65's final DEF, with the SHA-256 digest
18df3fbe8ee7e5069df5246a78dad2fbe184fb7b405442d4c74c352adc642114. The same
checkout and build are the base of every ECO run below and of run 74.

3. ECO Stage
============

Run 68 put each new cell at the centre of the cells it connects to and
allowed a new scan flop at either end of a chain. The change was routed and
timed, and the stage then stopped on a script error before repair. Two
faults showed on its timing.

.. code-block:: text

   func_slow  setup  -288.2  hold   -28.7
   Startpoint: u_intake.completer_id_q[9]$_SDFF_PP0_
   Endpoint: scan_out[8] (output port clocked by core_clk)
   shift_slow hold -77.7: u_intake.max_payload_q[0]$_SDFF_PP0_ to
   u_intake.max_payload_q[1]$_SDFF_PP0_/SI, capture clock 372.7 ps against 252.0

A flop at the end of a chain drives scan_out across the die against the
scan ports' budget in the functional mode. The new registers landed about
75 um from their clock gate, between their data and their loads, which added
120 ps to the gate's clock and to the configuration registers on it. Run 69
placed the registers in a block of four by four beside the gate and its copy,
and took places inside the chains only, with a 5 ps allowance where a chain
has no place between a later and an earlier flop. One repair pass met setup
(+47.3 ps) but left shift hold at -9.3 ps at FF, on the scan inputs of the
registers whose gate took the new sinks, which were held from repair, and
one slew of 322.3 ps against 320 on a buffer that repair put on a new scan
net. Run 70 opened those inputs and repeated repair up to three times on new
extraction; the second pass met everything.

Sign-off's checks structure, equiv and frozen on run 70 gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 221 s
   FAIL  frozen       5 of 7 items passed, 382 s
         fail placement: 4 changes: _53307_ (was 35.532 138.78 R0, is 35.208 138.78 R0), ...
         fail listed: 1 frozen.except names that match no change: FILLER*

The frozen check does not count fill cells, so that exception went. Run 71
locked every base cell in legalization and stopped if one moved; it did
not, and the frozen check found the same four cells again. Run 72 held
every step of the stage to the base's places and found the cause: the first
repair pass shifts the cells next to a buffer that it seats, though they are
held. The stage now puts them back and legalizes the buffer instead. The
frozen check of run 72 passed with 116 cells added, 16 removed, none resized
or moved and 297 nets rerouted.

The project's own checks on run 72's database found two faults of the
stage's chain list. The list was written as Tcl lists, with braces that the
scan shift simulation could not read (it stopped as unable to run), and once
read it showed chains 11 and 14 still at 639 flops beside chains of 641. A
chain of 639 may take two new flops and one of 640 one, but the assignment
did not make every chain of 639 take one. Run 73 fills each short chain
first and stops when a chain would stay short. Its chains are 640 and 641
flops long, and it adds 130 cells, 14 more repair buffers on the longer scan
wires that the balance takes. The floorplan check, which now traces chains
through the lockup latch, passes on run 73's DEF and fails on a copy with
one SI pin opened:

.. code-block:: text

   Chains: 16 of 640 to 641 flops
   check_floorplan: build/eco1/flow/final/final.def holds (outline keepout macros pins chains)

   FAIL chains: scan_out[12] traces back to an open pin, not scan_in[12]
   check_floorplan: 3 faults in /tmp/eco_open_si.def

The insertions of run 73 are given in the following table, from the stage's
scan_insertions.rpt. Launch is the clock arrival of the flop before, capture
that of the flop after, at FF on the base's extracted wires, and the cost is
um of wire plus 20 um for each ps outside the order.

.. code-block:: text

   flop                                     chain after                                             launch      flop   capture     cost
   u_intake.completer_id_q[0]$_SDFF_PP0_       10 u_reasm.g_buffer[1].slot_q[2]$_DFF_P_              181.7     180.2     181.7    485.3
   u_intake.completer_id_q[8]$_SDFF_PP0_       10 u_reasm.g_buffer[1].slot_q[2]$_DFF_P_              181.7     180.1     181.7    493.9
   u_intake.completer_id_q[1]$_SDFF_PP0_        4 u_replay.g_replay[0].entry_q[31]$_DFF_P_           186.7     180.2     183.7    506.4
   u_intake.completer_id_q[2]$_SDFF_PP0_        2 u_xlate.g_set[35].set_valid_q[3]$_SDFF_PP0_        185.4     180.2     183.9    384.0
   u_intake.completer_id_q[3]$_SDFF_PP0_       12 u_cpl.u_bank_mux.line[325]$_DFF_P_                 185.1     180.2     185.1    530.8
   u_intake.completer_id_q[4]$_SDFF_PP0_        6 u_cpl.u_align.carry_q[308]$_DFF_P_                 182.0     180.2     180.5    332.5
   u_intake.completer_id_q[5]$_SDFF_PP0_       11 u_xlate.g_epoch[47].row_q[7]$_DFF_P_               181.1     180.2     181.1    543.0
   u_intake.completer_id_q[6]$_SDFF_PP0_        9 u_cpl.u_align.carry_q[487]$_DFF_P_                 182.3     180.2     182.3    370.0
   u_intake.completer_id_q[7]$_SDFF_PP0_       15 u_issue.g_buffer[1].entry_q[51]$_DFF_P_            183.9     180.2     183.9    510.2
   u_intake.completer_id_q[9]$_SDFF_PP0_        5 u_issue.g_buffer[1].entry_q[47]$_DFF_P_            183.7     180.1     183.7    513.9
   u_intake.completer_id_q[10]$_SDFF_PP0_       1 u_tracker.busy_q[61]$_SDFFE_PP0P_                  179.3     180.1     179.3    189.9
   u_intake.completer_id_q[11]$_SDFF_PP0_      14 u_cpl.u_bank_mux.line[475]$_DFF_P_                 181.1     180.1     179.3    643.4
   u_intake.completer_id_q[12]$_SDFF_PP0_       0 u_intake.max_payload_q[1]$_SDFF_PP0_               180.2     180.1     180.1      2.3
   u_intake.completer_id_q[13]$_SDFF_PP0_       7 u_issue.g_buffer[1].entry_q[38]$_DFF_P_            183.9     180.1     183.9    508.6
   u_intake.completer_id_q[14]$_SDFF_PP0_       3 u_tracker.busy_q[5]$_SDFFE_PP0P_                   179.7     180.1     179.7    216.2
   u_intake.completer_id_q[15]$_SDFF_PP0_      13 u_cpl.u_bank_mux.line[394]$_DFF_P_                 180.2     180.1     175.9    513.3

4. Sign-off (Run 74)
====================

Run 74 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in /work/base13, the clone of run 67. The clone was brought by git pull to
commit 5530fdb before the run, and to commits ddcc4f6, 2bdd5cd, ccf51d9 and
82af9d1 while its base half ran; these changed eco/, the ECO's
configuration and documents only, and the ECO half ran at 82af9d1. make
found the base stages' inputs unchanged by content and built the base's
views, then ran the sign-off command on the base configuration for 83
minutes and the own checks, then the patched copy, its synthesis, the ECO
stage, the ECO's GDS and views, the sign-off command on the ECO
configuration and the own checks on the ECO database. The ECO stage gave
run 73's final DEF byte for byte, SHA-256
c5f5fdd9eec0617d207fdfecd4c2c2afaa3ec195ea54a02fa60c1455c51bdb82.

The base configuration ended as follows, with run 65's figures, and the
record it wrote to runs/signoff.csv equals run 65's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 2055 s
   PASS  ir           2 of 2 items passed, 4480 s
   PASS  routing      6 of 6 items passed, 4952 s
   SIGNOFF PASS breccia_ibr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed but the port register sides of the skew script, with
run 65's counts (12 and 17 at SS, 157 and 16 at TT, 165 and 90 at FF for
core_clk, one or two walker_clk launch registers 1.0 to 2.0 ps early).

The ECO configuration ended as follows after 87 minutes. Its frozen check
compares the ECO's final DEF with release 1.3's, and its equivalence check
proves the ECO netlist equal to the patched copy resynthesized.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 657 s
   PASS  rtl          6 of 6 items passed, 679 s
   PASS  frozen       7 of 7 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 861 s
   PASS  slack        39 of 39 items passed, 2697 s
   PASS  ir           2 of 2 items passed, 4494 s
   PASS  routing      6 of 6 items passed, 5248 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 604, with no bound
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS breccia_ibr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are 130 cells added, 16 removed, none resized and none
moved, and 604 nets rerouted. The sign-off command counts a net as rerouted
when its wires differ from release 1.3's, which takes in the nets whose
wires the detailed router moved aside for the new ones; the ECO stage itself
destroyed and routed again 215 nets. The 130 cells are the 16 completer_id
scan flops, 71 cells of their cones and of the header bits (the head
entry's mux, the reset gate and the 16 inverters into the header
registers), 42 buffers that repair put on the new scan wires for slew and
capacitance, and one hold buffer. The 16 cells removed are the TIELOx1
cells that held DW1[31:16] of the header at 0.

The own checks on the ECO database read sign-off's parasitics of it and the
ECO's chain list and views. They all passed but the port register sides,
as in the base, and the make target failed on that line.

.. code-block:: text

   clock_skew: PASS SS core_clk insertion delay: mean 308.9 ps, max 334.7 ps, limit 350 ps
   clock_skew: PASS SS core_clk register skew: 46.6 ps (288.1 to 334.7) over 9698 registers, limit 80 ps
   clock_skew: PASS SS core_clk port registers: 0 of 1358 beyond 40 ps of the mean arrival, worst 22.6 ps
   clock_skew: FAIL SS core_clk port register sides: 12 capture registers after the mean arrival, 16 launch registers before it
   clock_skew: FAIL TT core_clk port register sides: 162 capture registers after the mean arrival, 15 launch registers before it
   clock_skew: FAIL FF core_clk port register sides: 165 capture registers after the mean arrival, 89 launch registers before it
   clock_reference: PASS core_clk reference u_cpl.u_bank_mux.line[321]$_DFF_P_: -0.0 ps at FF, +0.1 ps at SS, -0.1 ps at TT from the mean
   vt_share: PASS SLVT   6.9%   3666 of 52861 cells, limit 35%
   manufacturability: PASS padding: 0 of 10911 padded cells without one site (0.054 um) free on each side
   scan_shift: 0 of 16 chains failed in 705 shift cycles
   reset_x: release at 22.240 ns, 0 of 9 control outputs unknown after reset
   abstract: PASS every item
   Chains: 16 of 640 to 641 flops
   check_floorplan: build/eco1/flow/final/final.def holds (outline keepout macros pins chains)

The four-state reset run read the patched RTL and the ECO netlist, the
exception and model checks passed at every mode and corner, and every SRAM
clock lead lies within its bounds at every corner.

5. Worst Paths
==============

The worst paths of the ECO's sign-off are given in the following table.
They are release 1.3's: no path through a new cell is among them.

=====  ======  =====  ========  ===========================================  ===========================================
Mode   Corner  Check  Slack     Startpoint                                   Endpoint
=====  ======  =====  ========  ===========================================  ===========================================
func   SS      setup  +56.0 ps  u_cpl.u_gather.gather_slot_q[2]              u_reasm.u_bank3_lo.u_ram
shift  SS      setup  +694.2    u_walker_link.u_response_fifo.g_entry[0]     u_walker_link.u_response_fifo.read_data[9]
                                .entry_q[9] (a set_max_delay path)
func   FF      hold   +2.4 ps   pcie_hdr_data[87]                            u_intake.beat_q[87]
shift  FF      hold   +2.4 ps   pcie_hdr_data[87]                            u_intake.beat_q[87]
=====  ======  =====  ========  ===========================================  ===========================================

6. Before and After
===================

Run 65 (release 1.3) and run 74's ECO database (release 1.4) give the
figures of the following table. Timing and power are sign-off's, clock
figures the skew script's on sign-off's parasitics, and the utilization
counts the macros with the standard cells in the core of 81,792 um2.

===========================================  =================  =================
Figure                                       Run 65             Run 74, ECO 1
===========================================  =================  =================
final standard cells                         52,747             52,861
standard-cell area                           8,027.1 um2        8,041.5 um2
utilization                                  48.59%             48.61%
registers (sign-off's count)                 10,250             10,266
leakage of the standard cells, TT            3.17 mW            3.17 mW
total power, workload                        194.20 mW          194.23 mW
hold buffers                                 822                823
setup, func, SS / TT / FF                    +57.0 / +195.9 /   +56.0 / +195.9 /
                                             +217.1 ps          +217.1 ps
setup, shift, SS / TT / FF                   +694.2 / +839.1 /  +694.2 / +839.1 /
                                             +917.0 ps          +917.0 ps
hold, both modes, SS / TT / FF               +23.1 / +13.4 /    +23.2 / +13.4 /
                                             +2.3 ps            +2.4 ps
insertion delay, core_clk, SS / TT / FF      334.8 / 261.6 /    334.7 / 261.6 /
                                             226.5 ps           227.2 ps
register skew, core_clk, SS / TT / FF        46.7 / 38.8 /      46.6 / 38.8 /
                                             37.7 ps            38.2 ps
port registers from the mean, worst          22.8 ps            22.6 ps
port register sides, core_clk, FF            165 / 90           165 / 89
reference register from the mean, worst      0.2 ps             0.1 ps
static IR drop, VDD                          1.31%              1.31%
wire length                                  1,215,863 um       1,229,431 um
cells added / removed / resized / moved      --                 130 / 16 / 0 / 0
nets rerouted                                --                 604
global route overflow                        10 edges, before   10 edges at the
                                             repair             ECO's incremental
                                                                route, none on
                                                                its nets
===========================================  =================  =================

The setup slack of the worst path moved by 1 ps with the extracted wires
around it. The wire length grew by 13,568 um, most of it the new scan wires
to the chains' own regions (up to about 640 um each, scan_insertions.rpt).

7. Release Runs (Runs 75 and 76)
================================

``signoff run signoff/breccia_ibr_eco1.toml --release`` and the same on the
base configuration were to follow on run 74's build. The two halves of run
74 took 83 and 87 minutes at eight jobs, which left no time for either
release run before this release had to land, so neither was run. They stay
open, and the README says so.

8. Open Items and Weaknesses
============================

- The port register sides (signoff/pending) fail as in release 1.3, with
  the ECO's counts in section 4.
- The global route overflow of release 1.3 (signoff/pending) stands; the
  ECO's incremental route reports the same 10 edges, none on its nets.
- The new scan flops sit in a block beside the configuration gate, and
  fourteen of their scan wires run 180 to 640 um to the chains' own regions
  (review finding E4, not taken). Repair buffered them, and every path
  from the flops whose QN nets carry them is timed by sign-off.
- The cone step takes the registers that eco/registers.txt lists; 66 other
  registers differ in the registers their fan-in reaches after a fresh
  synthesis, and equivalence, not the stage, shows that they do not
  change.
- The testbench takes a configuration packet as accepted at any time after
  its transfer on pcie_hdr\_, so a register written on arrival rather than
  on leaving the head of the queue would not be told apart.
- The ECO stage was written for this change: a cone that reaches an input
  port stops it, and it has not been tried on another ECO.
