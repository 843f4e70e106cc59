.. ----------------------------------------------------------------------------
.. r15_derivative_trial.rst : first synthesis and trial of the derivative
.. ----------------------------------------------------------------------------

==============================================
R15 First synthesis and trial of rre12
==============================================

The derivative is revision 2 at ``CHANNELS`` = 12, with the top renamed to ``rre12`` and ``SCAN_CHAINS`` = 11
(``derivative/rtl.patch``). The trial synthesized it against ``constraints/rre12_func.sdc`` and took the release's
stage scripts through to the finished layout on the derivative's own folder, on 8 threads. The derivative's
settings (``flow/rre12.tcl``) gave the plan's estimated outline, the top's name, eleven chains and a spare reach
of 150 um. The spare clusters were made in the stitch stage, after global placement and before the chains, on
commit 4ea3e88. Synthesis took 14 seconds and the stages to the finished layout about a minute.

Synthesis
=========

Synthesis gave 39,010 cells with 7,142 registers and 935,294 um2 with the SRAMs, against the plan's 38,274 cells
and 7,124 registers from the early RTL. Its own estimate met the period by 0.05 ns.

.. code-block:: text

   Note: [FLOW-040] 39010 cells, 7142 of them registers, area 935294.2; the clock of 7.30 ns is met with 0.05 ns
   to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Placement and classes
=====================

The outline was the plan's estimate, a die of 1,699.18 x 1,213.70 um with a core of 3,485 sites by 316 rows. The
table gives the flow's own figures at each stage.

=================  ==========  ========  ==================  ==================================
Stage              WNS, ns     Hold, ns  Utilization         Note
=================  ==========  ========  ==================  ==================================
detail_place       +0.313      -0.509    56% (1,120,788)     ideal clocks, before hold repair
clock_tree         +0.373      +0.097
finish             +0.446      +0.093    57.6% (1,149,984)
=================  ==========  ========  ==================  ==================================

``flow/class_report.tcl`` counted every endpoint within 0.5 ns of failing by its class. None failed at any of the
three stages. The closest classes at the detailed placement were the stepper (81 endpoints, worst +0.313 ns from
``u_sequencer.chan_s0[0]`` through the 12-way select to ``u_stepper.g_bank[7].d2[34]``), S4 (+0.388 ns), the
engine (+0.440 ns) and the parameter SRAM's read into ``u_csr.read_data`` (+0.475 ns). The plan expected S1's
12-way select to fail first. It kept +0.313 ns, with 85.3% of the period in S1's worst stage path. The stage
balance at the placement was S1 85.3%, S3 81.0%, S4 87.0%, S5 82.6%, S6 82.0%, S7 71.1% and S8 80.7% of 7.299 ns.

No class needed a fix, so neither clones of the channel index beyond the flow's own, nor repair settings, nor the
registered one-hot select of the plan were built, and the RTL stays revision 2's.

Spare cells
===========

The stitch stage placed 52 clusters of 11 spares and 4 ties, the first in the middle of the tap channel, and
stitched the 104 spare flops into the ten ``clk`` chains (716 or 717 flops each, the ``axi_clk`` chain 95). With
them in place, the equivalence proof of the placed netlist against the synthesized one passed, and a sign-off run
of ``constrained``, ``rtl``, ``equiv`` and ``structure`` on the trial's layout passed every item.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  constrained  19 of 19 items passed, 267 s
   PASS  rtl          7 of 7 items passed, 414 s
           note: not a full proof: 305 of 22355 compare points rest on 20000 random cycles

The early sign-off of the placement passed ``lock``, ``exceptions``, ``constrained`` and ``sdc``.

Outline
=======

The trial is the first full pass, so the outline was fixed from it. Its 1,149,984 um2 of cells and SRAMs over
0.56 gives 2,053,543 um2 of core, which the site and row grid rounds up to 3,536 sites by 321 rows (1,697.28 x
1,213.38 um). The die of 1,723.89 x 1,231.35 um holds 1.4:1 on the 5 nm grid with the release's core margins and
is 2,122,712 um2, under the limits' die budget of 2,170,000 um2.

The flow at the fixed outline first stopped in the clock tree stage: ``a net of scan_en drives more than 8
loads``. Placement had already buffered ``scan_en``, so the spare flops, joined to the port's net, gave it 106
loads, which no repair split. In the trial the hold repair had split it by chance. Each cluster's flops now take
the enable from the nearest leaf of the ``scan_en`` tree with room for two loads (design review DR-D5). The run at
the fixed outline then ended at +0.513 ns setup and +0.093 ns hold with 55.58% utilization (1,144,629 um2), 51
clusters, and the farthest register 140.8 um from a cluster.

Stepper region
==============

The plan places the stepper's twelve banks as one block around the select in the core's centre. An inclusive
region that held the stepper's 4,116 registers in a 760 x 540 um box at the centre gave -0.717 ns at the detailed
placement, against +0.247 ns without it at the same outline, so the region was not kept. Placed freely, 80% of the
stepper's registers lie between x 492 and 1,562 um and y 454 and 1,009 um, between the engine to the north and
the interpolator to the south, centre and east of the core.
