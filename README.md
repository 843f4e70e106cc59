# Sardonyx-RRE

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block `rre` on IHP SG13G2 at 137 MHz,
as a second macro of the same block and outline at 150 MHz, as a twelve-channel macro `rre12` of its own outline at
137 MHz, whose revision 3 is a metal-only change and is also laid out afresh for lower power and in a smaller die,
as a twelve-channel macro `rre12w` with a history window twice as long, and as that window's sixteen-channel macro
`rre16w`.
It delays, Doppler-shifts, scales and sums eight satellite channels of clean baseband to match where a unit under test
reports it is, and corrects each channel's cubic delay polynomial once per feedback epoch. The block holds about
35,000 synthesized cells, four two-port 256 x 16 history SRAMs and one 256 x 32 parameter SRAM, in a die of
1,596.91 x 1,140.65 um (1.4:1).

Release 7.0, the newest, is `rre16w`, revision 4 at sixteen channels, the top of the range that the block was
specified for: one output sample every 16 cycles, L legal from 2 to 29 with 504 cycles of feedback at L = 29, every
history and parameter word in use, no channel code dropped, 13 scan chains, and `CONFIG` reading 0x02021004. It is a
macro of its own name and outline, a die of 1,872.08 x 1,337.20 um (2,503,345 um2, 349 rows) within the budget of
2,657,000 um2, with `rre12w`'s pins on the same edges in the same order. The history read is closed as in Release
6.0, by the banks' clock taken from a buffer three levels up the clock tree, a lift derived again from the read and
address slack after the first tree. It draws 55.59 mW of workload power at typical, against Release 6.0's 49.88 mW.
It is commit 366ae2d, and the commits after it change only run records and documents, none of which a layout reads.
It is signed off. One `make signoff` on a clean checkout with an empty build folder rebuilt Releases 1.0 to 6.0 to
their released GDS bytes and gave SIGNOFF PASS for all nine layouts, the release run on the same build gave SIGNOFF
PASS with the release bars, and every one of the project's own scripts passed (run R34).

<img src="doc/images/rre16w_layout.png" alt="Routed layout of rre16w, Release 7.0, with its spare clusters circled" width="480">

## Targets and results

The table gives each target of the sixteen-channel derivative (specification 12.10) against the figures of the
release run R34: one `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit 366ae2d with an
empty build folder, followed by `signoff run signoff/rre16w.toml --release` on the same build. The trial is R32 and
the RTL freeze with the outline and the first whole sign-off R33.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at slow with 5% OCV, 7.299 ns; hold at fast and slow; shift at 40 ns | met in both modes, recovery to stop at +0.10 ns | setup +0.239 ns; hold +0.044 ns fast, +0.208 ns slow; shift setup +1.407 ns | signoff slack |
| History read (SRAM to capture flop) and read address at slow | lift derived from the read and address slack after the tree; S3 above 60% and met | lift of three levels; read +0.239 ns (the worst setup path); address +0.475 ns by the flow's extraction; S3 88.4% with +0.176 ns | signoff slack; `flow/history_report.tcl`; `scripts/stage_balance.py` |
| Die | at most 2,657,000 um2, the outline derived at RTL freeze at 56% and 1.4:1 | 2,503,345 um2, 349 rows by 3,845 sites | signoff goals; `scripts/area_breakdown.py` |
| Utilization | at most 58% before the freeze; 54% to 58% placed and finished from it | 55.6% placed, 56.0% finished | `scripts/check_floorplan.py` |
| Cells | at most 104,000 | 49,850 placed (39,069 synthesized) | signoff placement, size |
| Feedback bound | at most 512 cycles, 504 at L = 29 | 503 cycles at L = 29 | bench, signoff goals |
| Power, workload run at typical, func mode | measured beside Release 6.0's, SRAM share an estimate | 55.59 mW (Release 6.0: 49.88 mW), of which SRAMs 7.70 mW by estimate | signoff power |
| Function | revision 4 bit-exact at N = 16; bench on RTL and netlist | 12 runs pass on the RTL; gatesim 24 of 24; rtl 7 of 7, equiv 6 of 6; own proof EQUIVALENT | signoff; `make sixteen-tests`, `sixteen-equivalence` |
| Coverage, mutants | the sign-off's bars on the derivative's sources | 100% lines and branches; 30 of 30 and 20 of 20 | signoff coverage, mutants |
| Scan | every flop a scan flop, 13 chains within 10%, flushed | 12 of 727 to 728 and 95, flushed | `scripts/scan_flush.py`, `scripts/check_floorplan.py` |
| Spare cells | coverage rule placed, after the tree and finished | 50 clusters | `scripts/spare_cells.py` |
| IR, DRC, LVS, clock | 2% a rail, clean, clean, the `clocks` check | 0.067%, 0 markers, clean; skew 0.364 ns, port register 0.222 ns, slew 119 ps | signoff ir, drc, lvs, clocks |
| Latency, throughput, balance, clones | 8 stages, 1.0, 60%, 24 pins | 8, 1.0, met, met | own scripts, bench |

## Releases

Every release is signed off, and `make` still builds each one to its released GDS bytes. The release notes
(`doc/release_notes.rst`) give each release's description, picture, targets against its release run, and closed
and open items.

| Release | Layout | Commit | Outline, um | Clock | Power | Verdict | Run |
|---|---|---|---|---|---|---|---|
| 7.0, sixteen-channel derivative | `rre16w` | 366ae2d | 1,872.08 x 1,337.20 | 137 MHz | 55.59 mW | SIGNOFF PASS | R34 |
| 6.0, long-window derivative | `rre12w` | a7ad80c | 1,776.81 x 1,269.15 | 137 MHz | 49.88 mW | SIGNOFF PASS | R31 |
| 5.0, compact layout | `rre12c` | 298dde5 | 1,681.54 x 1,201.10 | 137 MHz | 47.07 mW | SIGNOFF PASS | R28 |
| 4.0, low-power layout | `rre12lp` | 6e3798d | 1,723.89 x 1,231.35 | 137 MHz | 42.66 mW | SIGNOFF PASS | R23 |
| 3.1, revision 3 as a metal-only ECO | `rre12-eco1` | dab0f2b | 1,723.89 x 1,231.35 | 137 MHz | 52.04 mW | SIGNOFF PASS | R19 |
| 3.0, twelve-channel derivative | `rre12` | f2eacce | 1,723.89 x 1,231.35 | 137 MHz | 52.0 mW | SIGNOFF PASS | R17 |
| 2.0, 150 MHz grade | `rre150` | 4f25d4c | 1,596.91 x 1,140.65 | 150 MHz | 49.5 mW | SIGNOFF PASS | R14 |
| 1.1, revision 2 as a functional ECO | `rre-eco1` | 757e008 | 1,596.91 x 1,140.65 | 137 MHz | 45.3 mW | SIGNOFF PASS | R11 |
| 1.0, eight channels | `rre` | f13dc21 | 1,596.91 x 1,140.65 | 137 MHz | 45.1 mW | SIGNOFF PASS | R09 |

## Open items

The open items of Release 7.0 are given in short below. The release notes give them in full, with those of the
earlier releases, which still stand.

- The drop path of bad channel codes cannot be reached at N = 16, so the bad-channel steps of two bench runs are
  left out and no test drives it.
- The read address was read at the flow's extraction (+0.475 ns), since the sign-off reports only its worst paths.
- The clock skew is 0.364 ns, against `rre12w`'s 0.202 ns, with the lifted bank branches at the early end; the
  read address hold at the fast corner is +0.102 ns by the flow's report.
- The bench's check that no tap lies below w_c - 128 sees only the ports, as in Release 6.0.
- The layout proof has no failing cases of its own for this layout.
- Power is measured without glitches, and the SRAMs' share is an estimate.

## Documents

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface description
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`), the design review
(`doc/design_review.rst`) and the release notes (`doc/release_notes.rst`). Run records are in `runs/`, the release
runs in `runs/r09_release.rst`, `runs/r11_eco_release.rst`, `runs/r14_grade_release.rst`,
`runs/r17_derivative_release.rst`, `runs/r19_eco12_release.rst`, `runs/r23_lowpower_release.rst`,
`runs/r28_compact_release.rst`, `runs/r31_window_release.rst` and `runs/r34_sixteen_release.rst`.

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the machine's sign-off command `signoff`, which is the
project's sign-off and which nothing here copies or wraps, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions. `make check-tools` lists the commands that the build needs
and fails on the first one missing. Python 3.11 with pytest runs the reference model's tests, and OpenROAD extracts
the hand-off views and draws the pictures. CI (`.ci/run`) runs `make check-tools` and then the test command,
`make ci THREADS=8`. Every layout is signed off, so no miss is pending and the checkout has no `signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the test command: every patched source tree built once, then two lanes side by side on half the threads each. The first lane runs the design, bench, coverage and mutant checks by `signoff`, the model's tests, the flow through detailed placement with its end checks, the equivalence proof of that netlist against the RTL, the early sign-off and the floorplan and scan check, then the patched design's design, bench, coverage and mutant checks, the grade's lock, design and bench checks, the derivative's lock, design, bench, coverage and mutant checks and its placement with the same end checks, proof, early sign-off and spare cell check, revision 3's lock, design, bench, coverage and mutant checks, the spare cell cases, the antenna report case and the power breakdown cases, the low-power layout's lock, design, bench, coverage and mutant checks with its bench comparison and the stepper proof's failing case, the area breakdown cases, and the compact layout's lock and design checks with its bench comparison and its placement with the same end checks, floorplan check, proof, early sign-off and spare cell check. The second lane runs revision 4's and the sixteen-channel derivative's model tests and lock, design, bench, coverage and mutant checks, and each one's placement with the same end checks, floorplan check, proof, early sign-off and spare cell check. Each step prints its time, and the lanes' logs are kept in `build/rre/ci/` and printed whole. The placements of the grade and of the low-power layout are left to `make signoff`, since the later work left their sources and settings alone and R34 rebuilt them to their released GDS bytes (17 minutes 18 seconds on a clean checkout of b757cf3 on an idle machine, and 19 minutes 52 seconds on one of 366ae2d with the release run R34 on 8 threads beside it) |
| `make signoff` | rebuilds Release 1.0 from the RTL to GDS and the hand-off views, runs the whole `signoff` and the project's own scripts on it, builds the ECO of Release 1.1 on its routed database and does the same with `signoff/rre_eco1.toml`, lays out the grade and does the same with `signoff/rre150.toml`, with the abstract, feed point and proof checks of the grade, then lays out the derivative and does the same with `signoff/rre12.toml`, with its proof, feed point and spare cell checks, then makes revision 3 as the metal-only ECO on the derivative's routed database and does the same with `signoff/rre12_eco1.toml`, with its proof, abstract, read path, mask and spare cell checks, then lays out the low-power layout and does the same with `signoff/rre12lp.toml`, with its bench comparison, proofs, abstract, feed point and spare cell checks, then lays out the compact layout and does the same with `signoff/rre12c.toml`, with its bench comparison, proofs and their cases, feed point and spare cell checks, then lays out the long-window derivative and does the same with `signoff/rre12w.toml`, with its proof, feed point and spare cell checks, then lays out the sixteen-channel derivative and does the same with `signoff/rre16w.toml`, with its proof, feed point and spare cell checks (230 minutes on 8 threads in R34) |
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
| `make window-sources`, `window-tests` | revision 4's sources (revision 3's with `window/*.patch`: RTL, model, vector generator and bench) in `build/rre12w/src/`, and its twelve bench runs |
| `make window-synth`, `window-layout`, `window-stage-STAGE` | revision 4 synthesized at the highest effort with inferred gates, and laid out in its frozen outline in `build/rre12w/`, whole or up to one stage |
| `make window-area`, `window-classes`, `window-history` | its area by stage, class and unit against the compact layout's with the derived die; setup endpoints by class; the history read, address and hold slack after the tree and finished |
| `make window-views`, `window-picture`, `window-power-sources` | its hand-off views under `rre12w` with their check; its picture; its feed points into `signoff/rre12w_power.toml` |
| `make window-equivalence`, `window-signoff` | the proof of its netlist against its RTL, and `signoff/rre12w.toml` with the project's own scripts, the feed point and spare cell checks |
| `make sixteen-sources`, `sixteen-tests` | the sixteen-channel derivative's sources (revision 4's with `sixteen/*.patch`: top level, model, vector generator and bench) in `build/rre16w/src/`, and its twelve bench runs |
| `make sixteen-synth`, `sixteen-layout`, `sixteen-stage-STAGE` | its synthesis at the highest effort with inferred gates, and its layout in the frozen outline in `build/rre16w/`, whole or up to one stage |
| `make sixteen-area`, `sixteen-classes`, `sixteen-history` | its area by stage, class and unit with the derived die; setup endpoints by class; the history read, address and hold slack after the tree and finished |
| `make sixteen-views`, `sixteen-picture`, `sixteen-power-sources` | its hand-off views under `rre16w` with their check; its picture; its feed points into `signoff/rre16w_power.toml` |
| `make sixteen-equivalence`, `sixteen-signoff` | the proof of its netlist against its RTL, and `signoff/rre16w.toml` with the project's own scripts, the feed point and spare cell checks |
| `make ci-power-cases` | `scripts/power_breakdown.py` on its own cases; the breakdown of a layout is `python3 scripts/power_breakdown.py --signoff build/signoff/NAME --netlist FINAL.v`, with `--before` and `--before-netlist` for a comparison |

`build/` is a work folder and is never committed.
