.. ----------------------------------------------------------------------------
.. r26_compact_outline.rst : second and third compact trials, the outline frozen
.. ----------------------------------------------------------------------------

======================================================
R26 Second and third compact trials, outline frozen
======================================================

R25 left 8,760 um2 of standard cells to recover in Release 3.0's outline. Its clock tree had become the largest
class that the layout sizes freely: 25,971 um2 in 1,265 cells, with the leaves aiming at a slew of 92.5 ps at the
slow corner and 513 of them ``sg13g2_buf_8``, while the clock check allows 150 ps at the typical corner. This record
takes up the tree, then the hold margins and the recovery, in trials of the stages from the tree on, each from R25's
detailed placement (the same netlist) and each with its own build folder, on 4 threads. Two of them were then made
with ``make compact-layout THREADS=8`` and their outlines derived, which R25 counted as attempts. The make run of the
third attempt gave the same finished layout as its 4-thread trial, cell for cell.

Trials
======

The table below gives the standard cells of each trial at the finish, or at global route where the trial stopped
there. R25's own figures are 825,307 um2 at global route and 825,750 um2 at the finish, with the tree at 25,971 um2.

=========================================================  ==========  ============  ======================
Trial, from R25's settings                                 Tree, um2   Hold, um2     Standard cells, um2
=========================================================  ==========  ============  ======================
Tree slew aim 140 ps                                       21,190      4,008         824,193 at global route
Tree slew aim 200 ps                                       15,834      5,588         816,665 at global route
Tree slew aim 150 ps                                       20,300      5,732         823,754
Tree slew aim 180 ps, skew on purpose up to 0.10 ns        17,583      7,388         823,598, as without it
Tree skew limit 0.08 ns in place of 0.15 ns                29,266      9,701         838,995
Slew aim 200 ps, skew limit 0.10 ns, hold margin 0         20,749      9,271         835,105
Slew aim 180 ps, hold margin 0                             17,583      5,659         821,813
Slew aim 180 ps, hold margin 0, placement without buf_1    18,275      4,272         820,974
and buf_2
Slew aim 200 ps, hold margin 0                             15,834      5,942         820,882
The same with recovery again on the global routes          15,834      5,922         816,422
Highest-effort synthesis, slew aim 180 ps, margin 0.03     18,804      4,857         822,486, hold -0.354 ns
=========================================================  ==========  ============  ======================

A slower edge lets smaller cells drive each cluster of eight, and the tree fell by up to 10,137 um2. Part of that
came back as hold cells, since the registers' clock arrivals spread wider, and as buffers that setup repair added.
A tighter skew limit built a larger tree and padded more hold. Skew on purpose changed nothing. The hold margin of
0.03 ns padded about 2,000 um2 of shift and capture ends that met hold, and with none the SRAM inputs keep the
released 0.10 ns by a hold uncertainty of 0.15 ns on their clock pins during each hold repair. Recovery after the
tree left slack that the global routes then freed, and recovering once more there gave 4,460 um2. Barring the
smallest buffers from placement's own buffering gave 840 um2, within the spread of 4,000 um2 that R25 saw between
runs, and was not taken.

The highest-effort netlist missed hold at ``g_bank[1].u_bank.u_sram/B_ADDR[6]`` by 0.354 ns at the slow corner,
where the SRAM's hold time is 0.59 ns, while its setup had 6 ns in hand. The read address comes from a clone of
``u_sequencer.chan_s0``, whose net the clone step keeps from repair, so hold repair could only pad at the driver,
whose other loads need the setup slack, and took its padding back. R27 mends that at the pin.

Attempts
========

The second attempt was R25's settings with the tree's slew aim at 180 ps and the spare flops kept from every repair
once the tree stands, made with ``make compact-layout THREADS=8``. The third added a slew aim of 200 ps, a hold margin
of 0 with the SRAM inputs at 0.10 ns, and recovery on the global routes. Both were judged by ``signoff run
signoff/rre12c.toml --only clocks,slack,electrical,power`` on their views, with the derivative's feed points, since
both stand in its outline.

==================================  =====================  =====================
Figure                              Second attempt         Third attempt
==================================  =====================  =====================
Standard cells at the finish        823,598 um2            816,422 um2
Cells and SRAMs                     1,103,169 um2          1,095,993 um2
Derived core                        314 rows, 3,459 sites  313 rows, 3,448 sites
Derived die                         2,032,498 um2          2,019,698 um2
Against 2,020,000 um2               12,498 um2 over        302 um2 under
Power, workload, typ                47.468 mW              47.250 mW
Setup slack, slow                   +0.273 ns              +0.091 ns
Hold slack                          +0.081 ns              +0.052 ns
Clock slew at typical               107.7 ps               121.6 ps
Clock skew, port-register skew      0.235, 0.142 ns        0.207, 0.109 ns
Sign-off checks run                 all passed             all passed
==================================  =====================  =====================

The second attempt's derivation missed the goal and counts as the second of three. The third attempt's finished
layout derives the 313-row die of the plan:

.. code-block:: text

   cells and SRAMs of the finished layout, fill aside                          1,095,993 um2
   core at 56% utilization, 1,095,993 / 0.56                                   1,957,130 um2
   core height at 1.4:1, 1,182.4 um, in whole rows of 3.78 um                  313 rows, 1,183.14 um
   die height, the core with 7.56 um south and 10.4 um north, on a 25 nm step  1,201.10 um
   die width, 1.4 x 1,201.10 um                                                1,681.54 um
   core width, the die less 13.44 um west and 12.9 um east, in 0.48 um sites   3,448 sites, 1,655.04 um
   die goal 2,020,000 um2: the derived die meets it, 302 um2 (0.01%) under

Decision
========

The outline is frozen at 3,448 sites by 313 rows with a die of 1,681.54 x 1,201.10 um (2,019,698 um2), in
``flow/rre12c.tcl``, and the tree's slew aim, the hold margins with the SRAM uncertainty and the recovery on the
global routes stay in its settings. The third attempt's sign-off setup slack of +0.091 ns lies 9 ps under the
recovery floor, which the flow keeps on its own estimate of the global routes. The closure in the frozen outline is
R27.

Not run or checked
==================

Neither attempt was judged by the whole sign-off: placement, routing, DRC, LVS, IR drop, the bench on the netlist,
equivalence and the project's own scripts were not run on them. The trials were judged by the layout tool's figures
alone. The spread between runs was not measured on seeds.
