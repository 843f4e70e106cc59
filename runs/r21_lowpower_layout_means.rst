.. ----------------------------------------------------------------------------
.. r21_lowpower_layout_means.rst : low-power trial with synthesis and layout means
.. ----------------------------------------------------------------------------

==========================================================
R21 Low-power trial with synthesis and layout means alone
==========================================================

The first trial of ``rre12lp`` took the means of the specification's section 12.7.2 that need no RTL change:
clock gates inferred by synthesis, the workload's power priced in placement and every repair, power recovery after
the tree down to a setup floor of +0.10 ns, and dont-touch on the spare flops before it. It ran on revision 3's RTL
unchanged, from a copy of the working tree of this job without ``lowpower/stepper_isolation.patch`` and with a build
folder of its own, through ``make lowpower-views`` on 6 threads (the layout in 1 minute 38 seconds), and was judged
by ``signoff run signoff/rre12lp.toml --only power`` alone. No other sign-off check was run on it.

Synthesis under the functional constraints first inferred no gate at all:

.. code-block:: text

   Note: [SEQ-011] module rre12: 0 clock gates for 0 bits, of which 0 keep a multiplexer; no gate for 0 bits in
         small sets and 104 with a late or untimed enable

Trials of the synthesis alone showed that a register keeps its hold multiplexer while its clear is untimed, and the
clears come from the reset pins, which carry only the crossing bound, and from ``scan_mode``, which has no input delay
(DR-P6). With the synthesis view of the constraints, which times these pins as inputs of their domains, 230 gates
were inferred for 1,297 bits: 1,024 of the engine, 112 of the writer, 92 of the summation and 69 of the sequencer.

Result
======

.. code-block:: text

   PASS  power        4 of 4 items passed
   figures: power_mw=49.113

======================  ============  ============  ============
Figure                  Release 3.1   R21           Saving
======================  ============  ============  ============
Power, workload, typ    52.040 mW     49.113 mW     2.927 mW
Sequential              26.782 mW     23.765 mW     3.017 mW
Clock                   7.088 mW      7.153 mW      -0.065 mW
Combinational           12.503 mW     12.558 mW     -0.055 mW
Macro                   5.668 mW      5.637 mW      0.031 mW
Epoch engine            4.750 mW      2.634 mW      2.116 mW
Frame sequencer         0.523 mW      0.197 mW      0.326 mW
Clock tree buffers      7.038 mW      6.660 mW      0.378 mW
History writer          3.206 mW      2.993 mW      0.213 mW
Trajectory stepper      13.986 mW     14.072 mW     -0.086 mW
======================  ============  ============  ============

The engine gives 72% of the saving. The layout tool's own estimate of the workload after the tree (slow corner,
placement parasitics, no glitches) read 31.1 mW against 32.6 mW for Release 3.0's layout, 4.6% less, in line with
the sign-off's 5.6%. The flow's setup slack was +0.300 ns after its routed repair. The flow's hold report showed
-0.531 ns in the asynchronous group, which was not examined, since the trial was judged on power alone and its
layout was not used further.

Decision
========

The target of 46.8 mW was missed by 2.3 mW. The stepper, the largest share, did not move: its banks' data pins
follow the shared step results in every cycle (R20), and neither a gate nor sizing reaches them (DR-P8). The next
trial adds the stepper's isolation as an RTL patch (R22).
