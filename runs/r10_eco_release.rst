.. ----------------------------------------------------------------------------
.. r10_eco_release.rst : first release run of the saturation status ECO
.. ----------------------------------------------------------------------------

==================================================
R10 First release run of the saturation status ECO
==================================================

Revision 2 of the block (specification 6.7) is made as a functional ECO on the routed database of Release 1.0
(specification 12.3). This run signed off the ECO of commit b15c074. It showed that the new clock leaves loaded
released branch nets of the clock tree, and the next run (R11) signs off the ECO with the leaves moved, which is
Release 1.1. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of that commit with an empty
build folder: it rebuilt Release 1.0 from the RTL, signed it off under ``signoff/rre.toml`` with the project's own
scripts, then built the ECO on the released routed database and signed it off under ``signoff/rre_eco1.toml`` with
the same scripts on the ECO layout. ``signoff run signoff/rre_eco1.toml --release`` then ran on the same build. The
whole ``make signoff`` took 38 minutes on 8 threads, and the release run 7. Their verdict lines were these:

.. code-block:: text

   make signoff, Release 1.0:  PASS  drc          3 of 3 items passed, 1023 s
                               N/A   record       15 figures were written to runs/signoff.csv, not compared
                               SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, ECO:          PASS  frozen       7 of 7 items passed, 143 s
                               PASS  drc          3 of 3 items passed, 1026 s
                               PASS  goals        7 of 7 items passed, 0 s
                               N/A   record       15 figures were written to runs/signoff.csv, not compared
                               SIGNOFF PASS rre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   --release, ECO:             PASS  drc          3 of 3 items passed, 328 s
                                       note: the kit's extra rules were not run: this is a release of over 10,000 cells
                               PASS  record       17 of 17 items passed, 0 s
                               SIGNOFF PASS rre-eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 came out byte for byte as released: the rebuilt GDS has the SHA-256 sum bcee36e7... and the DEF
a287f6cc..., as in R09, and every figure of ``rre`` in ``runs/signoff.csv`` is unchanged.

What the ECO added
==================

The splice stage added the synthesized piece of 132 cells, 18 of them scan registers (the 16-bit count, the status
flag and the registered saturation of the output sample), and four clock leaves: three ``sg13g2_buf_4`` on
branches of ``clk`` and one ``sg13g2_inv_4`` on the gated ``clk_pipe`` branch, at the level of the neighbouring
leaves. The registers take the core reset and the scan enable from nets traced to those signals' sources, and join
chain 8 in two local links, which then holds 628 flops. Timing repair on the new cells alone then added or resized
32 cells, from a setup slack of -0.008 ns to +0.172 ns in the flow's own timing. The count and the status flag stand
in the north of the core, left of its centre, beside the control registers' read mux, and the sum's taps and the
registered saturation of the output sample in the south-east (picture below).

The frozen check against the Release 1.0 DEF found no change to ports, pin order, pins, outline, placement or clock
tree, beyond the new leaves and registers that ``[frozen] except`` lists. The figures against the ECO's own goals:

==================  ========  ======
Figure              Measured  Goal
==================  ========  ======
``cells_added``     167       <= 250
``cells_removed``   0         <= 0
``cells_moved``     0         <= 0
``nets_rerouted``   305       <= 450
==================  ========  ======

The goals were written into the configuration from the plan (a piece of about 130 cells, four leaves and room for
repair buffers), but only after trial splices had run and shown about these figures, not before the ECO first ran.

Release 1.0 against Release 1.1
===============================

==============================================  ==================================  ==================================
Figure                                          R09, Release 1.0                    R10, Release 1.1
==============================================  ==================================  ==================================
rtl check, equiv                                7 of 7, 6 of 6                      7 of 7, 6 of 6
Setup slack, func, slow corner                  +0.477 ns                           +0.142 ns
Setup slack, shift, slow corner                 +1.727 ns                           +0.610 ns
Hold slack, fast corner, both modes             +0.091 ns                           +0.091 ns
Hold slack, slow corner                         +0.243 ns                           +0.243 ns
Port register skew of ``clk``, slow corner      0.065 ns                            0.104 ns
Clock slew, worst pin                           61 ps                               61 ps
Power, workload at typical                      45.1 mW                             45.3 mW
Static IR drop, VDD and VSS                     0.073%, 0.065%                      0.073%, 0.065%
Cells, buffers and ties aside (signoff size)    34,560                              34,590
Cell area, utilization                          701,770 um2, 55.7%                  704,258 um2, 55.8%
Wire length                                     2,007,610 um                        2,026,500 um
DRC markers, LVS                                0, clean                            0, clean
Verdict                                         SIGNOFF PASS                        SIGNOFF PASS
==============================================  ==================================  ==================================

The worst setup path is the one of Release 1.0, from the parameter SRAM's read data to ``u_csr.read_data[10]``; it
now passes the piece's merge gate (``eco1__140_``, an ``sg13g2_a21o_1``, 0.24 ns at the slow corner), which takes
+0.477 ns to +0.142 ns. The repair works to the flow's setup margin of 0.15 ns, which the flow's own timing met
at +0.172 ns, so the merge gate was left at its smallest drive. The worst shift-mode setup path is now the clearing write's decode from the bridge's held address into
``u_csr.sat_count[7]``, which the crossing bound of 7.299 ns times in both modes. The port register skew of ``clk``
rose because the new leaf ``eco1_clkbuf_leaf_2_clk`` stands about 250 um from the branch buffer
``clkbuf_5_1__f_clk`` that drives it: the branch net's load rose from 21 to 50 fF, and the three released leaves on
it clock 65 ps later (the flow's timing, ``u_engine.feedback[18]`` at 1.346 against 1.281 ns). Every figure stays
within its bar.

Every new leaf stood at the centre of its registers, so its branch net carried the distance: the two leaves on
``clknet_5_2__f_clk`` about 120 um from their branch buffer, which drives six released leaves, and the ``clk_pipe``
leaf about 360 um from ``clkbuf_4_11__f__00164_``, which drives seven. The next run places each leaf beside its
branch buffer instead (R11).

The project's own scripts
=========================

Every one of the project's own scripts passed in the same ``make signoff``, on both layouts. The table gives the
ECO layout's results; those of Release 1.0 were the same as in R09.

==============================================  ==================================================================
Script                                          Result on the ECO layout
==============================================  ==================================================================
equivalence proof (``make eco-equivalence``)    patched RTL to its synthesis, and that to the ECO's final netlist:
                                                both EQUIVALENT, the checker's certificate accepted
``stage_balance.py``, routed and extracted      every stage 68.7% to 86.4% of the period; S8 is now
                                                ``u_sum.saturated_s8`` at 86.4%, S7 least
``clone_report.py``                             15 clones of 5 registers, at most 14 pins a group, 8 a net (the
                                                release's placed report: the ECO adds no clone, and the splice stage
                                                stops if it touches a cloned register's net)
``check_floorplan.py`` on the ECO's final DEF   8 checks passed; chains of ``clk`` 610 to 628 flops, ``axi_clk`` 95
``scan_flush.py``                               all ten chains flushed, chain 8 with 628 flops, 1.8 s
``xcheck.py --patch eco/rtl.patch``             no unknown control output with traffic through 400 resets, 2.5 s
``pipeline_latency.py``                         8 register stages from the stepper to the output register
``check_views.py`` (in ``make eco-views``)      passed; the ECO's LEF equals the release's (``diff``)
==============================================  ==================================================================

Found and fixed on the way
==========================

The first tap search took the sum's bits before the output bias was added, which matched on random samples. The
command's equiv and rtl checks then failed on ``u_sum.saturated_s8``, and a counterexample with a total Q of
0x3F80003A showed the difference. The search now adds corner samples and proves every chosen tap equal to the sum's
bit with a SAT proof, which fails on the earlier choice (design review, DR-E14).

Unchecked and weaknesses
========================

- The release run leaves out the kit's extra DRC rules, which the whole run ran and passed on both layouts. The DRC
  deck checked no metal density. The SRAMs are black boxes in DRC and LVS.
- The record was written by the whole run, so the release run's record item compares the same layout with itself.
- The rtl check is no full proof on either layout: on the ECO, 263 of 17,723 compare points rest on 20,000 random
  cycles, behind the cloned registers (R07).
- Mutant draws other than the default left survivors in the release's logic on the patched design: on this build,
  ``--only mutants --seed 3`` caught 27 of 30 and 20 of 20 in control logic, and ``--seed 4`` 25 of 30 (under the
  bar of 85%) and 18 of 20. The default draw passed. The bench's checks added for them are in R11.
- The merge gate on the read data costs 0.24 ns of the worst path, and a larger gate was not tried. The leaves'
  placement is changed in R11.

The layout picture (``doc/images/rre_eco1_layout.png``, by ``make eco-picture`` from this build) circles the 167
added cells on the Release 1.0 layout.
