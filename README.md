# Sardonyx-RRE

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block `rre` on IHP SG13G2 at 137 MHz,
as a second macro of the same block and outline at 150 MHz, and as a twelve-channel macro `rre12` of its own
outline at 137 MHz, whose revision 3 is a metal-only change and is also laid out afresh for lower power and in a
smaller die.
It delays, Doppler-shifts, scales and sums eight satellite channels of clean baseband to match where a unit under test
reports it is, and corrects each channel's cubic delay polynomial once per feedback epoch. The block holds about
35,000 synthesized cells, four two-port 256 x 16 history SRAMs and one 256 x 32 parameter SRAM, in a die of
1,596.91 x 1,140.65 um (1.4:1).

Release 5.0, the newest, is `rre12c`, revision 3 of `rre12` laid out afresh in a die of 1,681.54 x 1,201.10 um
(2,019,698 um2, 313 rows), 4.85% under Release 3.0's, for a later tape-out of the rig ASIC. It keeps the macro
name `rre12` and revision 3's function, with the pins on the same edges in the same order, and new SRAM places,
straps and feed points, so it is not a drop-in. Its standard cells take 814,519 um2 against Release 3.0's 866,679
um2, through clock gates inferred by synthesis, synthesis at its highest effort, a clock tree with slower edges,
leaner hold repair and recovery on the global routes. It draws 47.07 mW of workload power at typical. It is commit
298dde5, and the commits after it change only the run records and documents. It is signed off. One `make signoff`
on a clean checkout with an empty build folder rebuilt Releases 1.0 to 4.0 to their released GDS bytes and gave
SIGNOFF PASS for all seven layouts, the release run on the same build gave SIGNOFF PASS with the release bars, and
every one of the project's own scripts passed (run R28).

<img src="doc/images/rre12c_layout.png" alt="Routed layout of rre12c, Release 5.0, with its spare clusters circled" width="480">

## Targets and results

The table gives each target of the compact layout (specification 12.8) against the figures of the release run
R28: one `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit 298dde5 with an empty build
folder, followed by `signoff run signoff/rre12c.toml --release` on the same build. The breakdown is R24, the three
attempts in Release 3.0's outline R25 and R26, and the first sign-off in the frozen outline R27.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die | at most 2,020,000 um2, 313 rows or fewer (Release 3.0: 2,122,712 um2) | 2,019,698 um2, 313 rows | signoff goals; `scripts/area_breakdown.py` |
| Area budget | finished layout at most 1,096,560 um2 of cells and SRAMs; area by stage, class and unit before and after | 1,094,089 um2; 814,519 um2 of standard cells against 866,679 (3.0) and 881,209 (4.0) | `make compact-area` (R24, R28) |
| Utilization | at most 58% until the freeze, with the derived die; 54% to 58% from it | attempts 53.2% to 53.7% deriving 315, 314, 313 rows; 55.8% placed, 55.9% finished | `scripts/check_floorplan.py` |
| Power, workload run at typical, func mode, no window | at most 52.04 mW | 47.07 mW | signoff power, goals |
| Setup at slow with 5% OCV, 7.299 ns | >= 0, recovery to stop at +0.10 ns | +0.180 ns | signoff slack |
| Hold at fast and slow, both modes; shift | >= 0; met | +0.067 ns fast, +0.262 ns slow; shift setup +0.488 ns | signoff slack |
| Clock | the `clocks` check; tree area before and after | skew 0.234 ns, port register 0.113 ns, slew 118 ps; tree 24,364 to 18,358 um2 | signoff clocks; area breakdown |
| Function and proof | locked bench unchanged; `rtl`, `equiv`; own proof with a failing case | 38 files equal; rtl 7 of 7, equiv 6 of 6; EQUIVALENT, and NOT-EQUIVALENT on a broken netlist | signoff; `make compact-bench-copy`, `compact-equivalence`, `compact-equivalence-case` |
| Scan | every flop a scan flop, 11 chains within 10%, flushed; gates' test enable on `scan_en` | 10 of 714 to 715 and 95, flushed; 230 gates | `scripts/scan_flush.py`, `scripts/check_floorplan.py` |
| Spare cells | coverage rule placed, after each sizing step and finished | 43 clusters, farthest register 139.5 um | `scripts/spare_cells.py` |
| IR, DRC, LVS | 2% a rail, clean, clean | 0.070%, 0 markers, clean | signoff ir, drc, lvs |
| Latency, loop, throughput, balance, clones | 8 stages, 512 cycles, 1.0, 60%, 24 pins | 8, 511, 1.0, met, met | own scripts, bench |
| Coverage, mutants | the sign-off's bars | 100% lines and branches; 30 of 30 and 20 of 20 | signoff coverage, mutants |

## Releases

Every release is signed off, and `make` still builds each one to its released GDS bytes. The release notes
(`doc/release_notes.rst`) give each release's description, picture, targets against its release run, and closed
and open items.

| Release | Layout | Commit | Outline, um | Clock | Power | Verdict | Run |
|---|---|---|---|---|---|---|---|
| 5.0, compact layout | `rre12c` | 298dde5 | 1,681.54 x 1,201.10 | 137 MHz | 47.07 mW | SIGNOFF PASS | R28 |
| 4.0, low-power layout | `rre12lp` | 6e3798d | 1,723.89 x 1,231.35 | 137 MHz | 42.66 mW | SIGNOFF PASS | R23 |
| 3.1, revision 3 as a metal-only ECO | `rre12-eco1` | dab0f2b | 1,723.89 x 1,231.35 | 137 MHz | 52.04 mW | SIGNOFF PASS | R19 |
| 3.0, twelve-channel derivative | `rre12` | f2eacce | 1,723.89 x 1,231.35 | 137 MHz | 52.0 mW | SIGNOFF PASS | R17 |
| 2.0, 150 MHz grade | `rre150` | 4f25d4c | 1,596.91 x 1,140.65 | 150 MHz | 49.5 mW | SIGNOFF PASS | R14 |
| 1.1, revision 2 as a functional ECO | `rre-eco1` | 757e008 | 1,596.91 x 1,140.65 | 137 MHz | 45.3 mW | SIGNOFF PASS | R11 |
| 1.0, eight channels | `rre` | f13dc21 | 1,596.91 x 1,140.65 | 137 MHz | 45.1 mW | SIGNOFF PASS | R09 |

## Open items

The open items of Release 5.0 are given in short below. The release notes give them in full, with those of the
earlier releases, which still stand.

- The layout proof ends without an answer on a netlist whose output register never loads, so that kind of fault is
  not shown by a counterexample (R27).
- The layout closed within the area budget only with the highest-effort synthesis, 2,471 um2 under it, so a change
  that adds cells has little room. The first layout in the frozen outline held 8,332 um2 more than the attempt it
  was derived from (R27).
- The recovery floor of +0.10 ns is kept on the flow's estimate of the global routes, and sign-off read +0.091 ns
  on the third attempt (R26).
- The CSR block's enabled flops keep their hold logic, since their write enables come from registers of the AXI
  bridge without a reset, whose reset structure the layout holds (R25).

## Documents

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface description
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`), the design review
(`doc/design_review.rst`) and the release notes (`doc/release_notes.rst`). Run records are in `runs/`, the release
runs in `runs/r09_release.rst`, `runs/r11_eco_release.rst`, `runs/r14_grade_release.rst`,
`runs/r17_derivative_release.rst`, `runs/r19_eco12_release.rst`, `runs/r23_lowpower_release.rst` and
`runs/r28_compact_release.rst`.

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the machine's sign-off command `signoff`, which is the
project's sign-off and which nothing here copies or wraps, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions. `make check-tools` lists the commands that the build needs
and fails on the first one missing. Python 3.11 with pytest runs the reference model's tests, and OpenROAD extracts
the hand-off views and draws the pictures. CI (`.ci/run`) runs `make check-tools` and then the test command,
`make ci THREADS=8`. Every layout is signed off, so no miss is pending and the checkout has no `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutant checks by `signoff`, the model's tests, the flow through detailed placement with its end checks, the equivalence proof of that netlist against the RTL, the early sign-off and the floorplan and scan check, then the patched design's design, bench, coverage and mutant checks, then the grade's lock, design and bench checks and its placement with the same end checks, proof and early sign-off, then the derivative's lock, design, bench, coverage and mutant checks and its placement with the same end checks, proof, early sign-off and spare cell check, then revision 3's lock, design, bench, coverage and mutant checks, the spare cell cases, the antenna report case and the power breakdown cases, then the low-power layout's lock, design, bench, coverage and mutant checks with its bench comparison, and its placement with the same end checks, proof, early sign-off and spare cell check, the stepper proof's failing case, then the area breakdown cases and the compact layout's lock and design checks with its bench comparison, and its placement with the same end checks, floorplan check, proof, early sign-off and spare cell check (17 minutes 50 seconds on a clean checkout of cf1d593 on an idle machine, R28) |
| `make signoff` | rebuilds Release 1.0 from the RTL to GDS and the hand-off views, runs the whole `signoff` and the project's own scripts on it, builds the ECO of Release 1.1 on its routed database and does the same with `signoff/rre_eco1.toml`, lays out the grade and does the same with `signoff/rre150.toml`, with the abstract, feed point and proof checks of the grade, then lays out the derivative and does the same with `signoff/rre12.toml`, with its proof, feed point and spare cell checks, then makes revision 3 as the metal-only ECO on the derivative's routed database and does the same with `signoff/rre12_eco1.toml`, with its proof, abstract, read path, mask and spare cell checks, then lays out the low-power layout and does the same with `signoff/rre12lp.toml`, with its bench comparison, proofs, abstract, feed point and spare cell checks, then lays out the compact layout and does the same with `signoff/rre12c.toml`, with its bench comparison, proofs and their cases, feed point and spare cell checks (172 minutes on 8 threads in R28) |
| `make views` | the hand-off views in `build/rre/views/` with their check (`doc/integration.rst`) |
| `make equivalence` | the proof chain RTL, synthesized netlist, cloned and stitched detailed placement |
| `make eco-sources`, `eco-synth` | the revision 2 sources (the release's with `eco/*.patch` applied) in `build/rre_eco1/src/`, and their synthesis |
| `make eco-layout` | the ECO stages of `flow/eco1/` on the release's routed database, to `build/rre_eco1/final.*` |
| `make eco-views`, `eco-picture` | the ECO's hand-off views with their check and the LEF comparison; the layout picture with the added cells circled |
| `make eco-equivalence` | the proof chain patched RTL, its synthesis, the ECO's final netlist |
| `make eco-signoff` | `signoff/rre_eco1.toml` and the project's own scripts on the ECO layout |
| `make grade-synth`, `grade-layout` | revision 2 synthesized at 6.666 ns and laid out by the release's stages in `build/rre150/` |
| `make grade-views`, `grade-picture` | the grade's hand-off views with their check; its layout picture |
| `make grade-classes` | setup endpoints by class on the grade's placement, clock tree and finished layout |
| `make grade-equivalence`, `grade-abstract`, `grade-feed-points` | the proof of the grade's final netlist against revision 2's RTL; its abstract and its feed points against Release 1.0's |
| `make grade-signoff` | `signoff/rre150.toml`, the project's own scripts and the checks above on the grade |
| `make derivative-sources`, `derivative-tests` | the derivative's sources (revision 2's with `derivative/*.patch` applied) in `build/rre12/src/`, and its ten bench runs in the simulator |
| `make derivative-synth`, `derivative-layout` | the derivative synthesized at twelve channels and laid out by the release's stages in `build/rre12/` |
| `make derivative-views`, `derivative-picture` | its hand-off views, test-mode views included, with their check; its picture with the spare clusters circled |
| `make derivative-classes`, `derivative-equivalence`, `derivative-feed-points` | setup endpoints by class; the proof of its final netlist against its RTL; its feed points against the committed ones |
| `make derivative-signoff` | `signoff/rre12.toml`, the project's own scripts, the spare cell check and the checks above on the derivative |
| `make revision3-sources`, `revision3-tests`, `revision3-synth` | revision 3's sources (the derivative's with `eco/rre12/*.patch` applied) in `build/rre12_eco1/src/`, its eleven bench runs, and its synthesis |
| `make revision3-layout` | the plan, route, splice and finish stages of `flow/eco12/` on the derivative's routed database, to `build/rre12_eco1/final.*` |
| `make revision3-views`, `revision3-picture` | revision 3's hand-off views under `rre12` with their check; its picture with the used clusters in yellow |
| `make revision3-equivalence`, `revision3-abstract`, `revision3-read-path`, `revision3-masks` | the proof of the ECO's netlist against revision 3 with the spare-flop hint; its abstract against Release 3.0's; the memory read path before and after; the drawn layers that changed |
| `make revision3-antenna` | the strict copy of the kit's antenna deck on the ECO's GDS (about 10 minutes, outside `make signoff`) |
| `make revision3-signoff` | `signoff/rre12_eco1.toml`, the project's own scripts and the checks above on revision 3 |
| `make lowpower-sources`, `lowpower-tests`, `lowpower-bench-copy` | the low-power sources (revision 3's with `lowpower/*.patch` applied, RTL only) in `build/rre12lp/src/`, its eleven bench runs, and the byte comparison of its bench, model and vectors with revision 3's |
| `make lowpower-activity`, `lowpower-synth`, `lowpower-layout` | the workload's VCD from the patched RTL; synthesis with inferred clock gates; the layout priced on the workload, in `build/rre12lp/` |
| `make lowpower-views`, `lowpower-picture` | its hand-off views under `rre12` with their check; its picture with the spare clusters circled |
| `make lowpower-equivalence`, `lowpower-rtl-proof`, `lowpower-rtl-proof-case` | the proof of its netlist against its RTL with the gate hints; the SBY proof of the isolated stepper against revision 3's, and that proof failing on a broken case |
| `make lowpower-abstract`, `lowpower-feed-points` | its abstract against Release 3.0's and its feed points against the committed ones |
| `make lowpower-signoff` | `signoff/rre12lp.toml`, the project's own scripts, the spare cell checks and the checks above on the low-power layout |
| `make compact-sources`, `compact-bench-copy`, `compact-synth`, `compact-layout` | the compact layout's sources (revision 3's with `compact/*.patch`, RTL only, of which there is none) in `build/rre12c/src/`, the byte comparison of its bench with revision 3's, its synthesis at the highest effort with inferred gates, and its layout in the frozen outline |
| `make compact-area`, `compact-views`, `compact-picture`, `compact-power-sources` | its area by stage, class and unit against Release 4.0's with the derived die; its hand-off views under `rre12`; its picture; its feed points into `signoff/rre12c_power.toml` |
| `make compact-equivalence`, `compact-equivalence-case`, `compact-signoff` | the proof of its netlist against its RTL, the same proof on two broken netlists, and `signoff/rre12c.toml` with the project's own scripts and these checks |
| `make ci-power-cases` | `scripts/power_breakdown.py` on its own cases; the breakdown of a layout is `python3 scripts/power_breakdown.py --signoff build/signoff/NAME --netlist FINAL.v`, with `--before` and `--before-netlist` for a comparison |

`build/` is a work folder and is never committed.
