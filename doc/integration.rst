.. ----------------------------------------------------------------------------
.. integration.rst : chip integration notes for rre
.. ----------------------------------------------------------------------------

==========================
Sardonyx-RRE integration
==========================

1 Block
=======

``rre`` is a hard macro of 1,596.91 x 1,140.65 um (1.4:1) on IHP SG13G2, with a core clock ``clk`` of 137 MHz and an
AXI4-Lite clock ``axi_clk`` of 68.5 MHz. The chip holds two copies, one for each RF band. Each copy takes the clean
baseband of eight satellite channels from its code generator on the west edge and sends the summed 16-bit I/Q
stream to its summing stage on the east edge. Motion feedback and the AXI4-Lite port enter on the north edge, and
the scan ports on the south edge. The block's function and registers are given in the specification and its ports in
the interface description.

Release 1.1 is revision 2 of the block, the Release 1.0 layout with the saturation status added by a functional
ECO (section 10). The speed grade ``rre150`` is revision 2 laid out afresh at 150 MHz as a drop-in for the same place
(section 11). The twelve-channel derivative ``rre12`` is revision 2 at twelve channels, a macro of its own name and
outline for the band that needs twelve channels, and can take the place of one of the two copies (section 12). The
figures in this document come from the release run R09 of Release 1.0 (commit f13dc21) and from the views that it
built, unless section 10 gives those of Release 1.1 (run R11), section 11 those of the grade or section 12 those of
the derivative. Release 8.0 lays out every layout again with the AXI port's reset change of section 4, and keeps
each layout's name, macro name, outline, pins, scan chains and SRAM places. Figures that the layout sets, such as
clock insertion, port arcs, slack and power, are those of the release runs named, and Release 8.0's are given in the
release notes, section 3. Release 8.1 lays the compact layout of section 15 out again under the same name, outline,
pins and feed points, and its clock insertion, skew, slew, power and slack are given in the release notes, section 2.

2 Views
=======

Every view is built by ``make views`` from the repository into ``build/rre/views/``, and none is committed. The
views are listed in the table below.

===============  ======================================  ========================  ======================================
View             File                                    Corner                    Use
===============  ======================================  ========================  ======================================
Layout           ``rre.gds``                             none                      chip assembly
Abstract         ``rre.lef``                             none                      chip floorplan and routing
Timing, slow     ``rre_slow_1p08V_125C.lib``             slow_1p08V_125C, max RC   setup at the chip level
Timing, fast     ``rre_fast_1p32V_m40C.lib``             fast_1p32V_m40C, min RC   hold at the chip level
Netlist          ``rre.v``                               none                      chip netlist and equivalence
Parasitics       ``rre_slow_1p08V_125C.spef``            max RC                    flat timing of the chip
Parasitics       ``rre_fast_1p32V_m40C.spef``            min RC                    flat timing of the chip
Constraints      ``rre_func.sdc``, ``rre_shift.sdc``     both                      the block alone, both modes
===============  ======================================  ========================  ======================================

The GDS is the routed, filled layout merged with the kit's cell and SRAM layouts, written without time stamps, so a
rebuild of the same layout gives the same bytes. The abstract has the die outline, the signal pins on Metal2 (north
and south edges) and Metal3 (east and west edges), VDD and VSS on TopMetal1, and obstructions over the whole outline
on Metal1 to TopMetal1. TopMetal2 is left free for the chip grid. Each signal pin carries the antenna model of the
routed block (gate and diffusion areas and the partial metal and cut areas of each layer). The layout has no
antenna diodes at its ports.

Each Liberty view is written in a session with only its corner's libraries loaded, from the functional constraints
without the boundary drivers, so no arc holds a driving cell's delay. Its setup and hold checks include the block's
own 5% derate, while its clock-to-output arcs and clock insertion delays have none, so the chip applies its own cell
derate to the instance. ``make views`` checks each view against the layout's own timing of the same corner (setup
at ``smp_data``, ``fb_data`` and ``s_axi_wdata``, clock to ``out_data``, ``smp_ready`` and ``s_axi_rdata``, and the
insertion delay of both clocks), and every figure agrees within 5%.

The kit gives one set of extraction rules, at nominal. As in the sign-off, the slow SPEF takes 12% more capacitance
and the fast SPEF 12% less, with the resistance as extracted. The constraints are written out by the layout tool
with every value resolved and read again alone at both corners, so they need no file beside them.

3 Placement
===========

Only the orientation N (R0) keeps the sample input west, the output east and feedback and AXI north, so both copies
are placed N. FN swaps the west and east edges, and FS puts feedback and AXI on the south edge. The pins lie on the
outline, and the core inside it is set back from the edges by the margins given in the table below.

==========  ==================  ==========================================
Edge        Core margin, um     Pins
==========  ==================  ==========================================
west        13.44               ``smp_*``, Metal3
east        12.91               ``out_*``, Metal3
north       10.43               ``fb_*``, ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``s_axi_*``, Metal2
south       7.56                ``scan_*``, Metal2
==========  ==================  ==========================================

The chip keeps a placement halo of 10 um around the outline, so that its router reaches every pin on its own layer
without crossing the block's obstruction. The two copies are best stacked one above the other, both N, so that
their west and east edges stay free for the code generators and summing stages. The channel between them carries
the lower copy's feedback and AXI wires from its north edge, about 200 pins, and a channel of 40 um is suggested.

4 Clocks and resets
===================

``clk`` and ``axi_clk`` are asynchronous. Every crossing between them in the block is synchronized, so the chip must
not time one clock against the other (``set_clock_groups -asynchronous``). Both clocks enter on the north edge, and
the block's clock trees start at the pins. The insertion delays from the views are given in the table below.

==============  ==================  ==================  ==================  ==================
Clock           slow, min ns        slow, max ns        fast, min ns        fast, max ns
==============  ==================  ==================  ==================  ==================
``clk``         1.044               1.355               0.448               0.606
``axi_clk``     0.495               0.597               0.203               0.250
==============  ==================  ==================  ==================  ==================

In ``shift`` mode (``scan_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz from the chip's scan controller.

Each reset pin (``rst_n``, ``axi_rst_n``, low active) may be asserted asynchronously and must stay low for at least 8
cycles of ``axi_clk`` (116.8 ns) with both clocks running. The resets may be asserted and released in either order,
alone or together. A core reset alone keeps the parameter memory's contents, and an AXI reset alone leaves rendering
running. While a domain is in reset, none of its ports accepts a transfer. The AXI port also takes nothing while the
core is in reset. Its ready outputs fall as soon as ``rst_n`` falls, asynchronously to ``axi_clk``, and stay low until
two ``axi_clk`` edges after the core leaves reset, so a request that waits through the reset is taken after that and
answered normally. An access that the port accepted before ``rst_n`` fell and has not yet answered is answered with
SLVERR (read data 0). Because the ready outputs fall asynchronously, a fall of ``rst_n`` within the setup time of the
``axi_clk`` edge at which a ready is high leaves that one handshake undefined: the manager and the port can disagree
on whether it was taken. The chip's reset controller should therefore assert ``rst_n`` only while the AXI manager holds
no request, or assert ``axi_rst_n`` with it.

5 Ports
=======

The port budgets are the time that the chip takes outside the block, counted from the mean clock arrival at the
block's port registers. They assume a driver of ``sg13g2_buf_4`` at every input and a load of 10 fF at every output,
and they are given in the table below.

==================  ===============  ===================================
Ports               Outside, ns      Neighbour
==================  ===============  ===================================
``smp_*``           2.9              upstream code generator, west
``out_*``           2.9              summing stage, east
``fb_*``            3.6              link block across the die, north
``s_axi_*``         8.0              AXI interconnect, north
``scan_*``          10.0 (shift)     chip scan controller, south
==================  ===============  ===================================

The clock arrivals at the port registers of one interface spread by at most 0.065 ns at the slow corner, which the
budgets already allow for.

6 Power
=======

The supplies are VDD and VSS at 1.2 V nominal. The block's supply pins are vertical TopMetal1 straps, 2.2 um wide,
with one strap of each net every 75.6 um over the whole core. The chip grid joins them from TopMetal2.

The block's static IR drop is held to 2% of the supply on each rail, and was 0.07% (0.88 mV) in R09. The chip's
own drop adds to it, so the chip must hold its grid to the remainder. The block's figure assumes a chip grid of
horizontal TopMetal2 straps, one for each net every 100 um, with the first VDD strap 25 um and the first VSS strap
75 um above the block's lower edge, each joined to every TopMetal1 strap of the same net that it crosses. For another
grid, the feed points are written again and the drop is checked by the sign-off:

.. code-block:: text

   python3 scripts/power_sources.py build/rre/final.def --pitch 50 --vdd-offset 10 --vss-offset 35 \
       --output signoff/rre_power.toml
   signoff run signoff/rre.toml --only ir --out build/ir_check

The power at the sustained workload (one channel-sample per cycle, typical corner) is 45.1 mW.

7 Scan
======

The block has full mux-D scan in 10 chains, each within one clock domain, as given in the table below. ``scan_mode``
bypasses the reset synchronizers, so each reset pin drives its domain's resets directly while the chains shift, and
``scan_en`` selects the scan inputs and opens every clock gate. Both are 0 in functional mode.

=========  ===========  ==========  ========================  ========================
Chains     Clock        Flops       Inputs                    Outputs
=========  ===========  ==========  ========================  ========================
0 to 8     ``clk``      610 or 611  ``scan_in[8:0]``          ``scan_out[8:0]``
9          ``axi_clk``  95          ``scan_in[9]``            ``scan_out[9]``
=========  ===========  ==========  ========================  ========================

The shift clock is 25 MHz. A full load takes 611 shift cycles in Release 1.0. In Release 1.1 chain 8 holds 628
flops (section 10). The chains were flushed through in simulation of the
final netlist.

8 Metal fill
============

The block carries no metal fill. Its free sites hold the kit's filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``),
which draw only the cells' base layers and Metal1 supply rails, and no fill shapes are drawn on Metal1 to TopMetal1.
The chip's fill must therefore cover the block's whole outline on Metal1 to TopMetal2 to meet the kit's density
rules, which the block's DRC did not check. The block was timed and signed off without fill capacitance, so fill
that the chip adds on the signal layers (Metal2 to Metal5) adds coupling capacitance that the block's slack does
not include. The chip should keep fill off those layers over the block or hold a margin for it in its own timing.

9 Not covered and open items
============================

The five SRAMs are the kit's macros. They are outside the scan chains, their BIST ports are tied off and no memory
BIST is provided, and their contents are not tested. They are black boxes in LVS. The open items of Release 1.0 are
given in the release notes, section 12.3.

10 Release 1.1
==============

Release 1.1 is revision 2 of the block: ``STATUS`` [12] ``out_saturated`` and ``SAT_COUNT`` at 0x038 report output
samples that the summation clamps (specification 6.7), and ``CONFIG`` [7:0] reads 2. The change was made as a
functional ECO on the routed database of Release 1.0, so the outline, ports, pins, pin order, the place of every
released cell and the released clock tree are unchanged, as the sign-off's frozen check showed. The table below
gives the views of Release 1.1. In Release 8.0, revision 2 is laid out afresh in Release 1.0's outline with its pins
and grid, so its GDS, netlist, Liberty and SPEF are those of a whole layout, its LEF equals Release 8.0's ``rre.lef``
but for the antenna figures (``make eco-abstract``), and its views are built by ``make eco-views`` into
``build/rre_eco1/views/``.

==================  ======================================================================================
View                Change against Release 1.0
==================  ======================================================================================
``rre.lef``         none: ``make eco-views`` compares it with the release's and stops on any difference
``rre.gds``         new: the cells of the change are added and their nets routed, nothing else moves
``rre.v``           new: the netlist of revision 2
Liberty and SPEF    new: written from the ECO layout in the same way as the release's
SDC                 unchanged in content, written again from the ECO layout
==================  ======================================================================================

Software reads ``CONFIG`` [7:0] to tell the revisions apart: 1 in Release 1.0 and 2 in Release 1.1. Ports, the
8-cycle pipeline, the feedback latency, every other register and the memory map are those of Release 1.0. The new
registers are core registers in the chain of ``scan_in[8]``, which now holds 628 flops, so a full load takes 628
shift cycles.

Release 1.1 is commit 757e008 and was signed off in run R11 (``make signoff`` on a clean checkout, and the ECO's
release run). Its views differ from Release 1.0's in timing only where the change reaches, as the table below gives
from the views' own check and the sign-off of R11.

==============================================  ==================  ==================
Figure                                          Release 1.0         Release 1.1
==============================================  ==================  ==================
``clk`` insertion, slow, min and max ns         1.044, 1.355        1.045, 1.365
``clk`` insertion, fast, min and max ns         0.448, 0.606        0.448, 0.606
``axi_clk`` insertion, slow, min and max ns     0.495, 0.597        0.496, 0.598
Port register skew of ``clk``, slow             0.065 ns            0.057 ns
Setup slack, func, slow                         +0.477 ns           +0.214 ns
Hold slack, fast                                +0.091 ns           +0.091 ns
Power, workload at typical                      45.1 mW             45.3 mW
==============================================  ==================  ==================

The new clock leaves stand beside their branch buffers, so the released registers keep their clock arrival, and
the insertion delays above differ by 10 ps at most. The port budgets of section 5 hold unchanged, as the sign-off's
port and slack checks of R11 show. The ECO's other figures are given in the release notes, section 11.1, and in its
run record.


11 Speed grade rre150
=====================

The grade ``rre150`` is revision 2 of the block laid out afresh at a ``clk`` of 150 MHz and an ``axi_clk`` of 75 MHz
(specification 12.4). It drops into the place of Release 1.0: the outline, the pin names, directions, layers,
shapes and positions, and the TopMetal1 supply straps are the same, so the chip's floorplan, pin routing and grid
feed points of sections 3 and 6 hold. Its function and registers are those of Release 1.1, and ``CONFIG`` [7:0] reads
2. The chip team takes over the views below, built by ``make grade-views`` into ``build/rre150/views/`` with the same
names and the same check as the release's.

==================  ======================================================================================
View                Against Release 1.0
==================  ======================================================================================
``rre.lef``         the same size, pins, layers, shapes and obstructions; antenna figures new (1,516 lines
                    against 1,494), written from the grade's routing, which the chip's antenna check must read
``rre.gds``         new layout
``rre.v``           new netlist of revision 2
Liberty and SPEF    new, at 150 and 75 MHz, written in the same way as the release's
SDC                 new, with the periods of 6.666 and 13.332 ns and crossing bounds of 6.666 ns
==================  ======================================================================================

``make signoff`` compares the grade's abstract with Release 1.0's on size, pin names, directions, uses, layers,
shapes and obstructions, and the feed points written from the grade's straps with those of section 6. The port
budgets of section 5 stay in nanoseconds, so the chip keeps the same outside time at each interface. Clock
insertion, the views' port arcs and power differ, as the table below gives from the views' own check and the
sign-off of run R13. Port arcs are those of bit 0 at the slow corner, setup at the pin and clock to output.

==============================================  ==================  ==================
Figure                                          Release 1.0         rre150
==============================================  ==================  ==================
``clk`` insertion, slow, min and max ns         1.044, 1.355        1.064, 1.391
``clk`` insertion, fast, min and max ns         0.448, 0.606        0.483, 0.655
``axi_clk`` insertion, slow, min and max ns     0.495, 0.597        0.495, 0.600
``axi_clk`` insertion, fast, min and max ns     0.203, 0.250        0.214, 0.258
Setup at ``smp_data[0]``, ``fb_data[0]``        -0.206, -0.393 ns   -0.158, -0.067 ns
Setup at ``s_axi_wdata[0]``                     0.190 ns            0.369 ns
``clk`` to ``out_data[0]``, ``smp_ready``       1.932, 1.850 ns     2.001, 1.991 ns
``axi_clk`` to ``s_axi_rdata[0]``               1.711 ns            1.699 ns
Port register skew of ``clk``, slow             0.065 ns            0.040 ns
Setup slack, func, slow                         +0.477 ns           +0.193 ns
Hold slack, fast                                +0.091 ns           +0.092 ns
Static IR drop                                  0.07%               0.08%
Power, workload at typical                      45.1 mW             49.5 mW
==============================================  ==================  ==================

The grade's power is that of Release 1.1 scaled with the clock. The reset lengths of section 4 hold unchanged in
cycles of ``axi_clk``, which is 106.7 ns at 75 MHz. A scan load of the ``clk`` chains takes 611 shift cycles.


12 Twelve-channel derivative rre12
==================================

``rre12`` is revision 2 of the block at twelve channels, a hard macro of its own name for the rig ASIC's other RF
band (specification 12.5). Its clocks, resets, port budgets, supplies and layers are those of sections 4 to 6, and
its function and registers are those of Release 1.1 at N = 12 (the interface description, section 4). ``CONFIG``
reads 0x03030C02. The figures of this section come from the layout at the frozen outline of run R15, which ``make
derivative-views`` built into ``build/rre12/``.

12.1 Outline and placement
--------------------------

The macro measures 1,723.89 x 1,231.35 um (1.4:1, 2,122,712 um2), with a core of 1,697.28 x 1,213.38 um. It is
placed N, for the reasons of section 3, with the core margins and pin layers given in the table below.

==========  ==================  ==========================================
Edge        Core margin, um     Pins
==========  ==================  ==========================================
west        13.44               ``smp_*``, Metal3
east        13.17               ``out_*``, Metal3
north       10.41               ``fb_*``, ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``s_axi_*``, Metal2
south       7.56                ``scan_*``, Metal2
==========  ==================  ==========================================

The pins keep the release's edges and their order along each edge, and the south edge gains ``scan_in[10]`` and
``scan_out[10]``. Their places, taken from the finished layout's DEF, are given in the table below as pin centres
along the edge from the die's lower left corner. Each pin is 0.2 um wide and reaches 0.72 um in from the outline.

==========================================  ======  ======================  ===============
Pins, in order along the edge               Count   From, to (um)           Pitch, um
==========================================  ======  ======================  ===============
``smp_valid`` to ``smp_ready``, west        22      y 155.82 to 259.98      4.62 or 5.04
``out_valid`` to ``out_data[31]``, east     33      y 135.24 to 547.26      12.60 or 13.02
``fb_valid`` to ``fb_ready``, north         66      x 443.04 to 846.72      5.76 or 6.24
``clk``, ``rst_n``, north                   2       x 858.72, 864.96
``axi_clk``, ``axi_rst_n``, north           2       x 877.92, 885.60
``s_axi_*``, north                          106     x 893.28 to 1,696.80    7.20 or 7.68
``scan_en`` to ``scan_out[10]``, south      24      x 898.56 to 1,128.48    9.60 or 10.08
==========================================  ======  ======================  ===============

The west pins stand where the release's do. The east, north and south pins follow the same order at the
derivative's own positions, so the chip routes to them afresh.

The SRAMs stand in the places given in the table below, as the floorplan report of R15 gives them (lower left and
upper right corners). The history banks form the 2 x 2 block in the south-west corner with the write and tap channel
between the rows (y 151.20 to 264.60 um), and the parameter memory sits in the north-west corner, flush with the
core's north edge.

==================================  ===========  =====================  =====================
Instance                            Orientation  Lower left (um)        Upper right (um)
==================================  ===========  =====================  =====================
``g_bank[0].u_bank.u_sram``         MX           13.44, 7.56            433.39, 144.53
``g_bank[1].u_bank.u_sram``         MX           453.60, 7.56           873.55, 144.53
``g_bank[2].u_bank.u_sram``         R0           13.44, 269.60          433.39, 406.57
``g_bank[3].u_bank.u_sram``         R0           453.60, 269.60         873.55, 406.57
``u_memory.u_sram.u_macro``         R0           13.44, 1,102.16        430.08, 1,220.94
==================================  ===========  =====================  =====================

12.2 Power
----------

The derivative has its own supply straps, vertical on TopMetal1 and 2.2 um wide, at the release's pitch of 75.6 um
for each net and at its offsets from the west edge (the first VSS strap at x 27.04 um and the first VDD strap at
x 64.84 um). There are 22 VDD straps, up to x 1,652.44 um, and 23 VSS straps, up to x 1,690.24 um. Two short VSS
straps at x 446.97 um stand between the history bank columns, as in the release. The straps are the block's power
pins, and TopMetal2 is left to the chip grid.

Its feed points, in ``signoff/rre12_power.toml``, are written by ``scripts/power_sources.py`` from the derivative's
finished layout for the chip grid that section 6 assumes (horizontal TopMetal2 straps every 100 um for each net,
the first VDD strap 25 um and the first VSS strap 75 um above the lower edge). That gives 264 VDD and 279 VSS points.
``make derivative-feed-points`` writes them again from the finished layout and stops if they differ from the
committed file. For another grid, the feed points are written again and the drop is checked by the sign-off:

.. code-block:: text

   python3 scripts/power_sources.py build/rre12/final.def --block rre12 --pitch 50 --vdd-offset 10 \
       --vss-offset 35 --output signoff/rre12_power.toml
   signoff run signoff/rre12.toml --only ir --out build/ir_check_rre12

12.3 Scan
---------

The block has full mux-D scan in 11 chains, each within one clock domain, as given in the table below from the
chain report of the stitch stage (R17). ``scan_mode`` and ``scan_en`` act as in section 7.

=========  ===========  ==========  ========================  ========================
Chains     Clock        Flops       Inputs                    Outputs
=========  ===========  ==========  ========================  ========================
0          ``clk``      714         ``scan_in[0]``            ``scan_out[0]``
1 to 9     ``clk``      715         ``scan_in[9:1]``          ``scan_out[9:1]``
10         ``axi_clk``  95          ``scan_in[10]``           ``scan_out[10]``
=========  ===========  ==========  ========================  ========================

The ``clk`` chains include the 90 spare flops. The shift clock is 25 MHz, and a full load takes 715 shift cycles.

12.4 Spare cells
----------------

Release 3.0's layout holds 45 spare clusters for metal-only ECOs (specification 12.5.4), named ``spare_00`` to
``spare_44``. A cell's name joins its cluster's name and its role, such as ``spare_07_nand2_0``, ``spare_07_flop_1``
or ``spare_07_tielo_0``. Each cluster is a fixed block of two rows, about 34 x 7.6 um, with two NAND2, two NOR2, two
inverters, a MUX2, an A21O, a BUF4, two scan flops with reset (``sg13g2_sdfrbp_1``) and its ties. The centres of the
clusters are listed in ``build/rre12/reports/spare_cells.rpt``. ``spare_00`` stands in the write and tap channel at
about (451, 208) um, and ``spare_36`` and ``spare_38`` also lie in the channel. Every register lies within 150 um of
a cluster centre (134.9 um at most in R17).

An ECO takes a spare gate by moving its input pins from the cluster's tie net to the logic nets and connecting its
output, and only the nets that it touches are routed again. A spare flop is taken at D, RESET_B and Q in the same
way. It already hangs on an ungated leaf of the ``clk`` tree, takes its scan enable from the ``scan_en`` tree and
sits in a ``clk`` chain, so it adds no clock sink, the frozen clock tree and chain order stay as they are, and its Q
keeps driving the next flop of its chain.

12.5 Views
----------

The views of the derivative are built by ``make derivative-views`` into ``build/rre12/views/`` and checked there as
the release's are (section 2). They are listed in the table below.

==============  ==========================================  ========================  ===========================
View            File                                        Corner                    Use
==============  ==========================================  ========================  ===========================
Layout          ``rre12.gds``                               none                      chip assembly
Abstract        ``rre12.lef``                               none                      chip floorplan and routing
Timing, slow    ``rre12_slow_1p08V_125C.lib``               slow_1p08V_125C, max RC   setup at the chip level
Timing, fast    ``rre12_fast_1p32V_m40C.lib``               fast_1p32V_m40C, min RC   hold at the chip level
Test, slow      ``rre12_test_slow_1p08V_125C.lib``          slow_1p08V_125C, max RC   scan test timing
Test, fast      ``rre12_test_fast_1p32V_m40C.lib``          fast_1p32V_m40C, min RC   scan test timing
Netlist         ``rre12.v``                                 none                      chip netlist, equivalence
Parasitics      ``rre12_slow_1p08V_125C.spef``              max RC                    flat timing of the chip
Parasitics      ``rre12_fast_1p32V_m40C.spef``              min RC                    flat timing of the chip
Constraints     ``rre12_func.sdc``, ``rre12_shift.sdc``     both                      the block alone, both modes
==============  ==========================================  ========================  ===========================

The functional Liberty views are the chip's views for its functional timing. They hold ``scan_en`` and
``scan_mode`` at 0 and carry no ``scan_en`` arc. The test views are timed in ``shift`` mode (``scan_mode`` = 1,
both clocks at 40 ns) with ``scan_en`` left free, so they carry the setup and hold arcs of ``scan_en`` against both
clocks. They serve only the chip's scan test timing, and must not be used in its functional timing, where they
would add paths that only shift mode has. The view check fails a functional view with any ``scan_en`` arc, and a
test view without setup and hold arcs of ``scan_en`` against both clocks.

13 Revision 3 of rre12
======================

Revision 3 of ``rre12`` adds ``STATUS`` [13] ``fb_waited`` and reads 0x03030C03 in ``CONFIG`` (the interface
description, section 5, and the specification, 6.8 and 12.6). In Release 8.0 it is laid out afresh in Release 3.0's
outline by the derivative's stages and settings, as the low-power layout of section 14 is. Its macro name, outline,
pins, pin order, layers, shapes, supplies and feed points are those of section 12, so a chip that holds ``rre12``
takes it with no change to its floorplan, pin routing or grid. It comes as a whole layout with a placement and clock
tree of its own, not as a change of masks, so a chip that balances its own flops to the views' insertion delay must
read its views. Its abstract must equal the derivative's but for the antenna figures, which ``make
revision3-abstract`` checks. The layout has spare clusters of its own, none of them used. The views are built by
``make revision3-views`` into ``build/rre12_eco1/views/`` under the names of section 12.5 and checked as those are.

Release 3.1 made revision 3 as a metal-only change of Release 3.0. Its placement, supplies and clock tree were those
of Release 3.0, and a chip that held Release 3.0 took it by exchanging the masks in the table below.

===========  =====================================================================
Masks        State in Release 3.1
===========  =====================================================================
Via1         changed
Metal2       changed
Via2         changed
Metal3       changed
Metal1       as in Release 3.0: the Via1 enclosures lie within the cells' pins
Via3 and up  as in Release 3.0 (Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1)
Base layers  as in Release 3.0 (wells, diffusion, poly, contacts), fill included
===========  =====================================================================

The abstract of Release 3.1 equalled Release 3.0's in size, pins, directions, layers and shapes, and only the
antenna figures of the nets that changed could differ. Its timing views followed the changed wiring, with the ports'
arcs within the budgets of section 5, and its test-mode views, scan chains (count, lengths and order) and feed
points were those of Release 3.0. Eight of Release 3.0's 495 spare gates and flops were used, in clusters 16, 23
and 30, and 487 stayed free. A checkout of commit dab0f2b builds that layout.

14 Low-power layout rre12lp
===========================

``rre12lp`` is revision 3 of ``rre12`` (section 13) laid out afresh for lower power (the specification, 12.7). It
is a drop-in for ``rre12``: a chip that holds Release 3.0 or 3.1 takes it with no change to its netlist, floorplan,
pin routing or grid. What the chip team sees is given in the table below.

==========================================  ======================================================================
Item                                        In rre12lp
==========================================  ======================================================================
Macro, GDS cell, Liberty cell, top module   ``rre12``, as in Release 3.0
Outline, pins, pin order, layers, shapes    as in Release 3.0: the abstract equals Release 3.0's but for antenna
                                            figures
TopMetal1 straps and feed points            as in Release 3.0 (``signoff/rre12_power.toml``)
Function at the ports and registers         revision 3, as in Release 3.1 (``CONFIG`` reads 0x03030C03)
Scan                                        eleven chains of the same ports, lengths within 10%; the order of the
                                            flops within them follows the new placement
Workload power at typical                   42.7 mW, against 52.0 mW of Release 3.1
Insertion delay of ``clk``, slow corner     1.18 to 1.54 ns, against 1.07 to 1.39 ns
Insertion delay of ``axi_clk``, slow        0.57 to 0.67 ns, against 0.47 to 0.58 ns
Port arcs of the timing views               changed, within the budgets of section 5
==========================================  ======================================================================

The ``clk`` tree is deeper, since synthesis adds 230 clock gates and the tree is built below them, and the
``axi_clk`` tree is built anew for the new placement, so the insertion delays rise by 0.11 to 0.15 ns and 0.09 to
0.10 ns. The port budgets are met against the mean arrival at the port
registers, as in every release, so a chip that balances its own flops to the views' insertion delay must read the
new views. The views are built by ``make lowpower-views`` into ``build/rre12lp/views/`` under the names of section
12.5, functional and test-mode Liberty at both corners among them, and checked as those are.

15 Compact layout rre12c
========================

``rre12c`` is revision 3 of ``rre12`` (section 13) laid out afresh in a smaller outline, for a tape-out of the rig
ASIC whose die is priced against a tight budget (the specification, 12.8). It is Release 5.0. Its top module, GDS
cell, LEF macro, Liberty cell and netlist module keep the name ``rre12``, and only its sign-off is named ``rre12c``.
It is not a drop-in for Release 3.0 or 4.0. A chip holds one ``rre12`` or the other, and with this one it takes the
new abstract, pin positions and feed points given below. The function at every port, in every cycle and in every
register read is revision 3's, and ``CONFIG`` reads 0x03030C03. The clocks, resets, port budgets, supplies, layers
and scan ports are those of sections 4 to 6 and 12.3. The outline, pin, SRAM and strap figures of this section come
from the finished layout of R27, which ``make compact-views`` built into ``build/rre12c/`` and the release run R28
rebuilt byte for byte from commit 298dde5.

The outline is given in the table below against Release 3.0's, which Release 4.0 shares. The die is 4.85% smaller,
still 1.4:1, and is placed N for the reasons of section 3.

==================  ======================================  ======================================
Figure              rre12c                                  Release 3.0 and 4.0
==================  ======================================  ======================================
Die                 1,681.54 x 1,201.10 um, 2,019,698 um2   1,723.89 x 1,231.35 um, 2,122,712 um2
Core                3,448 sites x 313 rows                  3,536 sites x 321 rows
Core size           1,655.04 x 1,183.14 um                  1,697.28 x 1,213.38 um
Core lower left     13.44, 7.56 um                          13.44, 7.56 um
Core margins        east 13.06, north 10.40 um              east 13.17, north 10.41 um
==================  ======================================  ======================================

The pins keep Release 3.0's names, directions, layers and shapes (section 12.1), the same edges and the same order
along each edge. They are spaced to the new edges as the table below gives, in pin centres along the edge from the
die's lower left corner. The west and south pins stand where Release 3.0's do. The east pins follow the east edge
at a pitch of 12.18 or 12.60 um, and the north pins after ``fb_valid`` stand closer together, so the chip routes to
both edges afresh.

=============================================  ======  ======  ===========================  ===========================
Pins                                           Edge    Count   rre12c, um                   Release 3.0, um
=============================================  ======  ======  ===========================  ===========================
``smp_*``                                      west    22      y 155.82 to 259.98           y 155.82 to 259.98
``out_*``                                      east    33      y 132.30 to 533.82           y 135.24 to 547.26
``fb_*``                                       north   66      x 443.04 to 825.60           x 443.04 to 846.72
``clk``, ``rst_n``                             north   2       x 837.60, 843.84             x 858.72, 864.96
``axi_clk``, ``axi_rst_n``, ``s_axi_*``        north   108     x 856.32 to 1,654.56         x 877.92 to 1,696.80
``scan_*``                                     south   24      x 898.56 to 1,128.48         x 898.56 to 1,128.48
=============================================  ======  ======  ===========================  ===========================

The four history banks keep Release 3.0's places in the south-west corner, and the parameter memory moves down by
30.24 um with the core's north edge, so that it stays flush with it (upper right corner at 430.08, 1,190.70 um).
Their lower left corners and orientations are given in the table below.

==================================  ===========  =====================  =====================
Instance                            Orientation  rre12c, um             Release 3.0, um
==================================  ===========  =====================  =====================
``g_bank[0].u_bank.u_sram``         MX           13.44, 7.56            13.44, 7.56
``g_bank[1].u_bank.u_sram``         MX           453.60, 7.56           453.60, 7.56
``g_bank[2].u_bank.u_sram``         R0           13.44, 269.60          13.44, 269.60
``g_bank[3].u_bank.u_sram``         R0           453.60, 269.60         453.60, 269.60
``u_memory.u_sram.u_macro``         R0           13.44, 1,071.92        13.44, 1,102.16
==================================  ===========  =====================  =====================

The TopMetal1 straps keep the width, pitch and offsets of section 12.2 under the chip's TopMetal2 grid of 100 um.
There are 22 VDD straps up to x 1,652.44 um, as in Release 3.0, and 22 VSS straps up to x 1,614.64 um, one fewer,
beside the two short VSS straps between the history bank columns. The feed points in ``signoff/rre12c_power.toml``
are written from the finished layout for the grid of section 6 and number 264 VDD and 267 VSS, against 264 and 279
in ``signoff/rre12_power.toml``. ``make compact-feed-points`` writes them again and stops on any difference. For
another grid, the feed points are written again and the drop is checked by the sign-off:

.. code-block:: text

   python3 scripts/power_sources.py build/rre12c/final.def --block rre12c --pitch 50 --vdd-offset 10 \
       --vss-offset 35 --output signoff/rre12c_power.toml
   signoff run signoff/rre12c.toml --only ir --out build/ir_check_rre12c

The views are the set of Release 3.0 under the name ``rre12`` (section 12.5), functional and test-mode Liberty at
both corners among them, built into ``build/rre12c/views/`` and checked as those are. They carry the same file and
cell names as Release 3.0's and 4.0's, so a chip flow must not mix the sets. The clock tree's leaves aim at a slew
of 200 ps at the slow corner, in place of the builder's own aim of 92.5 ps from the library in Releases 3.0 and 4.0,
so that smaller cells drive each cluster of eight registers. The insertion delays and clock edges therefore
differ, as the table below gives from the view check and the sign-off, and a chip that balances its own flops to
the views' insertion delay must read the new views. The port budgets of section 5 count from the mean clock arrival
at the port registers, as in every release.

==============================================  ==================  ==================  ==================
Figure                                          Release 3.0 (R17)   Release 4.0 (R23)   rre12c (R28)
==============================================  ==================  ==================  ==================
``clk`` insertion, slow, min to max             1.07 to 1.39 ns     1.18 to 1.54 ns     1.41 to 1.86 ns
``axi_clk`` insertion, slow, min to max         0.47 to 0.58 ns     0.57 to 0.67 ns     0.55 to 0.66 ns
Clock skew, port register skew of ``clk``       0.124, 0.059 ns     0.149, 0.061 ns     0.234, 0.113 ns
Clock slew, typical                             61 ps               71 ps               118 ps
Static IR drop, worst rail                      0.083%              0.085%              0.070%
Power, workload at typical                      52.0 mW             42.7 mW             47.1 mW
==============================================  ==================  ==================  ==================

The mean arrival of ``clk`` at the port registers is 1.820 ns at the slow corner in Release 5.0, against which the
port budgets count. The power stays under Release 3.1's 52.04 mW, which bounds it. Release 8.1's layout, the current
one, has ``clk`` insertion of 1.37 to 1.83 ns at the slow corner, a mean arrival at the port registers of 1.829 ns,
clock skew 0.249 ns, port register skew 0.154 ns, clock slew 127 ps and 47.83 mW (release notes, section 2.1).
16 Long-window derivative rre12w
================================

``rre12w`` is revision 4 (the specification, 12.9), a third twelve-channel macro for a rig ASIC whose unit under
test may stray further from the nominal trajectory. It is Release 6.0. Its top module, GDS cell, LEF macro, Liberty
cell and netlist module are named ``rre12w``, so a chip may hold it beside an ``rre12`` without a clash of names, and
the instance paths inside are those of ``rre12``. The function at every port, in every cycle and in every register
read is revision 3's but for the window, the delay range and ``CONFIG`` (``doc/interface.rst``, section 6). The
clocks, resets, port budgets, supplies, layers and scan ports are those of sections 4 to 7 and 12.3, with 11 chains.
The figures of this section come from the finished layout that ``make window-views`` built into ``build/rre12w/``
and the release run R31 rebuilt byte for byte from commit a7ad80c.

The history is held in four two-port 512 x 16 SRAMs (``RM_IHPSG13_2P_512x16_c2_bm_bist``, 402.61 x 219.77 um) in
place of the 256 x 16 banks, and the largest in-range delay is 123 samples, 10.78 us at N = 12, against 59 samples
and 5.17 us. The five SRAMs take 403,415 um2 against 279,571 um2, and the outline grows with them, as the table below
gives against the compact layout's and Release 3.0's.

==================  ======================================  ======================================  ======================================
Figure              rre12w                                  rre12c                                  Release 3.0 and 4.0
==================  ======================================  ======================================  ======================================
Die                 1,776.81 x 1,269.15 um, 2,255,038 um2   1,681.54 x 1,201.10 um, 2,019,698 um2   1,723.89 x 1,231.35 um, 2,122,712 um2
Core                3,646 sites x 331 rows                  3,448 sites x 313 rows                  3,536 sites x 321 rows
Core size           1,750.08 x 1,251.18 um                  1,655.04 x 1,183.14 um                  1,697.28 x 1,213.38 um
Core lower left     13.44, 7.56 um                          13.44, 7.56 um                          13.44, 7.56 um
==================  ======================================  ======================================  ======================================

The pins keep ``rre12``'s names, directions, layers and shapes, the same edges and the same order along each edge,
spaced to the new edges as the table below gives in pin centres from the die's lower left corner. The ``smp_*`` pins
stand at the west mouth of the channel between the bank rows, which the taller banks move up by 83 um.

=============================================  ======  ======  ===========================  ===========================
Pins                                           Edge    Count   rre12w, um                   rre12c, um
=============================================  ======  ======  ===========================  ===========================
``smp_*``                                      west    22      y 238.98 to 343.14           y 155.82 to 259.98
``out_*``                                      east    33      y 139.44 to 564.06           y 132.30 to 533.82
``fb_*``                                       north   66      x 443.52 to 873.12           x 443.04 to 825.60
``clk``, ``rst_n``                             north   2       x 885.60, 891.36             x 837.60, 843.84
``axi_clk``, ``axi_rst_n``, ``s_axi_*``        north   108     x 904.32 to 1,749.60         x 856.32 to 1,654.56
``scan_*``                                     south   24      x 864.00 to 1,093.92         x 898.56 to 1,128.48
=============================================  ======  ======  ===========================  ===========================

The four history banks form a 2 x 2 block in the south-west corner, the lower row mirrored so that both rows face the
channel between them, and the parameter memory stays flush with the core's north edge. Their lower left corners
and orientations are given in the table below.

==================================  ===========  =====================
Instance                            Orientation  rre12w, um
==================================  ===========  =====================
``g_bank[0].u_bank.u_sram``         MX           13.44, 7.56
``g_bank[1].u_bank.u_sram``         MX           436.32, 7.56
``g_bank[2].u_bank.u_sram``         R0           13.44, 352.76
``g_bank[3].u_bank.u_sram``         R0           436.32, 352.76
``u_memory.u_sram.u_macro``         R0           13.44, 1,139.96
==================================  ===========  =====================

The TopMetal1 straps keep the width, pitch and offsets of section 12.2, 25 of each net, under the chip's TopMetal2
grid of 100 um. The feed points in ``signoff/rre12w_power.toml`` are written from the finished layout and number 304
VDD and 281 VSS. ``make window-feed-points`` writes them again and stops on any difference, and the command of
section 15 with ``rre12w`` in place of ``rre12c`` writes them for another grid.

The history banks' clock pins do not hang on leaves of the tree. Each column's two banks take their clock from an 8x
buffer placed between them and fed three levels above the leaves, so that the read starts about 0.28 ns earlier than
on a leaf (the specification, 12.9.4). A chip sees this only in the views' insertion delays, which are given in the
table below from the view check and the sign-off.

==============================================  ==================  ==================
Figure                                          rre12c (R28)        rre12w (R31)
==============================================  ==================  ==================
``clk`` insertion, slow, min to max             1.41 to 1.86 ns     1.08 to 1.68 ns
``axi_clk`` insertion, slow, min to max         0.55 to 0.66 ns     0.39 to 0.50 ns
Clock skew, port register skew of ``clk``       0.234, 0.113 ns     0.202, 0.104 ns
Clock slew, typical                             118 ps              126 ps
Static IR drop, worst rail                      0.070%              0.076%
Power, workload at typical                      47.1 mW             49.9 mW
==============================================  ==================  ==================

The mean arrival of ``clk`` at the port registers is 1.659 ns at the slow corner, against which the port budgets
count. The SRAMs' share of the power is 7.6 mW by the estimate on the kit's typical Liberty, against 5.6 mW with the
256 x 16 banks.

17 Sixteen-channel derivative rre16w
====================================

``rre16w`` is revision 4 at N = 16 (the specification, 12.10), for a rig ASIC that serves a band with more satellites
in view than twelve channels can render. It is Release 7.0. Its top module, GDS cell, LEF macro, Liberty cell and
netlist module are named ``rre16w``, so a chip may hold it beside an ``rre12w``, and the instance paths inside are
those of ``rre12w``. The function at every port, in every cycle and in every register read is revision 4's at
sixteen channels (``doc/interface.rst``, section 7). The clocks, resets, port budgets, supplies and layers are those
of section 16. The figures of this section come from the finished layout of R33, which ``make sixteen-views`` built
into ``build/rre16w/`` and the release run R34 rebuilt byte for byte from commit 366ae2d.

What the chip team sees differently from ``rre12w`` is given in the table below.

==============================================  ==========================  ==========================
Figure                                          ``rre12w``                  ``rre16w``
==============================================  ==========================  ==========================
Output sample every                             12 cycles (87.6 ns)         16 cycles (116.8 ns)
Legal ``LOOP_LATENCY``, L                       3 to 40                     2 to 29
Feedback to first output at the largest L       512 cycles                  504 cycles
``CONFIG``                                      0x03030C04                  0x02021004
Per-channel register fields                     [11:0]                      [15:0]
``smp_chan`` values dropped                     12 to 15                    none
Scan ports ``scan_in``, ``scan_out``            [10:0]                      [12:0]
Die                                             1,776.81 x 1,269.15 um      1,872.08 x 1,337.20 um
Core                                            3,646 sites x 331 rows      3,845 sites x 349 rows
==============================================  ==========================  ==========================

The die is 2,503,345 um2 and the core 1,845.60 x 1,319.22 um, with its lower left corner at 13.44, 7.56 um as in
every earlier outline. The pins keep ``rre12w``'s names, directions, layers and shapes, the same edges and the same
order along each edge, spaced to the new edges as the table below gives in pin centres from the die's lower left
corner. The scan row grows east by 39.84 um for the ports of the two added chains.

=============================================  ======  ======  ===========================  ===========================
Pins                                           Edge    Count   rre16w, um                   rre12w, um
=============================================  ======  ======  ===========================  ===========================
``smp_*``                                      west    22      y 238.98 to 343.14           y 238.98 to 343.14
``out_*``                                      east    33      y 146.58 to 594.30           y 139.44 to 564.06
``fb_*``                                       north   66      x 443.52 to 920.16           x 443.52 to 873.12
``clk``, ``rst_n``                             north   2       x 933.12, 938.88             x 885.60, 891.36
``axi_clk``, ``axi_rst_n``, ``s_axi_*``        north   108     x 952.32 to 1,844.64         x 904.32 to 1,749.60
``scan_*``                                     south   28      x 864.00 to 1,133.76         x 864.00 to 1,093.92
=============================================  ======  ======  ===========================  ===========================

The SRAMs stand where they stand in ``rre12w``: the four history banks in a 2 x 2 block in the south-west corner,
the lower row mirrored, at the same lower left corners, and the parameter memory flush with the core's north edge at
13.44, 1,208.00 um. The TopMetal1 straps keep the width, pitch and offsets of section 12.2. The feed points in
``signoff/rre16w_power.toml`` are written from the finished layout and number 341 VDD and 330 VSS, and ``make
sixteen-feed-points`` writes them again and stops on any difference.

Scan has 13 chains. Chains 0 to 11 are ``clk`` chains of 727 or 728 flops and chain 12 is the ``axi_clk`` chain of
95 flops, with ``scan_in[n]`` and ``scan_out[n]`` at its ends. Each column of history banks takes its clock from an 8x
buffer fed three levels above the tree's leaves, as in ``rre12w``. The clock and power figures are given in the
table below from the view check and the first whole sign-off (R33).

==============================================  ==================  ==================
Figure                                          rre12w (R31)        rre16w (R33)
==============================================  ==================  ==================
``clk`` insertion, slow, min to max             1.08 to 1.68 ns     0.78 to 1.64 ns
``axi_clk`` insertion, slow, min to max         0.39 to 0.50 ns     0.54 to 0.70 ns
Clock skew, port register skew of ``clk``       0.202, 0.104 ns     0.364, 0.222 ns
Clock slew, typical                             126 ps              119 ps
Static IR drop, worst rail                      0.076%              0.067%
Power, workload at typical                      49.9 mW             55.6 mW
==============================================  ==================  ==================

The mean arrival of ``clk`` at the port registers is 1.484 ns at the slow corner, against which the port budgets
count. The SRAMs' share of the power is 7.7 mW by the estimate on the kit's typical Liberty.
