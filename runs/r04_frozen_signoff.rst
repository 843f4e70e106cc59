.. ----------------------------------------------------------------------------
.. r04_frozen_signoff.rst : frozen outline and the first whole sign-off
.. ----------------------------------------------------------------------------

===============================================
R04 Frozen outline and the first whole sign-off
===============================================

The outline was set from R03's measured area to 1,570.56 x 1,122.66 um (1.399:1), and ``make signoff`` rebuilt the
block from the RTL at commit aaaa498 to GDS and ran the whole sign-off and the project's own scripts. The layout
stages took about 3 minutes on 8 threads and the sign-off 31 minutes, most of it the DRC deck with its extra rules.

The finished layout reports 42,889 cells (711,054 um2, fill aside) and 56.18% utilization. The lines below are the
verdict and the failing items of the sign-off report.

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 562 s
           fail random: 21 differences from the RTL in 64 random runs of 20000 cycles:
           u_interp.g_lane[0].h3_s4[0] in cycle 2307, u_interp.g_lane[0].h3_s4[1] in cycle 2307, ...
   PASS  drc          3 of 3 items passed, 1872 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rre: run once with --record, and commit it
   SIGNOFF FAIL rre (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

The main figures of the run are given in the table below.

==============================================  ================================
Figure                                          Value
==============================================  ================================
Setup slack, func, slow corner                  +0.526 ns
Setup slack, shift, slow corner                 +1.983 ns
Hold slack, fast corner (both modes)            +0.094 ns
Hold slack, slow corner                         +0.258 ns
Clock skew, clock slew at typical               0.130 ns, 54 ps
Port register skew                              0.073 ns
Power, workload run at typical                  46.3 mW
Static IR drop, worst rail                      0.11% (1.3 mV)
DRC markers, router violations                  0, 0
Logic cells (synthesis)                         34,584
==============================================  ================================

Every one of the project's own scripts passed on this layout: stage balance (S1 to S8 between 71% and 85% of the
period), clone-group fanout (at most 11 pins a group, 8 a net), the floorplan and scan plan on the detailed
placement, outline and utilization of the finished layout, the scan flush through all ten chains, the four-state
reset check and the pipeline latency (8 cycles).

The rtl check compares the final netlist with the RTL as the sign-off's own reader takes it. The equiv check of the
same run proved the final netlist equal to the synthesized one, and the project's equivalence proof had found the
synthesized netlist equal to the RTL as the synthesis tool reads it. The difference therefore lies between two
readings of the interpolator's first Horner stage, and its cause is traced in R05. The record check failed only
because no earlier run had been recorded.
