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

8. Hand-off Views
=================

``make views`` builds the views in the following table from the routed
database into ``build/flow/views``. They are rebuilt for every layout and are
not kept in the repository.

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

The following table gives the results of both checks on the views of run 12's
layout.

=========================  ==================================================
Item                       Result
=========================  ==================================================
keep-out, M1 to M7         no obstruction over it
reserved M7 tracks         0 of 1606 blocked
signal ports               1447 checked, no fault
supply pins                VDD and VSS on M9 only
model arcs, SS             24 ports, largest difference 0.7 ps
model arcs, TT             24 ports, largest difference 0.5 ps
model arcs, FF             24 ports, largest difference 0.5 ps
=========================  ==================================================
