==================================
Breccia-IBR Integration Notes
==================================

1. Placement in the Chip
========================

Breccia-IBR sits between the PCIe controller of one x16 root port and the
coherent fabric. The server processor has eight of them, one for each x16
port, and each is the same hardened block. Its neighbours are given by edge
in the following table.

=====  ===========================  ==========================================  ==========
Edge   Neighbour                    Interfaces                                  Clock
=====  ===========================  ==========================================  ==========
west   PCIe controller of the port  pcie_hdr\_ (headers in), pcie_cpl\_          core_clk
                                    (completions out)
east   fabric agent of the port     fab_req\_ (line reads out), fab_rsp\_        core_clk
                                    (returns in, credits out)
north  IOMMU page walker            wlk_req\_, wlk_rsp\_, walker_clk,            walker_clk
                                    walker_rst_n
south  clock, reset and test        core_clk, core_rst_n, scan\_                  none
=====  ===========================  ==========================================  ==========

The ports, protocols and messages are specified in the Breccia-IBR Interface
Specification. Every input is captured in a register at the pin and every
output is driven from a register.

2. Resets
=========

core_rst_n and walker_rst_n are asynchronous and active low. Each can be
asserted alone at any time, for at least four cycles of its own clock. Both
the assertion and the release are taken on clock edges inside the block, and
each pin reaches both clock domains, so both clocks must run while either
reset is asserted. walker_clk may stop while neither reset pin is asserted.
Walker link traffic then waits.

At power-up both pins must be held low together, with both clocks running,
for at least 32 cycles of core_clk, because only that sequence returns the
link reset token to 0 (section 5). The top applies it only when it resets the
IOMMU too. Pins that are low together for fewer than 28 cycles of core_clk,
in either order of fall and rise, are resets of each pin alone. A release
of either pin shorter than three cycles of core_clk may count as no break in
the time that both are low (Breccia-IBR Interface Specification, section
8.5). The pins can
be released in either order. The walker link stays in reset until both have
been released, and then performs its handshake.

The PCIe controller and the port's fabric agent are reset with core_rst_n.
This has the following consequences, on which the block relies:

- No return of a read issued before a core reset arrives after it. The fabric
  agent drops every such return.
- The fabric's return credits restart from zero, and the block grants them
  again after its reset ends (section 3).
- The requests in progress at the reset are lost on both sides of the west
  edge and get no completion.

The IOMMU is not a reset partner of either pin. A reset of either pin resets
the whole walker link, which then performs the link reset handshake of
section 5.

Each reset takes effect at the third rising edge of each clock after its pin
falls, because it passes a release synchronizer and then two plain flops.
While the logic behind a port is in reset, the port accepts no transfer.
pcie_hdr_ready, pcie_cpl_valid, fab_req_valid and fab_rsp_credit are low in
every core_clk cycle after the third core_clk edge that follows the fall of
core_rst_n. wlk_req_valid and wlk_rsp_ready are low in every walker_clk cycle
after the third walker_clk edge that follows the fall of either pin. A
transfer at that edge or an earlier one belongs to the traffic that the reset
may cut. The outputs stay low for a few cycles after the reset ends, until
the reset synchronizers release.

3. Fabric Return Credits
========================

The return link has no ready and is paced by credits. Seen from the fabric
agent, it works as follows:

- The agent holds no credits at reset.
- After the block's core reset ends, the block grants RET_CREDITS (6) credits,
  one for each cycle with fab_rsp_credit high. Afterwards it grants one credit
  for each return that it has written.
- The agent adds one credit for each cycle with fab_rsp_credit high, spends one
  for each return, and sends a return only while it holds a credit. Its
  counter must hold at least RET_CREDITS.
- Every read accepted on fab_req\_ is returned exactly once, with the slot of
  the read, in any order. fab_rsp_err marks the line's data as poisoned.

The six credits cover a loop of four cycles and two returns delayed inside the
block. Full rate therefore assumes that the agent can send a return in the
cycle after it sees a credit pulse. A slower agent lowers the return rate and
nothing else.

4. Ready Latency
================

The output links pcie_cpl\_, fab_req\_ and wlk_req\_ have a ready latency of
2 cycles. The receiver must accept every beat presented in cycle n for which
it held ready high in cycle n-2. The PCIe controller and the fabric agent
must therefore have room for two more beats when they lower ready. The block
uses the latency to capture ready in a register before it acts on it.

The input links pcie_hdr\_ and wlk_rsp\_ are ordinary valid/ready links. The
sender holds valid and the data until the beat is transferred, and the block
drives ready from a register and may lower it at any time.

5. Walker Link
==============

The IOMMU must accept the block's messages without waiting for the block to
take its responses. The block may have to send a message before it can take
the next response, for example to send a stale walk again, so an IOMMU that
waited could deadlock the link.

Every flit carries a start bit. The IOMMU discards an unfinished message when
a start flit arrives, so that a reset in the middle of a message cannot hang
its decoder.

When the link leaves reset, the block sends LINK_RESET with its link reset
token and waits for the LINK_RESET_ACK that carries the same token before any
other message. The token advances at every link reset and survives a reset of
either pin alone. It returns to 0 only when both pins are held low together
for at least 32 cycles of core_clk, under the rule of section 2 for short
releases, as at power-up, which the top applies
only when it resets the IOMMU too (section 2, and Breccia-IBR Interface
Specification, section 8.5). The token is 8 bits wide, so more than 255 link
resets while one acknowledgement is still owed are not supported. The
IOMMU's side of the handshake is as follows:

- It answers every LINK_RESET once, in order, with a LINK_RESET_ACK carrying
  the LINK_RESET's token, including acknowledgements still owed when a later
  link reset comes.
- It sends no FILL for a WALK that it received before the LINK_RESET.
- After LINK_RESET_ACK it sends again every INV that has not been
  acknowledged. The block treats these as new invalidations and discards the
  acknowledgements that were pending at the reset.

The block discards every LINK_RESET_ACK with another token, whether the link
is up or not, so an acknowledgement owed for an earlier LINK_RESET is never
taken for the current one. Every other message that arrives before the
acknowledgement is discarded as well.

An INV_ACK means that no read through the old translation is outstanding in
the fabric or will be issued, so the IOMMU may reuse the page once it has the
acknowledgement. The IOMMU may send the next INV before the previous one is
acknowledged. The block applies them one at a time and holds wlk_rsp_ready low
while it cannot take more.

6. Clocks and Test
==================

6.1 Clocks
----------

core_clk enters at the middle of the south edge and walker_clk at the north
edge beside the wlk\_ pins. The two clocks are asynchronous, and the block
needs no phase relation between them. The reset rules of section 2 hold with
core_clk and walker_clk at their periods of the Breccia-IBR Interface
Specification, section 2. Each tree is held within the insertion
delay limit of the Breccia-IBR Design Specification, section 9, at every
corner. The top balances the port's neighbours against the insertion delay
measured on the block, which is given for run 103, the layout of release 1.7,
in the following table.

==========  ======  ==============  ==============  =============
Clock       Corner  Mean insertion  Max insertion   Register skew
==========  ======  ==============  ==============  =============
core_clk    SS      311.4           346.3           50.9
core_clk    TT      247.7           276.1           39.3
core_clk    FF      215.1           239.3           35.9
walker_clk  SS      183.3           188.0           25.9
walker_clk  TT      142.5           147.6           21.5
walker_clk  FF      121.8           126.7           19.0
==========  ======  ==============  ==============  =============

All figures are in ps and come from the skew script of run 103 on the
parasitics that the sign-off command extracted from the final layout, read
with each corner's libraries. The mean and the maximum are taken over the
registers. The SRAM clock pins are left out, because they are clocked ahead
of the registers by design (Breccia-IBR Design Specification, section 9.1).
The timing models of section 8 carry the insertion delays of their corner,
and each model is written in a session of its own with only its corner
loaded.

6.2 Port Timing
---------------

Every data port is timed against the clock of its interface, with the time
outside the block budgeted as given in the following table. The delays count
from the clock edge at the block's register nearest its mean clock arrival,
so the budgets hold as given when the top clocks the neighbour's registers at
that arrival. Sign-off takes this mean over the registers' clock pins, midway
between early and late arrival, and it differs from the skew script's mean
of section 6.1. In run 103 it was 289.1 ps at SS, 230.4 ps at TT and 200.3 ps
at FF for core_clk, and 169.8, 132.3 and 113.2 ps for walker_clk, taken over
the skew script's table of midway arrivals on sign-off's parasitics.

===================================  ==========  =====  ===========  ============
Interface                            Clock       Mode   Input delay  Output delay
===================================  ==========  =====  ===========  ============
west, pcie_hdr\_ and pcie_cpl\_       core_clk    func   500          450
east, fab_req\_ and fab_rsp\_         core_clk    func   555          500
north, wlk\_                         walker_clk  func   667          667
south, scan_in[14:0] and scan_out    core_clk    func   444          444
south, scan_in[15]                   walker_clk  func   667          --
all of the above                     as above    shift  2000         2000
===================================  ==========  =====  ===========  ============

All figures are maximum delays in ps, and the minimum delays are 0 ps. The
periods are 1111.1 ps for core_clk and 1666.7 ps for walker_clk in functional
mode, and 10,000 ps for both in shift mode. The west, east and north budgets
are the specification's. The scan ports are idle in functional mode and are
given 40% of their clock's period. Every input is taken as driven by a
BUFx4_ASAP7_75t_R and every output as loaded with 3 fF. The time that these
budgets leave inside the block is derived in the Breccia-IBR Design
Specification, section 10.1.

In run 103 every port met its budget in both modes at SS, TT and FF
(sign-off), and the worst hold slack of the block was +2.8 ps at FF. An
input must not change before the clock edge at the block's mean arrival.

core_rst_n and walker_rst_n are asynchronous and need no timing against
either clock. Inside the block their paths to the clearing flops of the
reset synchronizers are held to one core_clk period. scan_en and scan_mode
are constant in each mode and are not timed.

6.3 Scan
--------

In functional mode scan_en and scan_mode are held at 0. In shift mode both
are 1, both clocks are driven by the tester at 10 ns, and scan_mode bypasses
the reset synchronizers. The block has 16 scan chains on scan_in and scan_out.

Chain i runs from scan_in[i] to scan_out[i], and the chains are balanced to
within one flop. Chains 0 to 14 hold core_clk flops only. Chain 15 starts on
the walker_clk flops and is filled up with the core_clk flops nearest to
them. Where it passes from walker_clk to core_clk, a lockup latch
(DLLx1_ASAP7_75t_R, instance scan_chain15_lockup_latch) clocked by walker_clk
holds the value through the high phase of the clock, which gives the next
core_clk flop half a shift cycle of margin against the skew between the two
trees. scan_in[15] is
therefore timed against walker_clk, and every scan_out against core_clk.
The shift constraints take both clocks in phase.

Every flop's QN drives the scan input of the next flop, so the shifted value
is inverted at every flop. scan_out[i] is the last flop's QN through a
buffer, and carries scan_in[i] inverted once for each flop of chain i. The
flops of the four reset synchronizers are not on the chains, and no chain
ends on a synchronizer's first stage. The clock tree stage orders each
chain by the leaf nets of the tree, latest first, and writes the order of
every chain into its chain list, from which the test patterns are made.

The tester must hold both reset pins high while the chains shift. Sign-off
times the func and shift modes only, and no capture mode is constrained.

The scan figures of run 103 (release 1.7) are given in the following table.

=============================  ==============================================
Figure                         Run 103
=============================  ==============================================
scan flops                     10,435, of which 560 on walker_clk
chain length                   653 flops (chains 0 to 2), 652 flops (chains
                               3 to 15)
shift setup at SS              +783.5 ps (sign-off)
shift simulation               16 of 16 chains shift
=============================  ==============================================

7. Physical Integration
=======================

The outline is a rectangle twice as wide as it is high. It is frozen with
the RTL at the figures of run 12, given in the following table. The pin edges
and layers are given in the Breccia-IBR Design Specification, section 7.2.

==============  ======================================================
Figure          Run 12, frozen
==============  ======================================================
die             410.94 um by 205.47 um (84,435.8 um2)
core box        2.16 um inside the die on each side, 406.62 um by
                201.15 um
keep-out        x from 143.829 to 184.923 um, y from 82.188 to
                123.282 um
==============  ======================================================

The top level places a process and thermal monitor inside the outline. Its
keep-out is a square with sides of one fifth of the block height, centred 40%
of the width from the west edge on the horizontal centre line. The block puts
no cell there and no wire on M1 to M7, so the top can place and wire the
monitor there.

Every fourth M7 track is reserved for chip routing over the block. The block
puts no wire on these tracks anywhere from the south edge to the north edge,
and the reserved tracks that cross the keep-out can carry the monitor's
wires.

The supply pins are the block's vertical M9 straps, for VDD and for VSS, and
the top connects to them along their length. M8 and M9 carry the block's grid
and no signals. The block's M8 straps lie over its macros only, and the
standard-cell rails join the M9 straps directly (Breccia-IBR Design
Specification, section 8.1).

Every M9 strap is 0.16 um wide and runs the full height of the die. The
straps of each net repeat at a pitch of 5.12 um, and VDD and VSS alternate
2.56 um apart. At the frozen outline the VSS straps are centred at
x = 2.192 + 5.12 n um for n from 0 to 79, and the VDD straps at
x = 4.752 + 5.12 n um for n from 0 to 78, as built in runs 12, 19, 34 and 46. The LEF view
carries them as the supply pins.

The specification's static IR drop limit of 3% applies from the top's supply
to every cell. The block's own drop adds to the top's drop down to the M9
pins, so the limit is shared between the levels. The block's grid was planned
for at most 2%, with M5 straps at the finest pitch and wider M8 straps over
the four small macros (the replay payload and completion header macros).
Sign-off gave 1.31% on VDD (9.19 mV at u_reasm.u_bank0_hi.u_ram) and 1.12%
on VSS (7.86 mV at u_reasm.u_bank0_hi.u_ram) in run 103, with ideal
supplies at the M9 pins. The block therefore takes 1.31% of the 3%, and the top may
drop 1.69% of the supply, or 11.8 mV, down to the block's M9 pins. The
figures are estimates, because the SRAM macros' loads are estimates.

7.1 Manufacturability Scripts
-----------------------------

The yield team's rules are applied by ``flow/rules.tcl`` and counted on a
routed layout by ``scripts/manufacturability.tcl``. Neither script reads this
block's settings or folders, so both can be run on another block's database.
The cells that get padding are found by ``flow/padded_cells.tcl``, which both
scripts source from the ``flow`` folder, so the rule and its count always
cover the same cells.

The rule script is sourced in OpenROAD or in the layout tool with the block
already loaded: the technology and cell LEF, the Liberty files of the cells
and the block's DEF or database. Each parameter is a Tcl variable, and a
variable that the caller has not set takes the yield team's value. The
parameters are listed in the following table.

================  ======================================  ========================================
Variable          Default                                 Meaning
================  ======================================  ========================================
reserved_layer    M7                                      routing layer of the reserved tracks
reserved_period   4                                       one track in this many is reserved
reserved_first    0                                       index of the first reserved track,
                                                          counted from the west edge (the south
                                                          edge on a horizontal layer)
padding_sites     1                                       sites kept free on each side of a padded
                                                          cell
padded_classes    scan_flop full_adder and_or_invert      classes that get padding
scan_pins         SI SE                                   scan pins of a register, used when the
                                                          Liberty file has no test cell
clock_layers      M5-M7                                   layers of the clock nets
signal_layers     M2-M7                                   layers of the signal nets
================  ======================================  ========================================

The classes are found from each cell's Liberty view, not from its name. A
scan flop is a register whose test cell marks a scan input and a scan enable,
or, where the library has no test cells, a register with every pin of
scan_pins. A full adder has three inputs and two outputs, one of them the
majority and the other the parity of the inputs, each in either polarity. An
and_or_invert cell has four inputs and one output whose function is an AOI or
OAI of two or more input groups, one of which has at least two inputs. NAND4,
NOR4 and three-level cells such as A2O1A1I are therefore not padded.

The script makes every check before it changes the block, and a rule that
cannot be applied raises a Tcl error whose message begins with ``rules:`` and
leaves the block as it was. The checks are as follows:

- The reserved layer is a routing layer of the technology, and its track grid
  gives at least one reserved track.
- No supply shape on the reserved layer touches a reserved track.
- Blockages already on the reserved layer from edge to edge lie exactly on
  the reserved tracks. The script then leaves them as they are, so it can be
  sourced again by every later stage.
- A Liberty view is loaded and every class of padded_classes has at least one
  cell.
- Both layer ranges name routing layers from low to high, and every routing
  layer from M1 to the top of either range has a track grid, which the
  router's layer settings need.
- At least one net reaches a clock pin.

It then blocks each reserved track from edge to edge as wide as one wire,
sets the padding and sets the routing layers. On run 12's placed database it
printed the following lines.

.. code-block:: text

   Rules: 1606 M7 tracks already reserved
   Rules: padding of one site on 66 masters (scan_flop 24, full_adder 3, and_or_invert 39)
   Rules: signal nets on M2-M7, clock nets on M5-M7

A block from another flow can be given its own values as in the following
example, where the reserved tracks are moved to M6.

.. code-block:: tcl

   read_lef tech.lef
   read_lef cells.lef
   read_liberty cells.lib
   read_def block.def
   set reserved_layer M6
   source flow/rules.tcl

In this flow the values come from ``flow/settings.tcl``. The rules stage runs
``flow/rules_stage.tcl`` on the power grid's database, and the later stages
source the rule script after loading their own database.

The count script runs alone in OpenROAD and reads its inputs from the
environment, as listed in the following table. A database written by the
layout tool cannot be read by OpenROAD, so its DEF must be given instead.

==============  ==============================================================
Variable        Content
==============  ==============================================================
CHECK_DB        routed layout, a DEF or a database that OpenROAD wrote
CHECK_LEFS      technology LEF first, then the cell and macro LEF files, for a
                DEF
CHECK_LIBS      Liberty files of the cells and macros
CHECK_SETTINGS  optional Tcl file, sourced first, that may set check_lefs,
                check_libs and the rule parameters as Tcl variables
==============  ==============================================================

The rule parameters are those of the rule script except signal_layers, with
the same defaults, and pin_access_um (0.5) in addition. Each is also taken
from the environment under its name in capitals (for example
RESERVED_LAYER), which overrides the settings file. A clock trunk segment
below the lowest clock layer is pin access when it lies wholly within
pin_access_um of a pin of its own net. The command is as follows.

.. code-block:: text

   CHECK_DB=block.def CHECK_LEFS="tech.lef cells.lef" CHECK_LIBS="cells.lib" \
       openroad -exit scripts/manufacturability.tcl

The script prints one result line for each count, and below a failed count up
to five of its offenders. It exits with 0 when every count is zero, with 1
when a count is not zero or the layout is not routed, and with 2 when it
cannot run. Run 12's final layout gave the following lines with this block's
values, in about two minutes.

.. code-block:: text

   manufacturability: FAIL clock trunk below M5: 138 segments, 121.917 um on 416 trunk nets of core_clk, walker_clk (pin access 0.5 um)
   manufacturability: PASS padding: 0 of 10878 padded cells without one site (0.054 um) free on each side
   manufacturability: PASS reserved M7 tracks: 0 wires and 0 via landings of 0 nets on 1606 reserved tracks (every 4 of 6421)

For this block, ``make manufacturability CHECK_DB=FILE`` gives the script
``scripts/check_settings.tcl``, which takes the LEF files, the slow Liberty
files and the rule values from the layout settings. ``make check-cases`` runs
both scripts on the bad inputs in ``tests/cases``.

7.2 Metal Rule Script
---------------------

The sign-off command runs the kit's DRC deck on some windows of a die this
large, and that deck passes some gaps at short edges that the ASAP7 PDK
Design Rule Manual does not allow. ``scripts/metal_rules.py`` therefore
measures, on every shape of a GDS, the metal rules whose value turns on
edge lengths or on a shape's width: the maximum widths of M4 to M9, the
spacings S.1 to S.6 of M1 to M3 by the lengths of both facing edges, and
S.1 to S.3 of M8 and M9. It reads no setting of this block, and runs in
Python with KLayout's module:

.. code-block:: text

   python3 scripts/metal_rules.py block.gds markers.txt

It prints one line for each of the 30 rules, writes every place to the
markers file, and exits with 0 when no rule is missed, with 1 on a miss and
with 2 when it cannot run, a GDS without one of the nine metals included.
``make metal-rules`` runs it on the final GDS in about three minutes, and
``make check-cases`` runs it on layouts that tests/cases/metal_rules_cases.py
writes with a miss of each of fourteen rules.

8. Hand-off Views
=================

``make views`` builds the views from the final database of the layout into
``build/flow/views``. The block carries no spare cells, so a later functional
change adds cells on all layers. The views are rebuilt for every layout and
are not kept in the repository, as the following table gives.

=======  ==========================  ===================================================
View     File                        Content
=======  ==========================  ===================================================
GDS      breccia_ibr.gds             layout of the routed block, with the SRAM macros
                                     as references to cells that the kit does not draw
LEF      breccia_ibr.lef             abstract with the outline, the signal pins, the
                                     supply pins and the obstructions (section 8.1)
Liberty  breccia_ibr_SS.lib,         timing model of the functional mode, one for each
         breccia_ibr_TT.lib,         sign-off corner (section 8.2)
         breccia_ibr_FF.lib
netlist  breccia_ibr.v               Verilog netlist of the routed block, with the scan
                                     chains and the clock trees
SPEF     breccia_ibr.spef            parasitics of the routed block
SDC      breccia_ibr_func.sdc,       constraints of the functional and the scan shift
         breccia_ibr_shift.sdc       mode
=======  ==========================  ===================================================

The SPEF is extracted by the layout tool with the kit's RC rules, as in the
last ECO round, whose SPEF gave the clock trees within 2% of the delay that
sign-off's own parasitics give. On run 12's layout the two files differ in 408
of 5.3 million lines, by node numbers and in the fourth or fifth digit of a
few values. OpenROAD's extraction of the final DEF gave about a third less
clock delay, so it is not used for any view. The timing models and their
check read this SPEF.

8.1 Abstract
------------

The abstract has the size of the die, 410.94 um by 205.47 um on run 12's
layout, with its origin at the die's lower-left corner. Each signal pin has
the shape, layer and edge that it has in the layout (section 7). VDD and VSS
are pins made of the block's vertical M9 straps, 0.16 um wide, which run from
the south edge to the north edge.

Every routing layer from M1 to M8 is covered by obstructions, except for the
following openings:

- The monitor keep-out is open on M1 to M7. On run 12's layout it spans
  143.829 um to 184.923 um in x and 82.188 um to 123.282 um in y.
- Each reserved M7 track is open from the south edge to the north edge over
  the width of a wire plus one spacing on each side, 0.096 um in all.
- Each signal pin is open on its own layer by one spacing around its shape,
  so that the chip router can reach it.

M9 carries the supply pins only. The build stops if any wire, via or special
wire of the block lies in one of the openings.

The reserved tracks are every fourth track of the kit's M7 grid. The first lies
at x = 0.016 um from the block's origin and the pitch is 0.256 um, which gives
1606 tracks on run 12's layout. The top's M7 tracks (pitch 0.064 um, offset
0.016 um) fall on them when the block is placed unmirrored with its origin at
a multiple of 0.064 um in x. Placed mirrored about the y axis, the reserved
tracks lie at 0.044 um plus multiples of 0.256 um from the placed block's west
edge, and the origin must be shifted to match.

8.2 Timing Models
-----------------

Each model covers the functional mode, with scan_en and scan_mode held at 0,
at one corner. It is written from the functional constraints without their
driving cell, in a session that holds only the standard cells of that corner,
and it reads the SPEF view. Its content is as follows:

- setup and hold arcs of every input against core_clk or walker_clk,
- clock to output arcs of every output,
- the insertion delay of each clock, as its shortest and longest clock tree
  path, and the clock's minimum pulse width and period.

The setup arcs include the block's timing derate of 5% (10% on the SRAMs),
which the top's timer cannot add to a timing check. The clock to output arcs
do not include it, so the top must apply its own derate to the model's delay
arcs, as it does to its own cells. Both were found by the model check
(section 8.3), which compares no hold or clock tree arc.

The SRAM macros have a single typical timing view, which every corner uses.
Every figure that rests on them, such as a path through an SRAM at SS or FF,
is an estimate. The model also leaves out the path exceptions with -through or
-to, so the bounds on the reset inputs and on the walker link crossing are
replaced by ordinary setup and hold arcs, which are tighter.

Scan shift has no model. The top times shift on the flat netlist with the SPEF
view and the shift constraints (breccia_ibr_shift.sdc), in which the tester
drives both clocks at 10 ns, holds scan_en, scan_mode and both resets at 1, and
takes 2 ns on each side of every port.

8.3 View Checks
---------------

``make signoff`` runs two of the project's own checks on the views, and CI
runs each of them on bad inputs.

The abstract check reads the LEF and the layout's DEF. It fails when an
obstruction on M1 to M7 overlaps the keep-out, when an M7 obstruction comes
within one spacing of a wire on a reserved track, when a port of the layout
is missing from the abstract or differs in shape, layer or edge, when a pin
is under an obstruction or on a layer that its edge does not allow (M4 or M6
on the west and east edges, M5 or M7 on the north and south edges), and when
a supply pin has a shape off M9.

The model check times the routed block in OpenROAD at each corner with the
SPEF view and compares 24 ports with the model: three inputs and three outputs
on each edge. It fails when a model arc differs from the block by more than
5 ps or 1%, whichever is larger.

The following table gives the results of both checks on the views of run
19's layout, the layout of release 1.0, in make signoff.

=========================  ==================================================
Item                       Result
=========================  ==================================================
keep-out, M1 to M7         no obstruction over it
reserved M7 tracks         0 of 1606 blocked
signal ports               1447 checked, no fault
supply pins                VDD and VSS on M9 only
model arcs, SS             24 ports, largest difference 0.8 ps
model arcs, TT             24 ports, largest difference 0.8 ps
model arcs, FF             24 ports, largest difference 0.6 ps
=========================  ==================================================
