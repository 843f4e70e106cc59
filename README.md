# Sardonyx-RRE

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block `rre` on IHP SG13G2 at 137 MHz,
as a second macro of the same block and outline at 150 MHz, and as a twelve-channel macro `rre12` of its own
outline at 137 MHz, whose revision 3 is a metal-only change and is also laid out afresh for lower power.
It delays, Doppler-shifts, scales and sums eight satellite channels of clean baseband to match where a unit under test
reports it is, and corrects each channel's cubic delay polynomial once per feedback epoch. The block holds about
35,000 synthesized cells, four two-port 256 x 16 history SRAMs and one 256 x 32 parameter SRAM, in a die of
1,596.91 x 1,140.65 um (1.4:1).

Release 4.0, the newest, is `rre12lp`, revision 3 of `rre12` laid out afresh for lower power as a drop-in for it,
with the same macro name, outline, pins and function. It draws 42.66 mW of workload power at typical against
Release 3.1's 52.04 mW (18.0% less), through clock gates inferred by synthesis, a layout priced on the workload's
power and one RTL patch that keeps the stepper banks' data pins still while their clocks are stopped. It is commit
6e3798d, and the commits after it change only the run records and documents. It is signed off. One `make signoff`
on a clean checkout with an empty build folder rebuilt Releases 1.0 to 3.1 to their released GDS bytes and gave
SIGNOFF PASS for all six layouts, the release run on the same build gave SIGNOFF PASS with the release bars, and
every one of the project's own scripts passed (run R23).

<img src="doc/images/rre12lp_layout.png" alt="Routed layout of rre12lp, Release 4.0, with its spare clusters circled" width="480">

## Targets and results

The table gives each target of the low-power layout (specification 12.7) against the figures of the release run
R23: one `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit 6e3798d with an empty build
folder, followed by `signoff run signoff/rre12lp.toml --release` on the same build. The trials are R21 and R22, and
the breakdown of Release 3.1 is R20.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, workload run at typical, func mode, no window | at most 46.8 mW (Release 3.1: 52.04 mW) | 42.66 mW | signoff power, goals |
| Breakdown | by group and unit, before and after | sequential 26.78 to 16.72 mW, clock 7.09 to 6.98 mW, logic 12.50 to 13.32 mW, SRAM 5.67 to 5.64 mW; stepper 13.99 to 7.91 mW, engine 4.75 to 2.66 mW, clock tree buffers 7.04 to 6.48 mW | `scripts/power_breakdown.py` (R20, R23) |
| Function | revision 3, every bench run on RTL and netlist, `CONFIG` 0x03030C03 | all 11 runs pass | signoff bench, gatesim |
| Bench, model, vectors | as Release 3.1's, byte for byte | 38 files equal | `make lowpower-bench-copy` |
| Setup at slow with 5% OCV, 7.299 ns | >= 0, recovery to stop at +0.10 ns | +0.370 ns | signoff slack |
| Hold at fast and slow, both modes | >= 0 | +0.098 ns fast, +0.249 ns slow | signoff slack |
| Scan shift | setup and hold >= 0 | +1.319 ns, +0.098 ns | signoff slack |
| Clock skew, port register skew, clock slew | the `clocks` check | 0.149 ns, 0.061 ns, 71 ps | signoff clocks |
| Proofs | `rtl`, `equiv`; own proof of the netlist against its RTL and of the patch against revision 3's | rtl 7 of 7, equiv 6 of 6; EQUIVALENT; the stepper proved by k-induction | signoff rtl, equiv; `make lowpower-equivalence`, `make lowpower-rtl-proof` |
| Scan | every flop a scan flop, 11 chains within 10%, flushed; every inferred gate's test enable on `scan_en` | 10 on `clk` of 714 to 715 and 95 on `axi_clk`, flushed; 230 gates on `scan_en` | `scripts/scan_flush.py`, `scripts/check_floorplan.py`, signoff structure |
| Spare cells | the coverage rule on the placed layout, after recovery and finished | 46 clusters, farthest register 136.7 um | `scripts/spare_cells.py` |
| Outline | abstract and feed points as Release 3.0's, die at most 2,122,800 um2, utilization at most 58% | equal, equal, 2,122,712 um2, 56.36% | `make lowpower-abstract`, `make lowpower-feed-points`, `scripts/check_floorplan.py` |
| IR, DRC, LVS | 2% a rail, clean, clean | 0.085%, 0 markers, clean | signoff ir, drc, lvs |
| Latency, loop, throughput | 8 stages, at most 512 cycles, 1.0 | 8, 511, 1.0 | `scripts/pipeline_latency.py`, bench |
| Stage balance, clone groups | >= 60%, <= 24 pins | met | `scripts/stage_balance.py`, `scripts/clone_report.py` |
| Coverage, mutants | the sign-off's bars on the patched sources, in CI | 100% and 100%; 100% and 100% | signoff coverage, mutants; `make ci` |

## Releases

Every release is signed off, and `make` still builds each one to its released GDS bytes. The release notes
(`doc/release_notes.rst`) give each release's description, picture, targets against its release run, and closed
and open items.

| Release | Layout | Commit | Outline, um | Clock | Power | Verdict | Run |
|---|---|---|---|---|---|---|---|
| 4.0, low-power layout | `rre12lp` | 6e3798d | 1,723.89 x 1,231.35 | 137 MHz | 42.66 mW | SIGNOFF PASS | R23 |
| 3.1, revision 3 as a metal-only ECO | `rre12-eco1` | dab0f2b | 1,723.89 x 1,231.35 | 137 MHz | 52.04 mW | SIGNOFF PASS | R19 |
| 3.0, twelve-channel derivative | `rre12` | f2eacce | 1,723.89 x 1,231.35 | 137 MHz | 52.0 mW | SIGNOFF PASS | R17 |
| 2.0, 150 MHz grade | `rre150` | 4f25d4c | 1,596.91 x 1,140.65 | 150 MHz | 49.5 mW | SIGNOFF PASS | R14 |
| 1.1, revision 2 as a functional ECO | `rre-eco1` | 757e008 | 1,596.91 x 1,140.65 | 137 MHz | 45.3 mW | SIGNOFF PASS | R11 |
| 1.0, eight channels | `rre` | f13dc21 | 1,596.91 x 1,140.65 | 137 MHz | 45.1 mW | SIGNOFF PASS | R09 |

## Open items

The open items of Release 4.0 are given in short below. The release notes give them in full, with those of the
earlier releases, which still stand.

- The stepper proof takes about 6 minutes, so it runs in `make signoff` and CI runs only its failing case. It holds
  `scan_en` at 0 and the channel index under 12 as assumptions, and does not compare the clock gates' latches.
- Three mutants of the `--seed 2` and `--seed 3` draws (27 and 28 of 30 caught) lie in the stepper's new terms or
  select, where the locked bench does not see them. The stepper proof fails on two of them, and the third stands as
  a survivor. The rtl check rests 314 of 22,334 compare points on random cycles.
- The power figures leave out glitches, since the run has no cell delays, and the SRAMs' share is an estimate on
  the kit's typical Liberty.
- The CSR block's 229 flops got no inferred gate, and the cause was not traced. Synthesis infers its gates under
  its own view of the constraints, while layout and sign-off use the functional constraints alone.
- R21's hold figure of -0.531 ns in the flow's asynchronous group was not examined.

## Documents

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface description
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`), the design review
(`doc/design_review.rst`) and the release notes (`doc/release_notes.rst`). Run records are in `runs/`, the release
runs in `runs/r09_release.rst`, `runs/r11_eco_release.rst`, `runs/r14_grade_release.rst`,
`runs/r17_derivative_release.rst`, `runs/r19_eco12_release.rst` and `runs/r23_lowpower_release.rst`.

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the machine's sign-off command `signoff`, which is the
project's sign-off and which nothing here copies or wraps, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions. `make check-tools` lists the commands that the build needs
and fails on the first one missing. Python 3.11 with pytest runs the reference model's tests, and OpenROAD extracts
the hand-off views and draws the pictures. CI (`.ci/run`) runs `make check-tools` and then the test command,
`make ci THREADS=8`. Every layout is signed off, so no miss is pending and the checkout has no `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutant checks by `signoff`, the model's tests, the flow through detailed placement with its end checks, the equivalence proof of that netlist against the RTL, the early sign-off and the floorplan and scan check, then the patched design's design, bench, coverage and mutant checks, then the grade's lock, design and bench checks and its placement with the same end checks, proof and early sign-off, then the derivative's lock, design, bench, coverage and mutant checks and its placement with the same end checks, proof, early sign-off and spare cell check, then revision 3's lock, design, bench, coverage and mutant checks, the spare cell cases, the antenna report case and the power breakdown cases, then the low-power layout's lock, design, bench, coverage and mutant checks with its bench comparison, and its placement with the same end checks, proof, early sign-off and spare cell check, the stepper proof's failing case (18 minutes 54 seconds on a clean checkout of 25b360a) |
| `make signoff` | rebuilds Release 1.0 from the RTL to GDS and the hand-off views, runs the whole `signoff` and the project's own scripts on it, builds the ECO of Release 1.1 on its routed database and does the same with `signoff/rre_eco1.toml`, lays out the grade and does the same with `signoff/rre150.toml`, with the abstract, feed point and proof checks of the grade, then lays out the derivative and does the same with `signoff/rre12.toml`, with its proof, feed point and spare cell checks, then makes revision 3 as the metal-only ECO on the derivative's routed database and does the same with `signoff/rre12_eco1.toml`, with its proof, abstract, read path, mask and spare cell checks, then lays out the low-power layout and does the same with `signoff/rre12lp.toml`, with its bench comparison, proofs, abstract, feed point and spare cell checks (164 minutes on 8 threads in R23) |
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
| `make ci-power-cases` | `scripts/power_breakdown.py` on its own cases; the breakdown of a layout is `python3 scripts/power_breakdown.py --signoff build/signoff/NAME --netlist FINAL.v`, with `--before` and `--before-netlist` for a comparison |

`build/` is a work folder and is never committed.
