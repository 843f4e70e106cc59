.. ----------------------------------------------------------------------------
.. r33_sixteen_freeze.rst : sixteen-channel RTL freeze, outline, first sign-off
.. ----------------------------------------------------------------------------

========================================================================
R33 Sixteen-channel RTL freeze, the outline and the first whole sign-off
========================================================================

With the model, vector generator and bench of revision 4 at N = 16 in ``sixteen/`` (twelve runs, all BENCH PASS on
the RTL in 37 seconds with ``make sixteen-tests``), the RTL of ``sixteen/rtl.patch`` was frozen unchanged from R32.
The workload activity was taken from the bench's own workload run, and ``make sixteen-views THREADS=8`` laid the
layout out again from placement, first in the trial's outline and then in the outline derived from it. The class
report, the history report and ``make sixteen-area`` were read on each, and ``make sixteen-signoff THREADS=8`` ran
the whole sign-off and the project's own scripts on the second, in 25 minutes 52 seconds.

The layout on the bench's own activity
======================================

On the bench's own activity, in the trial's outline of 351 rows with the bank clock three levels up, the finished
layout held 958,860 um2 of standard cells and 1,362,274 um2 with the SRAMs. The flow's figures at the finish were
+0.183 ns of setup and +0.065 ns of hold, and no class failed at placement, after the tree or finished. The read had
+0.168 ns after the tree and +0.183 ns finished, the address +0.412 and +0.480 ns.

Frozen outline
==============

``make sixteen-area`` derived the outline from that layout by the rule of specification 12.5.1:

.. code-block:: text

   cells and SRAMs of the finished layout, fill aside                          1,362,274 um2
   core at 56% utilization, 1,362,274 / 0.56                                   2,432,633 um2
   core height at 1.4:1, 1,318.2 um, in whole rows of 3.78 um                  349 rows, 1,319.22 um
   die height, the core with 7.56 um south and 10.4 um north, on a 25 nm step  1,337.20 um
   die width, 1.4 x 1,337.20 um                                                1,872.08 um
   core width, the die less 13.44 um west and 12.9 um east, in 0.48 um sites   3,845 sites, 1,845.60 um
   die                                                                         2,503,345 um2
   die goal 2,657,000 um2: the derived die meets it, 153,655 um2 (5.78%) under

The outline is two rows and 21 sites smaller than the estimate. Laid out again in it, the layout holds 960,090 um2
of standard cells and 1,363,505 um2 with the SRAMs, 56.00% of the frozen core, and derives the same outline again.
The table below gives the three layouts of the job at the flow's finish, the history figures from
``flow/history_report.tcl``.

=============================================  ==================  ==================  ==================
Figure, flow's finish                          R32, 351 rows       351 rows, own       349 rows, own
                                               (``rre12w``'s       activity            activity (frozen)
                                               activity)
=============================================  ==================  ==================  ==================
Setup, hold                                    +0.213, +0.068 ns   +0.183, +0.065 ns   +0.176, +0.063 ns
History read after the tree, finished          +0.344, +0.399 ns   +0.168, +0.183 ns   +0.206, +0.199 ns
Read address after the tree, finished          +0.336, +0.463 ns   +0.412, +0.480 ns   +0.344, +0.475 ns
Read address hold, fast, finished              +0.181 ns           +0.280 ns           +0.102 ns
Write port hold, fast, finished                +0.153 ns           +0.167 ns           +0.143 ns
Bank clock, capture flop, finished, slow       1.102, 1.425 ns     1.389, 1.487 ns     1.152, 1.261 ns
=============================================  ==================  ==================  ==================

First whole sign-off
====================

The sign-off passed every check but ``record``, which has no rows of ``rre16w`` in ``runs/signoff.csv`` before the
release run writes them:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rre16w (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=39069 die_area_um2=2.5033e+06 core_area_um2=2.4348e+06 cell_area_um2=9.6009e+05
   power_mw=55.587 period_ns=7.299 setup_slack_ns=0.23864 hold_slack_ns=0.043701

The worst setup path at the slow corner is the history read itself, ``g_bank[3].u_bank.u_sram/B_DOUT[15]`` to
``u_reader.sample_s2[3][15]``, at +0.239 ns. Hold is +0.044 ns at the fast corner (a clone of
``u_sequencer.chan_s0`` to the scan input of a capture flop) and +0.208 ns at the slow corner. Shift setup is +1.407
ns. The clock check gives a skew of 0.364 ns, a port register skew of 0.222 ns at slow, a slew of 119 ps at typical
and a mean ``clk`` arrival of 1.484 ns at the port registers. Static IR drop is 0.067% on VDD and 0.066% on VSS, DRC
has no marker, and LVS is clean. The workload draws 55.59 mW at typical (sequential 28.15, clock 6.37, logic 13.36,
SRAMs 7.70 mW by estimate), against 49.88 mW for ``rre12w`` (R31). The mutant draw caught 29 of 30. Its survivor was
``u_sequencer.valid_s0`` inverted in channel 12's frame-start test in ``history_writer.sv``, which asks for one more
sample of a channel while frames are held. A better test in the ``window`` run releases six held frames one row at a
time, each of which must start, and the same draw then caught 30 of 30 with the bench on that commit. The workload
activity of the better bench is byte for byte the same, so the layout stays as signed off here.

Every own script passed: the stage balance placed and routed (routed S1 82.4%, S3 88.4% with +0.176 ns, the lowest
S7 at 77.1%), the clone groups, the floorplan check placed and finished, the scan flush through all 13 chains, the
four-state check, the pipeline latency, the layout proof EQUIVALENT, the feed points equal to
``signoff/rre16w_power.toml``, and the spare cells on the placed, tree and finished layouts (50 clusters).

Not run or checked
==================

The read address at the sign-off's extraction was not read, since the sign-off reports only its worst paths, so the
address figures above are the flow's own. The layout proof has no failing cases of its own for this layout.
