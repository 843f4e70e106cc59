.. ----------------------------------------------------------------------------
.. integration.rst : chip integration notes for rre
.. ----------------------------------------------------------------------------

==========================
Sardonyx-RRE integration
==========================

1 Block
=======

``rre`` is delivered as a hard macro with the views listed below. All views are built by ``make`` from the
repository, and none is committed.

==================  ===============================================  ==========================================
View                File                                             Use
==================  ===============================================  ==========================================
Layout              ``build/rre/final.gds``                          chip assembly
Abstract            ``build/rre/views/rre.lef``                      chip floorplan and routing
Timing, slow        ``build/rre/views/rre_slow_1p08V_125C.lib``      setup at the chip level
Timing, fast        ``build/rre/views/rre_fast_1p32V_m40C.lib``      hold at the chip level
Netlist             ``build/rre/final.v``                            chip netlist and equivalence
Parasitics          ``build/rre/final.spef``                         flat timing of the chip
Constraints         ``constraints/rre_func.sdc``, ``rre_shift.sdc``  both modes
==================  ===============================================  ==========================================

2 Clocks and resets
===================

``clk`` (137 MHz) and ``axi_clk`` (68.5 MHz) are asynchronous and enter on the north edge. The block's clock trees
start at the pins. The chip must time ``axi_clk`` against no other clock. Each reset pin is asserted asynchronously
and must stay low for at least 8 ``axi_clk`` cycles with both clocks running (specification 4.5).

3 Port budgets
==============

The port delays of the constraints are the budgets that the chip must meet outside the block, counted from the mean
clock arrival at the block's port registers. They are given in the table below.

==================  ===============  ===================================
Ports               Outside, ns      Neighbour
==================  ===============  ===================================
``smp_*``           2.9              upstream code generator, west
``out_*``           2.9              summing stage, east
``fb_*``            3.6              link block across the die, north
``s_axi_*``         8.0              AXI interconnect, north
scan ports          10.0 (shift)     chip scan controller
==================  ===============  ===================================

4 Power
=======

The supplies are VDD and VSS at 1.2 V nominal. The block's supply pins are vertical TopMetal1 straps, 2.2 um wide at
a pitch of 75.6 um for each net, over the whole core. TopMetal2 is free for the chip grid. The static IR drop of the
block is held to 2% of the supply on each rail, measured from the feed points below, so the chip grid's own drop
must be budgeted on top of it.

The feed points assume a chip grid of horizontal TopMetal2 straps, one for each net every 100 um, with VDD straps
25 um and VSS straps 75 um above the block's lower edge, joined to every TopMetal1 strap of the same net that they
cross. A chip grid with a coarser pitch raises the block's drop, and the sign-off's feed points must then be written
again with ``scripts/power_sources.py`` for that pitch.

5 SRAMs
=======

The five SRAMs are the kit's macros. Their Liberty models come with the kit at all three corners. They are black
boxes in LVS, and their contents are not tested (memory BIST is out of scope, and the BIST ports are tied off).
