.. ----------------------------------------------------------------------------
.. r18_eco12_first.rst : first metal-only ECO run of rre12
.. ----------------------------------------------------------------------------

==================================================
R18 First metal-only ECO run of rre12, revision 3
==================================================

Revision 3 of ``rre12`` (specification 6.8 and 12.6) was made on the routed database of Release 3.0, rebuilt from
commit 2b8b542 with its GDS at the released bytes, by the stages of ``flow/eco12/`` and judged by one whole
``signoff run signoff/rre12_eco1.toml`` and the project's own scripts. The run used the working tree that was
committed as dab0f2b, with the three fixes of the own checks given at the end. The plan, route, splice and finish
stages took 22 seconds on 8 threads and the sign-off 25 minutes, most of it in the DRC deck's extra rules.

Routing method
==============

Four short trials on a copy of the released database decided how the branches are routed. The layout tool's router
keeps a net's sound wires and routes only a new pin's connection, but joins it to the nearest metal of the net: a
branch of ``u_engine.busy`` rose on Metal4 to its Metal5 trunk. A layer range set on the tapped net routed the
whole net again on Metal2 and Metal3, and a design-wide range routed 16,864 nets again. Moving the driver's pin onto
a branch net cut the tapped net's wire at that pin. A join pin placed within spacing of a held net's Via3 made the
router move that via stack, although the net was marked dont_touch (DR-M6).

The stages therefore route each branch as a net of its own, from the spare pins to a pin on the layer next to the
tapped net's wire, with every other net held and the branches, the moved nets and the ties of the used cells
restricted to Metal2 and Metal3. The splice then moves each branch's pins and wires to its tapped net and adds one
Via2 at the join. The plan puts each join on a straight stretch of the tapped wire that reaches its driver on Metal1
to Metal3 alone, at least 0.5 um from the stretch's ends and the net's vias, with 0.26 um clear of other metal and
no other Via2 cut within 0.315 um.

Plan
====

.. code-block:: text

   write_status     true _28021_; inverted _28022_
   status_select    true _29615_ _30100_; inverted _28020_
   config_select    true -; inverted _30206_
   read_data[13]    register side _30237_ into _62072_/A1
   read_data[ 0]    register side _30052_ into _61887_/A2
   flag cluster     23 at 480.4 882.1 um
   read cluster 13  30, term _30235_ into _62071_/A
   config cluster   16, term _30050_ into _61886_/A
   join \u_engine.busy           Metal3 at 481.440 818.580 um, 69.3 um from its pins
   join net11450                 Metal2 at 444.480 1202.040 um, 357.8 um from its pins
   proofs           43 held, 5 candidates rejected: reset_n_net252 reset_n_net254 reset_n_net256 reset_n_net261 reset_n_net270

The register side of both read bits comes from NAND gates with wire on Metal4, so the new terms go one level lower
into a NAND input (DR-M5). The five rejected reset candidates are tie nets of registers without reset and leaves of
the parameter memory's synchronous reset, which load ``u_csr`` registers but are not the flags' reset. The route
stage routed 24 nets, held 49,760, and left no router violation and no wiring fault.

Sign-off
========

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 628 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rre12-eco1: run once with --record, and commit it
   SIGNOFF FAIL rre12-eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but ``record``, which fails until ``runs/signoff.csv`` holds a row of the configuration. The
figures against Release 3.0 (R17) are given in the table below.

===========================================  ==============================  ==============================
Figure                                       R17, Release 3.0                R18, revision 3
===========================================  ==============================  ==============================
Cells added, removed, moved, resized         none                            0, 0, 0, 0
Nets rerouted                                none                            25 (goal 61)
Frozen layers Via3 to TopMetal2              none                            0 changes
Setup slack, func, slow corner               +0.493 ns                       +0.493 ns
Memory read path into ``u_csr.read_data``   +0.496 ns                       +0.496 ns (layout tool's timing)
Hold slack, func, fast and slow corner       +0.097 ns, +0.255 ns            +0.097 ns, +0.255 ns
Setup and hold slack, shift                  +1.209 ns, +0.097 ns            +1.207 ns, +0.097 ns
Clock skew, port register skew, clock slew   0.124 ns, 0.059 ns, 61 ps       0.125 ns, 0.059 ns, 61 ps
Port registers of ``clk``                    163                             164
Crossings                                    2,988                           3,001
Static IR drop                               0.083%                          0.083%
DRC markers, LVS                             0, clean                        0, clean
Power, workload at typical                   52.0 mW                         52.0 mW
===========================================  ==============================  ==============================

The used flop (``spare_23_flop_0``, in ``clk`` chain 7) is the 164th port register of ``clk`` and lies within the
band: the largest departure from the mean arrival is still ``u_engine.feedback_taken``'s 0.059 ns. Its paths have
+2.32 ns setup from ``fb_valid`` and +0.168 ns hold at the fast corner. The 13 new crossings run from the AXI side's held
address, write, strobe and data registers into the flag, each qualified by the held write as the other flags'
clears are.

Own checks
==========

The strict antenna deck of the sign-off notes ran on the ECO's GDS in about 10 minutes and found 0 violations of
its 31 rules (``make revision3-antenna``). The comparison of every drawn layer of the two GDS files found Via1,
Metal2, Via2 and Metal3 changed and every other layer, Metal1 among them, unchanged (``make revision3-masks``).
Spare cells: 9 checks passed with the list of 8 used cells, and 487 spare gates and flops remain free.

Three of the own scripts failed in the first pass, each on a fault of the new make rules, not of the layout:

- The equivalence proof ended INCONCLUSIVE at its budget, with the spare flops unpartnered: the plan's hint used
  the word names of the clone hints, which the same file already held. With its own names the proof ended
  EQUIVALENT. The first pass shows what DR-M2 foretold without a usable hint.
- ``check_floorplan.py`` read the release's settings. Given the derivative's, it passed its 8 checks.
- ``scan_flush.py`` found no chain report in the ECO's folder. The finish rule now copies Release 3.0's, and the
  flush passed through all 11 chains of the ECO's netlist.

After the fixes each was run again on the same layout, with the abstract, read path, stage balance, clone, spare,
four-state and latency checks, and all passed. The release run R19 runs them all in one ``make signoff``.
