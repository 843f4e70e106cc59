.. ----------------------------------------------------------------------------
.. r13_grade_first_signoff.rst : first route and whole sign-off of the grade
.. ----------------------------------------------------------------------------

==================================================
R13 First route and whole sign-off of the grade
==================================================

The trial build of R12 was taken on through global and detailed routing, the routed repair, fill and GDS, with no
setting changed (commit 3212f6a, 8 threads). The stages from the clock tree to the finished layout took 20
seconds. ``signoff run signoff/rre150.toml`` then judged the finished layout in a folder of its own, in 21 minutes.
Every check passed but ``record``, which failed because ``runs/signoff.csv`` had no row for the grade yet:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 215 s
   PASS  drc          3 of 3 items passed, 1232 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rre150: run once with --record, and commit it
   SIGNOFF FAIL rre150 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Routing
=======

Global routing left 23 overflowing gcell edges before its repair and 2 after it, and detailed routing cleared
them with no violation. The flow's own timing, on its nominal extraction, moved as in the table below.

======================  ========  ========  =========================================
Stage                   WNS, ns   Hold, ns  Note
======================  ========  ========  =========================================
global route, before    +0.156    -0.014    global-route parasitics
global route, after     +0.167    +0.100    after repair
detailed route          +0.156    +0.064    extracted
routed repair           +0.156    +0.091    59 cells moved or added
sign-off                +0.193    +0.092    slow corner with 12% more capacitance
======================  ========  ========  =========================================

The worst setup path in sign-off runs from the parameter SRAM's read data into ``u_csr.read_data[9]`` (+0.193 ns),
the class that the plan expected to fail first. The classes of the finished layout, on the flow's extraction, were
all positive: parameter SRAM reads +0.156 ns into ``read_data`` and +0.195 ns into the engine, the engine +0.216 ns,
S1 +0.319 ns, S4 to S6 +0.287 to +0.319 ns, S8 +0.421 ns and ``u_sum.saturated_s8`` +0.456 ns.

Figures
=======

The grade's figures against those of Release 1.1 (R11) are given in the table below.

==============================================  ======================  ======================
Figure                                          R11, Release 1.1        R13, rre150
==============================================  ======================  ======================
Period of ``clk``                               7.299 ns                6.666 ns
Setup slack, func, slow                         +0.214 ns               +0.193 ns
Setup slack, shift, slow                        +1.542 ns               +1.224 ns
Hold slack, fast and slow                       +0.091, +0.243 ns       +0.092, +0.256 ns
Clock skew, port register skew, clock slew      0.156 ns, 0.057 ns,     0.096 ns, 0.040 ns,
                                                86 ps                   64 ps
Cells, buffers and ties aside (signoff size)    34,590                  35,668
Cell area, utilization                          704,521 um2, 55.8%      716,176 um2, 56.5%
Wire length                                     2,026,500 um            2,021,441 um
Static IR drop                                  0.073%                  0.077% (0.92 mV)
Power, workload at typical                      45.3 mW                 49.5 mW
DRC, LVS                                        clean                   clean
==============================================  ======================  ======================

Power rises with the clock, 9.5% for 9.5% more frequency. The project's own scripts passed on the same build:
stage balance 76.4% to 88.6% placed and 73.3% to 86.6% routed, clone groups of at most 17 pins and 8 a net,
the floorplan and scan check on the placed and finished layouts (chains of 610 to 611 flops on ``clk``),
scan flush, the four-state check on revision 2's RTL, a pipeline latency of 8, the proof of the finished netlist
against revision 2's RTL, the abstract against Release 1.0's (equal, 1,516 antenna lines against 1,494) and the
feed points against the committed ones (equal).

No fix was needed, so the release run (R14) builds the same layout from a clean checkout and writes the grade's
row of ``runs/signoff.csv``.
