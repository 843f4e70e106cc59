.. ----------------------------------------------------------------------------
.. r14_grade_release.rst : release run of Release 2.0, the 150 MHz grade
.. ----------------------------------------------------------------------------

=====================================================
R14 Release run of Release 2.0, the 150 MHz grade
=====================================================

Release 2.0 is the grade ``rre150`` of commit 4f25d4c (specification 12.4). ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran on a clean checkout of that commit with an empty build folder. It rebuilt Release 1.0
from the RTL and signed it off under ``signoff/rre.toml``, built the ECO of Release 1.1 on that routed database and
signed it off under ``signoff/rre_eco1.toml``, then synthesized revision 2 at 6.666 ns, laid it out and signed it
off under ``signoff/rre150.toml``, each with the project's own scripts. ``signoff run signoff/rre150.toml
--release`` then ran on the same build. The whole ``make signoff`` took 67 minutes, and the release run
8. Their verdict lines were these:

.. code-block:: text

   make signoff, Release 1.0:  PASS  drc          3 of 3 items passed, 1178 s
                               N/A   record       15 figures were written to runs/signoff.csv, not compared
                               SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, Release 1.1:  PASS  drc          3 of 3 items passed, 1216 s
                               N/A   record       15 figures were written to runs/signoff.csv, not compared
                               SIGNOFF PASS rre-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff, rre150:       PASS  drc          3 of 3 items passed, 1235 s
                               N/A   record       15 figures were written to runs/signoff.csv, not compared
                               SIGNOFF PASS rre150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, rre150:          PASS  drc          3 of 3 items passed, 454 s
                                       note: the kit's extra rules were not run: this is a release of over 10,000 cells
                               PASS  record       17 of 17 items passed, 0 s
                               SIGNOFF PASS rre150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 and Release 1.1 came out byte for byte as released: the GDS files have the SHA-256 sums bcee36e7... and
237d7c5d..., and Release 1.0's DEF a287f6cc.... The rows of ``rre`` and ``rre-eco1`` in ``runs/signoff.csv`` did
not change. The grade's GDS (9db32b57...) equals that of R13, which was built from commit 3212f6a with the same
flow and settings, so the figures of R13 are those of this run.

Own scripts
===========

Every one of the project's own scripts passed on the three layouts. On the grade they gave the figures below.

=============================================  ===============================================================
Script                                         Result on rre150
=============================================  ===============================================================
``stage_balance.py``, placed                   S1 87.2%, S3 85.4%, S4 86.8%, S5 85.5%, S6 87.3%, S7 76.4%, S8 88.6%
``stage_balance.py``, routed                   S1 84.4%, S3 84.3%, S4 85.3%, S5 86.1%, S6 86.6%, S7 73.3%, S8 84.5%
``clone_report.py``                            197 groups, at most 17 pins, 8 a net, 1 buffer level
``check_floorplan.py``, placed and final       8 of 8 checks, utilization 56.5%
``scan_flush.py``                              chains of 610 and 611 flops on ``clk``, 95 on ``axi_clk``, flushed
``xcheck.py`` on revision 2's RTL              no unknown control output after each reset
``pipeline_latency.py``                        8 register stages
``make grade-equivalence``                     EQUIVALENT, RTL to synthesis and synthesis to the final netlist
``check_views.py`` and ``same-abstract``       views PASS; abstract equal to Release 1.0's, 1,516 antenna lines
                                               against 1,494
``make grade-feed-points``                     feed points equal to the committed ones
=============================================  ===============================================================

Figures
=======

The grade's sign-off figures against those of Release 1.1 (R11) are given in the table below.

==============================================  ======================  ======================
Figure                                          R11, Release 1.1        R14, rre150
==============================================  ======================  ======================
Period of ``clk``                               7.299 ns                6.666 ns
Setup slack, func, slow                         +0.214 ns               +0.193 ns
Setup slack, shift, slow                        +1.542 ns               +1.224 ns
Hold slack, fast and slow                       +0.091, +0.243 ns       +0.092, +0.256 ns
Clock skew, port register skew, clock slew      0.156 ns, 0.057 ns,     0.096 ns, 0.040 ns,
                                                86 ps                   64 ps
Crossings                                       2,547 (Release 1.0)     2,768
Cells, buffers and ties aside (signoff size)    34,590                  35,668
Cell area, utilization                          704,521 um2, 55.8%      716,176 um2, 56.5%
Static IR drop                                  0.073%                  0.077% (0.92 mV)
Power, workload at typical                      45.3 mW                 49.5 mW
DRC, LVS                                        clean                   clean
==============================================  ======================  ======================

The worst setup path runs from the parameter SRAM's ``A_DOUT[9]`` into ``u_csr.read_data[9]`` (+0.193 ns), and the
worst hold path is at the fast corner (+0.092 ns). Nothing was left unchecked by the sign-off on the grade but what
its verdict lists as not applicable. The release run left out the kit's extra DRC rules, as it does for every
release of over 10,000 cells; the ``make signoff`` before it ran them and passed.
