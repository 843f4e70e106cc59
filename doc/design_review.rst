.. ----------------------------------------------------------------------------
.. design_review.rst : design review findings and their coverage
.. ----------------------------------------------------------------------------

=============
Design review
=============

1 Findings on the plan
======================

The plan was read against the statement of work before any design work. Each finding below is a failing case that
was worked through the plan, with its severity, the change that followed and the test or run that covers
it. Bench runs are named by their ``+test=`` argument, model tests by their function in the model's test file, and
scripts by their path.

=====  ========  =====================================================  ======================================  ==============================
ID     Severity  Failing case                                           Fix                                     Covered by
=====  ========  =====================================================  ======================================  ==============================
DR-01  high      Delay 5.25 read taps 94 to 97 in frame 100 and         m is the ceiling of the rounded delay,  bench ``delay_sweep``; model
                 evaluated x(95.25) instead of x(94.75). Code jumped    taps k - m - 1 to k - m + 2, fraction   ``test_pure_delay_sine``
                 two samples at each integer crossing.                  m - DQ above tap k - m (spec 6.3).
DR-02  high      One result register and an engine starting at F:       The engine starts channel c E frames    bench ``loop_min`` and
                 with L = 8 and R = 3 channel 0 loaded channel 1's      before its load, L legal from E to      ``loop_max``
                 terms.                                                 504/N - 2 (spec 9).
DR-03  medium    The frame-sum clamp was an arithmetic stage of         S7 leaves the products in carry-save    scripts/stage_balance.py on
                 1.5 ns, under the 4.38 ns floor, and S7 was over       form, S8 adds, rounds and saturates     placed timing
                 the window at 6.0 ns.                                  (spec 7).
DR-04  medium    Polynomials anchored at the feedback frame rewound     Each buffer has a reference frame and   bench ``loop_min`` (stale
                 the delay on a missed swap and moved by the 11,416     the shift runs from it to the load      epoch, unequal epochs); model
                 or 11,417 frames between words.                        frame (spec 6.6, 9).                    ``test_buffer_reuse``
DR-05  low       csr_block in the AXI domain: an AXI reset cleared      csr_block is in the core domain,        bench ``resets``
                 rendering controls and status crossed unsynchronized.  behind the handshake (spec 3, 4.3).
DR-06  high      An AXI reset during a pending write left the core's    The core treats the request as low      bench ``resets`` (reset in each
                 acknowledge high, and the first write after reset      while it sees the AXI side in reset,    cycle of a transfer, access
                 was answered by it and lost.                           and the AXI side waits for the          in the first cycle after)
                                                                        acknowledge low (spec 4.3).
DR-07  medium    Ten active satellites at N = 12: the writer refused    Enable mask, start test over enabled    bench ``errors``
                 channel 0's fifth sample and frame 0 never started.    channels only (spec 8.4).
DR-08  low       Delay 60.0 read tap k - 61, the word that sample       Range 0 to 59 samples (spec 6.3).       bench ``delay_sweep``
                 k + 3 was writing in the same frame.
DR-09  low       The first epoch after reset compared every channel     A loaded bit per channel gates the      bench ``errors``; model
                 against a cleared delay and set every miss flag.       compare (spec 9).                       ``test_miss_flag``
DR-10  high      The stage window assumed 0.2 ns of setup, but scan     Window 4.4 to 5.85 ns, S7 work moved    placed timing with scan flops
                 flops need 0.34 to 0.40 ns, so S7 was over it.         into S8.                                and scripts/stage_balance.py
DR-11  medium    A clone with 24 sinks breaks the kit's fanout limit    A clone drives at most 8 pins, or 24    scripts/clone_report.py and
                 of 8, and a buffer level adds about 0.3 ns.            behind one buffer level.                sign-off's electrical check
DR-12  medium    The parameter memory flush with the north edge sat     Memory in the north-west corner, fb     scripts/check_floorplan.py and
                 under the fb pins, which had no access below Metal5.   pins east of it.                        feedback port timing
DR-13  low       The area table implied 35,000 cells in the layout      31,000 is the synthesized logic cell    synthesis record in runs/
                 against a target of 31,000.                            count, buffers and ties aside.
=====  ========  =====================================================  ======================================  ==============================

2 Findings of the second review
===============================

A second reading of the plan found the cases below. Each was settled in the specification and the reference model
before the RTL was written.

=====  ========  ===================================================  ======================================  ==============================
ID     Severity  Failing case                                         Fix                                     Covered by
=====  ========  ===================================================  ======================================  ==============================
DR-14  high      A reused buffer with reference frame 0 at            The nominal cubic is shifted to the     model ``test_velocity_growth``;
                 F = 11,417 added the velocity deviation at frame 0   load frame first, and the deviation is  bench ``loop_min``
                 and shifted it by 11,417 + L + cR frames, about      added there as P + V s_c and V
                 half an L1 cycle too much.                           (spec 6.6).
DR-15  medium    A mask set between channels 4 and 5 of one source    Disabled channels are written and       bench ``errors``; model
                 sample stored channels 0 to 4 one sample early for   counted under the same lead limit,      ``test_mask_change``
                 the whole run, with no flag.                         and the mask acts only on the start
                                                                      test and the sum (spec 8.2, 8.4).
DR-16  high      After 36 idle input cycles the newest sample fell    Before each frame every enabled         bench ``errors`` (long input
                 to k and never recovered, so tap k + 1 read zero     channel must hold w_c >= k + 3, else    stall); model
                 until a reset.                                       the frame count and out_valid are held  ``test_hold_recovery``
                                                                      (spec 8.4).
DR-17  medium    rst_n falling just before a clock edge during a      Every flop that drives a parameter      bench ``resets`` (core reset in
                 granted write cleared the address and select         memory pin, the engine's request        each AXI cycle of a transfer,
                 asynchronously inside the SRAM's setup window.       included, takes the reset               neighbouring words kept). A
                                                                      synchronously on assertion (spec        zero-delay simulation cannot
                                                                      4.1).                                   show the race itself.
DR-18  medium    Clearing enable just after the edge that set         A disable takes effect at a frame       bench ``enable_stop`` (enable
                 out_valid froze the gated pipeline with out_valid    boundary, and the pipeline clock runs   cleared in every slot)
                 high.                                                until the frame has left S8 and
                                                                      out_valid is low (spec 8.4, 10).
=====  ========  ===================================================  ======================================  ==============================

3 Findings on revision 2 and its ECO
====================================

Revision 2 adds the saturation status as a functional ECO on the Release 1.0 layout. The change was reviewed before
it was handed over (DR-E1 to DR-E5), and a second review, which had no part in the change, read the requirements,
the change and the ECO plan before the layout work (DR-E6 to DR-E13). DR-E14 was found by the equivalence checks on
the first ECO layout. Runs are named in the run records of the ECO (R10, R11).

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-E1   high      Five channels at tap 127 and full gain plus a        The flag follows the clamp, not the     bench ``saturation`` (bounds,
                  sixth give AI = 8,388,318, so rhe(AI, 8) = 32,767    output value (spec 6.7).                both ties, I, Q and both)
                  and nothing is clamped, yet the output is 0x7FFF.
                  Ties: 32,767.5 rounds to 32,768 and saturates,
                  -32,768.5 rounds to -32,768 and does not.
DR-E2   medium    A write to 0x038 with no strobe, or with only the    A write clears the count only when it   bench ``saturation`` (strobes
                  reserved byte 3, cleared the count although          strobes byte 0 or byte 1 (spec 5.2).    0000, 1100, 0100, 1000 keep
                  register writes honour the byte strobes.                                                     it; 0001 and 0010 clear it)
DR-E3   medium    A read of SAT_COUNT while it steps, and a clearing   The interface description gives both    bench ``saturation`` (read,
                  write in the cycle of a saturated sample, had no     outcomes: the write leaves 1, the read  clear and W1C sweeps across
                  stated outcome.                                      returns the count of its core cycle.    the event's cycle)
DR-E4   medium    The new registers sit beside read_data, whose        The new registers join a clk chain      scripts/check_floorplan.py and
                  nearest chain can be an axi_clk chain, and a mixed   between two clk registers, within 800   scripts/scan_flush.py on the
                  chain passes a zero-delay flush.                     flops and 10% balance.                  ECO layout
DR-E5   medium    Nothing preloads the count, so its hold at 65,535    The hold is a run of its own, timed     bench ``saturation_hold`` in
                  needs 65,536 saturated frames, and a mutant that     on RTL, netlists and mutants before     CI and in gate simulation
                  wraps survives every shorter run.                    it joined the bench.
DR-E6   medium    The plan gave the released .odb as the frozen        The frozen start is the release's       signoff ``frozen`` on the ECO
                  check's start, which the sign-off tools cannot       final DEF, written from the same
                  read (schema 0.139 against 0.129).                   database.
DR-E7   medium    Fill is removed and placed again around the new      None needed: the frozen placement       signoff ``frozen``: placement
                  cells, while the goals allow no removed or moved     kind does not count fill, so the        passes with 0 removed and 0
                  cell.                                                refill moves no released cell.          moved
DR-E8   medium    The router can rewire nets whose pins did not        nets_rerouted is a maximum with         signoff ``goals``; the LEF
                  change, so a goal equal to the touched nets fails,   margin, and make compares the ECO's     comparison in ``eco-views``
                  and a rerouted port net changes the LEF's antenna    LEF with the release's.
                  areas.
DR-E9   medium    The clamp status crosses the die (about 1,750 um),   The placement leaves the crossing net   signoff ``slack``,
                  so a flop at the centroid of its pins sits           out, so each end stays with its unit,   ``electrical`` and ``antenna``
                  mid-die, and its output net is over the flop's       and the repair buffers the net.
                  0.3 pF limit.
DR-E10  medium    The floorplan and scan check could not read a        The check reads routed DEFs, and the    scripts/check_floorplan.py on
                  routed DEF, and the scan flush takes chain lengths   splice writes the ECO's chain report    the ECO's final DEF; four
                  from a report that the ECO did not write.            from the re-stitched netlist.           routed failing cases
DR-E11  low       The clone-group check reads the release's placed     The splice stops with an error if it    clone check on the release's
                  report, which cannot fail for the ECO.               touches a net of a cloned register,     report, with the splice's
                                                                       so the release's groups stand.          guard (listed as open)
DR-E12  low       The read_data registers have no reset, and their     Reset and scan-enable nets are traced   signoff ``equiv`` resets item
                  RESET_B nets come from a tie tree among the CSR      to the source of a reference register   (it failed on the first
                  registers, so a choice by polarity and fanout can    (the core reset mux, the scan_en        layout, on 3 counter bits and
                  leave a new register without reset.                  port).                                  saturated_s8)
DR-E13  low       The piece was synthesized without arrival times,     The piece's constraints give the        signoff ``slack``
                  so the merge into read_data took two gates on the    release's arrivals, so the merge is
                  release's worst path.                                one gate.
DR-E14  high      The tap search took nets of the sum before the       Corner samples run carries from bit 7   signoff ``equiv`` and ``rtl``;
                  rounding bias for three bits of total_i and five     to the top, and each chosen net is      the search's own proof fails
                  which equal the sum except where the bias carries    proved equal to its bit of the sum      on the first choice
                  into the top bits (total_q = 0x3F80003A): a          before the splice.
                  sample in range was flagged as saturated.
======  ========  ===================================================  ======================================  ==============================

4 Findings on the 150 MHz grade
===============================

The grade ``rre150`` lays out revision 2 afresh at 6.666 ns in the release's outline (specification 12.4). Its plan
was reviewed before the layout work by a reviewer who had no part in it, who read the requirements, the plan, the
released sources, documents and routed reports of Release 1.0 and the SRAM timing views, and worked the grade's
budgets through them (DR-S1 to DR-S4). DR-S5 and DR-S6 were found while the release's flow was made to serve the
grade. Runs are named in the grade's run records (R12 to R14).

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-S1   high      The worst release stage, 6.17 ns from clock to D,    The window is restated as about 5.96    R12 class counts and stage
                  was set against 6.45 ns (period less                 ns. S1, S8 and S4 to S6 are failing     table (none failing after the
                  uncertainty), leaving out setup and the offset       classes of the trial, to be fixed by    tree); scripts/stage_balance.py
                  between launch and capture (0.61 to 0.70 ns), so     clones without a buffer level and,      at 6.666 ns and signoff
                  S1 (-0.21 ns), S8 of revision 2 (about -0.35 ns)     where a report shows the need, by RTL   ``slack`` on the grade's layout
                  and S4 to S6 fail at 6.666 ns.                       that keeps port cycles.                 (R13, R14)
DR-S2   medium    Release 1.0's sign-off timed at 6.666 ns leaves 121  An advance of about 0.26 ns on the      R12: the class closes after
                  endpoints short, 118 of them parameter SRAM reads    parameter SRAM's clock pin is the       synthesis and repair at 6.666
                  into the engine's coefficient and line-of-sight      first fix, built into the tree, with    ns (+0.045 ns after the tree),
                  registers, since each read bit drives seven          its effect on the SRAM's input setup    so no advance was built;
                  registers through an inverter pair and two gates.    and on hold written down.               signoff ``slack`` +0.193 ns at
                                                                                                               ``u_csr.read_data[9]`` (R13)
DR-S3   low       The plan left utilization open, while the            An area budget of about 743,000 um2     scripts/check_floorplan.py on
                  floorplan check holds 56% within 2 points, and       of standard cells; a miss is listed,    the grade's placed and final
                  Release 1.0 gained 8.2 points from synthesis to      not a relaxed check.                    layouts (716,176 um2, 56.5%)
                  layout.
DR-S4   low       The abstract was to equal Release 1.0's, but the     Size, pin names, directions, layers     ``check_views.py
                  LEF carries antenna areas written from the routing   and shapes must equal; the antenna      same-abstract`` in make
                  (1,494 lines), which a fresh route changes, so a     figures are handed over as new.         signoff; integration notes,
                  file comparison fails.                                                                       section 11
DR-S5   medium    The crossing bound stood as 7.299 ns in the          Each mode file sets the bound, and      signoff ``sdc`` and
                  crossings file that every mode sources, so the       the grade's files set 6.666 ns.         ``constrained`` on the grade
                  grade's constraints would have bounded its                                                   (max_delay_ns 6.666)
                  crossings by the release's period.
DR-S6   low       The grade's sign-off takes the release's feed        make signoff writes the feed points     ``make grade-feed-points`` in
                  points, which only hold while its TopMetal1 straps   from the grade's finished layout and    make signoff
                  stand where the release's do; a moved strap would    compares them with the committed ones.
                  be fed at points off its metal.
======  ========  ===================================================  ======================================  ==============================

5 Findings on the twelve-channel derivative
===========================================

The derivative ``rre12`` hardens revision 2 at twelve channels as a macro of its own name (specification 12.5). Its
plan was reviewed before the layout work by a reviewer who had no part in it, who read the requirements, the plan,
the released sources, documents and run records, and the reports of a clean rebuild of Release 2.0's checkout, and
worked the derivative's figures through them (DR-D1 to DR-D4). DR-D5 was found while the flow was made to serve the
derivative. Runs are named in the derivative's run record (R15).

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-D1   high      About 80 spare scan flops with every input tied,     Spare flops are clk leaves with SCE     R15, trial placement with
                  clock included, and left out of the chains. 80       from scan_en, stitched into the clk     spares: signoff
                  clock pins on a tie fail the sign-off's              chains, with D and reset tied           ``constrained``, ``rtl``,
                  ``constrained`` check, the stitch stage stops on a   inactive. Ties drive at most 8 inputs.  ``equiv`` and ``structure``
                  clock net driven by a tie cell, the chain check      Clusters are placed by coverage (every  passed, and the proof of the
                  finds flops in no chain and an SCE not from          register within 150 um, one in the tap  placed netlist;
                  scan_en, and an ECO that clocks a spare adds a sink  channel) after global placement and     scripts/spare_cells.py on the
                  under the frozen tree. A grid of fixed phase left    before the chains (spec 12.5.4).        placed and finished layouts
                  the tap channel's capture flops about 310 um from a
                  cluster, and one tie of each polarity would drive
                  12 inputs in a cluster.
DR-D2   medium    SCAN_CHAINS counts both domains. At N = 12 about     SCAN_CHAINS = 11: ten clk chains of     chain report (716 or 717 and
                  7,060 clk flops and the spares need more than nine   about 715 and the axi_clk chain at      95 in R15) and
                  chains of 800. Nine ports give eight clk chains of   index 10. Scan port constraints, chain  scripts/check_floorplan.py
                  about 883, which the stitch stage refuses, and ten   settings, chain checks, RTL default,    chains; scripts/scan_flush.py
                  give nine of about 794, with no room for clones or   bench and documents follow (spec        through every chain
                  ECO flops.                                           12.5.3).
DR-D3   medium    CI ran only the lock, design and bench checks of     CI runs the derivative's mutants from   CI step
                  the derivative, but its elaborated RTL differs from  its first passing bench and its         ``ci-derivative-bench``, with
                  revision 2's at N = 8 (three frames a channel, L up  coverage from its RTL freeze.           coverage and mutants
                  to 40, banks 8 to 11, a 12-way select), so a mutant
                  that exists only at N = 12 would first fail in the
                  full sign-off.
DR-D4   low       Liberty of both modes was to be handed over because  The functional views stay the chip's    the derivative's view check
                  the scan ports lacked arcs, but the functional       views. A test-mode Liberty per corner,  (``check_views.py
                  views already carry them. No view has a scan_en      under its own file name, is timed with  scan-enable`` in ``make
                  arc, since both modes hold scan_en constant, and a   scan_mode = 1, scan_en free and 40 ns   derivative-views``)
                  view without that case analysis would put            clocks (spec 12.5.5).
                  shift-only paths into the chip's functional timing.
DR-D5   medium    Placement had already buffered scan_en before the    Each cluster's flops take the enable    the clock tree stage's tree
                  stitch stage, so spare flops joined to the scan_en   from the nearest leaf of the scan_en    fanout report (largest fanout
                  port net gave it 106 loads in one run, which no      tree that has room for two loads.       8 on clk, axi_clk and scan_en,
                  repair split. The clock tree stage's fanout check                                            R15); signoff ``electrical``
                  stopped the flow: a net of scan_en drives more than
                  8 loads.
======  ========  ===================================================  ======================================  ==============================

The same reading found no failing case in the area and die estimate, the feedback bound of 512 cycles at L = 40
with E = R = 3, the history addressing up to word 191, the parameter memory's 96 of 128 words a buffer, the register
field widths, the reset lengths and the north pin pitch. The ``rtl`` check of R15 rests 305 of its 22,355 compare
points on 20,000 random cycles rather than on a proof.

6 Findings on revision 3 of the derivative
==========================================

Revision 3 of ``rre12`` is made as a metal-only ECO on Release 3.0's routed database with its spare cells
(specification 12.6). Its plan was reviewed before the work by a reviewer who had no part in it, who read the
requirements, the plan, and the released sources, make rules, flow and check scripts, sign-off configurations and
run records of Release 3.0, and worked the ECO through them by reading (DR-M1 to DR-M4). DR-M5 to DR-M7 were found
while the ECO was built. Runs are named in the ECO's run records (R18 and R19).

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-M1   high      The revision 3 patches were planned in ``eco/``.     The patches stand in ``eco/rre12/``,    ``make signoff`` rebuilding
                  Release 1.1's make rule applies every                which the wildcard does not reach, and  Releases 1.0, 1.1, 2.0 and 3.0
                  ``eco/*.patch`` to the copy that Releases 1.1, 2.0   make applies them to a further copy     to their released GDS (R19)
                  and 3.0 build from, so a patch naming                after the derivative's patches.
                  ``rtl/rre12.sv`` stops all three builds and one on
                  shared files turns each into revision 3.
DR-M2   high      The layout proof pairs registers by name, with       The plan writes a hint that pairs the   the ECO's own equivalence
                  hints for clones only. The used spare flop keeps     used flop with the revision 3 register  proof, EQUIVALENT; sign-off
                  its name and now drives the read path and its own    (``u_csr.fb_waited_flag``), which the   ``equiv`` and ``rtl`` (R18,
                  next state, so it and the new register stay          checker proves like the clone hints.    R19)
                  unpaired and the checker ends undecided.
DR-M3   high      The routed ECO scripts of Release 1.1 destroy each   Tapped nets keep their released wire.   sign-off ``frozen`` with the
                  touched net's wire and route it again on Metal2 to   Each gains a branch, routed alone on    held layers, ``antenna`` and
                  Metal5, so tapped nets that reach across the core    Metal2 and Metal3, that joins it by     ``drc``; the strict antenna
                  come back partly on Metal4 and Metal5 and fail the   one Via2 on its driver side (reached    deck on the ECO's GDS (R18)
                  held layers, and without diodes a branch joined      from the driver on Metal1 to Metal3
                  only above Metal3 can break the antenna rule.        alone).
DR-M4   medium    The spare-cell script requires every spare gate's    ``scripts/spare_cells.py --used``       ``spare_cells.py`` on the ECO
                  inputs on ties and its output open, and the flops'   takes the ECO's list of used cells,     layout with the list (R18);
                  D and reset on ties, so it fails the ECO layout,     counts them in the mix, skips their     cases with a used cell left
                  and leaving the used cells out fails the mix.        tie and open-output checks, fails a     off the list and a listed cell
                                                                       listed cell that is unused, and         unused, both failing (CI step
                                                                       reports the free cells and their        ``ci-spare-cases``)
                                                                       reach.
DR-M5   medium    The register side of ``read_data[13]`` and           The new term joins the OR one level     plan proofs ``read_side_13``
                  ``read_data[0]`` (the input of the gate that joins   lower, ANDed into a NAND input whose    and ``read_side_0``; the
                  the memory data) comes from NAND gates whose         wire lies on Metal1 to Metal3 alone.    ECO's equivalence proof;
                  outputs are wired partly on Metal4. Moving their                                             ``revision3-read-path``
                  load to a spare gate reroutes them whole, above                                              (0.496 ns before and after)
                  Metal3.
DR-M6   medium    In a trial, a join pin that lay within spacing of a  The plan keeps each join pin 0.26 um    sign-off ``frozen`` (R18)
                  held net's Via3 made the router move that via stack  clear of other metal on its layer and
                  to make way, on Metal3 to Metal5, although the net   no other Via2 cut within 0.315 um of
                  was marked dont_touch.                               the join.
DR-M7   low       The router moved one held net (``net2946``, beside   The route stage's DEF is taken whole,   sign-off ``frozen`` figure
                  cluster 30) on Metal2 and Metal3 to make way for a   so the moved wire is kept, and the net  ``nets_rerouted`` 25 against
                  new branch. A splice of only the ECO's own nets      counts among the rerouted nets.         61 (R18)
                  would have left its old wire under the new one.
======  ========  ===================================================  ======================================  ==============================

The same reading found no failing case in ``STATUS`` bit 13 being free in revision 2, ``busy`` against ``fb_ready``
low after a core reset, the same-cycle rule, the reset behaviour, ``CONFIG`` changing only in bit 0, the register-side
merge leaving the memory path and the held data alone, the crossing bound, and keeping the clock tree. Of the two
cases the plan named as suspected, the first did not occur: select nets of ``STATUS`` and ``CONFIG`` survive in the
released netlist (the plan's proofs find ``STATUS`` in both polarities and ``CONFIG`` inverted), so no decode was
rebuilt. The second, the used flop's clock arrival against the port-register band, is judged by the ``clocks``
check (R18).

7 Findings on the low-power layout
==================================

The low-power layout ``rre12lp`` lays revision 3 out afresh for lower power (specification 12.7). Its plan was
reviewed before the work by a reviewer who had no part in it, who read the requirements, the plan and the landed
project and ran no flow (DR-P1 to DR-P5). DR-P6 to DR-P9 were found while the layout was built. Runs are named in
the layout's run records (R20 to R23).

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-P1   high      Clock-gate inference, power recovery and tree        Every means enters through the          ``make signoff`` rebuilding
                  settings turned on in the shared scripts: all six    layout's own files: a synthesis option  Releases 1.0 to 3.1 to their
                  layouts run one synthesis script and one chain of    file, a synthesis view of the           released GDS (R23); the
                  stages, and the tree stage set its skew, cluster     constraints, a settings file read       derivative, 1.0 and 2.0
                  size and margins after the per-build settings, so    after the derivative's and the          rebuilt at their bytes after
                  Releases 1.0 to 3.0 would be laid out anew and the   workload's VCD. The tree's skew and     the change (R22)
                  ECOs of 1.1 and 3.1 would start from other           cluster size and every repair margin
                  databases.                                           are settings with the released values;
                                                                       no stage is added.
DR-P2   medium    Gates that replace hold multiplexers take the        The floorplan check holds a layout in   ``check_floorplan.py`` on the
                  placed layout under 54%, and the floorplan check     a held outline to at most 58% and       placed and finished layouts
                  (56% within 2 points) fails in CI.                   prints a figure under 54% as area       (R22: 56.4%, so no area is
                                                                       freed; no cell is added to reach a      reported freed)
                                                                       size.
DR-P3   medium    A bench or generator patch in the job's folder       ``lowpower/`` holds RTL patches only:   ``lowpower-bench-copy`` (38
                  changes the bench and its workload while the lock    make refuses a patch that names a file  files equal) in CI and in
                  still passes, since the lock compares the locked     outside ``rtl/``, and a make check      ``make signoff``
                  files and sign-off runs the build's patched copy.    compares the built bench, model and
                                                                       vectors with revision 3's byte for
                                                                       byte.
DR-P4   medium    CI left out the job's coverage, mutants and          CI runs the layout's lock, design,      CI steps ``ci-lowpower-bench``
                  spare-cell check, so an unreached branch or a        bench, coverage and mutants on the      and ``ci-lowpower-place``
                  surviving mutant in a power enable would first       patched RTL, and its placement with
                  show at ``make signoff``.                            the end checks, the spare-cell check,
                                                                       the proofs and the early sign-off.
DR-P5   medium    Power-priced sizing sizes and removes cells put in   The spare flops get dont-touch after    ``spare_cells.py`` on the
                  by hand unless they carry dont-touch, and the        the tree and before recovery, as the    placed layout, after the
                  spares (tied inputs, open outputs, no activity) are  spare gates and ties have it from the   tree and recovery, and on the
                  its first targets.                                   scan stage on.                          finished layout (R22)
DR-P6   high      Under the functional constraints synthesis           The layout synthesizes under its own    synthesis note SEQ-011: 230
                  inferred no clock gate: it keeps the hold            view of the constraints, which times    gates for 1,297 bits (R21,
                  multiplexer of every register behind a clear that    the reset pins, ``scan_mode`` and       R22); layout and sign-off read
                  it takes as untimed, and the clears come from the    ``scan_en`` as inputs of their          the functional constraints
                  reset pins, which have only the crossing bound,      domains.
                  and from ``scan_mode``, which has no input delay.
DR-P7   high      The inferred gates come with their test enable       The scan stage ties every gate's test   scan flush through all eleven
                  tied low, so in shift the flops behind them would    enable to ``scan_en`` and removes the   chains; sign-off
                  not be clocked and the chains would stop there.      tie that is left without loads.         ``structure`` and ``clocks``
                                                                                                               (R22)
DR-P8   high      The layout and synthesis means alone reached 49.1    The stepper's banks take the shared     R21 (49.1 mW) against R22
                  mW (R21): the stepper banks' data pins, 8.5 mW of    step results through AND gates on       (42.7 mW); the patch's proof
                  Release 3.1, follow the shared step results in       their own select, as an RTL patch in    and sign-off ``rtl``,
                  every cycle, which no gate or sizing reaches.        ``lowpower/``.                          ``bench``, ``mutants``
DR-P9   medium    The equivalence checker pairs registers and          The patch is proved against revision    ``lowpower-rtl-proof`` (SBY,
                  compares their data functions, so it reports the     3's stepper by an SBY proof of a miter  k-induction on z3, 4 minutes)
                  4,080 gated data pins as different in every mode,    of both, with the kit's gate modelled   and its failure on a case with
                  although the registers load only when the select     as a latch and an AND, ``scan_en`` at   one field on the wrong select
                  is 1.                                                0 and the channel index under 12; the   (``lowpower-rtl-proof-case``)
                                                                       other RTL files are byte for byte
                                                                       revision 3's.
======  ========  ===================================================  ======================================  ==============================

The same reading found sound that 46.8 mW lies under 90% of 52.04 mW, that the locked run, mode and corner are those
of R17 and R19, that the SRAM Liberty charges access energy only with its enables high, that leakage is negligible at
typical, and that the pins, abstract and feed points are compared by script.

8 Findings on the compact layout
================================

The compact layout ``rre12c`` lays revision 3 out afresh in a smaller outline (specification 12.8). Its plan was
reviewed before the work by a reviewer who had no part in it, who read the requirements, the plan, the landed
project and the kit's cell and SRAM LEFs, and ran no flow (DR-C1 to DR-C5). DR-C6 and DR-C7 were found by the area
breakdown, DR-C8 to DR-C10 while the layout was built, and DR-C11 to DR-C13 when it was laid out again in Release
8.1. Runs are named in the layout's run records (R24 to R28, R37).

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-C1   high      The means first planned were costed from Release     The budget stands in the specification  R24 (budget and expected
                  4.0 (gates for 1,297 hold multiplexers about         (12.8.1), every means gets an expected  savings), R25 (measured
                  16,400 um2, the CSR block's 229 flops at most        saving in the breakdown before the      savings)
                  4,200 um2, recovery about 6,100 um2), some           trial, the register-type and cluster
                  26,700 um2 in all. The die goal needs about          means are struck, and no function is
                  49,700 um2 less than Release 3.0's 866,700 um2.      removed and no logic added to reach a
                  Every register is already the smallest scan flop,    size.
                  and the tree's cluster size is already the kit's
                  fanout bound.
DR-C2   high      An outline frozen from a trial with the synthesis    Every means, RTL patches included,      R25, its derived die against
                  means alone holds about 1,125,700 um2 and derives    runs before the outline is derived.     2,020,000 um2 by
                  317 rows, a die of about 2,070,900 um2, 2.5% over    The outline is frozen only when the     scripts/area_breakdown.py
                  the goal. Closure inside it then saves about         derived die meets the goal, and a
                  45,000 um2, which takes its utilization to 53.8%     derivation over it counts as one of
                  and fails the floorplan check, with the die still    the three attempts (spec 12.8.3).
                  over the goal.
DR-C3   medium    R15 grew 2.6% from detailed placement                Ideas are judged at placement against   R25 (placed and finished
                  (1,120,788 um2) to its finish (1,149,984 um2), so a  the budget scaled by the growth         areas)
                  placement that just meets the budget finishes over   measured on the job's own layouts, and
                  it and derives more than 313 rows.                   the outline is derived from a finished
                                                                       layout only.
DR-C4   medium    A trial on track for the budget fills at most 53.2%  Until the freeze the job's floorplan    scripts/check_floorplan.py on
                  of Release 3.0's core of 2,059,446 um2, so the band  check holds the upper bound of 58%      the placed and finished
                  of 54% to 58% fails it in CI, and a trial that       alone and prints the utilization and    layouts of R25
                  passes the band derives a die over the goal.         the derived die against the goal. From
                                                                       the freeze it holds 54% to 58% on the
                                                                       placed and finished layouts.
DR-C5   low       CI took 18 min 54 s on an idle machine (R23). A      While ``compact/`` is empty the job's   CI time of .ci/run in the
                  seventh layout adds its synthesis, placement, proof  bench, coverage and mutants are         job's records (R28)
                  and early sign-off, and its bench, coverage and      revision 3's and are not run twice, a
                  mutants repeat revision 3's while ``compact/`` is    long proof keeps only its failing case
                  empty.                                               in CI, and the job's records give CI's
                                                                       measured time.
DR-C6   medium    The saving of the clock gates was costed as MUX2     The saving is costed again from         R24; R25 (measured saving)
                  hold multiplexers, about 16,400 um2 for 1,297 bits,  measured synthesis areas. Revision 3
                  but neither Release 3.0's nor Release 4.0's netlist  with the gates synthesizes to
                  has a MUX2 that feeds a register from its own Q.     640,182 um2 against 655,909 um2, about
                  Synthesis folds each hold into the gate before D.    15,700 um2 less.
DR-C7   low       Tie cells shared by the SRAMs' constant pins in      None. The rule is the layout tool's     R24
                  groups of eight were undone by the layout tool's     own, and the 4,703 um2 of ties stay in
                  repair, which gives every constant pin its own tie   the budget.
                  cell, so all 646 ties stayed.
DR-C8   medium    A read address of a history bank comes from a clone  Hold misses left at an SRAM's data      R26, R27 (one and five cells
                  of ``chan_s0`` whose clock passes a gate. At the     inputs get delay cells of their own at  on the first layout in the
                  slow corner the SRAM's hold time is 0.59 ns, and     the pin, with the clone net's keep      frozen outline), sign-off
                  the address missed hold by 0.25 to 0.35 ns while     restored (``macro_hold_mend``).         slack
                  its setup had 6 ns in hand. The clone's net is kept
                  from repair, so hold repair padded at the driver,
                  whose other loads need the setup slack, and took
                  the padding back.
DR-C9   low       The recovery floor of +0.10 ns is kept on the        None needed for timing, which must be   R26 (third attempt), R28
                  flow's own estimate of the global routes. Sign-off   at least 0 ns. The records give the
                  read +0.091 ns on the third attempt, 9 ps under the  sign-off's figure beside the floor.
                  floor.
DR-C10  medium    The smaller die was expected to shorten wires and    The outline's derivation stands on the  R27
                  save area. The first layout in the frozen outline    third attempt's finished layout, as
                  held 8,332 um2 more than the third attempt, since    the plan requires. The highest-effort
                  140 stepper ends failed setup after the tree and     synthesis, with DR-C8's mend, closed
                  repair sized cells up, leaving recovery less slack.  at 814,519 um2 (55.87%).
DR-C11  medium    A register with no more loads than one driver takes  Every register of the clone patterns    scripts/clone_report.py on the
                  and no buffer under it was passed over by the        is judged by the reach: kept from       placed layout of R37
                  cloning, so its net was left to placement's repair.  repair where its loads lie within it,
                  In Release 8.0 ``u_interp.mu_s3[3]``, with seven     cloned where they don't
                  loads that include three copies of the fourth        (``clone_every_register``, 44 clones
                  stage's, reached its 8 pins through two buffer       in place of 27).
                  levels, and the clone check failed.
DR-C12  medium    With every such net held, a chain's scan input on    A scan input on a held net whose hold   Sign-off slack of R37
                  it can't be padded by repair.                        the flow reads under 0.10 ns gets a
                  ``u_reader.p0_s2[24]`` to ``spare_13_flop_0/SCD``    delay cell at the pin, a spare flop
                  missed hold by 0.4 ps at sign-off, where the flow    included (``scan_hold_mend``).
                  read +0.050 ns: the launch is behind the pipeline's
                  clock gate and the capture on the free tree.
DR-C13  medium    The repair on the routed design timed both corners   Each corner of the routed repair reads  Sign-off slack of R37 beside
                  on the nominal extraction, while sign-off scales     its own scaled copy of the extraction   the flow's
                  capacitance by 1.12 at slow and 0.88 at fast. The    (``eco_rc_corners``).
                  parameter memory's read into ``u_csr.read_data``
                  met setup by 0.13 ns in the flow and by 0.001 ns at
                  sign-off in Release 8.0, since recovery leaves that
                  long wire on a small NAND.
======  ========  ===================================================  ======================================  ==============================

9 Findings on the long-window derivative
========================================

The long-window derivative ``rre12w`` is revision 4 at N = 12 in 512 x 16 history banks and an outline of its own
(specification 12.9). Its plan was reviewed before the work by a reviewer who had no part in it, who read the
requirements, the plan, the specification, the history RTL, the run records and the kit's 512 x 16 and 256 x 16
SRAM views, and ran no flow. The three findings are given in the table below.

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-W1   medium    The history read S2 (SRAM to capture flop) at the    S2 is counted as a class of its own     The class count after the
                  slow corner after the compact layout's tree. At a    after the first tree, not only at       first tree, and the release
                  192 ps clock slew and a one-flop load the 512 x 16   placement. The SRAM clock pins and the  run's S2 slack at slow with
                  macro reads in 6.42 ns, 6.74 ns with the 5% late     capture leaves stay out of the 200 ps   the skew that it uses
                  derate. With 0.22 ns of uncertainty and the scan     slew aim, and S3 is held from
                  flop's setup of about 0.30 ns, S2 has about          synthesis on by a clock latency on the
                  +0.03 ns on ideal clocks and misses by about 0.05    capture flops where a later capture
                  to 0.20 ns after the tree, where a gated register's  clock is needed.
                  clock leads the SRAM's clock pin by 0.227 ns (R27).
                  The placement trial passes it.
DR-W2   low       The plan ruled out an earlier SRAM clock because     The history SRAMs' clock is made        The address-path slack and the
                  the S1 address path was taken as the longest stage.  earlier first, as a branch of the tree  SRAM input hold at both
                  S1's worst path ends in the stepper, the macro's     bounded by the measured slack of the    corners before and after the
                  address setup is negative and R27 had 6.18 ns in     paths into the SRAM address and enable  advance, in the run records
                  hand at ``B_ADDR[7]``. An advance of about 0.25 ns   pins. Later capture clocks take only a
                  closes S2 and also adds margin to the SRAM input     remainder.
                  hold that missed at slow in R26 and R27, where a
                  later capture clock helps neither and spends S3.
DR-W3   low       A bench case of a tap at n = w_c - 129. The          The case is dropped. The specification  The bench's assertion, its
                  writer's lead in a slot is at most 4 and an          states the bound (12.9.1), an           case at n = w_c - 128, and
                  in-range m at most 123, so the oldest tap is at      assertion in the bench holds it, and    the mutant list
                  least w_c - 128 and the lower window compare can     the case at n = w_c - 128 is built
                  never fire through the ports, as w_c - 64 cannot in  with the writer at its full lead, DQ
                  revision 3. A mutant that removes it cannot be       in the top sample interval and tap 0.
                  killed.                                              A surviving mutant of that compare is
                                                                       listed with this reason.
======  ========  ===================================================  ======================================  ==============================

The runs confirmed DR-W1 and DR-W2 in part. The read missed by 0.095 to 0.146 ns after the tree (R29, R30), and an
advance of 0.28 ns closed it with the read address still 0.34 ns in hand, but the hold at the bank inputs did not
grow with the advance (R30). Its worst paths start at registers on other branches of the tree, and it stayed above
+0.16 ns at the fast corner in every setting.

The same reading recomputed and found sound the 9-bit address map with 384 of 512 words used, the largest delay of
503,808 within the 21-bit rounded delay, that no write meets a read of the same word in any state (the oldest word
that a write can replace in a slot is k - 125, the oldest tap k - 124), the early-tap test and the lead clamp at the
larger window, the macro's size, pins on one long edge and setup and hold tables equal to the 256 x 16's, the five
SRAMs' 403,415 um2 and a derived die of about 331 rows and 2,255,000 um2 inside the 2,362,000 um2 budget, the
512-cycle and 8-stage bounds with the 60% floor, and about 7,180 ``clk`` flops in ten chains of at most 800.

10 Findings on the sixteen-channel derivative
=============================================

The sixteen-channel derivative ``rre16w`` is revision 4 at N = 16 in an outline of its own (specification 12.10).
Its plan was reviewed by one reader against the requirements, the specification, revision 4 as its patches build it,
the model, generator and bench, and the run records, and no flow was run. The three findings are given in the table
below.

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-N1   medium    The bench fails at N = 16 for reasons of its own,    The window check compares on a wider    The search of every RTL,
                  which the lint does not see.                         type. The bad-channel steps are left    model, generator and bench
                  ``smp_chan < 4'(CHANNELS)`` is 0 at N = 16, so the   out at N = 16 and listed. The           file, with its findings in the
                  assertion of the bound w_c - 128 passes vacuously    generator's constants are the           trial's run record; the window
                  and the ``window`` run fails with no slot at the     derivative's.                           check seen to count slots at
                  bound. The ``errors`` and ``axi_regs`` runs send                                             N = 16 and seen to fail once
                  bad channels 13 and 14 into live, enabled channels                                           with a bound of w_c - 127; the
                  and 16 as channel 0, and the generator holds the                                             runs passing with the
                  constants of N = 12.                                                                         left-out steps listed
DR-N2   medium    A region for the stepper block was measured at       The stepper is placed freely, and the   Free placement; clone groups
                  -0.717 ns against +0.247 ns placed freely (R15),     clone groups are formed from placed     from placed timing in the
                  and the select is ``chan_s0`` itself, with no        timing.                                 clone check; any region tried
                  bank-select register to clone by bank.                                                       recorded against free
                                                                                                               placement
DR-N3   low       The lift of the banks' clock is bounded by the       The read-address class is counted at    The read, read address and S3
                  read-address path, which the 16-way select           placement and after the tree, and the   slack at sign-off in the
                  lengthens, and the plan had ruled out borrowing      lift is derived from its slack. A       release record
                  from S3.                                             remainder is taken by later clocks on
                                                                       the capture flops, borrowed from S3,
                                                                       with S3 held from synthesis on.
======  ========  ===================================================  ======================================  ==============================

The same reading found sound the RTL's constants at N = 16 (R = E = 2, L clamped to 2 to 29, ``CONFIG``
0x02021004), the parameter and bank addresses at full use, the engine's schedule at exactly 32 cycles a channel with
the memory port held 6 cycles in 32, the width of the 16-channel sum, the 504 cycles at L = 29, the die estimate of
351 rows and 2,531,694 um2 inside the 2,657,000 um2 budget, the cell ceiling of 104,000, and twelve ``clk`` chains
of about 727 flops.

The runs showed the following. For DR-N1, the search found no RTL defect that only N = 16 reaches and thirteen
findings in the bench and generator, the window check counts 18,668 slots at the bound at N = 16 and failed with
18,668 errors at a bound of w_c - 127, and every run passes with the bad-channel steps of ``errors`` and
``axi_regs`` listed as left out (R32). For DR-N2, the stepper was placed freely, no region was tried, and the clone
check passed on every layout of the job (R33). For DR-N3, the read address kept +0.366 ns after the first tree with
the banks on the leaves, a lift of three levels left the read +0.344 ns and the address +0.336 ns (R32), and no
later capture clock was needed. On the frozen layout the read is the worst setup path at sign-off, +0.239 ns, the
address keeps +0.475 ns by the flow's extraction, and S3 holds 88.4% of the period with +0.176 ns (R33).

11 Findings on the AXI port's reset change
==========================================

The AXI port's ready outputs fall with ``rst_n`` and stay low until the AXI side sees the core out of reset, and
the bridge no longer refuses an access (specification 4.1 and 4.2). The change touches every layout. It was read by
one reader against the requirements, the specification and the RTL change while the first layouts ran, and the
frozen bench was run on it. The findings are given in the table below.

======  ========  ===================================================  ======================================  ==============================
ID      Severity  Failing case                                         Fix                                     Covered by
======  ========  ===================================================  ======================================  ==============================
DR-R1   high      ``core_active`` now falls between ``axi_clk``        The transaction state reads             The reset acceptance sweep of
                  edges, and it fed the bridge's ``respond``,          ``core_active`` through one more        the ``resets`` run (SLVERR by
                  ``respond_error`` and the drop of its request        register, so that all its flops see     the third edge after the
                  directly. A fall close to an edge while a            the core reset at the same edge. The    fall); the metastable case by
                  transaction waits for the core can move some flops   SLVERR comes one edge later.            reasoning only, since
                  of the transaction state to RESPOND and leave                                                simulation has no setup window
                  ``s_axi_bvalid`` or ``s_axi_rvalid`` low, which
                  holds the port until an AXI reset.
DR-R2   medium    The ready outputs fall asynchronously, so a fall of  None in the design, since the           None: simulation has no setup
                  ``rst_n`` within the setup time of the ``axi_clk``   requirement asks the readies to be low  window
                  edge at which a ready is high leaves that one        from the fall of ``rst_n``. The
                  handshake undefined: the manager and the port can    integration notes ask the chip to
                  disagree on whether it was taken.                    assert ``rst_n`` only while the
                                                                       manager holds no request, or together
                                                                       with ``axi_rst_n``.
DR-R3   medium    The frozen bench samples each AXI handshake at the   The change's own bench patch settles    The ``resets`` run failing on
                  falling edge of ``axi_clk``, so it counts a          each handshake at the rising edge from  the RTL before the change in
                  handshake whose ready falls before the rising edge,  the ready levels and any fall since,    every bench (328 errors at
                  and its reset tasks allow an access to be taken up   checks the readies 1 ps after the fall  Release 1.0's) and passing
                  to three AXI cycles into a core reset and answered   and at every edge of the reset, and     after it (R35)
                  SLVERR.                                              adds a sweep of the fall across both
                                                                       clocks' phases to the ``resets`` run.
======  ========  ===================================================  ======================================  ==============================

The same reading found sound the reset of the AXI side's view of the core by both resets, its release through its
own two flops, the removal of the refusal state, which no capture can reach once the capture is gated, and the
figures of the minimum reset lengths.
