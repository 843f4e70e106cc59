.. ----------------------------------------------------------------------------
.. r07_rtl_random.rst : random-run difference of the rtl check
.. ----------------------------------------------------------------------------

============================================
R07 Random-run difference of the rtl check
============================================

The rtl check of R05 proved every output, clock, reset and macro input of the final netlist equal to the RTL, and
left 259 next-state points to its random runs. One of them failed, and a rerun of the rtl check alone on R05's
layout gave the same line. R06's layout, with other clones and the same RTL, failed the same item in both lanes in
one cycle.

.. code-block:: text

   R05   fail random: 1 differences from the RTL in 64 random runs of 20000 cycles:
         u_interp.g_lane[0].y_s6[0] in cycle 5009
   R06   fail random: 2 differences from the RTL in 64 random runs of 20000 cycles:
         u_interp.g_lane[0].y_s6[0] in cycle 34, u_interp.g_lane[1].y_s6[0] in cycle 34

The check builds its reference from the RTL with read_slang (its read_verilog reader stops at the function with a
packed two-dimensional result in ``carrier_rotator.sv``), reads the final netlist with the kit's cells, and compares
the two register by register from matching start states with scan held off. Its proof runs in ABC on a
combinational miter. The counterexample file of that proof holds no case, and the random runs write neither their
inputs nor their start state, so the failing run could not be repeated or dumped. The diagnosis rests on checks of
the ``y_s6`` logic and on a simulation of both designs of our own.

Cause
=====

No fault was found in the RTL or in the final netlist. The next state of ``y_s6`` was cut out of the synthesized
and the final netlist at its registers (``h2_s5``, ``mu_s5``, ``c0_s5`` and the clone of ``mu_s5[0]``, tied to its
original), and out of the RTL as read_slang and as ``read_verilog -sv`` read it. These were simulated against the
specification's rounding for every one of the 2^30 pairs of ``h2_s5`` and ``mu_s5``, first with ``c0_s5`` at zero
and then with a random even ``c0_s5`` for each pair. They agreed on every pair in both lanes, so there is no operand
pair at which ``product_tie`` and ``lowest_one`` are read differently or were synthesized wrongly. The RTL's cones
of ``y_s6`` and ``h2_s5`` hold no X. Nor could one operand pair fail both lanes in one cycle, as in R06, because
each lane has its own ``h2_s5`` and the two share only ``mu_s5``.

The clone ``u_interp.mu_s5[0]$_DFF_PP0__clone_1`` takes the same D net as its original, the same clock gate
(``u_pipe_gate``, through two tree leaves with the same two inversions), the same scan enable and the same reset
net, one buffer further on. It therefore differs from its original only before its first pipeline clock or reset.
Apart from one scan input, its loads lie in the ``y_s6`` logic of both lanes, which the cut above covers. With the
clone opposite to its original, lane 0's ``y_s6`` changes for 12.5% of random operands (the LSB alone for 6.3%) and
lane 1's for 1.0%.

Both designs were then simulated side by side, zero delay, with random inputs and SRAM outputs, the core and AXI
clocks at their ratio, scan off, and start states matched by register name. Every half cycle the state outside
``u_interp`` was copied from the RTL into the netlist, which keeps the RTL's X (read as 0 here) in
``u_reader.span_s1`` out of the comparison. With each clone started at its original's value, the interpolator
agreed with the RTL in every run. With the clone of ``mu_s5[0]`` started opposite, ``y_s6`` differed at the first
pipeline clock, mostly in the LSB alone, as in this run (seed 4, run 33):

.. code-block:: text

   cycle 0 lo  RTL mu_s5=3bf h2_s5=22b6a c0_s5=686 y_s6=de9   netlist mu_s5=3bf clone=0 y_s6=de9
   cycle 0 hi  RTL y_s6=fab   netlist y_s6=faa   (core reset then asserted, pipeline clock stopped)
   cycle 2 hi  RTL y_s6=fab   netlist y_s6=faa

A difference of this kind outlives the clone's own one, because ``y_s6`` has no reset and holds it until the next
pipeline clock. The difference is therefore taken to come from the start value that the check gives a cloned
register: in the failing run the copy of ``mu_s5[0]`` started apart from its original, and no pipeline clock or core
reset came before the cycle reported. That the failing cycle follows the layout (5009 with R05's clones, 34 with
R06's) while a rerun on the same layout repeats it agrees with this. It was not shown, because the check's start
values and inputs were not seen. No change was made to the RTL, the model or the flow.

Check without the clones
========================

The rtl check was then run on the final layout of commit 38a2cc7, where it failed as before, and on a copy of the
same layout from which the 15 cloned registers were removed, each clone's loads moved to its original (a scratch
script on the finished database, not committed, and a scratch configuration that differs only in the DEF). Without
the clones the check passed every item, its random runs included:

.. code-block:: text

   with clones      OPEN  rtl  6 of 7 items passed, 311 s
                    fail random: 2 differences from the RTL in 64 random runs of 20000 cycles:
                    u_interp.g_lane[0].y_s6[0] in cycle 361, u_interp.g_lane[1].y_s6[0] in cycle 361
   clones removed   PASS  rtl  7 of 7 items passed, 270 s
                    note: not a full proof: 263 of 17666 compare points rest on 20000 random cycles

The clones are thus what the random runs trip on, while every clone shares its original's D, clock gate and reset,
the check's own equiv item and the project's equivalence proof (which pairs each clone with its register) prove the
cloned netlist equal to the synthesized one, and the logic behind the differing bit equals the RTL for every operand
pair.

Fix
===

The check takes registers that the back end restructures under ``[[retimed]]``, and then leaves what they feed to
its random runs. The sign-off configuration now lists every register that the layout may clone, the fraction, phase
and channel-index registers of S0 to S5 (the flow's clone patterns), with the reason above, and the open row in
``signoff/pending`` is removed. The rtl check alone, on the unchanged layout with clones, then passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 306 s
           note: not a full proof: 262 of 17669 compare points rest on 20000 random cycles

With only the cloned ``u_interp.mu_s3`` to ``mu_s5`` listed it passed as well. The figures before and after are given
in the table below.

==============================================  ==============================  ==============================
Figure                                          Before (layout of 38a2cc7)      After (same layout)
==============================================  ==============================  ==============================
rtl items passed                                6 of 7, random failed           7 of 7
Random-run differences                          2, ``y_s6[0]`` of both lanes    0
Compare points left to the random runs          259 of 17674                    262 of 17669
==============================================  ==============================  ==============================

Runs
====

The checks that were run are listed in the table below.

==================================================  =============================  =============================
Check                                               Extent                         Result
==================================================  =============================  =============================
``y_s6`` next state, lane 0 (read_slang,            2^30 pairs with c0_s5 = 0,     0 mismatches
synthesized, final) against the specification       then 2 x 2^30 with random
                                                    c0_s5
``y_s6`` next state, lane 0 (``read_verilog -sv``)  2^30 at zero, 2^30 random      0 mismatches
``y_s6`` next state, lane 1 (read_slang,            2^30 at zero, 2^30 random      0 mismatches
synthesized, final)
Tie operands from the model (5, below)              each once                      all four equal the model
Side by side, clones matched, reset held off        5 seeds x 64 runs x 20,000     0 differences, 898,552
                                                    cycles                         pipeline clocks
Same, reset asserted 1 cycle in 64 at random        2 seeds                        0 differences, 1,991
                                                                                   pipeline clocks
Same, clones started apart from their originals     5 seeds                        61 to 74 registers differ,
                                                                                   from the first clock
Both designs free, clones matched (clock gates)     1 seed x 64 runs x 2,000       the eleven clock gate latches
                                                    cycles                         agree
==================================================  =============================  =============================

The tie operands below are ones at which the LSB is cleared and the result differs from rounding half up. Each
gives the model's value, and the ``y_s6`` logic of all four designs returned the same 12 bits.

===================================  =====  =======  =======  =====  =======
Taps x\_-1, x_0, x_1, x_2            mu     h2_s5    c0_s5    Y      y_s6
===================================  =====  =======  =======  =====  =======
-64, 116, -107, -117                 1094   -16384   696      422    0x1a6
45, 74, -9, 112                      2048   -9072    444      160    0x0a0
64, -124, -124, -81                  1792   -3200    -744     -832   0xcc0
110, 24, -108, 50                    2048   -15600   144      -344   0xea8
64, 94, 124, -74                     1328   6144     564      688    0x2b0
===================================  =====  =======  =======  =====  =======

Not checked
===========

The check's failing run, its inputs, its start values and its handling of X were not seen. ``c0_s5`` was exhaustive
only at zero, and one random value a pair otherwise. R06's netlist was not cut or simulated. The simulation reads
the RTL's X as 0, treats SRAM outputs as free inputs and gives the AXI clock a fixed phase. Its random traffic rarely
reached a tie (once at a pipeline clock in 898,552), and with reset at random the pipeline stayed mostly idle. In
these runs a pipeline clock that started late always followed a core reset at the start, which clears the clones,
so the exact sequence of the failing run (no reset, then a late first pipeline clock) was not produced.
