.. ----------------------------------------------------------------------------
.. r37_compact_clone.rst : Release 8.1, the compact layout laid out again and signed off
.. ----------------------------------------------------------------------------

=======================================================================
R37 Release 8.1, the compact layout laid out again and signed off
=======================================================================

Release 8.0's compact layout ``rre12c`` gave SIGNOFF PASS but failed the project's clone check (R36), and met setup
by only +0.001 ns. This run is the work that closed both and the release run of the result. Release 8.1 is commit
136790c, which changes the compact layout's settings and the shared flow behind three settings whose defaults keep
every other layout as it was.

Diagnosis on the working build
==============================

The clone check's failing group (``build/rre12c/reports/clone_groups.rpt`` of R36):

.. code-block:: text

   group u_interp.mu_s3[3]$_DFF_PP0_ levels 2 pins 8
   net u_interp.mu_s3[3] level 0 fanout 2
   net net10948 level 1 fanout 6
   net net11313 level 2 fanout 2

The register has seven loads besides its chain successor's scan input: four gates and the three copies of ``u_interp.mu_s4[3]``, which the clone stage had made first (later stages are cloned first). Seven
loads and no buffer is the case that the clone stage passed over at once, without the reach test and without
holding the net from repair. Placement's repair (``repair_design`` in ``flow/detail_place.tcl``, 474 buffers in 425
nets) then hung ``fanout10948`` under the register and ``fanout11313`` under that, in front of the two clones of
``mu_s4[3]`` at (1,046.88, 113.40) and (1,120.80, 128.52) um.

Setup at sign-off (R36) was +0.001 ns on ``u_memory.u_sram.u_macro/A_DOUT[12]`` to ``u_csr.read_data[12]``, where
the flow's routed repair reported +0.145 ns on the same path (``eco_paths.rpt``). The data's cells are alike in both
(``sg13g2_inv_2``, ``sg13g2_inv_1``, ``sg13g2_nand2_1`` driving 51.8 fF with a 0.52 ns slew, ``sg13g2_nand2_1``),
and the sign-off's delays from the SRAM's clock pin to the register are 0.10 ns longer: the flow's routed repair timed both corners on the nominal extraction,
while sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one (its corners check says so).

Trials on the working build at 4 threads, each a whole layout and ``signoff run signoff/rre12c.toml --only timing``:

=====  ============================================================  ==========  ==========  =====================
Trial  Settings added in ``flow/rre12c.tcl``                          Setup, ns   Hold, ns    Clone check
=====  ============================================================  ==========  ==========  =====================
1      ``clone_every_register 1``                                    +0.043      -0.0004     PASS, level 1
2      and ``scan_hold_mend 1``                                      +0.015      +0.063      PASS, level 1
3      and ``eco_rc_corners 1``                                      +0.138      +0.063      PASS, level 1
=====  ============================================================  ==========  ==========  =====================

Trial 1 judged every register of the clone patterns by the reach and held its nets: 44 clones for 196 registers in
place of 27, and the check passed. Its one hold miss, by 0.37 ps at the fast corner in both modes, was
``u_reader.p0_s2[24]`` to ``spare_13_flop_0/SCD``: the launch is behind ``u_pipe_gate`` and reaches the register at
0.630 ns, the spare flop sits on the free tree at 0.833 ns, and the net between them is now held, so hold repair
could not pad it. The flow had read that link at +0.050 ns. Trial 2 puts a delay cell at each scan input on a held
net whose hold the flow reads under 0.10 ns; its first attempt stopped on the spare flop's keep
(``RSZ-3017 ... spare_13_flop_0 is under dont_touch``), and the mend now lifts and restores that keep around the
insertion. Trial 3 times each corner of the routed repair on its own scaled copy of the extraction; the repair's
first reading of setup was then -0.128 ns, close to what sign-off reads, and it ended at +0.101 ns, which sign-off
read as +0.138 ns.

The same working build laid ``rre`` and ``rre12w`` out again after the first and the last change of the shared flow:
their finished DEFs equalled Release 8.0's byte for byte both times. Trial 3's whole compact sign-off on the working
build (``make compact-signoff THREADS=4 SIGNOFF_ARGS="-j 6"``, 26 minutes 10 seconds) passed every check but the
record comparison (excepted endpoints 14,178 against the recorded 14,144), and every one of the project's own
scripts.

Release run
===========

A clean clone of commit 136790c, with an empty build folder, ran ``make compact-signoff THREADS=4
SIGNOFF_ARGS="--record -j 6"``, which built the sources, laid the compact layout out at 4 threads, built its views and
judged it with ``signoff`` and the project's own scripts, in 31 minutes 18 seconds, and wrote its figures into
``runs/signoff.csv``. ``signoff run signoff/rre12c.toml --release -j 7 --out build/signoff/rre12c-release`` then judged
it on the same build with the release bars and the record check, in 11 minutes 41 seconds. Its finished DEF equals the
working build's of trial 3 byte for byte. The same build then laid the other eight layouts out at 4 threads, two at a
time: each finished DEF and GDS equals Release 8.0's (R36) byte for byte, so their sign-off of R36 stands for commit
136790c.

CI (``.ci/run``) ran on a clean clone of 136790c beside the release run: its 23 steps passed in 16 minutes 44
seconds, the steps of its two lanes adding up to 939 and 859 seconds.

.. code-block:: text

   make compact-signoff:  SIGNOFF PASS rre12c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release:             SIGNOFF PASS rre12c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own scripts:           all PASS (stage balance placed and routed, clone groups, floorplan and chains placed
                          and finished, scan flush, four-state check, pipeline latency, bench copy, RTL proof,
                          layout proof and its two cases, feed points, spare cells placed, after the tree and
                          finished)

The clone check:

.. code-block:: text

   registers                     196
   registers with clones          13
   clones                         44
   groups                        240
   largest group pins             16
   largest net fanout              8
   deepest buffer level            1
   clone_report: PASS: every group at most 24 pins, every net at most 8

The mends of the layout: 4, 1 and 0 delay cells at SRAM inputs and 31, 1 and 9 at scan inputs on held nets, after
the tree, on the global routes and on the routed design.

Figures
=======

Setup is at the slow corner with 5% OCV, hold the worst of the fast and slow corners, power that of the workload
run at typical, and cells those of the sign-off's placed count.

===============================  ==============  ==============
Figure                           R36 (8.0)       R37 (8.1)
===============================  ==============  ==============
Setup, ns                        +0.001          +0.138
Hold, ns                         +0.063          +0.063
Power, mW                        47.33           47.83
Clock power, mW                  5.70            6.15
Sequential power, mW             23.70           23.84
Logic power, mW                  12.29           12.20
SRAM power, mW                   5.64            5.64
Placed cells                     45,524          43,752
Standard cells, um2              825,514         817,453
With SRAMs, um2                  1,105,085       1,097,024 (56.0%)
Wire length, um                  2,502,925       2,471,899
Clock skew, ns                   0.251           0.249
Clock slew, ps                   118.7           127.0
Power goal, mW                   at most 52.04   at most 52.04
===============================  ==============  ==============

Power rose by 0.51 mW, most of it in the clock (0.46 mW), which now reaches 17 more clone flops. The standard cells
fell by 8,061 um2 and 1,772 cells, since placement's repair no longer buffers the held nets.

Not run: the power breakdown by class, and the release bars on the other eight layouts, which R38 then applied.
