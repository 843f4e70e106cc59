.. ----------------------------------------------------------------------------
.. r20_power_breakdown.rst : power breakdown of Release 3.1
.. ----------------------------------------------------------------------------

==========================================
R20 Power breakdown of Release 3.1
==========================================

The breakdown reads the sign-off power of Release 3.1 as R19 measured it: the whole ``workload`` run of the bench on
the finished netlist of ``rre12-eco1``, functional mode, typical corner, with extracted parasitics, 52.04 mW. No
layout was run for this record. ``scripts/power_breakdown.py`` took the sign-off's groups from its report and the
power of each of the 133,552 instances from its per-instance table, and gave each cell to a unit: registers and
named cells by their name, and every other cell to the units whose register, SRAM or port pins its output cone
reaches, shared by the number of endpoints of each.

.. code-block:: text

   python3 scripts/power_breakdown.py --signoff build/signoff/rre12-eco1 --netlist build/rre12_eco1/final.v

   group                            mW       part            mW
   clock                         7.088       internal    38.200
   sequential                   26.782       switching   13.828
   combinational                12.503       leakage      0.012
   macro                         5.668       total       52.040

Units
=====

The table below gives the units in the order of their share. The register column holds the flip-flops' own power,
which the sign-off counts as sequential, and the logic column the combinational cells of each unit's cones.

========================  =========  =====  ===========  ===========  ===========
Unit                      Total, mW  %      Registers    Clock cells  Logic, SRAM
========================  =========  =====  ===========  ===========  ===========
Trajectory stepper        13.986     26.9   10.164       0.037        3.785
Clock tree buffers        7.038      13.5                7.038
Farrow interpolator       6.127      11.8   2.575        0.002        3.550
History banks (SRAM)      5.876      11.3                             5.876
Carrier rotator           5.039      9.7    2.153        0.002        2.884
Epoch engine              4.750      9.1    3.600        0.005        1.144
History writer            3.206      6.2    2.967                     0.239
History reader            2.192      4.2    1.999        0.001        0.192
CSR block                 1.270      2.4    1.264                     0.006
Channel summation         0.897      1.7    0.624        0.001        0.272
Spare cells               0.542      1.0    0.542
Frame sequencer           0.523      1.0    0.469                     0.054
Parameter memory          0.285      0.5    0.241                     0.044
Hold buffers              0.115      0.2                              0.115
AXI port, bridge, syncs   0.191      0.4    0.186        0.001        0.004
========================  =========  =====  ===========  ===========  ===========

Registers
=========

The activity of each flip-flop's clock and data pins, from the sign-off's annotation of the same run, shows where
the sequential 26.8 mW goes. A flop on the free clock with a still data pin (a spare flop) takes 5.9 uW.

====================  =======  ==========  ===========  ===========  ========
Registers             Flops    Clock, M/s  Data, M/s    Per flop     Total
====================  =======  ==========  ===========  ===========  ========
Stepper banks         4,092    18.2        52.4         2.47 uW      10.09 mW
Engine                1,057    160.5       3.3          3.06 uW      3.24 mW
Writer                499      274.0       6.1          5.94 uW      2.97 mW
Interpolator          307      221.6       53.3         8.39 uW      2.58 mW
Rotator               278      221.6       50.9         7.74 uW      2.15 mW
CSR block             229      274.0       0.1          5.52 uW      1.26 mW
====================  =======  ==========  ===========  ===========  ========

Clock and data rates count transitions. Each stepper bank is clocked once in twelve cycles through its gate, so its
clock pins take about 0.4 uW a flop, and the rest, about 2.1 uW a flop or 8.5 mW in all, comes from the data pins.
These follow the shared step results (``next_d0`` and the other sums of the selected channel), which change in every
cycle and reach all twelve banks. The engine's gate is open in 59% of the cycles, since the workload starts epochs
back to back, while their data pins change in about one cycle in forty. The writer's and the CSR block's registers run
on the free clock and hold in nearly every cycle. The pipeline registers of stages S2 to S8 (interpolator, rotator,
reader, summation; 822 flops on ``u_pipe_gate``) load in every cycle of a sample and hold nothing to gate.

Findings
========

The clock network is not the largest share, as the plan's rough count expected: the tree's buffers take 7.0 mW
(13.5%), while the registers take 26.8 mW, and a third of that is the stepper banks' data pins, which no gate or
sizing reaches. The SRAMs (5.7 mW) are enabled only in cycles whose data is used (reads on ``valid_s0``, writes on
the writer's enable), so no bank enable is left to add. Leakage (0.012 mW) and hold buffers (0.115 mW) are too small
to matter. The plan of means that follows from this record stands in the specification's section on the low-power
layout. Nothing else was run or changed for this record.
