.. ----------------------------------------------------------------------------
.. r25_compact_trial.rst : first compact trial in Release 3.0's outline
.. ----------------------------------------------------------------------------

=================================================
R25 First compact trial in Release 3.0's outline
=================================================

The first trial of ``rre12c`` took revision 3's RTL unchanged (``compact/`` holds no patch) through ``make
compact-layout THREADS=8`` in Release 3.0's outline, with every means of R24's plan that the trials of single steps
had not struck: clock gates inferred by synthesis, synthesis at high effort, hold repair keeping 0.03 ns in hand with
the SRAM inputs at 0.10 ns, speed priced at half the layout tool's default share of area, and power recovery down to
a setup slack of +0.10 ns. The layout took 2 minutes 8 seconds with its synthesis. ``make compact-area`` broke its
area down against Release 4.0 and derived the outline, and ``signoff run signoff/rre12c.toml --only power,slack``
judged power and timing on its views. No other sign-off check was run on it.

Result
======

The finished layout holds 825,750 um2 of standard cells, 40,929 um2 less than Release 3.0's 866,679 um2 and 55,459
um2 less than Release 4.0's, which carries the stepper isolation. With the SRAMs it holds 1,105,320 um2, which
derives a core of 315 rows and a die over the goal:

.. code-block:: text

   die goal 2,020,000 um2: the derived die misses it, 25,253 um2 (1.25%) over
   standard cells at most 816,989 um2 beside the SRAMs' 279,571 um2, against 825,750 um2 in the finished
   layout: 8,760 um2 (1.1%) to recover

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=48.722 period_ns=7.299 setup_slack_ns=0.2349 hold_slack_ns=0.081727

The table below compares the finished layout by class with Release 3.0's (R24) and Release 4.0's.

=====================================  ============  ============  ============  ==============
Class at the finish, um2               Release 3.0   Release 4.0   R25           R25 less 3.0
=====================================  ============  ============  ============  ==============
Scan flops                             454,476       454,153       454,690       +214
Logic                                  278,115       292,416       253,566       -24,549
Buffers and inverters, synthesis       15,740        16,707        12,590        -3,150
Buffers and inverters, rebuffer        51,387        51,709        45,654        -5,733
Buffers and inverters, ports, repair   5,692         5,561         5,614         -78
Hold buffers and delay cells           20,385        10,977        4,055         -16,330
Clock tree buffers                     24,364        25,824        25,971        +1,607
Clock gates                            463           7,557         7,557         +7,094
Spare cells and their ties             11,349        11,601        11,349        0
Tie cells                              4,703         4,703         4,703         0
Standard cells                         866,679       881,209       825,750       -40,929
Derived rows                           320           322           315           -5
Derived die                            2,109,717     2,135,747     2,045,253     -64,464
=====================================  ============  ============  ============  ==============

The means gave the savings of the table below. The gates and the synthesis effort are measured on the synthesized
netlist, the hold and price figures against the trials of single stages in R24, so their shares overlap a little.

==============================================  ============  ===========================================
Means                                           Expected      Measured
==============================================  ============  ===========================================
Clock gates in place of hold logic              about 15,700  logic -24,549 with the high effort, gates
                                                              +7,094, and part of the hold cells
Synthesis at high effort                        about 8,350   synthesized cells 640,182 to 632,014 um2
Hold margin 0.03 ns, SRAM inputs 0.10 ns        4,000-6,000   hold cells 10,977 (Release 4.0) to 4,055
Speed priced at half the default                about 3,500   not measured apart
Recovery down to +0.10 ns                       about 6,100   6,168 cells resized, 2,103 buffers removed
==============================================  ============  ===========================================

Trials beside the layout
========================

Synthesis at the highest effort gave 3,150 um2 less at synthesis (908,249 against 911,405 um2 with the SRAMs), but
its finished layout ended with a hold miss of -0.343 ns at ``g_bank[1].u_bank.u_sram/B_ADDR[6]``: the hold repair on
the routes needed the setup slack of the SRAM's read address and gave it back, and 829,934 um2 of standard cells
came out, more than the high effort's. A synthesis view with the setup uncertainty at 0.10 ns in place of 0.22 ns
saved 1,170 um2 at synthesis, and one with none 3,175 um2, since synthesis already trades all time to spare for area.
Four runs of the layout settings from the same placement differed by up to 4,000 um2 at global route, which is
about half of what remains to recover.

The CSR block's registers get no gate because each write enable decodes ``u_bridge.hold_addr`` and
``hold_write``, registers without a reset that hold the AXI request, so the enable is unknown while the CSR
registers' asynchronous reset is asserted and synthesis keeps their hold logic. A reset on those registers would
change the block's reset structure, which the compact layout holds, so the 185 enabled CSR flops keep their logic.

Decision
========

The derived die of 2,045,253 um2 misses the goal of 2,020,000 um2 by 25,253 um2, so the outline is not frozen and
this derivation counts as the first of three attempts (specification, section 12.8). The work goes on in Release
3.0's outline. The tree is now the largest class that the layout sizes freely: its leaves aim at a slew of 92.5 ps
at the slow corner, under the clock check's 150 ps at the typical corner, and drive clusters of eight with
``sg13g2_buf_8``. R26 takes that up.

Not run or checked
==================

Only the power and slack checks of the sign-off were run. The layout's placement, routing, DRC, LVS, IR drop, clock
and electrical checks were not judged, and neither was the bench on its netlist. Its spare cells were not checked.
