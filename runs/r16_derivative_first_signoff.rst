.. ----------------------------------------------------------------------------
.. r16_derivative_first_signoff.rst : first route and sign-off of the derivative
.. ----------------------------------------------------------------------------

==================================================
R16 First route and whole sign-off of rre12
==================================================

The derivative's layout at the outline fixed in R15 went through routing and the finish stage unchanged, and one
whole ``signoff run signoff/rre12.toml`` judged it, on commit 0220aa3 with the feed points written again from its
finished layout (d83022c). The flow took about a minute on 8 threads and the sign-off 27.5 minutes, most of it in
the DRC deck's extra rules.

Sign-off
========

Every check passed but ``record``, which fails until ``runs/signoff.csv`` holds a row of the configuration, as
for the grade in R13.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 303 s
   PASS  rtl          7 of 7 items passed, 677 s
           note: not a full proof: 307 of 22346 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1644 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rre12: run once with --record, and commit it
   SIGNOFF FAIL rre12 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures of the run are given in the table below.

===========================================  ==============================
Figure                                       R16
===========================================  ==============================
Setup slack, func, slow corner               +0.499 ns
Hold slack, func, fast and slow corner       +0.089 ns, +0.252 ns
Setup slack, shift, slow corner              +1.219 ns
Clock skew, port register skew, clock slew   0.156 ns, 0.077 ns, 60 ps
Crossings                                    2,988, all passed
Cells placed, cell area, utilization         49,434, 865,059 um2, 55.58%
Die                                          1,723.89 x 1,231.35 um, 2,122,712 um2
Static IR drop                               0.075% (0.905 mV)
DRC markers, router violations               0, 0
Power, workload at typical                   52.1 mW
Bench: throughput, feedback at L = 40        1.0, 511 cycles
Coverage, mutants                            100% and 100%, 100% and 100%
===========================================  ==============================

The bench, coverage and mutant checks of this run compiled the derivative's bench as it stood while the bench
patch was still being written, so they are taken again in the release run.

After the run
=============

The 51 spare clusters of this layout stood in pairs in places, where the greedy search had left a sliver of
registers beside an earlier centre. The search now seeds its centres on a hexagonal lattice whose cells just fit
the reach of 135 um, tries 36 phases of it, completes each by the greedy cover and keeps the phase with the fewest
centres (52c86b0). The rebuilt layout has 45 clusters with the farthest register 134.9 um from one, and the flow's
own figures at the finish are +0.446 ns setup and +0.100 ns hold at 55.66% utilization. Its own checks all passed
on that build: stage balance placed and routed, clone groups, the floorplan and chains on both layouts, the spare
cells on both layouts, scan flush through all eleven chains, the four-state check, the pipeline latency (8 stages),
the equivalence proof of the finished netlist, the feed points and the view check with the test-mode views.
