.. ----------------------------------------------------------------------------
.. r02_placement_n12.rst : first placement, CHANNELS = 12
.. ----------------------------------------------------------------------------

=====================================
R02 First placement at CHANNELS = 12
=====================================

The synthesized netlist at N = 12 was taken through floorplan, power grid, scan swap, global placement, cloning,
scan stitching and detailed placement at the planned outline of 1,605 x 1,145 um. Timing is at the slow corner with
5% OCV, 0.22 ns setup uncertainty and ideal clocks, read from ``detail_place.rpt``.

==========================  ===============  ================
Figure                      Global place     Detailed place
==========================  ===============  ================
Setup WNS, ns               +0.552           +0.272
Setup TNS, ns               0                0
Hold WNS (ideal), ns                         -0.517
Utilization                                  60%
==========================  ===============  ================

The worst setup paths ran from ``chan_s0`` to the stepper's p1 bank registers (the N-way select and the 48-bit
phase-rate add). Binding each clone group's loads to a 150 um box had taken an earlier netlist from -0.25 to
+0.10 ns. The hold figure is with ideal clocks and was left to the clock tree stage. Utilization was 60% against
the target 56%, so the outline was still to be set from measured area. This run decided nothing further, because
N = 8 was chosen from R01 the same hour.
