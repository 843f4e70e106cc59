.. ----------------------------------------------------------------------------
.. r17_derivative_release.rst : Release 3.0, the twelve-channel derivative
.. ----------------------------------------------------------------------------

==========================================
R17 Release 3.0, the derivative rre12
==========================================

Release 3.0 is commit f2eacce. A clean clone of it, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which rebuilt Release 1.0, the ECO of Release 1.1, the 150 MHz grade and the derivative
from their sources to GDS and views and judged each with ``signoff`` and the project's own scripts, in 100 minutes
and 44 seconds. ``signoff run signoff/rre12.toml --release`` then judged the derivative on the same build in 10 minutes, with the
release bars and the ``record`` check against the rows that the first run wrote into ``runs/signoff.csv``.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rre150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, rre12: SIGNOFF PASS rre12: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on every layout. On the derivative these were the stage balance placed and routed, the
clone groups, the floorplan and chain check on the placed and finished layouts, the scan flush through all eleven
chains, the four-state check on the patched RTL, the pipeline latency (8 stages), the equivalence proof of the
finished netlist against the RTL (EQUIVALENT in both steps), the feed points against the committed ones, the spare
cell check on the placed and finished layouts and the view check with its test-mode views and names. The GDS of the
three earlier releases came out at their released bytes, and the derivative's equals that of the build that the
documents describe.

=================  ========================
Layout             GDS, SHA-256
=================  ========================
Release 1.0        bcee36e79ceb229f...
Release 1.1        237d7c5d942bd30f...
Release 2.0        9db32b57a243512f...
Release 3.0        be4283370491db83...
=================  ========================

Figures of the derivative
=========================

The derivative's sign-off figures are given in the table below.

===========================================  ================================================
Figure                                       R17
===========================================  ================================================
Setup slack, func, slow corner               +0.493 ns, parameter SRAM to ``u_csr.read_data[31]``
Hold slack, func, fast and slow corner       +0.097 ns, +0.255 ns
Setup and hold slack, shift                  +1.209 ns, +0.097 ns
Clock skew, port register skew, clock slew   0.124 ns, 0.059 ns, 61 ps
Crossings                                    2,988, all passed
Synthesized cells, logic cells, registers    39,005, 38,142, 7,142
Placed cells, cell area, utilization         49,857, 866,679 um2, 55.66%
Die                                          1,723.89 x 1,231.35 um, 2,122,712 um2
Static IR drop                               0.083% (1.0 mV)
DRC markers, router violations               0, 0
Power, workload at typical                   52.0 mW
Bench: throughput, feedback at L = 40        1.0, 511 cycles
Coverage, mutants                            100% and 100%, 100% and 100%
Stage balance, placed                        S1 88.2%, S3 77.9%, S4 81.5%, S5 82.5%, S6 83.3%, S7 71.7%, S8 81.1%
Stage balance, routed                        S1 85.3%, S3 80.3%, S4 83.2%, S5 83.9%, S6 84.3%, S7 73.8%, S8 81.4%
Clone groups                                 11 pins a group at most, 7 a net
Scan chains                                  ten ``clk`` chains of 714 or 715, ``axi_clk`` 95
Spare clusters                               45, farthest register 134.9 um, 3 in the tap channel
===========================================  ================================================

The worst hold path runs from the parameter memory's write data register into the SRAM's data pin at the fast
corner. Power is 6.8 mW above Release 1.1's 45.3 mW, for half as many channels again.

Not run in this run: the DRC deck's metal density, which the sign-off does not check, the extra DRC rules in the
release run (the whole run before it ran and passed them), and any sign-off of the test-mode views, which the view
check holds only to their ``scan_en`` arcs.
