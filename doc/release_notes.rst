.. ----------------------------------------------------------------------------
.. release_notes.rst : releases of rre with figures and open items
.. ----------------------------------------------------------------------------

==========================
Sardonyx-RRE release notes
==========================

1 Releases
==========

Sardonyx-RRE is a closed-loop GNSS re-rendering engine on IHP SG13G2. The block ``rre`` was released at 137 MHz with
eight channels and then changed by a functional ECO on its routed database. Revision 2 of the block was laid out
afresh at 150 MHz as ``rre150`` in the same die, and hardened at twelve channels as ``rre12`` in an outline of its
own. Revision 3 of ``rre12`` was made as a metal-only ECO on the spare cells of that layout and then laid out afresh
for lower power as ``rre12lp`` and in a smaller die as ``rre12c``. Revision 4, with a history window of 128 samples,
was hardened as ``rre12w`` in an outline of its own, and at sixteen channels as ``rre16w`` in another. Release 8.0
takes the AXI port's reset change into all nine layouts and lays each of them out again, with revision 3 of ``rre12``
laid out afresh in Release 3.0's outline in place of the metal-only ECO, and revision 2 laid out afresh in Release
1.0's outline in place of the functional ECO. Release 8.0 gave SIGNOFF PASS on all nine layouts, and was signed off
on every layout but ``rre12c``, whose clone check failed. Release 8.1 lays ``rre12c`` out again, and the other eight
layouts of Release 8.0 build to the same bytes at its commit. Releases 1.0 to 8.1 are signed off, Release 8.0 but for
``rre12c``. ``make`` at the current commit builds Release 8.1's layouts, and a checkout of an earlier release's commit
builds that release to its released GDS bytes. The releases are given in the table below, newest first, with the
setup slack at the slow corner and the power of the workload run at typical.

=======  ==============  =======  =====================  =======  =========  =========  ==============  ===
Release  Layout          Commit   Outline, um            Clock    Setup, ns  Power, mW  Sign-off        Run
=======  ==============  =======  =====================  =======  =========  =========  ==============  ===
8.1      ``rre12c``      136790c  1,681.54 x 1,201.10    137 MHz  +0.138     47.83      SIGNOFF PASS    R37
8.0      ``rre16w``      4de38bf  1,872.08 x 1,337.20    137 MHz  +0.236     55.79      SIGNOFF PASS    R36
8.0      ``rre12w``      4de38bf  1,776.81 x 1,269.15    137 MHz  +0.163     50.93      SIGNOFF PASS    R36
8.0      ``rre12c``      4de38bf  1,681.54 x 1,201.10    137 MHz  +0.001     47.33      not signed off  R36
8.0      ``rre12lp``     4de38bf  1,723.89 x 1,231.35    137 MHz  +0.393     43.02      SIGNOFF PASS    R36
8.0      ``rre12-eco1``  4de38bf  1,723.89 x 1,231.35    137 MHz  +0.552     52.37      SIGNOFF PASS    R36
8.0      ``rre12``       4de38bf  1,723.89 x 1,231.35    137 MHz  +0.324     52.31      SIGNOFF PASS    R36
8.0      ``rre150``      4de38bf  1,596.91 x 1,140.65    150 MHz  +0.182     50.33      SIGNOFF PASS    R36
8.0      ``rre-eco1``    4de38bf  1,596.91 x 1,140.65    137 MHz  +0.637     45.48      SIGNOFF PASS    R36
8.0      ``rre``         4de38bf  1,596.91 x 1,140.65    137 MHz  +0.406     45.25      SIGNOFF PASS    R36
7.0      ``rre16w``      366ae2d  1,872.08 x 1,337.20    137 MHz  +0.239     55.59      SIGNOFF PASS    R34
6.0      ``rre12w``      a7ad80c  1,776.81 x 1,269.15    137 MHz  +0.180     49.88      SIGNOFF PASS    R31
5.0      ``rre12c``      298dde5  1,681.54 x 1,201.10    137 MHz  +0.180     47.07      SIGNOFF PASS    R28
4.0      ``rre12lp``     6e3798d  1,723.89 x 1,231.35    137 MHz  +0.370     42.66      SIGNOFF PASS    R23
3.1      ``rre12-eco1``  dab0f2b  1,723.89 x 1,231.35    137 MHz  +0.493     52.04      SIGNOFF PASS    R19
3.0      ``rre12``       f2eacce  1,723.89 x 1,231.35    137 MHz  +0.493     52.0       SIGNOFF PASS    R17
2.0      ``rre150``      4f25d4c  1,596.91 x 1,140.65    150 MHz  +0.193     49.5       SIGNOFF PASS    R14
1.1      ``rre-eco1``    757e008  1,596.91 x 1,140.65    137 MHz  +0.214     45.3       SIGNOFF PASS    R11
1.0      ``rre``         f13dc21  1,596.91 x 1,140.65    137 MHz  +0.477     45.1       SIGNOFF PASS    R09
=======  ==============  =======  =====================  =======  =========  =========  ==============  ===

The layouts ``rre12-eco1``, ``rre12lp`` and ``rre12c`` carry the macro name ``rre12``, and ``rre-eco1`` and
``rre150`` the name ``rre``, so that the chip can take any layout of one macro name in the same place. The run of
each of Releases 1.0 to 7.0 is one ``make signoff`` on a clean checkout of its commit with an empty build folder,
followed by the layout's release run on the same build. Release 8.0's run R36 is one ``make signoff`` on a clean
checkout of 5274595, then ``make eco-signoff`` on the same build at 4de38bf, with no release run (section 3). In
Release 8.0 ``rre12c`` gave SIGNOFF PASS, but its clone check failed, so that layout was not signed off. Release
8.1's run R37 is the compact layout's sign-off and release run on a clean checkout of 136790c, on whose build the
other eight layouts came out at Release 8.0's bytes (section 2).

2 Release 8.1, the compact layout signed off
============================================

Release 8.1 lays ``rre12c``, the compact layout of revision 3 with the AXI port's reset change, out again, so that it
meets the project's clone check, which Release 8.0's layout failed. It keeps Release 8.0's function, sources, bench,
outline, pins, SRAM places, straps, feed points and scan chains, and changes only the layout's settings. The other
eight layouts are Release 8.0's: on the release run's build, at 8.1's commit, each one's finished DEF and GDS equal
Release 8.0's byte for byte, so their sign-off of R36 stands (R37).

The cause of the failed check was a register that the clone stage passed over: ``u_interp.mu_s3[3]`` has seven loads
and no buffer, the case that the stage left at once to placement's repair, without the reach test and without
holding its net, and that repair hung two buffer levels under it. The layout now takes three means of its own,
through the compact layout's settings file, with the released values as defaults in the shared settings, so that no
other layout changes (specification 12.8.2, design review DR-C11 to DR-C13):

- Every register of the clone patterns is judged by the reach, kept from repair where its loads lie within it and
  cloned where they don't: 44 clones of 13 registers, in place of 27.
- A scan input on a held net whose hold the flow reads under 0.10 ns gets a delay cell at the pin, since repair can
  pad neither the net nor the pin: 41 cells. Without it, a chain link from a register behind the pipeline's clock
  gate to a spare flop on the free tree missed hold by 0.4 ps at sign-off, where the flow read +0.050 ns.
- The repair on the routed design times each corner on its own copy of the extraction, with the capacitance scaled
  by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off scales it. On the nominal copy at both
  corners, Release 8.0's layout met setup by 0.13 ns in the flow and by 0.001 ns at sign-off, on the parameter
  memory's read into ``u_csr.read_data``.

Release 8.1 is commit 136790c. R37 is ``make compact-signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"`` on a clean
checkout of it with an empty build folder (31 minutes 18 seconds), then ``signoff run signoff/rre12c.toml --release``
on the same build (11 minutes 41 seconds), and the other eight layouts laid out on the same build at 4 threads. R38
then applied the release bars to those eight on that build, one at a time.

.. figure:: images/rre12c_clone_layout.png
   :alt: Routed layout of rre12c in Release 8.1

   Routed layout of ``rre12c`` in Release 8.1, with its spare clusters circled (``make compact-picture
   COMPACT_PICTURE=doc/images/rre12c_clone_layout.png``)

2.1 Targets and results
-----------------------

The compact layout keeps its limits and goals, and the table below gives its figures of R37 against Release 8.0's
(R36). Setup is at the slow corner with 5% OCV, hold the worst of the fast and slow corners, power that of the
workload run at typical, and the clock figures those of the sign-off's clock check and of the view check at the slow
corner.

=============================================  ==================  ==================  ====================
Figure                                         Release 8.0 (R36)   Release 8.1 (R37)   Limit or goal
=============================================  ==================  ==================  ====================
Verdict                                        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Clone check, deepest buffer level              2                   1                   at most 1
Clone check, largest group and net             16, 8 pins          16, 8 pins          at most 24, 8
Setup, ns                                      +0.001              +0.138              at least 0
Hold, ns                                       +0.063              +0.063              at least 0
Power, workload at typical, mW                 47.33               47.83               at most 52.04
Clock power, mW                                5.70                6.15
Standard cells, um2                            825,514             817,453
Cells and SRAMs, um2 (of the core)             1,105,085 (56.4%)   1,097,024 (56.0%)   54% to 58%
Die, um2                                       2,019,698           2,019,698           at most 2,020,000
``clk`` insertion, slow, min to max            1.16 to 1.60 ns     1.37 to 1.83 ns
``axi_clk`` insertion, slow, min to max        0.49 to 0.63 ns     0.50 to 0.61 ns
Mean ``clk`` arrival at port registers, slow   1.594 ns            1.829 ns
Clock skew, port register skew of ``clk``      0.251, 0.146 ns     0.249, 0.154 ns     port: at most 0.5 ns
Clock slew, typical                            119 ps              127 ps              at most 150 ps
Static IR drop, worst rail                     0.075%              0.075%              at most 2%
=============================================  ==================  ==================  ====================

Every one of the project's own scripts passed on the layout: the stage balance placed and routed, the clone groups,
the floorplan and chain check on the placed and finished layouts, the scan flush through every chain, the four-state
check, the pipeline latency, the bench copy, the RTL proof, the layout proof with its two cases, the feed points and
the spare cell checks. The clock tree's insertion rose by about 0.2 ns with the 17 further clone flops, so a chip
that balances its own flops to the views' insertion delay reads the new views; the port budgets count from the mean
arrival at the port registers, as in every release.

2.2 Closed items
----------------

- ``rre12c``'s clone check: every group at most one buffer level deep, and the layout signed off.
- ``rre12c``'s setup margin at sign-off, +0.138 ns in place of +0.001 ns, with the cause of the difference between
  the flow's figure and the sign-off's read and mended in the routed repair.
- ``signoff/pending`` is empty and removed.
- The release bars on all nine layouts: ``rre12c`` in R37, and Release 8.0's other eight on R37's build in R38, each
  SIGNOFF PASS with 30 passed and its record check equal to R36's figures.

2.3 Open items
--------------

- The three means are the compact layout's alone. The other eight layouts keep the clone stage's pass-over and the
  routed repair on nominal wires, which their clone checks and sign-off passed in R36; a later layout of one of them
  can meet the same failures.
- The flow reads hold on a chain link between a gated and a free clock branch about 0.05 ns above the sign-off. The
  scan-input floor of 0.10 ns covers that on held nets, where repair can't pad; elsewhere the compact layout's hold
  repair keeps no margin beyond the SDC's, and the sign-off's hold is +0.063 ns.
- Power rose by 0.51 mW, most of it in the clock tree of the further clones, and stays under the goal.
- The power breakdown by class was not run.
- The open items of Release 8.0 (section 3.3) stand, but for the two of ``rre12c`` and the release bars that this
  release closes.

3 Release 8.0, the AXI port's reset change
==========================================

Release 8.0 takes the AXI port's reset change into all nine layouts. The requirements ask that no port accept a
transfer while the logic behind it is in reset, and the AXI port took an AW, W or AR for up to two ``axi_clk``
edges after ``rst_n`` fell, since its side saw the core reset only through two flops that the AXI reset alone
cleared, and answered it SLVERR. The core reset now also clears the AXI side's view of it at once, the three ready
outputs and the port's capture are gated by that view, and the bridge reads it through one more register. So
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall with ``rst_n`` and stay low until the AXI side sees the
core out of reset, and a request that waits through the reset is taken afterwards and answered OKAY (specification
4.1 and 4.2, interface description section 3, integration notes section 4). The change is in the RTL, so it
reaches every layout through the patches, and every layout is laid out again under its name and macro name, in its
outline, with its pins, scan chains and SRAM places.

Revision 2 (``rre-eco1``) and revision 3 of ``rre12`` (``rre12-eco1``) are laid out afresh in Release 1.0's and
Release 3.0's outlines, as the grade and the low-power layout are, in place of the functional and metal-only ECOs of
Releases 1.1 and 3.1. The ECOs' bases change with the reset change anyway. On the relaid bases the functional ECO
rerouted 474 nets against the 450 of its plan, and the metal-only ECO's plan found other gates at the read data
than the ones it was made for (R35, R36). Their scripts stay in the tree outside the build and CI. Every layout's
bench is its frozen bench with the change's own patch (``reset/``), and its ``resets`` run ends with a sweep of the
core reset across both clocks' phases around AXI requests.

Release 8.0 is commit 4de38bf, and the commits after it change only documents and records. R36 is one ``make signoff THREADS=4 SIGNOFF_ARGS="--record -j 10"`` on a clean checkout of commit 5274595 with an empty build folder (240 minutes 25 seconds), which judged every layout, and then ``make eco-signoff`` with the same arguments on the same build after checking out 4de38bf (19 minutes 20 seconds), which lays revision 2 out afresh and differs from 5274595 only in that layout's make rules and sign-off configuration.

.. figure:: images/rre16w_reset_layout.png
   :alt: Routed layout of rre16w in Release 8.0

   Routed layout of ``rre16w`` in Release 8.0, with its spare clusters circled

3.1 Targets and results
-----------------------

The change's target is the AXI port's behaviour in a core reset. Every bench's ``resets`` run now ends with a sweep of
126 reads and 126 writes around core resets of the minimum length, the fall of ``rst_n`` swept from 1.5 AXI periods
before a request to 9 after in steps of 0.0837 periods. A kind, 89 requests are taken before the fall (48 of them
answered SLVERR), 19 wait through the reset and 18 are presented during it, each then answered OKAY, 282 edges are
refused, and both clocks' phases are each hit at least 24 times. The run passes on every layout's RTL and, in the
sign-off's gate-level runs, on every netlist, and fails on the RTL before the change, with 328 errors at ``rre`` and
339 at ``rre16w`` (R35). Each layout keeps its limits, and the table below gives its figures of R36, with the power
of its previous release in parentheses. Setup is at the slow corner with 5% OCV, hold the worst of the fast and slow
corners, and power that of the workload run at typical.

+---------------+------------------------------+-------------+-------------+------------------+----------------+
| Layout        | Build                        | Setup, ns   | Hold, ns    | Power, mW        | Sign-off       |
|               |                              |             |             | (before)         |                |
+===============+==============================+=============+=============+==================+================+
| ``rre``       | revision 1, eight channels   | +0.406      | +0.094      | 45.25 (45.1)     | SIGNOFF PASS   |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre-eco1``  | revision 2, eight channels   | +0.637      | +0.086      | 45.48 (45.3)     | SIGNOFF PASS   |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre150``    | revision 2 at 150 MHz        | +0.182      | +0.092      | 50.33 (49.5)     | SIGNOFF PASS   |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre12``     | revision 2, twelve channels  | +0.324      | +0.086      | 52.31 (52.0)     | SIGNOFF PASS   |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre12-eco1``| revision 3 in Release 3.0's  | +0.552      | +0.104      | 52.37 (52.04)    | SIGNOFF PASS   |
|               | outline                      |             |             |                  |                |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre12lp``   | revision 3, low power        | +0.393      | +0.093      | 43.02 (42.66)    | SIGNOFF PASS   |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre12c``    | revision 3, compact die      | +0.001      | +0.063      | 47.33 (47.07)    | SIGNOFF PASS,  |
|               |                              |             |             |                  | clone check    |
|               |                              |             |             |                  | open           |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre12w``    | revision 4, twelve channels  | +0.163      | +0.073      | 50.93 (49.88)    | SIGNOFF PASS   |
+---------------+------------------------------+-------------+-------------+------------------+----------------+
| ``rre16w``    | revision 4, sixteen channels | +0.236      | +0.074      | 55.79 (55.59)    | SIGNOFF PASS   |
+---------------+------------------------------+-------------+-------------+------------------+----------------+

Every layout passed every check of the sign-off, and every one of the project's own scripts passed on every
layout but one: on ``rre12c`` the clone check found ``u_interp.mu_s3[3]`` reaching its 8 pins through two buffer
levels, against the rule of one, so that layout was not signed off and stood in ``signoff/pending`` (R36) until
Release 8.1 laid it out again (section 2). The outlines, pins and scan chains are those of the earlier releases.

3.2 Closed items
----------------

- The AXI port takes no AW, W or AR from the fall of ``rst_n`` until the AXI side sees the core out of reset, and a
  request that waits through the reset is answered OKAY. The bridge's refusal state is gone, and its transaction
  state reads the core's reset state through one more register, so that a fall between edges cannot leave it in
  RESPOND with no response raised (DR-R1).
- The frozen bench's AXI monitor judged handshakes from a sample at the falling edge, and allowed an access up to
  three AXI cycles into a core reset. The change's bench patch settles each handshake at the rising edge and holds
  every response to one rule (DR-R3). The four-state check refuses AW, W and AR whenever the core is in reset.
- The sign-off configurations list the core reset's new crossing into the AXI side with its reason.
- Revision 2 and revision 3 in their releases' outlines are whole layouts with the release's or the derivative's
  stages, and revision 3's layout gives the SRAMs' inputs the compact layout's hold margin.
- The flow's fixes that the relaid layouts needed: the spare cluster search counts a register that global placement
  left over a macro at the macro's edge, the long-window layout counts clone loads on an SRAM at their pins, and
  builds side by side no longer race on shared stamps (R35).

3.3 Open items
--------------

- ``rre12c`` was not signed off in Release 8.0. The sign-off passed, but the project's clone check failed:
  ``u_interp.mu_s3[3]`` reached its 8 pins through two buffer levels, against the rule of one, while every other
  group held. Release 8.1 closes it (section 2).
- A fall of ``rst_n`` within the setup time of the ``axi_clk`` edge at which a ready is high leaves that one
  handshake undefined, since the ready falls asynchronously: the manager and the port can disagree on whether it was
  taken. The integration notes ask the chip to assert ``rst_n`` while the AXI manager holds no request, or with
  ``axi_rst_n`` (DR-R2). No simulation can show it.
- ``rre12c`` met setup by +0.001 ns at sign-off, on the parameter memory's read into ``u_csr.read_data[12]``,
  where the flow's own report at the finish had +0.131 ns. Release 5.0 had +0.180 ns. Release 8.1 reads the
  difference as the routed repair's nominal wires and closes it (section 2).
- The release bars (``signoff run --release``) were not run on Release 8.0's layouts in R36. ``make signoff``
  recorded their figures in ``runs/signoff.csv``, and R38 applied the bars to the eight that Release 8.1 keeps.
- Events in the same time step as an AXI edge are ordered by the simulator, and the sweep keeps clear of them. The
  other reset tasks place falls at random phases, where such a tie can happen. The first core sample after a fall is
  left to the check 1 ps after it, so a core output that rose and fell between the two is not seen. A request whose
  valid rises between the AXI sample and the edge gets the owed, release-time and response-gap checks, but not the
  revision 2 bench's check on accepts too soon after an AXI reset.
- The workload run's dump holds every module-level variable of the bench, so the monitor's new variables are in it.
  The design's activity in it is unchanged, and the layouts priced on it came out at the same bytes.
- The power breakdown by class was not run on Release 8.0's layouts.
- The open items of Releases 1.0 to 7.0 stand, except where they name a figure of a layout, which R36 gives anew.

4 Release 7.0, the sixteen-channel derivative rre16w
====================================================

Release 7.0 is ``rre16w``, revision 4 at sixteen channels, the top of the range that the block was specified for,
for a rig ASIC that serves a band with more satellites in view than twelve channels can render. It renders one
output sample every 16 cycles (116.8 ns), L is legal from 2 to 29 with 504 cycles of feedback at L = 29, every word
of the history banks and the parameter buffers is in use, no channel code is dropped, and ``CONFIG`` reads
0x02021004 (specification 12.10, interface description section 7). It is a macro of its own name, ``rre16w``, in
an outline of its own, a die of 1,872.08 x 1,337.20 um (2,503,345 um2, 349 rows) within the budget of 2,657,000 um2,
with ``rre12w``'s pins on the same edges in the same order and 13 scan chains (integration notes, section 17). The
layout takes the compact layout's means as its own settings. The history read misses after the tree with the banks'
clock on the leaves, and is closed at its cause by the bank clock lift of Release 6.0, derived again from the read
and address slack: three levels, where two gained nothing. It draws 55.59 mW of workload power at typical, against
Release 6.0's 49.88 mW.

Release 7.0 is commit 366ae2d, and a checkout of that commit builds it byte for byte. The commits that recorded the
release changed only run records and documents, none of which a layout reads. It is signed off. One ``make signoff``
on a clean checkout with an empty build folder rebuilt Releases 1.0 to 6.0 to their released GDS bytes and gave
SIGNOFF PASS for all nine layouts. The layout's release run on the same build gave SIGNOFF PASS with the release
bars, and every one of the project's own scripts passed on all nine layouts (run R34).

.. figure:: images/rre16w_layout.png
   :alt: Routed layout of rre16w

   Routed layout of ``rre16w``, Release 7.0, with its spare clusters circled

4.1 Targets and results
-----------------------

The table below gives each target of the sixteen-channel derivative (specification, section 12.10) against the
figures of the release run R34. R34 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 366ae2d with an empty build folder, followed by ``signoff run signoff/rre16w.toml --release`` on the same
build. The trial is R32, and the RTL freeze with the outline and the first whole sign-off R33.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Setup at slow with   | at least 0 in both modes, | +0.239 ns, the history read  | signoff slack                    |
| 5% OCV, 7.299 ns     | recovery to stop at +0.10 |                              |                                  |
|                      | ns                        |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at fast and     | at least 0                | +0.044 ns fast, +0.208 ns    | signoff slack                    |
| slow, both modes     |                           | slow                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift, gating   | met                       | setup +1.407 ns, hold +0.044 | signoff slack                    |
| checks               |                           | ns; gating met               |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| History read (SRAM   | lift derived from the     | lift of three levels; read   | signoff slack;                   |
| to capture flop) and | read and the address      | +0.239 ns at slow (the worst | ``flow/history_report.tcl``;     |
| read address         | slack after the tree; S3  | setup path); address +0.475  | ``scripts/stage_balance.py``     |
|                      | above 60% and met         | ns by the flow's extraction; |                                  |
|                      |                           | S3 88.4% of the period with  |                                  |
|                      |                           | +0.176 ns                    |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Die                  | at most 2,657,000 um2,    | 2,503,345 um2, 349 rows by   | signoff goals;                   |
|                      | outline derived at RTL    | 3,845 sites, 1,872.08 x      | ``scripts/area_breakdown.py``    |
|                      | freeze at 56% and 1.4:1   | 1,337.20 um                  |                                  |
|                      | in whole rows and sites   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Utilization          | at most 58% before the    | 55.6% placed, 56.0% finished | ``scripts/check_floorplan.py``   |
|                      | freeze; 54% to 58% placed |                              |                                  |
|                      | and finished from it      |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Cells                | at most 104,000           | 49,850 placed, 39,069        | signoff placement, size          |
|                      |                           | synthesized                  |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Feedback bound       | at most 512 cycles, 504   | 503 cycles at L = 29 (the    | bench, signoff goals             |
|                      | at L = 29                 | word taken in slot 0)        |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Power, workload run  | measured, beside Release  | 55.59 mW against 49.88 mW;   | signoff power                    |
| at typical, func     | 6.0's; no limit           | sequential 28.15, clock      |                                  |
| mode                 |                           | 6.37, logic 13.36, SRAMs     |                                  |
|                      |                           | 7.70 mW by estimate          |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Function and proof   | revision 4 bit-exact      | 12 runs pass on the RTL;     | signoff; ``make sixteen-tests``, |
|                      | against the model at N =  | gatesim 24 of 24; rtl 7 of   | ``sixteen-equivalence``          |
|                      | 16; bench on RTL and      | 7, equiv 6 of 6; EQUIVALENT  |                                  |
|                      | netlist; ``rtl`` and      |                              |                                  |
|                      | ``equiv``; own proof      |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | the sign-off's bars on    | lines 100% (1,182), branches | signoff coverage, mutants        |
|                      | the derivative's sources  | 100% (694); mutants 30 of    |                                  |
|                      |                           | 30, control 20 of 20         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan                 | every flop a scan flop,   | 12 on ``clk`` of 727 to 728  | ``scripts/scan_flush.py``,       |
|                      | 13 chains within 10%,     | and 95 on ``axi_clk``,       | ``scripts/check_floorplan.py``   |
|                      | flushed                   | flushed                      |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Spare cells          | the coverage rule placed, | 50 clusters                  | ``scripts/spare_cells.py``       |
|                      | after the tree and        |                              |                                  |
|                      | finished                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Floorplan            | banks in a 2 x 2 block in | floorplan check passes; 341  | ``scripts/check_floorplan.py``,  |
|                      | the south-west facing the | VDD and 330 VSS feed points  | ``make sixteen-feed-points``     |
|                      | channel; pins of          |                              |                                  |
|                      | ``rre12w``'s edges and    |                              |                                  |
|                      | order; feed points from   |                              |                                  |
|                      | the finished layout       |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| IR, DRC, LVS         | 2% a rail, clean, clean   | 0.067%, 0 markers, clean     | signoff ir, drc, lvs             |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock                | skew, port register band  | 0.364 ns, 0.222 ns, 119 ps   | signoff clocks                   |
|                      | and slew within the       | at typical                   |                                  |
|                      | ``clocks`` check          |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Latency, throughput  | 8 stages, 1.0             | 8, 1.0                       | ``scripts/pipeline_latency.py``, |
|                      |                           |                              | bench                            |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance, clone | at least 60%, at most 24  | met; routed S1 82.4%, S3     | ``scripts/stage_balance.py``,    |
| groups               | pins                      | 88.4%                        | ``scripts/clone_report.py``      |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Views                | the set of Release 6.0    | built and checked, names     | ``make sixteen-views``           |
|                      | under ``rre16w``, test-   | ``rre16w``                   |                                  |
|                      | mode Liberty included     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

4.2 Closed items
----------------

- Revision 4 at N = 16 as patches in ``sixteen/`` over revision 4's sources: the top level's name and parameters,
  the reference model, the vector generator and the bench. The read at N = 16 of every RTL, model, generator and
  bench file (DR-N1) found no RTL defect, and thirteen bench and generator findings, among them the window check's
  4-bit compare, which had left the w_c - 128 assertion vacuous, and a feedback latency that no run asserted. The
  window check counts 18,668 slots at the bound at N = 16 and was seen to fail with a bound of w_c - 127 (R32).
- The clone stage counts a load on an SRAM at its pin (``clone_macro_pins``, this layout only), since a copy of
  ``u_sequencer.chan_s0`` whose whole load was one bank's address had been placed inside the bank (R32).
- The stepper placed freely, with clone groups from placed timing within 24 pins (DR-N2). No region was tried.
- The bank clock lift derived again after the first tree from the read (-0.051 ns on the leaves) and the address
  (+0.366 ns): three levels, with both near +0.34 ns, where two gained 8 ps. No later clock on the capture flops was
  needed, so S3 keeps its slack (DR-N3, R32).
- The outline derived at RTL freeze from the first finished layout on the bench's own activity, two rows and 21
  sites smaller than the estimate (R33, specification 12.10.3).
- ``make signoff`` judges nine layouts, and CI runs its steps in two lanes after building every source tree once.

4.3 Open items
--------------

- The drop path of bad channel codes cannot be reached at N = 16, so the bad-channel steps of ``errors`` and
  ``axi_regs`` are left out and no test drives it. A mutant there would survive for that reason. None was drawn.
- The read address was read at the flow's extraction (+0.475 ns), since the sign-off reports only its worst paths.
- The clock skew is 0.364 ns against ``rre12w``'s 0.202 ns. The lifted bank branches are the early end of the tree,
  and the ``clocks`` check passes.
- The read address hold at the fast corner is +0.102 ns by the flow's report on the finished layout, against
  +0.18 ns and more in ``rre12w``.
- The bench's check that no tap lies below w_c - 128 sees only the ports, as in Release 6.0.
- The RTL was searched for channel-width casts, 4-bit slices, channel literals and N = 12 constants and each hit read
  at N = 16. The model's self-test file was searched, not read line by line.
- The survivors that earlier releases list, ``passed_mask[7]`` stuck at 1 among them, were not drawn on these sources.
- The layout proof has no failing cases of its own. The compact layout's cases stand for the same proof flow.
- Power is measured without glitches, and the SRAMs' share is an estimate.

5 Release 6.0, the long-window derivative rre12w
================================================

Release 6.0 is ``rre12w``, revision 4 of the twelve-channel block for a rig ASIC whose unit under test may stray
further from the nominal trajectory. It is revision 3's function with a history window of 128 samples a channel in
four two-port 512 x 16 SRAMs, so the largest in-range delay grows from 59 to 123 samples (10.78 us at N = 12), a tap
underruns below w_c - 128, and ``CONFIG`` reads 0x03030C04 (specification 12.9, interface description section 6).
It is a macro of its own name, ``rre12w``, in an outline of its own, a die of 1,776.81 x 1,269.15 um (2,255,038
um2, 331 rows) within the budget of 2,362,000 um2, with ``rre12``'s pins on the same edges in the same order
(integration notes, section 16). The layout takes the compact layout's means as its own settings. The slower read
of the 512 x 16 macro missed after the clock tree, and is closed at its cause: each column of banks takes its clock
from a buffer of its own fed three levels above the tree's leaves, so that the read starts about 0.28 ns earlier,
with the read address still 0.52 ns in hand. It draws 49.88 mW of workload power at typical, against Release 3.0's
52.0 mW.

Release 6.0 is commit a7ad80c, and a checkout of that commit builds it byte for byte. The commits that recorded the
release changed only run records, documents, the CI steps and a report target, none of which a layout reads. It is
signed off. One ``make signoff`` on a clean checkout with an empty build folder rebuilt Releases 1.0 to 5.0 to their
released GDS bytes and gave SIGNOFF PASS for all eight layouts. The layout's release run on the same build gave
SIGNOFF PASS with the release bars, and every one of the project's own scripts passed on all eight layouts (run
R31).

.. figure:: images/rre12w_layout.png
   :alt: Routed layout of rre12w

   Routed layout of ``rre12w``, Release 6.0, with its spare clusters circled

5.1 Targets and results
-----------------------

The table below gives each target of the long-window derivative (specification, section 12.9) against the figures
of the release run R31. R31 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit
a7ad80c with an empty build folder, followed by ``signoff run signoff/rre12w.toml --release`` on the same build. The
trial is R29, and the RTL freeze with the outline and the first whole sign-off R30.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Setup at slow with   | at least 0 in both modes, | +0.180 ns                    | signoff slack                    |
| 5% OCV, 7.299 ns     | recovery to stop at +0.10 |                              |                                  |
|                      | ns                        |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at fast and     | at least 0                | +0.040 ns fast, +0.174 ns    | signoff slack                    |
| slow, both modes     |                           | slow                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift, gating   | met                       | setup +1.334 ns, hold +0.040 | signoff slack                    |
| checks               |                           | ns; gating met               |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| History read (SRAM   | closed at its cause after | +0.283 ns at slow; banks'    | signoff slack;                   |
| to capture flop)     | the tree; S3 above 60%    | clock 0.13 ns ahead of the   | ``flow/history_report.tcl``;     |
|                      | and met                   | capture flops' by the flow's | ``scripts/stage_balance.py``     |
|                      |                           | extracted timing; read       |                                  |
|                      |                           | address +0.524 ns; S3 81.3%  |                                  |
|                      |                           | of the period with +0.744 ns |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Die                  | at most 2,362,000 um2,    | 2,255,038 um2, 331 rows by   | signoff goals;                   |
|                      | outline derived at RTL    | 3,646 sites, 1,776.81 x      | ``scripts/area_breakdown.py``    |
|                      | freeze at 56% and 1.4:1   | 1,269.15 um                  |                                  |
|                      | in whole rows and sites   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Utilization          | at most 58% before the    | 55.0% placed, 55.8% finished | ``scripts/check_floorplan.py``   |
|                      | freeze; 54% to 58% placed |                              |                                  |
|                      | and finished from it      |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Cells                | at most 78,000            | 44,274 placed, 35,251        | signoff placement, size          |
|                      |                           | synthesized                  |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Power, workload run  | measured, beside Release  | 49.88 mW against 52.0 mW;    | signoff power                    |
| at typical, func     | 3.0's; no limit           | sequential 23.95, clock      |                                  |
| mode                 |                           | 6.08, logic 12.22, SRAMs     |                                  |
|                      |                           | 7.63 mW by estimate          |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Function and proof   | revision 4 bit-exact      | 12 runs pass on the RTL;     | signoff; ``make window-tests``,  |
|                      | against the model at      | gatesim 24 of 24; rtl 7 of   | ``window-equivalence``           |
|                      | window 128; bench on RTL  | 7, equiv 6 of 6; EQUIVALENT  |                                  |
|                      | and netlist; ``rtl`` and  |                              |                                  |
|                      | ``equiv``; own proof      |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | the sign-off's bars on    | lines 100% (1,182), branches | signoff coverage, mutants        |
|                      | revision 4's sources      | 100% (694); mutants 30 of    |                                  |
|                      |                           | 30, control 20 of 20         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan                 | every flop a scan flop,   | 10 on ``clk`` of 716 to 717  | ``scripts/scan_flush.py``,       |
|                      | 11 chains within 10%,     | and 95 on ``axi_clk``,       | ``scripts/check_floorplan.py``   |
|                      | flushed                   | flushed                      |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Spare cells          | the coverage rule placed, | 44 clusters                  | ``scripts/spare_cells.py``       |
|                      | after the tree and        |                              |                                  |
|                      | finished                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Floorplan            | banks in a 2 x 2 block in | floorplan check passes; 304  | ``scripts/check_floorplan.py``,  |
|                      | the south-west facing the | VDD and 281 VSS feed points  | ``make window-feed-points``      |
|                      | channel; pins of          |                              |                                  |
|                      | ``rre12``'s edges and     |                              |                                  |
|                      | order; feed points from   |                              |                                  |
|                      | the finished layout       |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| IR, DRC, LVS         | 2% a rail, clean, clean   | 0.076%, 0 markers, clean     | signoff ir, drc, lvs             |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock                | skew, port register band  | 0.202 ns, 0.104 ns, 126 ps   | signoff clocks                   |
|                      | and slew within the       | at typical                   |                                  |
|                      | ``clocks`` check          |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Latency, loop,       | 8 stages, at most 512     | 8, 511, 1.0                  | ``scripts/pipeline_latency.py``, |
| throughput           | cycles, 1.0               |                              | bench                            |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance, clone | at least 60%, at most 24  | met                          | ``scripts/stage_balance.py``,    |
| groups               | pins                      |                              | ``scripts/clone_report.py``      |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Views                | the set of Release 3.0    | built and checked, names     | ``make window-views``            |
|                      | under ``rre12w``, test-   | ``rre12w``                   |                                  |
|                      | mode Liberty included     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

5.2 Closed items
----------------

- Revision 4 as patches in ``window/`` over revision 3's sources: the RTL, the reference model with a window
  argument (64 by default), the vector generator and the bench, whose run ``window`` holds the cases of
  specification 12.9.2, and an assertion in every slot that no tap lies below w_c - 128 (DR-W3).
- The history read S2 counted as a class of its own after the tree (R29, R30, DR-W1), and closed by the earlier bank
  clock within the address path's slack (DR-W2). Neither a later capture clock nor a latency that holds S3 was
  needed.
- The outline derived at RTL freeze from the first finished layout that met every target, equal to the estimated
  one (R30, specification 12.9.3).
- The history SRAM's cell as a build variable, so the synthesis libraries, models, proofs, GDS merge and checks of
  Releases 1.0 to 5.0 stayed unchanged, as their GDS bytes showed in R31.

5.3 Open items
--------------

- The bench's check that no tap lies below w_c - 128 sees only the ports. It bounds w_c by the samples taken before
  the slot and the lead of 4, and m by the model's vectors, so a writer that ran past its lead would show only as
  output mismatches or underruns in the delay-123 cases. The port stalls only while rendering is paused, since a
  stream of one sample a cycle never fills the skid buffer. In the window run channel 4 weights tap 0 by almost
  nothing, so a wrong read there could not show.
- The sign-off's own mutant draw left no survivor. Draws at seeds 2, 3 and 4, run as a probe, left survivors that
  have no better test. The lower window compare stuck at 0 (``history_reader.sv`` line 204) cannot be reached by
  any input (DR-W3). The other seven are those of earlier releases, with their reasoning and not a proof:
  ``u_reader.stale[1]`` stuck at 0, ``u_interp.mu_s4[10]`` inverted, the epoch engine's LOS word match stuck at 1,
  ``!write_ready`` stuck at 1 and ``u_memory.sram_write`` stuck at 1 (section 11.3), ``passed_mask[7]`` stuck at 1
  and bank 9's ``p0`` without reset (section 9.3), and a term of ``back_busy`` inverted in the channel sum, which
  only keeps the pipeline clock running (section 12.3).
- The hold at the banks' inputs did not grow with the earlier bank clock as the plan expected. It stayed above
  +0.16 ns at the fast corner in every setting (R30).
- The layout proof has no failing cases of its own. The compact layout's cases show that the same proof flow finds
  an inverted output and gives no pass on a held output register (section 6.3).
- The ``saturation_hold`` run takes 15 of the bench's 25 seconds.
- Power is measured without glitches, and the SRAMs' share is an estimate.
- The open items of Release 5.0 on revision 3's sources (section 6.3) stand for this layout too, but for the area
  budget, which this layout does not share.

6 Release 5.0, the compact layout rre12c
========================================

Release 5.0 is ``rre12c``, revision 3 of ``rre12`` laid out afresh in a smaller outline for a tape-out of the rig
ASIC whose die is priced against a tight budget. It keeps the macro name ``rre12`` and revision 3's function at every
port, cycle and register read, so the revision 3 bench runs on it unchanged, and it is signed off as ``rre12c``. It
is not a drop-in for ``rre12``: its die is 1,681.54 x 1,201.10 um (2,019,698 um2, 313 rows), 4.85% under Release
3.0's 2,122,712 um2, with the pins on the same edges in the same order, spaced to the new edges, and new SRAM places,
straps and feed points (integration notes, section 15). The saving comes from standard-cell area, 814,519 um2 against
Release 3.0's 866,679 um2 (6.0% less): clock gates inferred by synthesis in place of hold logic, synthesis at its
highest effort, a clock tree aiming at a slew of 200 ps at the slow corner, hold repair without a margin beyond the
SDC's but at the SRAMs' inputs, delay cells at SRAM inputs that repair leaves, and recovery after the tree and again
on the global routes. The outline was derived from the third of three finished layouts in Release 3.0's outline,
after two derivations over the goal (315 and 314 rows), and frozen. It draws 47.07 mW of workload power at typical.

Release 5.0 is commit 298dde5, and a checkout of that commit builds it byte for byte. The commits that recorded the
release changed only run records and documents. It is signed off. One ``make signoff`` on a clean checkout with an
empty build folder rebuilt Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 to their released GDS bytes and gave SIGNOFF
PASS for all seven layouts. The layout's release run on the same build gave SIGNOFF PASS with the release bars, and
every one of the project's own scripts passed on all seven layouts (run R28).

.. figure:: images/rre12c_layout.png
   :alt: Routed layout of rre12c

   Routed layout of ``rre12c``, Release 5.0, with its spare clusters circled

6.1 Targets and results
-----------------------

The table below gives each target of the compact layout (specification, section 12.8) against the figures of the
release run R28. R28 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 298dde5
with an empty build folder, followed by ``signoff run signoff/rre12c.toml --release`` on the same build. The
breakdown is R24, the attempts R25 and R26, and the first sign-off in the frozen outline R27.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Die                  | at most 2,020,000 um2,    | 2,019,698 um2, 313 rows,     | signoff size, goals;             |
|                      | 313 rows or fewer         | 1,681.54 x 1,201.10 um       | ``scripts/area_breakdown.py``    |
|                      | (Release 3.0: 2,122,712   |                              |                                  |
|                      | um2)                      |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Area budget          | a finished layout of at   | 1,094,089 um2; 814,519 um2   | ``make compact-area`` (R24, R28) |
|                      | most 1,096,560 um2 of     | of standard cells against    |                                  |
|                      | cells and SRAMs (about    | 866,679 um2 (Release 3.0)    |                                  |
|                      | 817,000 um2 of standard   | and 881,209 um2 (Release     |                                  |
|                      | cells); area by stage,    | 4.0)                         |                                  |
|                      | class and unit before and |                              |                                  |
|                      | after                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Utilization          | until the freeze at most  | trials 53.2% to 53.7%        | ``scripts/check_floorplan.py``   |
|                      | 58% with the derived die  | deriving 315, 314 and 313    |                                  |
|                      | printed; from the freeze  | rows; 55.8% placed, 55.9%    |                                  |
|                      | 54% to 58% placed and     | finished                     |                                  |
|                      | finished                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Power, workload run  | at most 52.04 mW          | 47.07 mW                     | signoff power, goals             |
| at typical, func     |                           |                              |                                  |
| mode, no window      |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Setup at slow with   | at least 0, recovery to   | +0.180 ns                    | signoff slack                    |
| 5% OCV, 7.299 ns     | stop at +0.10 ns          |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at fast and     | at least 0                | +0.067 ns fast, +0.262 ns    | signoff slack                    |
| slow, both modes     |                           | slow                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift, gating   | met                       | setup +0.488 ns, hold +0.067 | signoff slack                    |
| checks               |                           | ns; gating met               |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock                | skew, port register band  | 0.234 ns, 0.113 ns, 118 ps   | signoff clocks;                  |
|                      | and slew within the       | at typical; tree 24,364 um2  | ``scripts/area_breakdown.py``    |
|                      | ``clocks`` check; tree    | (Release 3.0) to 18,358 um2  |                                  |
|                      | area before and after     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Function and proof   | the locked bench          | 38 files equal to revision   | ``make compact-bench-copy``,     |
|                      | unchanged; ``rtl`` and    | 3's; rtl 7 of 7, equiv 6 of  | ``compact-equivalence``,         |
|                      | ``equiv``; own proof of   | 6; EQUIVALENT,               | ``compact-equivalence-case``,    |
|                      | the netlist against its   | NOT-EQUIVALENT on an         | ``compact-rtl-proof``            |
|                      | RTL and of any RTL patch, | inverted output; no RTL      |                                  |
|                      | each failing once on a    | patch                        |                                  |
|                      | broken case               |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan                 | every flop a scan flop,   | 10 on ``clk`` of 714 to 715  | ``scripts/scan_flush.py``,       |
|                      | 11 chains within 10%,     | and 95 on ``axi_clk``,       | ``scripts/check_floorplan.py``   |
|                      | flushed; every inferred   | flushed; 230 gates on        |                                  |
|                      | gate's test enable on     | ``scan_en``                  |                                  |
|                      | ``scan_en``               |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Spare cells          | the coverage rule placed, | 43 clusters, farthest        | ``scripts/spare_cells.py``       |
|                      | after every sizing step   | register 139.5 um finished;  |                                  |
|                      | and finished; dont-touch  | kept from repair once the    |                                  |
|                      | before any sizing step    | tree stands                  |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Floorplan            | SRAMs placed afresh with  | floorplan check passes; 264  | ``scripts/check_floorplan.py``,  |
|                      | keep-outs and             | VDD and 267 VSS feed points  | ``make compact-feed-points``     |
|                      | orientations held; straps |                              |                                  |
|                      | at the TopMetal1 pitch;   |                              |                                  |
|                      | feed points from the      |                              |                                  |
|                      | finished layout           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| IR, DRC, LVS         | 2% a rail, clean, clean   | 0.070%, 0 markers, clean     | signoff ir, drc, lvs             |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Latency, loop,       | 8 stages, at most 512     | 8, 511, 1.0                  | ``scripts/pipeline_latency.py``, |
| throughput           | cycles, 1.0               |                              | bench                            |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance, clone | at least 60%, at most 24  | met                          | ``scripts/stage_balance.py``,    |
| groups               | pins                      |                              | ``scripts/clone_report.py``      |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | the sign-off's bars       | lines 100% (1,182), branches | signoff coverage, mutants        |
|                      |                           | 100% (694); mutants 30 of    |                                  |
|                      |                           | 30, control 20 of 20         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

6.2 Closed items
----------------

- The area breakdown of Releases 3.0, 3.1 and 4.0 by stage, class and unit, with each means costed (R24,
  ``scripts/area_breakdown.py`` with its cases in CI).
- Three attempts in Release 3.0's outline, the third deriving the 313-row die, and the outline frozen from it (R25,
  R26, specification 12.8.4).
- The cause of the CSR block's ungated flops: each write enable decodes registers of the AXI bridge that have no
  reset, so it is unknown while the CSR registers' reset is asserted, and synthesis keeps their hold logic. The
  reset structure is held, so they keep it (R25).
- The read-address hold miss at the history banks at the slow corner, behind clone nets that repair may not touch,
  mended by delay cells at the SRAM pin (R27, DR-C8).
- The Makefile split by layout into ``make/``, with the dry runs of 101 targets equal before and after, and the
  README cut to a short one with the history in these notes.

6.3 Open items
--------------

- The layout proof's held-output case ends without an answer at its budget (INCONCLUSIVE), so a fault that keeps a
  register from loading is not shown by a counterexample. A fault at an output port is (R27).
- The recovery floor of +0.10 ns is kept on the flow's own estimate of the global routes. Sign-off read +0.091 ns on
  the third attempt (R26) and +0.180 ns on the frozen layout (R27).
- The first layout in the frozen outline held 8,332 um2 more than the attempt it was derived from (DR-C10), and the
  layout closed within the budget only with the highest-effort synthesis, 2,471 um2 under it. A change that adds
  cells has little room.
- The SRAMs' tie cells (4,703 um2) stay one a pin, by the layout tool's rule (DR-C7).
- The stepper isolation of Release 4.0 is not in this layout, so its power is Release 4.0's means without it
  (47.07 mW against 42.66 mW).
- The open items of Release 4.0 on revision 3's sources (section 7.3) stand for this layout too.

7 Release 4.0, the low-power layout rre12lp
===========================================

Release 4.0 is ``rre12lp``, revision 3 of ``rre12`` laid out afresh for lower power as a drop-in for it. It has the
same macro name, outline, pins, straps, feed points, SRAM places and function as Releases 3.0 and 3.1, and draws
42.66 mW of workload power at typical against Release 3.1's 52.04 mW (18.0% less). Synthesis infers 230 clock gates
on registers that hold (the engine, writer, summation and sequencer). The layout prices the workload's power in
every step and recovers it down to a setup slack of +0.10 ns. One RTL patch (``lowpower/stepper_isolation.patch``)
keeps the stepper banks' data pins still while their clocks are stopped. Of the saving, the stepper gives 6.08 mW
and the engine 2.10 mW (22.3%). The bench's workload keeps the engine busy far more than the rig's 1 ms epochs, so
the engine's part of the saving in the rig is smaller.

Release 4.0 is commit 6e3798d, and a checkout of that commit builds it byte for byte. The commits that recorded the
release changed only run records and documents. It is signed off. One ``make signoff`` on a clean checkout with an
empty build folder rebuilt Releases 1.0, 1.1, 2.0, 3.0 and 3.1 to their released GDS bytes and gave SIGNOFF PASS for
``rre``, ``rre-eco1``, ``rre150``, ``rre12``, ``rre12-eco1`` and ``rre12lp``. The layout's release run on the same
build gave SIGNOFF PASS with the release bars, and every one of the project's own scripts passed on all six layouts
(run R23).

.. figure:: images/rre12lp_layout.png
   :alt: Routed layout of rre12lp

   Routed layout of ``rre12lp``, Release 4.0, with its spare clusters circled

7.1 Targets and results
-----------------------

The table below gives each target of the low-power layout (specification, section 12.7) against the figures of the
release run R23. R23 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 6e3798d
with an empty build folder, followed by ``signoff run signoff/rre12lp.toml --release`` on the same build. The trials
are R21 and R22, and the breakdown of Release 3.1 is R20.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Power, workload run  | at most 46.8 mW (Release  | 42.66 mW                     | signoff power, goals             |
| at typical, func     | 3.1: 52.04 mW)            |                              |                                  |
| mode, no window      |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Breakdown            | by group and unit, before | sequential                   | ``scripts/power_breakdown.py``   |
|                      | and after                 | 26.78 to 16.72 mW, clock     | (R20, R23)                       |
|                      |                           | 7.09 to 6.98 mW, logic       |                                  |
|                      |                           | 12.50 to 13.32 mW, SRAM      |                                  |
|                      |                           | 5.67 to 5.64 mW; stepper     |                                  |
|                      |                           | 13.99 to 7.91 mW, engine     |                                  |
|                      |                           | 4.75 to 2.66 mW, clock tree  |                                  |
|                      |                           | buffers 7.04 to 6.48 mW      |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Function             | revision 3, every bench   | all 11 runs pass             | signoff bench, gatesim           |
|                      | run on RTL and netlist,   |                              |                                  |
|                      | ``CONFIG`` 0x03030C03     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Bench, model,        | as Release 3.1's, byte    | 38 files equal               | ``make lowpower-bench-copy``     |
| vectors              | for byte                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Setup at slow with   | >= 0, recovery to stop at | +0.370 ns                    | signoff slack                    |
| 5% OCV, 7.299 ns     | +0.10 ns                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at fast and     | >= 0                      | +0.098 ns fast, +0.249 ns    | signoff slack                    |
| slow, both modes     |                           | slow                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift           | setup and hold >= 0       | +1.319 ns, +0.098 ns         | signoff slack                    |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock skew, port     | the ``clocks`` check      | 0.149 ns, 0.061 ns, 71 ps    | signoff clocks                   |
| register skew, clock |                           |                              |                                  |
| slew                 |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Proofs               | ``rtl``, ``equiv``; own   | rtl 7 of 7, equiv 6 of 6;    | signoff rtl, equiv; ``make       |
|                      | proof of the netlist      | EQUIVALENT; the stepper      | lowpower-equivalence``, ``make   |
|                      | against its RTL and of    | proved by k-induction        | lowpower-rtl-proof``             |
|                      | the patch against         |                              |                                  |
|                      | revision 3's              |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan                 | every flop a scan flop,   | 10 on ``clk`` of 714 to 715  | ``scripts/scan_flush.py``,       |
|                      | 11 chains within 10%,     | and 95 on ``axi_clk``,       | ``scripts/check_floorplan.py``,  |
|                      | flushed; every inferred   | flushed; 230 gates on        | signoff structure                |
|                      | gate's test enable on     | ``scan_en``                  |                                  |
|                      | ``scan_en``               |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Spare cells          | the coverage rule on the  | 46 clusters, farthest        | ``scripts/spare_cells.py``       |
|                      | placed layout, after      | register 136.7 um            |                                  |
|                      | recovery and finished     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Outline              | abstract and feed points  | equal, equal, 2,122,712 um2, | ``make lowpower-abstract``,      |
|                      | as Release 3.0's, die at  | 56.36%                       | ``make lowpower-feed-points``,   |
|                      | most 2,122,800 um2,       |                              | ``scripts/check_floorplan.py``   |
|                      | utilization at most 58%   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| IR, DRC, LVS         | 2% a rail, clean, clean   | 0.085%, 0 markers, clean     | signoff ir, drc, lvs             |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Latency, loop,       | 8 stages, at most         | 8, 511, 1.0                  | ``scripts/pipeline_latency.py``, |
| throughput           | 512 cycles, 1.0           |                              | bench                            |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance, clone | >= 60%, <= 24 pins        | met                          | ``scripts/stage_balance.py``,    |
| groups               |                           |                              | ``scripts/clone_report.py``      |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | the sign-off's bars on    | 100% and 100%; 100% and 100% | signoff coverage, mutants;       |
|                      | the patched sources, in   |                              | ``make ci``                      |
|                      | CI                        |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

7.2 Closed items
----------------

Release 4.0 closed the items below.

- The low-power layout ``rre12lp`` in the specification (section 12.7 and section 10), the integration notes
  (section 14) and the design review (section 7, DR-P1 to DR-P9)
- The breakdown of Release 3.1 by group and unit (``scripts/power_breakdown.py``, R20), and the two trials, with the
  layout and synthesis means alone (R21, 49.1 mW) and with the stepper's isolation (R22)
- The synthesis option file with inferred clock gates, and the synthesis view of the constraints
- The layout's settings file with recovery to +0.10 ns and the workload's VCD priced in every step, with the tree's
  skew, cluster size and every repair margin as settings at their released values
- The inferred gates' test enable on ``scan_en``
- Dont-touch on the spare flops before recovery, and the spare check after it
- The RTL patch in ``lowpower/``, refused by make if it names a file outside ``rtl/``, with the byte comparison of
  the built bench, model and vectors and the SBY proof of the isolated stepper with its failing case
- ``signoff/rre12lp.toml`` on the locked limits, and the views under ``rre12``
- ``make signoff`` judging all six layouts
- CI running the power cases and the layout's lock, design, bench, coverage and mutant checks, its placement with
  the end checks, proofs, early sign-off and spare cell check, and the stepper proof's failing case. ``.ci/run``
  took 18 minutes 54 seconds on a clean checkout of 25b360a, and its 18 steps passed. With the proof itself, since
  left to ``make signoff``, it took 22 minutes 55 seconds on 6e3798d.
- The compiled Python file under ``flow/eco12/`` removed

7.3 Open items
--------------

The items below are open in Release 4.0 and are listed as weaknesses.

- The stepper proof takes about 6 minutes on one solver thread, so it runs in ``make signoff`` and CI runs only its
  failing case. This keeps CI at 18 minutes 54 seconds on an idle machine, against 22 minutes 55 seconds with the
  proof.
- The stepper proof holds ``scan_en`` at 0 and the channel index under 12, as the frame sequencer gives it. That
  bound is an assumption of the proof and is not proved in it. The clock gates' latches are not compared, since they
  are not reset and may differ while the clock is high without a load following.
- Synthesis infers its gates under its own view of the constraints, which times the reset pins, ``scan_mode`` and
  ``scan_en`` as inputs. Layout and sign-off time the layout under the functional constraints alone.
- The CSR block's 229 flops (1.26 mW) got no inferred gate in the whole design, although a synthesis of the block
  alone gated 179 of its bits. The cause was not traced. The whole design's note gives 22 bits in sets too small and
  132 with a late or untimed enable. The pipeline's interpolator and rotator logic (6.4 mW) computes in every sample
  cycle on data that is used, so no operand isolation was added. Hold was not met by skew in place of buffers, since
  the hold buffers take 0.1 mW.
- The power figures rest on a run without cell delays, so glitches are left out, and the SRAMs' share rests on the
  kit's typical Liberty, an estimate. The layout tool's own estimate after the tree read 14% under Release 3.0's
  layout where the sign-off read 18% under Release 3.1, and the cause was not examined.
- R21's hold figure of -0.531 ns in the flow's asynchronous group was not examined, since that layout was judged on
  power alone and not used further.
- Draws of ``--seed 2`` and ``--seed 3`` on the low-power sources caught 27 and 28 of 30 (R23). Three survivors lie
  in the stepper's new terms or select, and the locked bench does not see them: bit 16 of bank 11's p3 input
  inverted, bank 6's select held at 0 on its d1 input, and ``valid_s0`` stuck at 1 in bank 6's select. The stepper
  proof fails on the first two (applied by hand to copies, not committed as cases) and ends undecided on the third,
  which stands as a survivor. The rtl check rests 314 of 22,334 compare points on 20,000 random cycles, with the
  project's proofs standing in for a full proof.

8 Release 3.1, revision 3 of rre12 as a metal-only ECO
======================================================

Release 3.1 is revision 3 of ``rre12``, made as a metal-only ECO on the routed database of Release 3.0 with its spare
cells. ``STATUS[13]`` ``fb_waited`` records a feedback word that waited at the port during an epoch, and ``CONFIG``
reads 0x03030C03. Eight spare cells of three clusters are reconnected and no cell is added, removed, moved or
resized, so Release 3.0's base layers, placement and clock tree stand. Four masks change (Via1, Metal2, Via2 and
Metal3), and Metal1 and every layer from Via3 up are as released.

Release 3.1 is commit dab0f2b, and a checkout of that commit builds it byte for byte. Release 4.0 added the
low-power layout beside it. It is signed off. One ``make signoff`` on a clean checkout with an empty build folder
rebuilt Releases 1.0, 1.1, 2.0 and 3.0 to their released GDS bytes and gave SIGNOFF PASS for ``rre``, ``rre-eco1``,
``rre150``, ``rre12`` and ``rre12-eco1``. The ECO's release run on the same build gave SIGNOFF PASS with the release
bars, and every one of the project's own scripts passed on all five layouts (run R19).

In Release 8.0 revision 3 is laid out afresh in place of the ECO (section 3). The ECO's scripts in ``flow/eco12/``
stay in the tree outside the build and CI, and last ran at commit 62b16a6. The make targets ``revision3-antenna``,
``revision3-read-path`` and ``revision3-masks`` that this section names, and the CI step of the antenna report case,
are those of the release's commit and are gone from the current one.

.. figure:: images/rre12_eco1_layout.png
   :alt: Routed layout of rre12, revision 3

   Routed layout of ``rre12``, revision 3, with the three used spare clusters in yellow

8.1 Targets and results
-----------------------

The table below gives each target of the ECO against the figures of the release run R19. R19 is one ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit dab0f2b with an empty build folder, followed by
``signoff run signoff/rre12_eco1.toml --release`` and ``make revision3-antenna`` on the same build. Every target of
Release 3.0 (section 8.1) holds on it as well, and the rows are those that the ECO adds or that it could change.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Function             | revision 3 at N = 12,     | all 11 runs pass on RTL and  | signoff bench, gatesim           |
|                      | bit-exact with the model; | netlist; ``CONFIG``          |                                  |
|                      | every bench run plus      | 0x03030C03                   |                                  |
|                      | ``fb_waited``             |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Cells                | 0 added, removed, moved,  | 0, 0, 0, 0; 8 spare cells    | signoff frozen, goals            |
|                      | resized                   | reconnected                  |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Nets rerouted        | at most 61 (the plan's    | 25                           | signoff goals                    |
|                      | bound)                    |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Base layers,         | as Release 3.0's final    | 0 changes                    | signoff frozen                   |
| placement, ports,    | DEF                       |                              |                                  |
| pin order, pins,     |                           |                              |                                  |
| outline, clock tree  |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Masks                | at most Metal1 to Metal3  | Via1, Metal2, Via2, Metal3   | ``make revision3-masks``,        |
|                      | with Via1 and Via2; Via3  | changed; held layers 0       | signoff frozen                   |
|                      | and up held               | changes                      |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Setup at slow with   | >= 0                      | +0.493 ns                    | signoff slack                    |
| 5% OCV, 7.299 ns     |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at fast and     | >= 0                      | +0.097 ns fast, +0.255 ns    | signoff slack                    |
| slow, both modes     |                           | slow                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift           | setup and hold >= 0       | +1.207 ns, +0.097 ns         | signoff slack                    |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Memory read path     | gains no gate             | +0.496 ns before and after,  | ``make revision3-read-path``     |
| into                 |                           | same gates                   |                                  |
| ``u_csr.read_data``  |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Port register        | the used flop within the  | 164th port register of       | signoff clocks                   |
|                      | ``clocks`` band           | ``clk``, band figure         |                                  |
|                      |                           | 0.059 ns as before           |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan                 | chain count, lengths and  | 11 chains, 714 to 715 and    | ``scripts/scan_flush.py``,       |
|                      | order as Release 3.0      | 95, flushed; the used flop   | ``scripts/check_floorplan.py``   |
|                      |                           | in ``clk`` chain 7           |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Equivalence          | ``equiv`` with the        | equiv 6 of 6, rtl 7 of 7;    | signoff equiv, rtl; ``make       |
|                      | resynthesized revision 3, | EQUIVALENT                   | revision3-equivalence``          |
|                      | ``rtl`` with its sources; |                              |                                  |
|                      | own proof with the        |                              |                                  |
|                      | spare-flop hint           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Spare cells          | used cells listed by      | 9 checks pass, 487 cells     | ``scripts/spare_cells.py         |
|                      | cluster; the script       | free                         | --used``                         |
|                      | passes with the list and  |                              |                                  |
|                      | unchanged on Release 3.0  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Antenna without      | sign-off antenna; the     | passed; strict deck 0        | signoff antenna; ``make          |
| diodes               | strict deck run and       | violations                   | revision3-antenna``              |
|                      | recorded                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| IR, DRC, LVS, slew,  | as Release 3.0            | 0.083%, 0 markers, clean,    | signoff ir, drc, lvs, clocks,    |
| fanout               |                           | 61 ps, met                   | electrical                       |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | on revision 3's sources,  | 100% and 100%; 30 of 30 and  | signoff coverage, mutants;       |
|                      | in CI                     | 20 of 20                     | ``make ci``                      |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Abstract             | Release 3.0's but for     | equal                        | ``scripts/check_views.py         |
|                      | antenna figures           |                              | same-abstract``                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

8.2 Closed items
----------------

Release 3.1 closed the items below.

- Revision 3 of ``rre12`` in the specification (6.8, the register table and 12.6), the interface description
  (section 3's rows for an event in the cycle of a clearing write or a read, and section 5), the integration notes
  (section 13, the masks that change) and the design review (section 6, DR-M1 to DR-M7)
- Its RTL, model and bench as patches in ``eco/rre12/``, applied after the derivative's to a further copy, with the
  bench's new ``fb_waited`` run
- The ECO as scripted stages on Release 3.0's routed database (``flow/eco12/``): taps found by function and proved,
  spare cells chosen by distance, driver-side joins, routing of the branches alone on Metal2 and Metal3, splice and
  finish
- ``signoff/rre12_eco1.toml`` with its frozen table and goals
- ``scripts/spare_cells.py --used``
- The own checks of the equivalence with the spare-flop hint, the abstract, the memory read path and the masks, and
  the strict antenna deck
- The views under ``rre12``
- ``make signoff`` judging all five layouts
- CI running revision 3's lock, design, bench, coverage and mutant checks (``.ci/run`` took 10 minutes 24 seconds on
  a clean checkout of commit 5448242, 15 steps passed)

8.3 Open items
--------------

The items below are open in Release 3.1 and are listed as weaknesses.

- The router moved one held net of Release 3.0, ``net2946`` beside cluster 30, on Metal2 and Metal3 to make way for
  a branch (DR-M7). It is counted among the 25 rerouted nets, and no layer from Via3 up changed.
- The bench's same-cycle check of a clearing write against an event assumes that a read and a write presented at
  the same AXI edge are performed in the same core cycle, which the interface gives as one path but does not state
  in those words. The end of the busy period (an offer in its last cycle against the first ready cycle) is not swept
  cycle by cycle. No drawn mutant fell in revision 3's new logic, so its bench checks rest on eight deliberate
  breaks of the RTL, each caught, not on the mutant draw.
- ``scripts/spare_cells.py`` does not check the outputs of an unlisted spare flop, and its ``used`` check passes a
  listed cell that is only partly connected.
- The strict antenna deck runs outside ``make signoff`` (``make revision3-antenna``, about 10 minutes), as a
  recorded figure rather than a sign-off check.
- The rtl check of revision 3 rests 294 of 22,316 compare points on 20,000 random cycles (R18), with the project's
  proof standing in for a full proof.

9 Release 3.0, the twelve-channel derivative rre12
==================================================

Release 3.0 is the twelve-channel derivative ``rre12``. It is revision 2 of the block at twelve channels, the count
that the specification planned, hardened as a second macro of its own name and outline for the rig ASIC's other RF
band, with spare cells for metal-only ECOs after its release. It keeps the ports, clocks, modes, budgets and SRAMs
of Release 1.0 in a die of 1,723.89 x 1,231.35 um (1.4:1) and has eleven scan chains.

Release 3.0 is commit f2eacce, and a checkout of that commit builds it byte for byte. Release 3.1 added revision 3
beside it. It is signed off. One ``make signoff`` on a clean checkout with an empty build folder rebuilt Releases
1.0, 1.1 and 2.0 to their released GDS bytes and gave SIGNOFF PASS for ``rre``, ``rre-eco1``, ``rre150`` and
``rre12``. The derivative's release run on the same build gave SIGNOFF PASS with the release bars, and every one of
the project's own scripts passed on all four layouts (run R17).

.. figure:: images/rre12_layout.png
   :alt: Routed layout of rre12, Release 3.0

   Routed layout of ``rre12``, Release 3.0, with its 45 spare clusters circled

9.1 Targets and results
-----------------------

The table below gives each target of the derivative (specification, section 12.5) against the figure of the release
run R17. R17 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit f2eacce with an
empty build folder, followed by ``signoff run signoff/rre12.toml --release`` on the same build. The project's own
scripts ran in the same ``make signoff``.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Name                 | ``rre12`` for the GDS     | met in all 16 places of the  | ``scripts/check_views.py names`` |
|                      | cell, LEF macro, Liberty  | 11 views                     |                                  |
|                      | cell and netlist module,  |                              |                                  |
|                      | instance paths as in      |                              |                                  |
|                      | ``rre``                   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Function at N = 12   | revision 2, bit-exact     | ten bench runs pass on RTL   | signoff bench, gatesim           |
|                      | with the model at         | and netlist                  |                                  |
|                      | ``channels=12``           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Core clock at        | 137 MHz (7.299 ns), setup | +0.493 ns                    | signoff slack                    |
| slow_1p08V_125C with | slack >= 0                |                              |                                  |
| 5% OCV               |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at              | >= 0                      | +0.097 ns fast, +0.255 ns    | signoff slack                    |
| fast_1p32V_m40C and  |                           | slow                         |                                  |
| at slow, both modes  |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift at 25 MHz | setup and hold >= 0       | +1.209 ns setup, +0.097 ns   | signoff slack                    |
|                      |                           | hold                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| AXI clock at         | every crossing            | 2,988 crossings, all passed  | signoff crossings, sdc           |
| 68.5 MHz,            | synchronized, bound       |                              |                                  |
| asynchronous         | 7.299 ns                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Port delays and      | as Release 1.0            | met                          | signoff slack, clocks;           |
| edges                |                           |                              | ``scripts/check_floorplan.py``   |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Outline              | 1.4:1, fixed at RTL       | 1,723.89 x 1,231.35 um       | ``scripts/check_floorplan.py``,  |
|                      | freeze, die at most       | (1.4000:1), 2,122,712 um2    | signoff goals                    |
|                      | 2,170,000 um2             |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Utilization          | 56% within 2 points       | 55.66%                       | ``scripts/check_floorplan.py``,  |
|                      |                           |                              | signoff size                     |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Floorplan            | specification 12.5: banks | banks and parameter SRAM     | ``scripts/check_floorplan.py``,  |
|                      | south-west, parameter     | met; stepper placed freely   | R15                              |
|                      | SRAM north-west, stepper  | between the engine and the   |                                  |
|                      | in the centre             | interpolator (see the open   |                                  |
|                      |                           | items)                       |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Pipeline latency     | 8 register stages, at     | 8                            | ``scripts/pipeline_latency.py``  |
|                      | most 16                   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Feedback to first    | <= 512 cycles at L = 40   | 511                          | bench ``loop_max``               |
| affected output      |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Throughput           | 1 channel-sample per      | 1.0                          | bench ``workload``               |
|                      | cycle                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance,       | >= 60% of 7.299 ns        | 71.7% to 88.2% placed, 73.8% | ``scripts/stage_balance.py``     |
| arithmetic stages    |                           | to 85.3% routed              |                                  |
| S1, S3 to S8         |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clone groups         | <= 24 pins a group        | 11 pins a group, 7 a net     | ``scripts/clone_report.py``      |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Static IR drop       | <= 2% a rail              | 0.083% (1.0 mV)              | signoff ir                       |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Routing layers       | Metal1 to TopMetal1,      | met                          | signoff routing                  |
|                      | TopMetal2 free            |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| DRC and LVS          | clean                     | 0 markers with the extra     | signoff drc, lvs                 |
|                      |                           | rules, LVS clean             |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan                 | 11 chains, ten on ``clk`` | 714 to 715 on ``clk`` with   | ``scripts/check_floorplan.py``,  |
|                      | of at most 800 within     | the spare flops, 95 on       | ``scripts/scan_flush.py``        |
|                      | 10%, ``axi_clk`` at index | ``axi_clk``                  |                                  |
|                      | 10                        |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Spare cells          | about 40 clusters of 11,  | 45 clusters, farthest        | ``scripts/spare_cells.py`` on    |
|                      | every register within     | register 134.9 um, 3 in the  | the placed and finished layouts  |
|                      | about 150 um, one in the  | channel                      |                                  |
|                      | tap channel               |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Cells                | counted at the first      | 39,010 at the first          | signoff size                     |
|                      | synthesis, ceiling 78,000 | synthesis (R15), 38,142      |                                  |
|                      |                           | logic cells                  |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock skew, port     | signoff's bars            | 0.124 ns, 0.059 ns, 61 ps    | signoff clocks                   |
| register skew, clock |                           |                              |                                  |
| slew                 |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Final netlist        | equal                     | rtl 7 of 7, equiv 6 of 6;    | signoff rtl, equiv; ``make       |
| against the          |                           | the project's proof          | derivative-equivalence``         |
| derivative's RTL     |                           | EQUIVALENT                   |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | the sign-off's bars, on   | 100% and 100%; 100% and 100% | signoff coverage, mutants;       |
|                      | the derivative's sources, |                              | ``make ci``                      |
|                      | in CI                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Test-mode views      | a Liberty per corner with | both carry setup and hold of | ``scripts/check_views.py         |
|                      | the ``scan_en`` arcs      | ``scan_en`` against both     | scan-enable``                    |
|                      |                           | clocks                       |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Power, workload at   | against Release 1.1's     | 52.0 mW                      | signoff power                    |
| typical              | 45.3 mW                   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

The worst setup path runs from the parameter SRAM's read data into ``u_csr.read_data[31]`` (+0.493 ns). The 12-way
channel select of S1, which the plan expected to fail first, kept +0.313 ns at the trial's placement (R15). No class
fix and no RTL change was made, so the derivative is revision 2 with its top renamed and its defaults set to twelve
channels and eleven chains (``derivative/rtl.patch``).

9.2 Closed items
----------------

Release 3.0 closed the items below.

- The twelve-channel derivative ``rre12`` in the specification (section 12.5), the interface description (section
  4), the integration notes (section 12) and the design review (section 5, DR-D1 to DR-D5)
- Its RTL and bench as patches over revision 2 that the build applies to a copy (``derivative/``), with all ten
  bench runs at N = 12
- Its constraints with eleven chains, settings file, design description and sign-off configuration on the release's
  flow, with Releases 1.0, 1.1 and 2.0 rebuilding to their released GDS bytes at its commit
- Spare clusters made in the stitch stage by a coverage rule and measured by ``scripts/spare_cells.py``
- The hand-off views under the block's own name, with test-mode Liberty views and their check
- The first synthesis and trial with its count of failing endpoints by class (R15), the first route and whole
  sign-off (R16) and the release run (R17)
- ``make signoff`` judging all four layouts
- CI running the derivative's lock, design, bench, coverage and mutant checks and its flow through detailed
  placement with the end checks, the proof, the early sign-off and the spare cell check (``.ci/run`` took 9 minutes
  47 seconds on a clean checkout of commit cdacb09, 12 steps passed)

9.3 Open items
--------------

The items below are open in Release 3.0 and are listed as weaknesses.

- The derivative's stepper is placed freely, not as the one block around the select in the core's centre that the
  plan's floorplan gave it. An inclusive region that held its registers in a 760 x 540 um box at the centre took the
  select's path into the stepper from +0.247 to -0.717 ns at the detailed placement (R15). Its registers lie between
  the engine and the interpolator, centre and east of the core.
- The derivative has 45 spare clusters against the plan's about 40, since the rule aims at 135 um to leave room for
  the moves after placement.
- Mutant draws other than the default leave survivors on the derivative's sources that the bench does not see.
  ``signoff run signoff/rre12.toml --only mutants`` caught 28 of 30 with ``--seed 2``, 29 of 30 with ``--seed 3``
  and 26 of 30 with ``--seed 4`` (after a new check of the register read latency, which the derivative's bench
  adds). Two survivors are new at N = 12, each argued equivalent by reasoning, not proved: ``passed_mask[7]`` stuck
  at 1 in the history writer (the frame start uses it only at a frame boundary, where the channel is 11), and bank
  9's ``p0`` without reset in the stepper (its gain resets to 0 and loads together with ``p0``). The others are
  those of revision 2 (section 10.3).
- The derivative's ``saturation_hold`` run needs about 787,000 cycles, 1.5 times revision 2's, since nothing can
  preload the count.
- The test-mode views give ``scan_en`` no input budget, and the view check holds them to the presence of their
  ``scan_en`` arcs, not to figures from the layout. ``write_timing_model`` leaves out exceptions with ``-through``
  or ``-to`` in them, as in every view.
- The rtl check of the derivative rests 307 of about 22,350 compare points on 20,000 random cycles (R16), with the
  equivalence proof standing in for a full proof, as for the release.

10 Release 2.0, the 150 MHz grade rre150
========================================

Release 2.0 is the 150 MHz speed grade ``rre150``. It is revision 2 of the block (the function of Release 1.1) laid
out afresh at a core clock of 150 MHz and an AXI clock of 75 MHz, in Release 1.0's die with the same pins, supply
straps and SRAMs, so that the chip can take either macro in the same place.

Release 2.0 is commit 4f25d4c, and a checkout of that commit builds it byte for byte. The commits that recorded the
release changed only run records and documents. It is signed off. One ``make signoff`` on a clean checkout with an
empty build folder rebuilt Release 1.0 and Release 1.1 to their released GDS bytes and gave SIGNOFF PASS for
``rre``, ``rre-eco1`` and ``rre150``. The grade's release run on the same build gave SIGNOFF PASS with the release
bars, and every one of the project's own scripts passed on all three layouts (run R14).

.. figure:: images/rre150_layout.png
   :alt: Routed layout of rre150, Release 2.0

   Routed layout of ``rre150``, Release 2.0

10.1 Targets and results
------------------------

The table below gives each target of the grade (specification, section 12.4) against the figure of the release run
R14. R14 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 4f25d4c with an empty build
folder, followed by ``signoff run signoff/rre150.toml --release`` on the same build. The project's own scripts ran
in the same ``make signoff``.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Core clock at        | 150 MHz (6.666 ns), setup | +0.193 ns                    | signoff slack                    |
| slow_1p08V_125C with | slack >= 0                |                              |                                  |
| 5% OCV               |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at              | >= 0                      | +0.092 ns fast, +0.256 ns    | signoff slack                    |
| fast_1p32V_m40C and  |                           | slow                         |                                  |
| at slow, both modes  |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift at 25 MHz | setup and hold >= 0       | +1.224 ns setup, +0.092 ns   | signoff slack                    |
|                      |                           | hold                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| AXI clock at 75 MHz, | every crossing            | 2,768 crossings, all passed  | signoff crossings, sdc           |
| asynchronous         | synchronized, bound       |                              |                                  |
|                      | 6.666 ns                  |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Port delays          | 2.9, 3.6 and 8.0 ns,      | met                          | signoff slack, clocks            |
|                      | unchanged                 |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Outline and pins     | Release 1.0's die, pins   | equal                        | ``scripts/check_views.py         |
|                      | and strap positions       |                              | same-abstract``, ``make          |
|                      |                           |                              | grade-feed-points``              |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Macros               | the same five SRAMs, in   | unmoved                      | ``scripts/check_floorplan.py``,  |
|                      | place                     |                              | signoff macros                   |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Utilization          | 56% within 2 points, at   | 56.5%, 716,176 um2           | ``scripts/check_floorplan.py``,  |
|                      | most about 743,000 um2 of |                              | signoff size                     |
|                      | cells                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Pipeline latency     | 8 register stages, none   | 8                            | ``scripts/pipeline_latency.py``  |
|                      | added                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Feedback to first    | <= 512 cycles             | 511                          | bench ``loop_max``               |
| affected output      |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Throughput           | 1 channel-sample per      | 1.0                          | bench ``workload``               |
|                      | cycle                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance,       | >= 60% of 6.666 ns        | 76.4% to 88.6% placed, 73.3% | ``scripts/stage_balance.py``     |
| arithmetic stages    |                           | to 86.6% routed              |                                  |
| S1, S3 to S8         |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clone groups         | <= 24 pins a group        | 17 pins a group, 8 a net     | ``scripts/clone_report.py``      |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Static IR drop       | <= 2% a rail              | 0.077% (0.92 mV)             | signoff ir                       |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Routing layers       | Metal1 to TopMetal1       | met                          | signoff routing                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| DRC and LVS          | clean                     | 0 markers with the extra     | signoff drc, lvs                 |
|                      |                           | rules, LVS clean             |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan chains          | at most 800 flops, within | 610 to 611 on ``clk``, 95 on | ``scripts/check_floorplan.py``,  |
|                      | 10%, one clock a chain    | ``axi_clk``                  | ``scripts/scan_flush.py``        |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock skew, port     | signoff's bars            | 0.096 ns, 0.040 ns, 64 ps    | signoff clocks                   |
| register skew, clock |                           |                              |                                  |
| slew                 |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Final netlist        | equal                     | rtl 7 of 7, equiv 6 of 6;    | signoff rtl, equiv; ``make       |
| against revision 2's |                           | the project's proof          | grade-equivalence``              |
| RTL                  |                           | EQUIVALENT                   |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | the sign-off's bars, on   | 100% and 100%; 100% and 100% | signoff coverage, mutants        |
|                      | the grade's sources       |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Power, workload at   | against Release 1.1's     | 49.5 mW                      | signoff power                    |
| typical              | 45.3 mW                   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

The worst setup path runs from the parameter SRAM's read data into ``u_csr.read_data[9]`` (+0.193 ns), the class that
the grade's plan expected to fail first. Synthesis and repair at the grade's period closed it and every other class
of the plan in the trial (R12). No clock advance, floorplan change, clone rule or RTL change was made, so the grade
is the release's flow at the new period (``flow/rre150.tcl``, ``constraints/rre150_*.sdc``).

10.2 Closed items
-----------------

Release 2.0 closed the items below.

- The 150 MHz grade ``rre150`` in the specification (section 12.4), the integration notes (section 11) and the
  design review (section 4, DR-S1 to DR-S6)
- The grade's own mode constraints, settings file, design description and sign-off configuration on the release's
  flow, with Release 1.0 and Release 1.1 rebuilding to their released GDS bytes at its commit
- The trial with its count of failing endpoints by class (``flow/class_report.tcl``, R12), the first route and
  whole sign-off (R13) and the release run (R14)
- The grade's hand-off views with their check, the comparison of its abstract and feed points with Release 1.0's,
  and its picture
- ``make signoff`` judging all three layouts
- CI running the grade's lock, design and bench checks and its flow through detailed placement with the end checks,
  the proof and the early sign-off (``.ci/run`` took 5 minutes 33 seconds on a clean checkout of commit d46a9c6)

10.3 Open items
---------------

The items below are open in Release 2.0 and are listed as weaknesses.

- The grade closes with +0.193 ns of setup slack in sign-off (R14), on the parameter SRAM's read paths, which the
  flow's own extraction times at +0.156 ns. The parameter SRAM's clock advance of the grade's plan (design review
  DR-S2), which would add margin there, was not built, since no report asked for it and it moves hold at the SRAM's
  inputs. The grade's power (49.5 mW) rests on the workload's activity at typical, as the release's does.
- The grade's coverage and mutant figures are those of revision 2's sources, which it shares, so the mutant
  survivors of Release 1.1 (section 10.3) stand for it too. CI leaves the grade's coverage and mutants to the
  revision 2 step for the same reason.

11 Release 1.1, the ECO layout of revision 2
============================================

Release 1.1 is revision 2 of the block, which adds the output saturation status (``STATUS[12]`` and ``SAT_COUNT``)
as a functional ECO on the routed database of Release 1.0.

Release 1.1 is commit 757e008, and a checkout of that commit builds it byte for byte. Release 2.0 added the grade
beside it. It is signed off. One ``make signoff`` on a clean checkout rebuilt Release 1.0 to the same GDS bytes and
gave SIGNOFF PASS for both ``signoff/rre.toml`` and the ECO's ``signoff/rre_eco1.toml``. The release run of the ECO
on the same build gave SIGNOFF PASS with the release bars, and every one of the project's own scripts passed on both
layouts (run R11).

.. figure:: images/rre_eco1_layout.png
   :alt: Routed layout of rre, Release 1.1

   Routed layout of ``rre``, Release 1.1, with the ECO's 194 added cells circled

11.1 Targets and results
------------------------

The figures of the ECO layout come from run R11, which is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 757e008 with an empty build folder, then ``signoff run signoff/rre_eco1.toml --release`` on the same build.
Every target of Release 1.0 (section 11.1) holds on it. The rows of the table below are those that changed or that
the ECO adds.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Frozen against the   | ports, pin order, pins,   | no change beyond the listed  | signoff frozen                   |
| Release 1.0 DEF      | outline, placement, clock | new registers and leaves     |                                  |
|                      | tree                      |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Cells added,         | goals of 250, 0, 0        | 194, 0, 0                    | signoff goals                    |
| removed, moved       |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Nets rerouted        | goal of 450               | 334                          | signoff goals                    |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Core clock at        | setup slack >= 0          | +0.214 ns                    | signoff slack                    |
| slow_1p08V_125C with |                           |                              |                                  |
| 5% OCV               |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at fast and     | >= 0                      | +0.091 ns fast, +0.243 ns    | signoff slack                    |
| slow, both modes     |                           | slow                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift at 25 MHz | setup and hold >= 0       | +1.542 ns setup, +0.091 ns   | signoff slack                    |
|                      |                           | hold                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock skew, port     | signoff's bars            | 0.156 ns, 0.057 ns, 86 ps    | signoff clocks                   |
| register skew of     |                           |                              |                                  |
| ``clk``, clock slew  |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| ``clk`` insertion,   | (no limit; Release 1.0    | 1.365 ns                     | ``scripts/check_views.py`` on    |
| slow corner          | has 1.355 ns)             |                              | the ECO's views                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| ECO netlist against  | equal                     | rtl 7 of 7, equiv 6 of 6;    | signoff rtl, equiv; ``make       |
| the patched RTL      |                           | the project's proof          | eco-equivalence``                |
|                      |                           | EQUIVALENT                   |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance,       | >= 60% of the period      | 68.7% to 86.4% (S8 is now    | ``scripts/stage_balance.py``     |
| routed               |                           | ``u_sum.saturated_s8``)      |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan chains of       | at most 800 flops, within | 610 to 628 (the new          | ``scripts/check_floorplan.py``,  |
| ``clk``              | 10%                       | registers in chain 8)        | ``scripts/scan_flush.py``        |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Pipeline latency     | <= 16 cycles              | 8                            | ``scripts/pipeline_latency.py``  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| LEF                  | equal to Release 1.0's    | equal                        | ``make eco-views``               |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Static IR drop       | <= 2% a rail              | 0.073%                       | signoff ir                       |
+----------------------+---------------------------+------------------------------+----------------------------------+
| DRC and LVS          | clean                     | 0 markers with the extra     | signoff drc, lvs                 |
|                      |                           | rules, LVS clean             |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Power, workload at   | (no limit)                | 45.3 mW                      | signoff power                    |
| typical              |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | 90% lines and branches;   | 100% and 100%; 100% and 100% | signoff coverage, mutants        |
| (default draw)       | mutant bars               |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

The worst setup path runs from the parameter SRAM's read data into ``u_csr.read_data[12]``, through the ECO's
one-gate merge of that bit (0.24 ns). Each new clock leaf stands beside its branch buffer, so the slow corner's
``clk`` insertion in the views moves by 10 ps at most.

11.2 Closed items
-----------------

Release 1.1 closed the items below.

- Revision 2 in the specification (section 6.7, the register table and section 12.3) and the interface description
  (the new bit and register, and section 3's rows for a clearing write or a read in the cycle that the count steps)
- The RTL, model and bench changes as patches in ``eco/`` that the build applies to a copy of the sources, with the
  bench's ``saturation`` and ``saturation_hold`` runs
- The ECO as scripted stages on the released routed database (``flow/eco1/``): tap search with its SAT proof,
  splice of the synthesized piece with clock leaves, resets and a local scan re-stitch, repair of the new cells,
  routing, fill, GDS, views and picture
- The ECO's own sign-off configuration with its frozen table and goals
- ``make signoff`` judging both layouts with the project's own scripts
- CI running the patched design's design, bench, coverage and mutant checks (``.ci/run`` took 4 minutes 50 seconds
  on a clean checkout of commit aa4b92e)

11.3 Open items
---------------

The items below are open in Release 1.1 and are listed as weaknesses.

- The ECO's goals on the frozen figures were written into ``signoff/rre_eco1.toml`` from the plan, but only after
  trial splices had shown about the figures that the ECO reached (R10), not before its first run.
- The ECO's merge gate on the read data costs about 0.24 ns, which takes the worst setup slack from +0.477 to
  +0.214 ns (R11). A larger gate was not tried. The repair put 55 buffers on three endpoints to reach its margin.
  The new registers clock through their leaves' longer nets, with the block's slowest clock edge (86 ps, against a
  bar of 150) at ``u_csr.saturated_flag``. The first ECO run, R10, had its leaves at their registers, which delayed
  released leaves by up to 65 ps.
- The clone-group check of the ECO reads the release's placed report, since the ECO adds no clone. It rests on the
  splice stage's guard, which stops if the splice touches a cloned register's net.
- Mutant draws other than the default leave survivors in the release's logic on the patched design, which the
  documents give no way to see at the ports. On the R11 build, ``signoff run signoff/rre_eco1.toml --only mutants
  --seed 3`` caught 29 of 30 (96.7%) and 20 of 20 in control logic, and ``--seed 4`` caught 27 of 30 (90%) and 18
  of 20 in control logic. R10's draws had caught 27 and 25 of 30 (seed 4 under the bar of 85%), and the revision 2
  bench gained four checks for the survivors: the reset and handshake latencies that the two-flop synchronizers
  fix, and an underrun at the edge of the history window. The Release 1.0 bench stays as released, without them.
  The survivors left, with the reasoning (not a proof) why no port shows them, are these:

  - ``u_reader.stale[1]`` stuck at 0 in ``u_reader.zero`` changes only a stale tap's value, and a stale tap never
    reaches the sum. An enabled channel in range keeps every tap inside the window, and any other channel has zero
    gain.
  - An inverted ``u_interp.mu_s4[10]`` in lane 0's tie search changes only mu = 0x800 or 0xC00, where H3 is a
    multiple of 4 and so never odd.
  - ``u_axi_state_sync.second_stage`` stuck at 1. The bridge's request is cleared by the same AXI reset and passes a
    synchronizer of the same depth, so a synchronized request already implies that the AXI side is out of reset.
    One draw on another build of the same bench proved this mutant equivalent, and this one left it undecided.
  - The case match for the epoch engine's LOS word address stuck at 1 changes the SRAM address only in cycles
    without a memory request.
  - In control logic, ``!write_ready`` stuck at 1 in ``u_port.accept_read`` is redundant while the AXI master keeps
    its VALID signals until the handshake, as the protocol requires. ``u_memory.sram_write`` stuck at 1 makes every
    access a write whose bit mask is 0 outside real writes, which the SRAM's model treats as a read.

- Specification section 5.4 does not name the core cycle whose value a read returns. The interface description's
  section 3 gives it for ``SAT_COUNT`` alone.

12 Release 1.0
==============

Release 1.0 is the block ``rre`` at eight channels and 137 MHz, commit f13dc21. It is signed off. The whole
``signoff`` run of a clean checkout gave SIGNOFF PASS, the release run on the same build gave SIGNOFF PASS with the
release bars, and every one of the project's own scripts passed (run R09). A checkout of that commit builds it byte
for byte.

.. figure:: images/rre_layout.png
   :alt: Routed layout of rre, Release 1.0

   Routed layout of ``rre``, Release 1.0

12.1 Targets and results
------------------------

The table below gives each target of the specification against the figure of the release run R09. R09 is one
``make signoff`` on a clean checkout of commit f13dc21 with an empty build folder, followed by ``signoff run
signoff/rre.toml --release`` on the same build. The project's own scripts ran in the same ``make signoff``.

+----------------------+---------------------------+------------------------------+----------------------------------+
| Target               | Limit                     | Measured                     | Source                           |
+======================+===========================+==============================+==================================+
| Core clock at        | 137 MHz, setup slack >= 0 | +0.477 ns                    | signoff slack                    |
| slow_1p08V_125C with |                           |                              |                                  |
| 5% OCV               |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Hold at              | >= 0                      | +0.091 ns fast, +0.243 ns    | signoff slack                    |
| fast_1p32V_m40C and  |                           | slow                         |                                  |
| at slow, both modes  |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Scan shift at 25 MHz | setup and hold >= 0       | +1.727 ns setup, +0.091 ns   | signoff slack                    |
|                      |                           | hold                         |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| AXI clock at         | every crossing            | 2,547 crossings, all passed  | signoff crossings                |
| 68.5 MHz,            | synchronized              |                              |                                  |
| asynchronous         |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Throughput           | 1 channel-sample per      | 1.0                          | bench ``workload``               |
|                      | cycle                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Feedback to first    | <= 512 cycles             | 511 (L = 61)                 | bench ``loop_max``               |
| affected output      |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Pipeline latency,    | <= 16 cycles              | 8                            | ``scripts/pipeline_latency.py``  |
| stepper to output    |                           |                              |                                  |
| register             |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Stage balance,       | >= 60% of the period      | 68.8% to 83.8% placed, 68.7% | ``scripts/stage_balance.py``     |
| arithmetic stages    |                           | to 84.5% routed              |                                  |
| S1, S3 to S8         |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clone groups of      | <= 24 pins a group        | 14 pins a group, 8 a net     | ``scripts/clone_report.py``      |
| fraction, phase and  |                           |                              |                                  |
| channel index        |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Outline              | 1.4:1, die at most        | 1,596.91 x 1,140.65 um       | ``scripts/check_floorplan.py``,  |
|                      | 1,822,000 um2             | (1.4000:1), 1,821,515 um2    | signoff goals                    |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Utilization          | 56%                       | 55.7% of a 1,570.56 x        | ``scripts/check_floorplan.py``,  |
|                      |                           | 1,122.66 um core             | signoff size                     |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Pin edges            | samples west, output      | met                          | ``scripts/check_floorplan.py``   |
|                      | east, feedback and AXI    |                              |                                  |
|                      | north                     |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Static IR drop       | <= 2% a rail              | 0.07% (0.88 mV)              | signoff ir                       |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Routing layers       | Metal1 to TopMetal1,      | met                          | signoff routing                  |
|                      | TopMetal2 free            |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| DRC and LVS          | clean                     | 0 markers with the extra     | signoff drc, lvs                 |
|                      |                           | rules, LVS clean             |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Clock skew, port     | signoff's bars            | 0.124 ns, 0.065 ns, 61 ps    | signoff clocks                   |
| register skew, clock |                           |                              |                                  |
| slew                 |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Final netlist        | equal                     | rtl 7 of 7 items, equiv      | signoff rtl, equiv               |
| against the RTL      |                           | 6 of 6                       |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Size                 | nearest 31,000 logic      | 34,560 at N = 8              | signoff size; R01                |
|                      | cells with N in 8 to 16   |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Power, workload at   | (no limit)                | 45.1 mW                      | signoff power                    |
| typical              |                           |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+
| Coverage, mutants    | 90% lines and branches;   | 100% and 100%; 100% and 100% | signoff coverage, mutants        |
|                      | mutant bars               |                              |                                  |
+----------------------+---------------------------+------------------------------+----------------------------------+

The worst setup path runs from the parameter SRAM's read data to the control registers' read-data register
(``u_memory.u_sram.u_macro/A_DOUT[10]`` to ``u_csr.read_data[10]``, +0.477 ns). The worst hold path runs from the
parameter memory's strobe register to the SRAM's bit mask (``u_memory.sram_strobe[1]`` to
``u_memory.u_sram.u_macro/A_BM[14]``, +0.091 ns at the fast corner).

12.2 Closed items
-----------------

Release 1.0 closed the items below.

- The specification with its RTL freeze and the 1.4:1 die, the interface description, the integration notes and the
  design review
- The reference model and its tests, and the RTL of every unit at full size
- The self-checking testbench with eight runs, among them a sustained workload, minimum-length resets in each cycle
  of the epoch engine's memory reads and loads, a feedback word during a frame hold and epochs of rounding ties
- Synthesis, floorplan, power grid, scan, cloning, placement, clock tree, routing, ECO, fill and GDS merge
- The hand-off views (GDS, LEF with antenna areas, slow and fast Liberty, netlist, SPEF at maximum and minimum RC,
  self-contained SDC of each mode) with their own check
- The equivalence proof from the RTL to the cloned, stitched placement in CI
- The project's own scripts for stage balance, clone groups, floorplan and scan plan, scan flush, four-state reset
  check with traffic and pipeline latency
- CI (``make ci``)

12.3 Open items
---------------

The items below are open in Release 1.0 and are listed as weaknesses.

- The logic cell count is 11.5% above the planned 31,000 at the smallest legal channel count, because the epoch
  engine and the interpolator do not scale with N (R01).
- The rtl check's random runs found the RTL apart from the final netlist behind cloned registers alone (R07). The
  registers that the layout may clone are listed under ``[[retimed]]`` in ``signoff/rre.toml``, so what they feed
  rests on the check's random runs (262 of 17,669 compare points), with the equivalence proof, which pairs each
  copy with its register, standing in for a full proof.
- Two mutants of a second draw survive. ``signoff run --only mutants --seed 2`` on commit ea00342 caught 28 of 30,
  and 20 of 20 in control logic, and the third survivor of that draw, in the interpolator's tie search, is now
  caught. One of the two inverts a term of ``back_busy`` in the channel sum, which only keeps the pipeline clock
  running, and the other the oldest tap's term of the history reader's window check. A search of the slot
  pipeline's reachable states and an exhaustive run of the window arithmetic, both scratch models written for the
  purpose and not committed, found no input sequence that shows either one at the ports.
- The feed points for IR drop assume a chip TopMetal2 grid of 100 um pitch (integration notes, section 6).
- The kit has one set of extraction rules, so the hand-off SPEF at maximum and minimum RC scale the nominal
  capacitance by 1.12 and 0.88, as the sign-off does. The layout tool's own extraction leaves out the vias'
  resistance, so the layout stages time the clock insertion about 50 ps short of the sign-off (Tools, section 7).
- The Liberty views cover the functional mode only, and their clock-to-output arcs carry no derate.
- Whether the chip's router reads the abstract's per-layer antenna areas was not tried.
- The four-state check runs on the RTL alone, at one clock ratio and with resets at their minimum length.
- The sign-off's DRC checked no metal density. The release run left out the kit's extra DRC rules, which the whole
  run before it ran and passed.
