.. ----------------------------------------------------------------------------
.. r11_eco_release.rst : release run of Release 1.1, the saturation status ECO
.. ----------------------------------------------------------------------------

====================================================
R11 Release run, Release 1.1 (saturation status ECO)
====================================================

Release 1.1 is revision 2 of the block (specification 6.7), made as a functional ECO on the routed database of
Release 1.0 (specification 12.3). It is commit 757e008; the commits after it change only the run records and
documents. Against R10 it places each new clock leaf beside its branch buffer, and its bench checks the reset and
handshake latencies of the synchronizers and a window-edge underrun. ``make signoff SIGNOFF_ARGS=--record`` ran on
a clean checkout of that commit with an empty build folder: it rebuilt Release 1.0 from the RTL, signed it off under
``signoff/rre.toml`` with the project's own scripts, then built the ECO on the released routed database and signed
it off under ``signoff/rre_eco1.toml`` with the same scripts on the ECO layout. ``signoff run
signoff/rre_eco1.toml --release`` then ran on the same build. The whole ``make signoff`` took 45 minutes on 8
threads, and the release run 9. Their verdict lines were these:

.. code-block:: text

   make signoff, Release 1.0:  PASS  drc          3 of 3 items passed, 1202 s
                               N/A   record       15 figures were written to runs/signoff.csv, not compared
                               SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, ECO:          PASS  bench        14 of 14 items passed, 24 s
                               PASS  frozen       7 of 7 items passed, 176 s
                               PASS  gatesim      20 of 20 items passed, 187 s
                               PASS  drc          3 of 3 items passed, 1259 s
                               PASS  goals        7 of 7 items passed, 0 s
                               N/A   record       15 figures were written to runs/signoff.csv, not compared
                               SIGNOFF PASS rre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   --release, ECO:             PASS  drc          3 of 3 items passed, 518 s
                                       note: the kit's extra rules were not run: this is a release of over 10,000 cells
                               PASS  record       17 of 17 items passed, 0 s
                               SIGNOFF PASS rre-eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 came out byte for byte as released: the rebuilt GDS has the SHA-256 sum bcee36e7... and the DEF
a287f6cc..., as in R09 and R10, and every figure of ``rre`` in ``runs/signoff.csv`` is unchanged. The ECO's GDS has
the sum 237d7c5d... and its DEF 6dc0409d..., the same as a whole run of commit 0cc3936 gave before the bench change,
which passed as well.

What the ECO added
==================

The splice stage adds the synthesized piece of 132 cells, 18 of them scan registers (the 16-bit count, the status
flag and the registered saturation of the output sample), and four clock leaves: three ``sg13g2_buf_4`` on
branches of ``clk`` and one ``sg13g2_inv_4`` on the gated ``clk_pipe`` branch, the cells of the neighbouring
leaves. Each leaf stands beside its branch buffer, so that the released branch net gains only an input pin, and its
own net runs to its registers. The registers take the core reset and the scan enable from nets traced to those
signals' sources, and join chain 8 in two local links, which then holds 628 flops. Timing repair on the new cells
alone then added 58 buffers, 55 for setup and 3 for hold, and resized 16 cells, from a setup slack of +0.019 ns to +0.230 ns in the
flow's own timing (the repair works to a margin of 0.15 ns). The count and the status flag stand in the north of the
core, left of its centre, beside the control registers' read mux, and the sum's taps and the registered saturation
of the output sample in the south-east (picture below).

The frozen check against the Release 1.0 DEF found no change to ports, pin order, pins, outline, placement or clock
tree, beyond the new leaves and registers that ``[frozen] except`` lists. The figures against the ECO's own goals:

==================  ========  ========  ======
Figure              R10       R11       Goal
==================  ========  ========  ======
``cells_added``     167       194       <= 250
``cells_removed``   0         0         <= 0
``cells_moved``     0         0         <= 0
``nets_rerouted``   305       334       <= 450
==================  ========  ========  ======

The goals were written into the configuration from the plan (a piece of about 130 cells, four leaves and room for
repair buffers), but only after trial splices had run and shown figures close to R10's, not before the ECO first
ran.

Release 1.0 against Release 1.1
===============================

==============================================  ====================  ====================  ====================
Figure                                          R09, Release 1.0      R10, first ECO        R11, Release 1.1
==============================================  ====================  ====================  ====================
rtl check, equiv                                7 of 7, 6 of 6        7 of 7, 6 of 6        7 of 7, 6 of 6
Setup slack, func, slow corner                  +0.477 ns             +0.142 ns             +0.214 ns
Setup slack, shift, slow corner                 +1.727 ns             +0.610 ns             +1.542 ns
Hold slack, fast corner, both modes             +0.091 ns             +0.091 ns             +0.091 ns
Hold slack, slow corner                         +0.243 ns             +0.243 ns             +0.243 ns
``clk`` insertion, slow corner, max (views)     1.355 ns              1.393 ns              1.365 ns
Port register skew of ``clk``, slow corner      0.065 ns              0.104 ns              0.057 ns
Clock skew (signoff clocks)                     0.124 ns              0.181 ns              0.156 ns
Clock slew, worst pin                           61 ps                 61 ps                 86 ps
Power, workload at typical                      45.1 mW               45.3 mW               45.3 mW
Static IR drop, VDD and VSS                     0.073%, 0.065%        0.073%, 0.065%        0.073%, 0.065%
Cell area, utilization                          701,770 um2, 55.7%    704,258 um2, 55.8%    704,521 um2, 55.8%
Wire length                                     2,007,610 um          2,026,500 um          2,026,920 um
DRC markers, LVS                                0, clean              0, clean              0, clean
Verdict                                         SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
==============================================  ====================  ====================  ====================

The worst setup path runs from the parameter SRAM's read data to ``u_csr.read_data[12]``, through the piece's
merge gate of that bit; in Release 1.0 the worst path ended at ``read_data[10]``. The merge gate costs about 0.24 ns
on these paths, which no larger gate was tried to recover. With the leaves at their branch buffers the released
leaves' branch nets gain only an input pin: the slow corner's latest ``clk`` insertion is 10 ps over Release 1.0's,
and the port registers spread less than before. The new registers clock later, through their leaves' longer nets,
which helps the paths into them (the shift mode's worst path, the clearing write's decode into
``u_csr.sat_count[10]``, went from +0.610 to +1.542 ns) and gives the slowest clock edge of the block, 86 ps at
``u_csr.saturated_flag``, under the bar of 150 ps. Every figure stays within its bar.

The project's own scripts
=========================

Every one of the project's own scripts passed in the same ``make signoff``, on both layouts. The table gives the
ECO layout's results; those of Release 1.0 were the same as in R09.

==============================================  ==================================================================
Script                                          Result on the ECO layout
==============================================  ==================================================================
equivalence proof (``make eco-equivalence``)    patched RTL to its synthesis, and that to the ECO's final netlist:
                                                both EQUIVALENT, the checker's certificate accepted
``stage_balance.py``, routed and extracted      every stage 68.7% to 86.4% of the period; S8 is now
                                                ``u_sum.saturated_s8`` at 86.4%, S7 least
``clone_report.py``                             15 clones of 5 registers, at most 14 pins a group, 8 a net (the
                                                release's placed report: the ECO adds no clone, and the splice stage
                                                stops if it touches a cloned register's net)
``check_floorplan.py`` on the ECO's final DEF   8 checks passed; chains of ``clk`` 610 to 628 flops, ``axi_clk`` 95
``scan_flush.py``                               all ten chains flushed, chain 8 with 628 flops
``xcheck.py --patch eco/rtl.patch``             no unknown control output with traffic through 400 resets
``pipeline_latency.py``                         8 register stages from the stepper to the output register
``check_views.py`` (in ``make eco-views``)      passed; the ECO's LEF equals the release's (``diff``)
==============================================  ==================================================================

Mutants beyond the default draw
===============================

The default draw caught 30 of 30 and 20 of 20 in control logic. Two further draws ran on the same build:

``signoff run signoff/rre_eco1.toml --only mutants --seed 3`` caught 29 of 30 (96.7%) and 20 of 20 in control
logic, and ``--seed 4`` caught 27 of 30 (90%) and 18 of 20 in control logic, each passing its bar. On R10's build the
same draws had caught 27 and 25 of 30 (seed 4 under the bar of 85%). The bench's four new checks of this commit catch
four of R10's survivors: a core reset synchronizer that releases one cycle early, an AXI reset synchronizer that does
the same, a bridge request that ignores the core's reset state, all three through the reset and handshake latencies
that the two-flop synchronizers fix, and a history window test that misses the newest tap at the window's edge,
through an underrun of a disabled channel. Each new check was seen to fail on its mutant. The survivors left are
listed in the release notes, section 11.3, with the reasoning, not a proof, why no port shows them: a stale tap's value
that never reaches the sum, a tie-search bit that only pairs with an odd H3 that cannot occur, an AXI state
synchronizer whose output the request synchronizer already implies, an SRAM address change in cycles without a
request, a term that the AXI protocol makes redundant, and a write enable that only turns reads into writes with a
zero bit mask.

Unchecked and weaknesses
========================

- The release run leaves out the kit's extra DRC rules, which the whole run ran and passed on both layouts. The DRC
  deck checked no metal density. The SRAMs are black boxes in DRC and LVS.
- The record was written by the whole run, so the release run's record item compares the same layout with itself.
- The rtl check is no full proof on either layout: on the ECO, 263 of 17,723 compare points rest on 20,000 random
  cycles, behind the cloned registers (R07).
- The repair put 55 buffers on three endpoints to reach its margin, and the merge gate was left at its smallest
  drive.

The layout picture (``doc/images/rre_eco1_layout.png``, by ``make eco-picture`` from this build) circles the added
cells on the Release 1.0 layout.
