.. ----------------------------------------------------------------------------
.. r31_window_release.rst : Release 6.0, the long-window derivative rre12w
.. ----------------------------------------------------------------------------

===================================================
R31 Release 6.0, the long-window derivative rre12w
===================================================

Release 6.0 is commit a7ad80c. A clean clone of it, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which rebuilt Releases 1.0, 1.1, 2.0, 3.0, 3.1, 4.0 and 5.0 and the long-window layout from
their sources to GDS and views and judged each with ``signoff`` and the project's own scripts, in 186 minutes 30
seconds. ``signoff run signoff/rre12w.toml --release`` then judged the long-window layout on the same build in 8
minutes 32 seconds, with the release bars and the ``record`` check against the rows that the first run wrote into
``runs/signoff.csv``. CI (``.ci/run``) ran on a clean clone of commit 078b15d, which adds to the release's CI the
long-window steps and leaves the grade's and the low-power layout's placements to ``make signoff``, in 21 minutes 9
seconds with the machine otherwise idle. Its 22 steps passed.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rre150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rre12lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12w: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, rre12w: SIGNOFF PASS rre12w: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on every layout. On the long-window layout these were the stage balance placed and routed,
the clone groups, the floorplan and chain check on the placed and finished layouts (55.0% and 55.8%, chains of 716
to 717 and 95), the scan flush through all eleven chains, the four-state check with the four RTL patches applied, the
pipeline latency (8 stages), the equivalence proof of the finished netlist against the RTL with the gate hints
(EQUIVALENT in both steps), the feed points against ``signoff/rre12w_power.toml``, the spare cell check on the
placed layout, after the tree and on the finished layout (44 clusters, farthest register 138.3 um), and the view
check with its test-mode views and names. The finished DEF and GDS of the long-window layout equal R30's byte for
byte, so R30's figures are this layout's.

The GDS of every earlier release equals its released bytes, as the table below gives.

=================  ========================
Layout             GDS, SHA-256
=================  ========================
Release 1.0        bcee36e79ceb229f...
Release 1.1        237d7c5d942bd30f...
Release 2.0        9db32b57a243512f...
Release 3.0        be4283370491db83...
Release 3.1        7ae92cc1c127f8d9...
Release 4.0        9df4732ebc69b23a...
Release 5.0        a3cbd12105515cf0...
Release 6.0        6fc1c979c0bee0ce...
=================  ========================

Figures
=======

The figures of the release run are given in the table below beside Release 3.0's (R17) and Release 5.0's (R28).

=============================================  ======================  ======================  ======================
Figure                                         Release 3.0 (R17)       Release 5.0 (R28)       Release 6.0 (R31)
=============================================  ======================  ======================  ======================
Die                                            2,122,712 um2           2,019,698 um2           2,255,038 um2
Standard cells, cells and SRAMs                866,679 um2,            814,519 um2,            817,852 um2,
                                               1,146,250 um2           1,094,089 um2           1,221,267 um2
Utilization, cells placed                      55.66%, 49,857          55.87%, 43,652          55.77%, 44,274
Power, workload at typical                     52.0 mW                 47.07 mW                49.88 mW
Sequential, clock, logic, SRAM                 26.78, 7.09, 12.50,     23.62, 5.82, 11.99,     23.95, 6.08, 12.22,
                                               5.67 mW                 5.64 mW                 7.63 mW
Setup slack, func, slow corner                 +0.493 ns               +0.180 ns               +0.180 ns
Hold slack, func, fast and slow corner         +0.097, +0.255 ns       +0.067, +0.262 ns       +0.040, +0.174 ns
Setup and hold slack, shift                    +1.207, +0.097 ns       +0.488, +0.067 ns       +1.334, +0.040 ns
Clock skew, port register skew, clock slew     0.125, 0.059 ns, 61 ps  0.234, 0.113 ns,        0.202, 0.104 ns,
                                                                       118 ps                  126 ps
Static IR drop                                 0.083%                  0.070%                  0.076%
DRC markers, LVS                               0, clean                0, clean                0, clean
Coverage, mutants                              100%, 100%              100%, 100%              100%, 100%
=============================================  ======================  ======================  ======================

The SRAMs' power rises with the larger banks, 7.63 against 5.64 mW by the estimate on the kit's typical Liberty,
and the rest is near the compact layout's, whose means this layout takes. The power stays 2.1 mW under Release
3.0's.

History read
============

The history read S2 keeps +0.283 ns at the slow corner on the extracted wires and the read address +0.524 ns. By
the flow's report on the finished layout (``make window-history``), the banks' clock pins sit at 1.317 ns of clock
latency and the capture flop of the worst read at 1.449 ns, so the read starts 0.132 ns ahead of the capture edge,
where on the tree's leaves it had started 0.215 ns after it (R30). The read itself is 6.706 ns with the derate. S3
keeps +0.744 ns, 81.3% of the period, on the routed stage balance.

Not run or checked
==================

The layout proof has no failing cases of its own for this layout, and the compact layout's cases stand for the same
proof flow. No further mutant draws were made in this run; the probe draws at seeds 2, 3 and 4 on revision 4's
sources are given with their survivors in the release notes. The power figures leave out glitches, since the run has
no cell delays, and the SRAMs' share is an estimate.
