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
reset is asserted.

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
either pin alone. It returns to 0 only when both resets are asserted together,
as at power-up, when the IOMMU is reset too (Breccia-IBR Interface
Specification, section 8.5). The IOMMU's side of the handshake is as follows:

- It answers every LINK_RESET once, in order, with a LINK_RESET_ACK carrying
  the LINK_RESET's token, including acknowledgements still owed when a later
  link reset comes.
- It sends no FILL for a WALK that it received before the LINK_RESET.
- After LINK_RESET_ACK it sends again every INV that has not been
  acknowledged. The block treats these as new invalidations and discards the
  acknowledgements that were pending at the reset.

The block discards every LINK_RESET_ACK with another token, whether the link
is up or not, so an acknowledgement owed for an earlier LINK_RESET is never
taken for the current one.

An INV_ACK means that no read through the old translation is outstanding in
the fabric or will be issued, so the IOMMU may reuse the page once it has the
acknowledgement. The IOMMU may send the next INV before the previous one is
acknowledged. The block applies them one at a time and holds wlk_rsp_ready low
while it cannot take more.

6. Clocks and Test
==================

core_clk enters at the middle of the south edge and walker_clk at the north
edge beside the wlk\_ pins. The two clocks are asynchronous, and the block
needs no phase relation between them. Each tree is built to the insertion
delay of the Breccia-IBR Design Specification, section 9, against which the
top balances the port's neighbours.

In functional mode scan_en and scan_mode are held at 0. In shift mode both
are 1, both clocks are driven by the tester at 10 ns, and scan_mode bypasses
the reset synchronizers. The block has 16 scan chains on scan_in and scan_out.

7. Physical Integration
=======================

The outline is a rectangle twice as wide as it is high. The first synthesis
and placement run sized it at 410.40 um by 205.20 um. The pin edges and layers
are given in the Breccia-IBR Design Specification, section 7.2.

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

The specification's static IR drop limit of 3% applies from the top's supply
to every cell. The block's own drop adds to the top's drop down to the M9
pins, so the limit is shared between the levels. The block's grid is planned
for at most 2%, which leaves 1% to the top. Once the block is signed off, the
top's share is 3% less the block's signed-off figure.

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

8. Hand-off Views
=================

The Makefile builds the views in the following table from the routed
database.

=========  ========================================================================
View       Content
=========  ========================================================================
GDS        layout of the routed block. The SRAM macros are references to the kit's
           cells, which have no layout in the kit.
LEF        abstract with the outline, the pins and their layers, obstructions on
           M1 to M7 that leave the keep-out and the reserved M7 tracks open, and
           the M9 supply pins
Liberty    timing model of the block, one for each corner
netlist    Verilog netlist of the routed block, scan chains included
SPEF       parasitics extracted from the routed block
SDC        constraints of the block, one set for each mode (func and shift)
=========  ========================================================================

The SRAM macros have typical timing views only. Every path through them
carries a derate of 10%, and the Liberty figures that rest on them are
estimates.
