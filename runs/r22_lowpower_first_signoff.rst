.. ----------------------------------------------------------------------------
.. r22_lowpower_first_signoff.rst : low-power layout with the stepper isolation
.. ----------------------------------------------------------------------------

==========================================================
R22 Low-power layout with the stepper isolation, sign-off
==========================================================

The second trial of ``rre12lp`` added the one RTL change, ``lowpower/stepper_isolation.patch`` (specification 12.7.2),
to the means of R21, and ran the whole flow, the views and ``make lowpower-signoff`` on 6 threads: the layout in 1
minute 38 seconds and the sign-off in 23 minutes 30 seconds, 22 of them in the DRC deck. The working tree was
committed as 6e3798d, with the rule of the patch's proof replaced after the run. The run had no row of ``rre12lp`` in
``runs/signoff.csv`` yet, so the ``record`` check failed as it must before a first ``--record``. Every other check
passed.

.. code-block:: text

   SIGNOFF FAIL rre12lp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   figures: power_mw=42.656

Every own script passed but the proof of the patch against revision 3's RTL, whose first form, an equivalence job
between the two RTL references, was refused (``candidate-unparsable``: the checker reads the synthesizer's word-level
reference as golden only). The checker then compared the stepper alone, revision 3's reference or netlist against
the patched netlist, and reported the 4,080 gated data pins as different in ``mode: replace`` and ``reset``, with
and without ``clock_gates: as_enables``. The proof was therefore written for SBY (DR-P9), and after the run
``make lowpower-rtl-proof`` passed by k-induction on z3 in 3 minutes 58 seconds, and ``make
lowpower-rtl-proof-case`` failed the same proof on the p3 registers of its broken case at step 3, as it must. A first
form of that proof on ``abc pdr`` ran 25 minutes without an answer. The others were the stage
balance placed and routed, the clone groups, the floorplan and chain check on the placed and finished layouts, the
scan flush through all eleven chains, the four-state check on the patched RTL, the pipeline latency (8 stages), the
bench copy (38 files equal to revision 3's), the equivalence proof of the finished netlist against the RTL with the
gate hints (EQUIVALENT in both steps), the abstract against Release 3.0's, the feed points, and the spare-cell check
on the placed layout, after the tree and recovery, and on the finished layout.

Power
=====

=====================  ============  ============  ============  ============
Figure                 Release 3.1   R21           R22           Saving, R22
=====================  ============  ============  ============  ============
Power, workload, typ   52.040 mW     49.113 mW     42.656 mW     9.385 mW
Sequential             26.782 mW     23.765 mW     16.720 mW     10.062 mW
Clock                  7.088 mW      7.153 mW      6.976 mW      0.112 mW
Combinational          12.503 mW     12.558 mW     13.322 mW     -0.819 mW
Macro                  5.668 mW      5.637 mW      5.637 mW      0.031 mW
Trajectory stepper     13.986 mW     14.072 mW     7.910 mW      6.076 mW
Epoch engine           4.750 mW      2.634 mW      2.655 mW      2.095 mW
Clock tree buffers     7.038 mW      6.660 mW      6.484 mW      0.554 mW
Frame sequencer        0.523 mW      0.197 mW      0.145 mW      0.378 mW
History writer         3.206 mW      2.993 mW      2.980 mW      0.226 mW
=====================  ============  ============  ============  ============

The stepper gives 65% of the saving and the engine 22% (2.095 of 9.385 mW). The 4,080 AND gates add 0.8 mW of
combinational power, which the stepper's 6.1 mW includes. The layout tool's estimate after the tree read 27.9 mW,
14% under Release 3.0's layout, against the sign-off's 18%. The estimate is of the slow corner on placement
parasitics, and the cause of the difference in the saving was not examined.

Timing and layout
=================

=============================================  ======================  ======================
Figure                                         Release 3.1 (R19)       R22
=============================================  ======================  ======================
Setup slack, func, slow corner                 +0.493 ns               +0.370 ns
Hold slack, func, fast and slow corner         +0.097, +0.255 ns       +0.098, +0.249 ns
Setup and hold slack, shift                    +1.207, +0.097 ns       +1.319, +0.098 ns
Clock skew, port register skew, clock slew     0.125, 0.059 ns, 61 ps  0.149, 0.061 ns, 71 ps
Clock gates                                    15                      245 (230 inferred)
Cells placed, utilization                      49,857, 55.66%          51,519, 56.36%
Static IR drop                                 0.083%                  0.085%
DRC markers, router violations, LVS            0, 0, clean             0, 0, clean
Crossings                                      3,001                   2,997
=============================================  ======================  ======================

Recovery gave the setup slack above +0.10 ns to power in the flow, and the routed repair and extraction left +0.370
ns at sign-off. The rtl check rests 314 of 22,334 compare points on 20,000 random cycles, as in earlier releases.
