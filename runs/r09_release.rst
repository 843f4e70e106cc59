.. ----------------------------------------------------------------------------
.. r09_release.rst : release run of Release 1.0
.. ----------------------------------------------------------------------------

============================
R09 Release run, Release 1.0
============================

Release 1.0 is commit f13dc21. It lists the registers that the layout may clone under the rtl check's retimed
registers (R07) and has no open row in ``signoff/pending``. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean
checkout of that commit with an empty build folder, and ``signoff run signoff/rre.toml --release`` then ran on the
same build. The whole run took 37 minutes on 8 threads, 34 of them in the DRC deck with the kit's extra rules, and
the release run 18 minutes. Their verdict lines were these:

.. code-block:: text

   make signoff:   PASS  rtl          7 of 7 items passed, 697 s
                   PASS  drc          3 of 3 items passed, 2042 s
                   N/A   record       15 figures were written to runs/signoff.csv, not compared
                   SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release:      PASS  drc          3 of 3 items passed, 1089 s
                           note: the kit's extra rules were not run: this is a release of over 10,000 cells
                   PASS  record       17 of 17 items passed, 0 s
                   SIGNOFF PASS rre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the project's own scripts passed in the same ``make signoff``. Their results are given in the table
below.

==============================================  ==============================================================
Script                                          Result
==============================================  ==============================================================
``stage_balance.py``, placed                    every stage 68.8% to 83.8% of the period (S7 least, S6 most)
``stage_balance.py``, routed and extracted      every stage 68.7% to 84.5% of the period (S7 least, S1 most)
``clone_report.py``                             15 clones of 5 registers, at most 14 pins a group, 8 a net
``check_floorplan.py``, placed                  8 checks passed, die 1.4000:1
``check_floorplan.py``, finished                outline and utilization passed, 55.7%
``scan_flush.py``                               all ten chains flushed, 2.9 s
``xcheck.py``                                   no unknown control output with traffic through 400 resets, 4.4 s
``pipeline_latency.py``                         8 register stages from the stepper to the output register, 4.4 s
``check_views.py`` (in ``make views``)          every arc within 5% of the layout's timing at both corners
==============================================  ==============================================================

The figures of the release run are given in the table below, beside those of R08, whose layout was byte for byte
the same (the DEF and GDS of both runs and of the working build have the same sums).

==============================================  ======================  ======================
Figure                                          R08                     R09
==============================================  ======================  ======================
rtl check                                       6 of 7, random failed   7 of 7
Setup slack, func, slow corner                  +0.477 ns               +0.477 ns
Setup slack, shift, slow corner                 +1.727 ns               +1.727 ns
Hold slack, fast corner                         +0.091 ns               +0.091 ns
Clock skew, port register skew                  0.124, 0.065 ns         0.124, 0.065 ns
Power, workload at typical                      45.1 mW                 45.1 mW
Static IR drop, worst rail                      0.07%                   0.07%
DRC markers                                     0                       0
Verdict                                         SIGNOFF FAIL (record)   SIGNOFF PASS
==============================================  ======================  ======================

Unchecked: the release run leaves out the kit's extra DRC rules, which the whole run before it ran and passed. The
DRC deck checked no metal density in either run. The SRAMs are black boxes in DRC and LVS. The record was written
by the whole run, so the release run's record item compares the same layout with itself.
