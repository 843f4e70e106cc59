.. ----------------------------------------------------------------------------
.. r29_window_trial.rst : long-window trial, history read and first layout
.. ----------------------------------------------------------------------------

============================================================
R29 Long-window trial: cells, the history read, first layout
============================================================

Revision 4 (``window/rtl.patch`` over revision 3) was synthesized with ``make window-synth THREADS=8`` and laid out
with ``make window-layout THREADS=8`` in the estimated outline of 3,646 sites by 331 rows (die 1,776.81 x
1,269.15 um), with the compact layout's means as the layout's own settings (``flow/rre12w.tcl``). The workload
activity for the power pricing came from revision 3's bench on revision 4's RTL, which then differed from it only
in the ``CONFIG`` read. Endpoints were counted by class with ``flow/class_report.tcl``, the history read and
address paths were reported with ``flow/history_report.tcl``, and ``make window-area`` derived the outline.

Synthesis
=========

The highest-effort synthesis took 2 minutes 44 seconds. The table below gives its counts beside the compact
layout's synthesis of revision 3.

==========================================  ==================  ==================
Figure                                      rre12c (R27)        rre12w (R29)
==========================================  ==================  ==================
Cells                                       35,264              35,256
Standard cells, synthesis estimate          628,679 um2         629,290 um2
Scan flop candidates (dfrbpq)               7,143               7,155
Inferred clock gates                        245                 233
History SRAMs                               230,082 um2         353,926 um2
==========================================  ==================  ==================

The wider addresses cost nothing visible, and the cell count is 45% of the ceiling of 78,000.

Placement
=========

The placed design held 800,584 um2 of standard cells and 1,203,999 um2 with the SRAMs. With ideal clocks one class
failed, the history read, by 35 ps on 1 of its 64 ends:

.. code-block:: text

   class              endpoints failing under_0.1  worst_ns  worst path
   history_address            4       0         0     0.369  u_sequencer.chan_s0[0] -> g_bank[0].u_bank.u_sram/B_ADDR[4]
   history_read              64       1        64    -0.035  g_bank[1].u_bank.u_sram/B_DOUT[13] -> u_reader.sample_s2[1][13]/D
   stage_s1                   7       0         0     0.310  u_sequencer.chan_s0[0] -> u_reader.span_s1[8]/D

The read is 6.713 ns at the slow corner with the 5% late derate, and the capture flop's setup 0.322 ns. The read
address is not the 6 ns path that the channel bits give. Its row bits come from the tap offset of the slot's delay
through the bank select, and arrive at 7.18 ns against the macro's negative setup of -0.473 ns.

The history read after the tree
===============================

After the tree the read missed by up to 0.146 ns on 27 of its 64 ends, and no other class failed. The builder had hung both clock pins of each bank on a leaf
of its own with a 1x buffer, and the banks' clock arrived 0.247 ns after the capture flops'. The advance of
specification 12.9 came first: ``lift_macro_clocks`` (``macro_clock_lift 2``) hangs the clock pins of the two
banks of each column on an 8x buffer placed between them and fed from the tree net two levels above the leaves. The
table below gives the clock tree stage before and after it, at the slow corner for setup and at both corners for
hold, with the tree, repair and recovery run alike.

=============================================  ==================  ==================
Figure after the tree                          Leaves (no lift)    Lift of 2 levels
=============================================  ==================  ==================
SRAM clock latency, bank 1, slow               1.660 ns            1.421 ns
Capture flop clock latency, same path          1.413 ns            1.410 ns
Read, ``B_CLK`` to ``B_DOUT``                  6.735 ns            6.712 ns
History read setup (S2), slow                  -0.146 ns           +0.113 ns
Read address setup, slow                       +0.375 ns           +0.391 ns
Write port setup, slow                         +1.084 ns           +1.590 ns
Read address hold, slow and fast               +0.631, +0.227 ns   +0.691, +0.225 ns
Write port hold, slow and fast                 +0.383, +0.156 ns   +0.388, +0.144 ns
Capture flop hold, slow and fast               +5.781, +2.056 ns   +5.658, +2.002 ns
Worst setup slack, whole design                -0.146 ns           +0.113 ns
=============================================  ==================  ==================

The advance of 0.239 ns closed the read with the address path still 0.39 ns in hand, so it stays within the bound
that the address slack sets. Repair after the lift took back what it could of the address path, and the hold at
every SRAM input kept its margin at both corners. The two further means of the plan were not needed: the capture
leaves stay in the tree's slew aim, since a faster capture leaf would also clock the capture flops earlier, and no
clock latency on the capture flops holds S3, which keeps 0.310 ns (86.1% of the period) on the finished layout.

Finished layout
===============

Global and detailed routing, the routed repair and the finish took 35 seconds. The router left no violation, and
the flow's own figures at the finish were +0.117 ns of setup and +0.038 ns of hold. The finished layout holds
816,709 um2 of standard cells (43,723 cells), 1,220,124 um2 with the SRAMs, 55.72% of the trial core. On the
extracted wires the read has +0.187 ns at the slow corner, the read address +0.578 ns, and the read address hold
+0.566 ns at slow and +0.184 ns at fast. The outline derived from it is the estimated one:

.. code-block:: text

   core height at 1.4:1, 1,247.5 um, in whole rows of 3.78 um                  331 rows, 1,251.18 um
   core width, the die less 13.44 um west and 12.9 um east, in 0.48 um sites   3,646 sites, 1,750.08 um
   die                                                                         2,255,038 um2
   die goal 2,362,000 um2: the derived die meets it, 106,962 um2 (4.53%) under

Unchecked here
==============

Neither the bench of revision 4 nor the sign-off had run on this layout. The first sign-off of the frozen outline
is R30.
