.. ----------------------------------------------------------------------------
.. r24_area_breakdown.rst : area breakdown of Releases 3.0 and 4.0
.. ----------------------------------------------------------------------------

==============================================
R24 Area breakdown of Releases 3.0 and 4.0
==============================================

The breakdown reads the standard-cell area of Release 3.0 (``rre12``) and Release 4.0 (``rre12lp``) from the
database of every flow stage in their build folders, and derives from each finished layout the outline that it
would take at 56%. Release 3.1 is a metal-only ECO on Release 3.0's routed database and adds no cell, so only its
finished layout was read. It holds the same 49,857 cells and 866,679 um2 as Release 3.0 and derives the same die.
The breakdown itself runs no layout. ``scripts/area_breakdown.py`` reads each stage's DEF with its own nets, leaves
fill and decap aside and shows the SRAMs apart. It sorts every cell into a class by its type and by the name that
synthesis or the repair gave it, and gives it to a unit as the power breakdown does (R20).

.. code-block:: text

   python3 scripts/area_breakdown.py build/rre12
   python3 scripts/area_breakdown.py build/rre12lp --before build/rre12
   python3 scripts/area_breakdown.py --finished-only build/rre12_eco1 --before build/rre12

   floorplan to finish: +210,770 um2 (32.13%), +10,852 cells
   die goal 2,020,000 um2: the derived die misses it, 89,717 um2 (4.44%) over
   area_breakdown: PASS

Stages
======

The table below gives the standard cells after each stage. The floorplan stage holds the synthesized netlist, and
the grid and detailed routing stages add nothing in either layout.

================  ============  ============  ============  ============
Stage             Release 3.0   Step          Release 4.0   Step
================  ============  ============  ============  ============
floorplan         655,909                     681,276
scan_swap         759,577       +103,668      784,958       +103,682
global_place      817,667       +58,090       838,745       +53,786
clone             818,401       +735          839,153       +408
scan_stitch       829,751       +11,349       850,754       +11,601
detail_place      836,551       +6,800        858,026       +7,272
clock_tree        864,912       +28,361       876,983       +18,957
global_route      865,164       +252          879,013       +2,030
eco               866,679       +1,515        881,209       +2,195
finish            866,679       +0            881,209       +0
================  ============  ============  ============  ============

Release 3.0 grows by 210,770 um2 from synthesis to the finish. About half of that is the scan swap, which puts
``sdfrbpq_1`` in place of each of the 7,142 flops. It cannot be recovered, because every register is already the
kit's smallest scan flop. Timing-driven global placement adds 58,090 um2, mostly in rebuffering. It adds 7,705
buffers and inverters of 63,500 um2 and removes 10,179 um2 of the synthesis buffers. The clock tree stage adds
28,361 um2. It places the tree's 24,364 um2, 17,389 um2 of hold cells and 1,653 um2 of port buffers, and removes or
downsizes about 15,000 um2 of rebuffers, synthesis buffers and logic. The spare clusters add 11,349 um2 in the
stitch stage. The 4,688 um2 of ties added in the detailed placement stage come from one tie cell for each constant
pin of the SRAMs.

Release 4.0 starts 25,367 um2 larger, with its 230 inferred gates and the stepper's isolation, and ends 14,530 um2
larger. Its tree stage adds 9,404 um2 less than Release 3.0's, mainly because its hold cells fall from 17,389 to
8,272 um2.

Classes
=======

The classes at the finish are given in the table below. A buffer or inverter is counted by the name of the step that
made it, and hold and delay cells include those added by the routed repair.

====================================  ============  ======  ============  ======
Class at the finish, um2              Release 3.0   Cells   Release 4.0   Cells
====================================  ============  ======  ============  ======
Registers, scan flops                 454,476       7,154   454,153       7,150
Hold multiplexers                     0             0       0             0
Logic                                 278,115       27,341  292,416       29,707
Buffers and inverters, synthesis      15,740        2,637   16,707        2,793
Buffers and inverters, ports          1,642         212     1,105         150
Buffers and inverters, repair         4,021         508     4,456         577
Buffers and inverters, rebuffer       51,387        6,809   51,709        7,014
Buffers and inverters, clone fan-out  29            4       0             0
Hold buffers and delay cells          20,385        2,617   10,977        1,262
Clock tree buffers                    24,364        1,236   25,824        1,283
Clock gates                           463           15      7,557         245
Spare cells and their ties            11,349        675     11,601        690
Tie cells                             4,703         648     4,703         648
Antenna cells                         5             1       0             0
Standard cells                        866,679       49,857  881,209       51,519
====================================  ============  ======  ============  ======

Registers are 52.4% of Release 3.0's standard cells and logic 32.1%. Neither netlist holds a hold multiplexer. Three
MUX2 cells lie outside the spare clusters in Release 3.0 and four in Release 4.0, and none feeds a register from its
own Q. Synthesis folds each hold into the AOI or OAI gate before D instead. The script counts the registers whose D
is driven by a gate that reads their own Q, through buffers and inverters, as given below.

.. code-block:: text

   layout    hold mux2   hold um2  fed back  by XOR  by other  gates um2
   before            0          0     1,076     456       620     13,417
   after             0          0       665     435       230      8,831

In Release 3.0, 620 registers read their own Q through a gate other than an XOR (456 more through an XOR, counters
and the like), and the gates that read it take 13,417 um2, which the classes count as logic. In Release 4.0, 230
remain. The count takes state registers whose next value depends on their own as well, and it misses a hold that
lies deeper than the gate before D, so it shows where holds are merged without counting them exactly. Release 4.0
gated 1,297 bits, while its count fell by 390.

Units
=====

A selection of the units at the finish is given in the table below. The other units are the banks' own logic, the
parameter memory's logic, the AXI port and bridge, the synchronizers, the port buffers and the few cells that reach
no endpoint.

========================  ============  ============  ============
Unit, um2                 Release 3.0   Release 4.0   Difference
========================  ============  ============  ============
Trajectory stepper        347,465       385,286       +37,821
Epoch engine              167,976       153,271       -14,705
Farrow interpolator       81,262        81,068        -194
Carrier rotator           66,940        68,008        +1,068
History writer            53,040        53,492        +452
CSR block                 25,460        26,022        +562
History reader            24,240        24,171        -69
Clock tree buffers        24,364        25,824        +1,461
Hold buffers              19,779        9,146         -10,632
Channel summation         15,691        15,335        -356
Spare cells               11,463        11,693        +230
Frame sequencer           7,643         6,577         -1,066
Ties and antenna          4,708         4,703         -5
Other units               16,648        16,613        -35
Total                     866,679       881,209       +14,530
========================  ============  ============  ============

The stepper is 40.1% of Release 3.0 and grows by the isolation's AND gates in Release 4.0. The engine shrinks by
14,705 um2 with its gates. In Release 3.1 the engine and the CSR block move 7 um2 to the spare cells that the ECO
used, and no other unit changes.

Outline derived at 56%
======================

The derivation of specification 12.5.1, applied to each finished layout, gives the figures in the table below.

==============================================  ========================  ========================
Figure                                          Releases 3.0 and 3.1      Release 4.0
==============================================  ========================  ========================
Cells and SRAMs, fill aside                     1,146,250 um2             1,160,779 um2
Core at 56% utilization                         2,046,874 um2             2,072,820 um2
Rows, core height                               320, 1,209.60 um          322, 1,217.16 um
Core width                                      3,525 sites, 1,692.00 um  3,547 sites, 1,702.56 um
Die                                             1,718.605 x 1,227.575 um  1,729.175 x 1,235.125 um
Die area                                        2,109,717 um2             2,135,747 um2
Over the goal of 2,020,000 um2                  89,717 um2 (4.44%)        115,747 um2 (5.73%)
Standard cells to recover                       49,690 um2 (5.7%)         64,219 um2 (7.3%)
==============================================  ========================  ========================

Release 3.0's finish derives one row fewer than its own die of 321 rows (2,122,712 um2), which was derived from the
larger layout of the trial (R15). The largest die within the goal has 313 rows, a core of 3,448 sites by 313 rows
(1,655.04 x 1,183.14 um, 1,958,144 um2) and a die of 1,681.54 x 1,201.10 um (2,019,698 um2). At 56% that core takes
at most 1,096,560 um2 of cells and SRAMs, so at most 816,989 um2 of standard cells beside the SRAMs' 279,571 um2.
Release 3.0 must lose 49,690 um2 (5.7%) to reach it. Release 4.0 is not a better start, since its isolation alone
outweighs the saving of its gates.

Plan of means
=============

The means were tried in short runs of the synthesis and of single layout stages, with the compact layout's settings
in Release 3.0's outline. Each was judged at the stage where it acts, and none was taken to a finished layout. The
table below gives the saving expected from those runs against the budget. The trial of all the means together,
taken to a finished layout, gives the measured saving.

==============================================  ==========================  ==========
Means                                           Expected saving, um2        Measured
==============================================  ==========================  ==========
Clock gates in place of hold logic              about 15,700, and part of   see R25
                                                the hold cells
Synthesis at high effort                        about 8,350                 see R25
Hold margin of 0.03 ns, SRAM inputs at 0.10 ns  4,000 to 6,000              see R25
Speed priced at half the default share of area  about 3,500                 see R25
Recovery down to +0.10 ns                       about 6,100 (Release 4.0)   see R25
Sum of the first four                           about 31,000 to 35,000      see R25
==============================================  ==========================  ==========

Synthesis infers ``sg13g2_slgcp_1`` gates from the register enables, with the test enable on ``scan_en``, as Release
4.0 does, but without its stepper isolation. The plan costed them at 16,400 um2 as MUX2 cells for 1,297 bits, which
the netlists do not have. The saving was therefore measured at synthesis instead. Revision 3 with the gates comes to
640,182 um2 against 655,909 um2, 15,727 um2 less, and Release 4.0's hold cells came to 9,408 um2 less than Release
3.0's. How much of that fall the gates bring without the isolation is left to the trial.

Synthesis at high effort, set in the job's own synthesis option file, gave 911,405 um2 of cells and SRAMs by the
synthesis estimate, against 919,753 um2 with the gates at the default effort, 8,348 um2 less. The highest effort
saved 3,150 um2 more for three minutes of synthesis, and the option file keeps the high effort.

Hold repair keeps 0.03 ns in hand in place of 0.10 ns at every end but the SRAMs' inputs, which keep 0.10 ns through
a hold uncertainty on their clock pins during hold repair. A trial of the tree stage alone cut its hold and delay
cells from 5,543 to 1,909 um2 (3,634 um2 less), and 4,000 to 6,000 um2 is expected at the finish, where the routed
repair adds its own. Speed priced at half the layout tool's default share of area (its
price of speed at 0.6) saved 3,500 um2 at global route in a trial. Recovery down to a setup slack of +0.10 ns is the
plan's figure of 6,100 um2 for Release 4.0, which ran it together with the gates. It was not measured apart in this
record, so the sum leaves it out.

The means in the table below were examined and not taken.

==========================  =======================================================================================
Means                       Finding
==========================  =======================================================================================
Shared tie cells            The repair gives every SRAM constant pin its own tie cell and undid a
                            grouping into eights. All 646 ties stayed, so their 4,703 um2 stays in the budget.
Smaller tree leaves         ``sg13g2_buf_4`` or ``sg13g2_buf_2`` in place of the tree builder's ``sg13g2_buf_8``
                            leaves changed the tree by -260 to +1,300 um2 and added 6,000 to 9,000 um2 of hold
                            cells.
CSR block's ungated flops   The CSR block's 229 flops get no gate (up to 4,200 um2 in the plan). By the synthesized
                            netlist 185 of them have an enable, as do 37 ungated flops of ``u_port`` and 32 of
                            ``u_memory``. A synthesis view without the clock-to-clock bounds gave the same 245
                            gates, so the crossing exception is not the cause. Synthesis reports 1,078 bits in small
                            sets and 132 with a late or untimed enable. The cause is open.
Slack spent on area         Slack given to area in global placement saved 1,000 um2 at global route, and together with
                            the lower hold margins it failed the tree stage's fanout check on ``scan_en``.
Placement without timing    After global placement without timing, the spare-cell stage found no ``scan_en`` leaf
                            with room for a cluster's flops.
Stepper isolation           About 37,000 um2 (the stepper grows by 37,821 um2 in Release 4.0), left out since the
                            power goal of 52.04 mW does not need it. Release 3.1 measured 52.04 mW without it.
==========================  =======================================================================================

The means costed here reach about 31,000 to 35,000 um2 of the 49,690 um2 needed. The rest must come from the
shorter wires of a smaller die, which need fewer rebuffers, and from further means, which the trial measures
(R25). The budget and the means stand in the specification's section 12.8. The faults that the breakdown found in
the plan are listed in the design review's section 8 (DR-C6, DR-C7).

Not run or checked
==================

The breakdown ran no layout, synthesis or sign-off, and no check but its own. The runs of the means stopped at the
stage where each acts, so their savings at the finish are estimates, and savings measured apart may overlap. The
cause of the CSR block's ungated flops was not found. The class of a buffer rests on the name that its step gave
it, and a cell resized by a later step keeps its class. A cell that reaches several units is shared among them by
their endpoints, so the unit figures are an attribution and not a measurement. The hold count sees only a gate that
drives D directly, and the area that a clock gate frees was measured at synthesis alone.
