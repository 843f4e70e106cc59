.. ----------------------------------------------------------------------------
.. r23_lowpower_release.rst : Release 4.0, the low-power layout rre12lp
.. ----------------------------------------------------------------------------

================================================
R23 Release 4.0, the low-power layout rre12lp
================================================

Release 4.0 is commit 6e3798d. A clean clone of it, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which rebuilt Releases 1.0, 1.1, 2.0, 3.0 and 3.1 and the low-power layout from their sources
to GDS and views and judged each with ``signoff`` and the project's own scripts, in 164 minutes 5 seconds. ``signoff
run signoff/rre12lp.toml --release`` then judged the low-power layout on the same build in 10 minutes 38 seconds, with
the release bars and the ``record`` check against the rows that the first run wrote into ``runs/signoff.csv``. CI
(``.ci/run``) ran on another clean clone of the same commit on 7 cores beside the release run, in 24 minutes 58
seconds, and on a third clone with the machine otherwise idle, in 22 minutes 55 seconds, of which the stepper proof
took 6 minutes. Its 18 steps passed both times. CI was then changed to run only the proof's failing case and to leave
the proof to ``make signoff`` (commit 25b360a), and took 18 minutes 54 seconds on an idle machine.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rre150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rre12-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rre12lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, rre12lp: SIGNOFF PASS rre12lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on every layout. On the low-power layout these were the stage balance placed and routed,
the clone groups, the floorplan and chain check on the placed and finished layouts, the scan flush through all
eleven chains, the four-state check on the patched RTL, the pipeline latency (8 stages), the bench comparison
(38 files equal to revision 3's), the SBY proof of the isolated stepper (5 minutes 35 seconds) and its failure on
the broken case, the equivalence proof of the finished netlist against the RTL with the gate hints (EQUIVALENT in
both steps), the abstract against Release 3.0's, the feed points, the spare cell check on the placed layout, after
recovery and on the finished layout, and the view check with its test-mode views and names.

=================  ========================
Layout             GDS, SHA-256
=================  ========================
Release 1.0        bcee36e79ceb229f...
Release 1.1        237d7c5d942bd30f...
Release 2.0        9db32b57a243512f...
Release 3.0        be4283370491db83...
Release 3.1        7ae92cc1c127f8d9...
Release 4.0        9df4732ebc69b23a...
=================  ========================

Figures
=======

The figures of the release run are given in the table below beside Release 3.1's (R19).

=============================================  ======================  ======================
Figure                                         Release 3.1 (R19)       Release 4.0 (R23)
=============================================  ======================  ======================
Power, workload at typical                     52.04 mW                42.66 mW (goal 46.8)
Sequential, clock, logic, SRAM                 26.78, 7.09, 12.50,     16.72, 6.98, 13.32,
                                               5.67 mW                 5.64 mW
Setup slack, func, slow corner                 +0.493 ns               +0.370 ns
Hold slack, func, fast and slow corner         +0.097, +0.255 ns       +0.098, +0.249 ns
Setup and hold slack, shift                    +1.207, +0.097 ns       +1.319, +0.098 ns
Clock skew, port register skew, clock slew     0.125, 0.059 ns, 61 ps  0.149, 0.061 ns, 71 ps
Cells placed, utilization                      49,857, 55.66%          51,519, 56.36%
Static IR drop                                 0.083%                  0.085%
DRC markers, LVS                               0, clean                0, clean
Crossings                                      3,001                   2,997
Coverage, mutants                              100%, 100%              100%, 100%
=============================================  ======================  ======================

Breakdown
=========

The breakdown of the release's power against Release 3.1's, by ``scripts/power_breakdown.py``, is given in the
table below.

======================  ============  ============  ============  ===========
Unit                    Release 3.1   Release 4.0   Saving        Of saving
======================  ============  ============  ============  ===========
Trajectory stepper      13.986 mW     7.910 mW      6.076 mW      64.7%
Epoch engine            4.750 mW      2.655 mW      2.095 mW      22.3%
Clock tree buffers      7.038 mW      6.484 mW      0.554 mW      5.9%
Frame sequencer         0.523 mW      0.145 mW      0.378 mW      4.0%
History writer          3.206 mW      2.980 mW      0.226 mW      2.4%
Other units             22.537 mW     22.482 mW     0.055 mW      0.6%
Total                   52.040 mW     42.656 mW     9.385 mW      100%
======================  ============  ============  ============  ===========

The release's layout is byte for byte R22's, so its breakdown is R22's. The engine gives 22.3% of the saving. The
bench's workload starts epochs back to back and keeps the engine's gate open in 59% of its cycles, where the rig's
1 ms epochs leave it closed nearly always, so in the rig the engine's registers take less before and the saving
there is smaller than this figure.

Mutants
=======

Two further draws on the patched sources, ``signoff run signoff/rre12lp.toml --only mutants --seed 2`` and ``--seed
3`` on the R22 build, caught 27 and 28 of 30 (90% and 93.3%) and 19 and 20 of 20 in control logic, above the bars.
Three survivors lie in the stepper's new terms or its select: bit 16 of bank 11's p3 input inverted, bank 6's select
held at 0 on its d1 input, and ``valid_s0`` stuck at 1 in bank 6's select. The bench, locked as Release 3.1 has it,
does not see them. Each was applied by hand to a copy of the patched stepper and put to the stepper proof. It failed
on the first two with a counterexample at step 3 (7 s and 58 s). On the third, which changes the clock gate's enable
as well and so stood in revision 3's select in the same form, the base case passed its four steps and the induction
failed, so the proof ended undecided (UNKNOWN) and that mutant stands as a survivor. The other survivors are those of
earlier releases (``back_busy`` in the summation, bank 9's ``p0`` without reset, ``stale[1]`` in the reader).
