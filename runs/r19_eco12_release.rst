.. ----------------------------------------------------------------------------
.. r19_eco12_release.rst : Release 3.1, revision 3 of rre12 as a metal-only ECO
.. ----------------------------------------------------------------------------

==============================================
R19 Release 3.1, revision 3 of rre12
==============================================

Release 3.1 is commit dab0f2b. A clean clone of it, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which rebuilt Release 1.0, the ECO of Release 1.1, the 150 MHz grade, the derivative and
the metal-only ECO of revision 3 from their sources to GDS and views and judged each with ``signoff`` and the
project's own scripts, in 127 minutes and 4 seconds. ``signoff run signoff/rre12_eco1.toml --release`` then judged
the ECO on the same build in 12 minutes and 20 seconds, with the release bars and the ``record`` check against the
rows that the first run wrote into ``runs/signoff.csv``. ``make revision3-antenna`` ran the strict antenna deck on
the same build's GDS beside it.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rre150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   --release, rre12-eco1: SIGNOFF PASS rre12-eco1: 31 passed; not applicable: rebuilt, levels, faults
   make revision3-antenna: antenna_report: 31 rules, 0 violations

Every own script passed on every layout. On the ECO these were the equivalence proof of the ECO's netlist against
the resynthesized revision 3 (EQUIVALENT in both steps, the used flop paired with ``u_csr.fb_waited_flag`` by the
plan's hint), the abstract against Release 3.0's, the memory read path (+0.496 ns before and after), the mask
comparison (Via1, Metal2, Via2 and Metal3 changed), the routed stage balance, the clone groups, the floorplan and
chain check, the spare cell check with the list of used cells (9 checks), the scan flush through all eleven chains,
the four-state check on revision 3's RTL and the pipeline latency (8 stages). The derivative's spare cell check
passed unchanged on Release 3.0's placed and finished layouts. The GDS of the four earlier releases came out at
their released bytes, and the ECO's equals that of R18.

=================  ========================
Layout             GDS, SHA-256
=================  ========================
Release 1.0        bcee36e79ceb229f...
Release 1.1        237d7c5d942bd30f...
Release 2.0        9db32b57a243512f...
Release 3.0        be4283370491db83...
Release 3.1        7ae92cc1c127f8d9...
=================  ========================

Figures
=======

The sign-off figures of the ECO are those of R18, as the table below gives them.

===========================================  ==============================
Figure                                       R19
===========================================  ==============================
Cells added, removed, moved, resized         0, 0, 0, 0
Nets rerouted                                25 (goal 61)
Frozen layers Via3 to TopMetal2              0 changes
Setup slack, func, slow corner               +0.493 ns
Hold slack, func, fast and slow corner       +0.097 ns, +0.255 ns
Setup and hold slack, shift                  +1.207 ns, +0.097 ns
Clock skew, port register skew, clock slew   0.125 ns, 0.059 ns (164 port registers of clk), 61 ps
Crossings                                    3,001, all passed
Cells placed, utilization                    49,857, 55.66%
Static IR drop                               0.083%
DRC markers, LVS                             0, clean
Power, workload at typical                   52.0 mW
Bench: throughput, feedback at L = 40        1.0, 511 cycles
Coverage, mutants                            100% and 100%, 100% and 100%
===========================================  ==============================

The release run's DRC ran 590 of the deck's rules and left out the kit's extra rules, which it runs only below
10,000 cells. R18's whole sign-off ran 862 rules, the extra ones included, with 0 markers on the same GDS bytes.
Neither checked density. The rtl check rests 294 of 22,316 compare points on
20,000 random cycles, and the ECO's own proof stands in for a full proof of them.
