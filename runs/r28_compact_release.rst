.. ----------------------------------------------------------------------------
.. r28_compact_release.rst : Release 5.0, the compact layout rre12c
.. ----------------------------------------------------------------------------

=============================================
R28 Release 5.0, the compact layout rre12c
=============================================

Release 5.0 is commit 298dde5. A clean clone of it, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which rebuilt Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 and the compact layout from their
sources to GDS and views and judged each with ``signoff`` and the project's own scripts, in 172 minutes 0 seconds.
``signoff run signoff/rre12c.toml --release`` then judged the compact layout on the same build in 8 minutes 5 seconds,
with the release bars and the ``record`` check against the rows that the first run wrote into ``runs/signoff.csv``.
CI (``.ci/run``) ran on a clean clone of commit 558d3ef, whose CI steps equal the release's, in 18 minutes 52
seconds beside R27's sign-off run on 8 threads, and on a clean clone of cf1d593, which adds only the records, in 17
minutes 50 seconds with the machine otherwise idle. Its 21 steps passed both times.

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
   --release, rre12c: SIGNOFF PASS rre12c: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on every layout. On the compact layout these were the stage balance placed and routed, the
clone groups, the floorplan and chain check on the placed and finished layouts (55.8% and 55.9%, with the derived
die of 313 rows printed), the scan flush through all eleven chains, the four-state check, the pipeline latency (8
stages), the bench comparison (38 files equal to revision 3's), the RTL check (no patch in ``compact/``), the
equivalence proof of the finished netlist against the RTL with the gate hints (EQUIVALENT in both steps), its two
cases (NOT-EQUIVALENT on the inverted output port, INCONCLUSIVE and so no pass on the held output register), the
feed points against ``signoff/rre12c_power.toml``, the spare cell check on the placed layout (farthest register
139.9 um), after the tree and on the finished layout (139.5 um, 43 clusters), and the view check with its test-mode
views and names. The finished DEF of the compact layout equals R27's byte for byte, so R27's figures are this
layout's.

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
=================  ========================

Figures
=======

The figures of the release run are given in the table below beside Release 3.0's (R17) and Release 4.0's (R23).

=============================================  ======================  ======================  ======================
Figure                                         Release 3.0 (R17)       Release 4.0 (R23)       Release 5.0 (R28)
=============================================  ======================  ======================  ======================
Die                                            2,122,712 um2           2,122,712 um2           2,019,698 um2
Standard cells, cells and SRAMs                866,679 um2,            881,209 um2,            814,519 um2,
                                               1,146,250 um2           1,160,780 um2           1,094,089 um2
Utilization, cells placed                      55.66%, 49,857          56.36%, 51,519          55.87%, 43,652
Power, workload at typical                     52.0 mW                 42.66 mW                47.07 mW
Sequential, clock, logic, SRAM                 26.78, 7.09, 12.50,     16.72, 6.98, 13.32,     23.62, 5.82, 11.99,
                                               5.67 mW                 5.64 mW                 5.64 mW
Setup slack, func, slow corner                 +0.493 ns               +0.370 ns               +0.180 ns
Hold slack, func, fast and slow corner         +0.097, +0.255 ns       +0.098, +0.249 ns       +0.067, +0.262 ns
Setup and hold slack, shift                    +1.207, +0.097 ns       +1.319, +0.098 ns       +0.488, +0.067 ns
Clock skew, port register skew, clock slew     0.125, 0.059 ns, 61 ps  0.149, 0.061 ns, 71 ps  0.234, 0.113 ns,
                                                                                               118 ps
Clock tree buffers                             24,364 um2              25,824 um2              18,358 um2
Static IR drop                                 0.083%                  0.085%                  0.070%
DRC markers, LVS                               0, clean                0, clean                0, clean
Coverage, mutants                              100%, 100%              100%, 100%              100%, 100%
=============================================  ======================  ======================  ======================

Area
====

The compact layout's standard-cell area by class against Release 3.0's is given in the table below, from
``scripts/area_breakdown.py`` (R24's breakdown of Release 3.0, R27's of this layout).

=====================================  ============  ============  ============
Class at the finish                    Release 3.0   Release 5.0   Difference
=====================================  ============  ============  ============
Scan flops                             454,476       454,259       -217
Logic                                  278,115       252,735       -25,380
Buffers and inverters                  72,819        59,637        -13,182
Hold buffers and delay cells           20,385        6,414         -13,971
Clock tree buffers                     24,364        18,358        -6,006
Clock gates                            463           7,557         +7,094
Spare cells and all tie cells          16,052        15,548        -504
Antenna cells                          5             11            +6
Standard cells                         866,679       814,519       -52,160
=====================================  ============  ============  ============

The largest shares of the saving are the logic (the clock gates in place of hold logic and the highest-effort
synthesis, net of the gates themselves), the hold cells (leaner hold repair and fewer holds behind the gates), the
buffers (recovery after the tree and on the global routes) and the clock tree (slower edges at the leaves).

Not run or checked
==================

The held-output case of the layout proof ends without an answer, so a fault that keeps a register from loading is
not shown by a counterexample. The power figures leave out glitches, since the run has no cell delays, and the
SRAMs' share is an estimate on the kit's typical Liberty. No further mutant draws were made, since ``compact/`` holds
no patch and the sources are revision 3's. Before the tree the spare flops are left free for the tree builder, so
the detailed placement's design-rule repair could size them. The spare cell check after that step passed.
