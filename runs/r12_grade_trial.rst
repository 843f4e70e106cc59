.. ----------------------------------------------------------------------------
.. r12_grade_trial.rst : trial of the 150 MHz grade through the clock tree
.. ----------------------------------------------------------------------------

=========================================
R12 Trial of the 150 MHz grade rre150
=========================================

The grade lays out revision 2 (specification 6.7) afresh at 6.666 ns (specification 12.4). The trial took the
release's flow unchanged on the grade's own folder: revision 2 synthesized against ``constraints/rre150_func.sdc``,
Release 1.0's floorplan, grid, scan, cloning and placement scripts, and the clock tree stage with its repair, all at
the new period and on 8 threads. The only grade setting was the period (``flow/rre150.tcl``). Synthesis took about 1.5
minutes and the stages to the clock tree 27 seconds.

The plan expected five classes of endpoints to fail at 6.666 ns, from Release 1.0's routed layout timed at the new
period: the parameter SRAM's read data into the epoch engine and ``u_csr.read_data``, epoch engine control, S1's
``load_frame`` compare, revision 2's ``u_sum.saturated_s8`` and S4 to S6. The trial counted the endpoints of each
class with ``flow/class_report.tcl``, which groups every endpoint within 0.5 ns of failing by its start and end
register. It ran on the detailed placement (ideal clocks, placement parasitics) and on the clock tree stage
(propagated clocks, after the stage's repair).

Synthesis
=========

Synthesis at 6.666 ns gave 36,394 cells (5,590 registers) and 848,411 um2 with the SRAMs, against 35,408 cells and
838,871 um2 of the same flow at 7.299 ns on the release's RTL. Its own estimate met the period by 9 ps.

.. code-block:: text

   Note: [FLOW-040] 36394 cells, 5590 of them registers, area 848411.1; the clock of 6.67 ns is met with 0.009 ns
   to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Classes
=======

The table gives each class's endpoints within the window, those that fail, those under +0.1 ns, and the worst slack
at the slow corner.

==========================================  =========  ===================  ===================
Class                                       Plan       Detailed placement   After the tree
==========================================  =========  ===================  ===================
Parameter SRAM read into the engine         118 short  192, 0 fail, +0.047  192, 0 fail, +0.045
Parameter SRAM read into ``read_data``      1 short    32, 0 fail, +0.101   32, 0 fail, +0.095
Epoch engine, register to register          2 short    485, 2 fail, -0.013  408, 0 fail, +0.147
S1 ``load_frame`` into the reader           -0.21 ns   6, 0 fail, +0.266    6, 0 fail, +0.277
S8 ``u_sum.saturated_s8``                   -0.35 ns   1, 0 fail, +0.159    1, 0 fail, +0.255
S4, S5, S6 interpolator products            -0.03 to   +0.269, +0.399,      +0.168, +0.236,
                                            -0.08 ns   +0.268               +0.177
Ports                                                  none in the window   1, +0.452
==========================================  =========  ===================  ===================

Only two endpoints failed, both in the epoch engine before the tree (``u_engine.step[1]`` to
``u_engine.y_term[3]``, -0.013 ns with ideal clocks), and the clock tree stage's repair closed them. No class of the
plan failed. The stage balance of the placement gave S1 87.2%, S3 85.4%, S4 86.8%, S5 85.5%, S6 87.3%, S7 76.4% and
S8 88.6% of 6.666 ns, every stage above the 60% floor (4.0 ns).

Why the plan's classes close
============================

The plan's figures came from Release 1.0's netlist, synthesized and repaired for 7.299 ns, timed at 6.666 ns. The
trial synthesizes and repairs for 6.666 ns, which is the third fix of the plan's order (synthesis and repair settings
for the period) taken in the trial itself. On the parameter SRAM's read paths the clock-to-output stays as it was,
and the logic after the SRAM's pin shrinks. In the release's sign-off, ``A_DOUT[22]`` reaches ``u_engine.coef1[22]``
0.834 ns after the SRAM's output switches. In the grade's routed sign-off (R13), ``A_DOUT[9]`` reaches
``u_csr.read_data[9]`` 0.455 ns after. The release's read data passed a pair of ``inv_2``, whose second stage drove six
loads at a slew of 0.45 ns, and the grade's passes an ``inv_8`` and a repair ``inv_8`` at slews near 0.06 ns. The SRAM's clock pin and the capture registers keep the same relation as in the release (the
SRAM's pin at 1.264 ns, late, and the register at 1.184 ns, early, at the slow corner), so no advance is built
into the tree.

The clock advance of the parameter SRAM (design review DR-S2) was therefore not built: no report asked for it, and
it would move hold at the SRAM's inputs for no gain on a failing endpoint. The plan's later fixes (floorplan,
clones without a buffer level on S4 to S6, RTL) were not needed either. The grade has one clone, of
``u_interp.mu_s4[0]``, against 15 in the release, since synthesis at the shorter period already drives the fraction
registers harder.

The build went on to routing and a whole sign-off without any change (R13).
