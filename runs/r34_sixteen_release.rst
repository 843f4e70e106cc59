.. ----------------------------------------------------------------------------
.. r34_sixteen_release.rst : Release 7.0, the sixteen-channel derivative rre16w
.. ----------------------------------------------------------------------------

======================================================
R34 Release 7.0, the sixteen-channel derivative rre16w
======================================================

Release 7.0 is commit 366ae2d. A clean clone of it, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which rebuilt Releases 1.0, 1.1, 2.0, 3.0, 3.1, 4.0, 5.0 and 6.0 and the sixteen-channel
layout from their sources to GDS and views and judged each with ``signoff`` and the project's own scripts, in 229
minutes 54 seconds. ``signoff run signoff/rre16w.toml --release`` then judged the sixteen-channel layout on the same
build in 10 minutes 25 seconds, with the release bars and the ``record`` check against the rows that the first run
wrote into ``runs/signoff.csv``. CI (``.ci/run``) ran on a second clean clone of the same commit while the first
run was in its first layout, and its 24 steps passed in 19 minutes 52 seconds. Its two lanes took 1,108 and 992
seconds, the longest steps being the placements of the long-window, sixteen-channel and compact layouts (322, 318
and 285 seconds). Once the release run had ended, CI ran again on a clean clone of b757cf3, which adds only these
records and documents, on the idle machine: its 24 steps passed in 17 minutes 18 seconds, the lanes taking 961 and
862 seconds.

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
   SIGNOFF PASS rre16w: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, rre16w: SIGNOFF PASS rre16w: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on every layout. On the sixteen-channel layout these were the stage balance placed and
routed, the clone groups, the floorplan and chain check on the placed and finished layouts (55.6% and 56.0%, chains
of 727 to 728 and 95), the scan flush through all 13 chains, the four-state check with the five RTL patches applied,
the pipeline latency (8 stages), the equivalence proof of the finished netlist against the RTL with the gate hints
(EQUIVALENT in both steps), the feed points against ``signoff/rre16w_power.toml``, the spare cell check on the
placed layout, after the tree and on the finished layout (50 clusters, the farthest register 138.1 um from its
cluster), and the view check with its test-mode views and names. The finished DEF and GDS of the sixteen-channel
layout equal R33's byte for byte, so R33's figures are this layout's.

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
Release 7.0        77794aeb64747a10...
=================  ========================

Figures
=======

The figures of the release run are given in the table below beside Release 6.0's (R31).

=============================================  ======================  ======================
Figure                                         Release 6.0 (R31)       Release 7.0 (R34)
=============================================  ======================  ======================
Channels, output sample every                  12, 12 cycles           16, 16 cycles
Die                                            2,255,038 um2           2,503,345 um2
Standard cells, cells and SRAMs                817,852 um2,            960,090 um2,
                                               1,221,267 um2           1,363,505 um2
Utilization, cells placed                      55.77%, 44,274          56.00%, 49,850
Cells synthesized                              35,251                  39,069
Power, workload at typical                     49.88 mW                55.59 mW
Sequential, clock, logic, SRAM                 23.95, 6.08, 12.22,     28.15, 6.37, 13.36,
                                               7.63 mW                 7.70 mW
Setup slack, func, slow corner                 +0.180 ns               +0.239 ns
Hold slack, func, fast and slow corner         +0.040, +0.174 ns       +0.044, +0.208 ns
Setup and hold slack, shift                    +1.334, +0.040 ns       +1.407, +0.044 ns
Clock skew, port register skew, clock slew     0.202, 0.104 ns,        0.364, 0.222 ns,
                                               126 ps                  119 ps
Static IR drop                                 0.076%                  0.067%
DRC markers, LVS                               0, clean                0, clean
Feedback at the largest L, bound               511, 512 cycles         503, 504 cycles
Coverage, mutants                              100%, 100%              100%, 100%
=============================================  ======================  ======================

The four added stepper banks carry most of the growth: 1,556 more flops at synthesis and 142,238 um2 more standard cells, and
4.2 mW more of sequential power. The mutant draw of the release run caught 30 of 30, with 20 of 20 in control.

History read
============

The history read is the worst setup path of the layout at the slow corner, ``g_bank[3].u_bank.u_sram/B_DOUT[15]``
to ``u_reader.sample_s2[3][15]`` at +0.239 ns, with the banks' clock three levels above the tree's leaves. The flow's
report on the finished layout gives the banks' clock pins 1.152 ns of clock latency and the capture flop of the
worst read 1.261 ns, so the read starts 0.109 ns ahead of the capture edge, and the read address +0.475 ns. S3 keeps
+0.176 ns, 88.4% of the period, and S1 +0.588 ns, 82.4%, on the routed stage balance.

Not run or checked
==================

The read address at the sign-off's extraction was not read, since the sign-off reports only its worst paths. The
layout proof has no failing cases of its own for this layout, and the compact layout's cases stand for the same proof
flow. The power figures leave out glitches, since the run has
no cell delays, and the SRAMs' share rests on the kit's typical Liberty.
