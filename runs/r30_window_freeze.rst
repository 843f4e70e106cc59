.. ----------------------------------------------------------------------------
.. r30_window_freeze.rst : long-window RTL freeze, frozen outline, first sign-off
.. ----------------------------------------------------------------------------

=====================================================================
R30 Long-window RTL freeze, the outline and the first whole sign-off
=====================================================================

With revision 4's model, vector generator and bench in ``window/`` (twelve runs, all BENCH PASS on the RTL in 36
seconds with ``make window-tests``), the RTL of ``window/rtl.patch`` was frozen unchanged from R29. The workload
activity was taken again from revision 4's own bench, and ``make window-views THREADS=8`` laid the layout out again
from placement in the trial's outline. The history report, the class report and ``make window-area`` were read on
each layout, and ``make window-signoff THREADS=8`` ran the whole sign-off and the project's own scripts on the last.

The bank clock on the bench's own activity
==========================================

On the bench's own activity the tree came out differently, and the lift of two levels gained less. The table below
gives the clock tree stage for the three settings from the same placement, at the slow corner for setup and at
both corners for hold.

=============================================  ==================  ==================  ==================
Figure after the tree                          Leaves              Two levels          Three levels
=============================================  ==================  ==================  ==================
Bank clock latency (bank 1), slow              1.789 ns            1.702 ns            1.507 ns
Capture flop clock latency, same path          1.574 ns            1.574 ns            1.574 ns
Read, ``B_CLK`` to ``B_DOUT``                  6.734 ns            6.713 ns            6.713 ns
History read setup (S2), slow                  -0.095 ns           +0.013 ns           +0.208 ns
History read ends failing, of 64               48                  0                   0
Read address setup, slow                       +0.392 ns           +0.329 ns           +0.338 ns
Write port setup, slow                         +1.813 ns           +1.591 ns           +0.816 ns
Read address hold, slow and fast               +0.583, +0.233 ns   +0.654, +0.264 ns   +0.487, +0.167 ns
Write port hold, slow and fast                 +0.375, +0.160 ns   +0.413, +0.148 ns   +0.360, +0.154 ns
=============================================  ==================  ==================  ==================

At two levels the finished layout kept +0.065 ns on the read by the flow's estimate, under the recovery floor of
+0.10 ns, and derived 330 rows from 810,244 um2 of standard cells. Three levels advance the banks' clock by 0.282
ns, which puts it 0.067 ns ahead of the capture flops', and the read keeps +0.208 ns after the tree. The read
address keeps +0.338 ns, because repair after the lift works on its row bits, so the advance stays within the bound
that the address path sets. The hold at the bank inputs stayed above +0.16 ns at the fast corner in every setting,
but it did not grow with the advance as the plan expected. The worst hold paths start at a clone of
``u_sequencer.chan_s0`` and at the writer's data registers, whose own clocks come from other branches, and hold
repair works to the same target in each run.

Frozen outline
==============

The three-level layout is the first that meets every target, so the outline is derived from it. It holds 817,852
um2 of standard cells (44,274 cells), 1,221,267 um2 with the SRAMs, and derives the trial's outline:

.. code-block:: text

   core height at 1.4:1, 1,248.1 um, in whole rows of 3.78 um                  331 rows, 1,251.18 um
   die                                                                         2,255,038 um2
   utilization in the derived core: 55.77%
   die goal 2,362,000 um2: the derived die meets it, 106,962 um2 (4.53%) under

The trial's floorplan is therefore the frozen one, and the floorplan check holds 54% to 58% from here on (55.8%
placed and finished).

First whole sign-off
====================

The sign-off passed every check but ``record``, which has no rows of ``rre12w`` in ``runs/signoff.csv`` before the
release run writes them:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rre12w (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=8.1785e+05 ... power_mw=49.879 period_ns=7.299 setup_slack_ns=0.17976
   hold_slack_ns=0.039568

On the extracted wires the history read keeps +0.283 ns at the slow corner and the read address +0.524 ns. The
project's own scripts passed (stage balance placed and routed, clone groups, floorplan placed and finished, scan
flush, four-state check, pipeline latency, the layout proof EQUIVALENT, the feed points equal to
``signoff/rre12w_power.toml``), except the spare-cell check, which stopped on the 512 x 16 bank's LEF because the
script was not given the layout's history cell. Given it, the check passed on the placed, tree and finished layouts
(44 clusters), and ``make/rre12w.mk`` now passes it.
