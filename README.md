# Sardonyx-RRE

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block `rre` on IHP SG13G2 at 137 MHz,
as a second macro of the same block and outline at 150 MHz, as a twelve-channel macro `rre12` of its own outline at
137 MHz, whose revision 3 is also laid out for lower power and in a smaller die, as a twelve-channel macro `rre12w`
with a history window twice as long, and as that window's sixteen-channel macro `rre16w`.
It delays, Doppler-shifts, scales and sums eight satellite channels of clean baseband to match where a unit under test
reports it is, and corrects each channel's cubic delay polynomial once per feedback epoch. The block holds about
35,000 synthesized cells, four two-port 256 x 16 history SRAMs and one 256 x 32 parameter SRAM, in a die of
1,596.91 x 1,140.65 um (1.4:1).

Release 8.1, the newest, lays the compact layout `rre12c` out again, so that it passes the project's clone check,
which Release 8.0's layout failed, and signs it off; its setup margin at sign-off is +0.138 ns in place of +0.001 ns.
It is commit 136790c, and the commits after it change only records, documents and the picture's make rule. At that
commit the other eight layouts build to Release 8.0's DEF and GDS bytes, so all nine layouts are now signed off (run
R37).

Release 8.0 took the AXI port's reset change into every layout. The requirements ask that no port accept a transfer
while the logic behind it is in reset, and the AXI port took an AW, W or AR for up to two `axi_clk` edges after
`rst_n` fell, answered SLVERR. Now the core reset also clears the AXI side's view of it at once, so `s_axi_awready`,
`s_axi_wready` and `s_axi_arready` fall with `rst_n` and stay low until the AXI side sees the core out of reset, and
a request that waits through the reset is taken afterwards and answered OKAY (specification 4.2). All nine layouts
were laid out again under their names, outlines and pins. Revision 2 (`rre-eco1`) and revision 3 of `rre12`
(`rre12-eco1`) are laid out afresh in Release 1.0's and Release 3.0's outlines, in place of the functional and
metal-only ECOs of Releases 1.1 and 3.1, whose bases change with the reset change anyway (commit 4de38bf, run R36).

<img src="doc/images/rre12c_clone_layout.png" alt="Routed layout of rre12c in Release 8.1, with its spare clusters circled" width="480">

## Targets and results

The table gives Release 8.1's and Release 8.0's targets and the sign-off of every layout. R37 is `make
compact-signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"` on a clean checkout of commit 136790c with an empty build
folder (31 minutes 18 seconds), then `signoff run signoff/rre12c.toml --release` on the same build (11 minutes 41 seconds),
and the other eight layouts laid out on that build at 4 threads, each equal to R36's DEF and GDS byte for byte. R36
is one `make signoff THREADS=4 SIGNOFF_ARGS="--record -j 10"` on a clean checkout of commit 5274595 with an empty
build folder (240 minutes 25 seconds), which judged every layout, and then `make eco-signoff` with the same arguments
on the same build after checking out 4de38bf (19 minutes 20 seconds), which lays revision 2 out afresh and differs
from 5274595 only in that layout's make rules and sign-off configuration. The reset change itself, its bench and the
layout fixes that it needed are R35.

| Target | Limit | Measured | Source |
|---|---|---|---|
| AXI port in a core reset | no AW, W or AR taken at any `axi_clk` edge from the fall of `rst_n` until the core is out of reset; a request that waits is then taken and answered OKAY; an access cut by the reset answered SLVERR | the `resets` run's sweep on every bench: 126 reads and 126 writes around core resets of minimum length, the fall swept over both clocks' phases, 282 refused edges and 19 requests waiting through the reset a kind, no error; the same run fails on the RTL before the change (328 errors at `rre`, 339 at `rre16w`) | bench on RTL and netlist (signoff bench, gatesim) |
| Compact layout's clone groups | at most one buffer level, 24 pins a group, 8 a net | 1 level, 16 pins, 8 a net; 44 clones of 13 registers (R37) | `scripts/clone_report.py` |
| Every layout signed off | SIGNOFF PASS, the project's own scripts passing | SIGNOFF PASS for 9 of 9 layouts and all own scripts passing: `rre12c` in R37, the other eight in R36 at the same bytes | signoff, own scripts |
| Release bars | `signoff run --release` passing, figures equal to the record | SIGNOFF PASS, 30 passed, on all nine: `rre12c` in R37, the other eight in R38 on R37's build | signoff |

The table below gives each layout's figures of R37 for `rre12c` and of R36 for the others, with the power of its
previous release in parentheses. Setup is
at the slow corner with 5% OCV, hold the worst of the fast and slow corners, power the workload run at typical in
mW, and cell area the standard cells in um2.

| Layout | Build | Setup, ns | Hold, ns | Power, mW | Cells, um2 | Die, um2 | Verdict |
|---|---|---|---|---|---|---|---|
| `rre16w` | revision 4, sixteen channels | +0.236 | +0.074 | 55.79 (55.59) | 957,778 | 2,503,350 | SIGNOFF PASS |
| `rre12w` | revision 4, twelve channels | +0.163 | +0.073 | 50.93 (49.88) | 826,847 | 2,255,040 | SIGNOFF PASS |
| `rre12c` | revision 3, compact die | +0.138 | +0.063 | 47.83 (47.33) | 817,453 | 2,019,700 | SIGNOFF PASS |
| `rre12lp` | revision 3, low power | +0.393 | +0.093 | 43.02 (42.66) | 880,214 | 2,122,710 | SIGNOFF PASS |
| `rre12-eco1` | revision 3, Release 3.0's outline | +0.552 | +0.104 | 52.37 (52.04) | 865,518 | 2,122,710 | SIGNOFF PASS |
| `rre12` | revision 2, twelve channels | +0.324 | +0.086 | 52.31 (52.0) | 868,740 | 2,122,710 | SIGNOFF PASS |
| `rre150` | revision 2, 150 MHz | +0.182 | +0.092 | 50.33 (49.5) | 719,390 | 1,821,520 | SIGNOFF PASS |
| `rre-eco1` | revision 2 | +0.637 | +0.086 | 45.48 (45.3) | 706,457 | 1,821,520 | SIGNOFF PASS |
| `rre` | revision 1 | +0.406 | +0.094 | 45.25 (45.1) | 703,200 | 1,821,520 | SIGNOFF PASS |

## Releases

Releases 1.0 to 8.1 are signed off, Release 8.0 on every layout but `rre12c`, whose clone check failed and which
Release 8.1 lays out again. `make` at the current commit builds Release 8.1's `rre12c` and Release 8.0's other eight
layouts, and a checkout of an earlier
release's commit builds that release to its released GDS bytes. The release notes (`doc/release_notes.rst`) give
each release's description, picture, targets against its release run, and closed and open items.

| Release | Layout | Commit | Outline, um | Clock | Power | Verdict | Run |
|---|---|---|---|---|---|---|---|
| 8.1, the compact layout signed off | `rre12c` | 136790c | 1,681.54 x 1,201.10 | 137 MHz | 47.83 mW | SIGNOFF PASS | R37 |
| 8.0, the reset change | `rre16w` | 4de38bf | 1,872.08 x 1,337.20 | 137 MHz | 55.79 mW | SIGNOFF PASS | R36 |
| 8.0, the reset change | `rre12w` | 4de38bf | 1,776.81 x 1,269.15 | 137 MHz | 50.93 mW | SIGNOFF PASS | R36 |
| 8.0, the reset change | `rre12c` | 4de38bf | 1,681.54 x 1,201.10 | 137 MHz | 47.33 mW | not signed off (clone check failed) | R36 |
| 8.0, the reset change | `rre12lp` | 4de38bf | 1,723.89 x 1,231.35 | 137 MHz | 43.02 mW | SIGNOFF PASS | R36 |
| 8.0, the reset change | `rre12-eco1` | 4de38bf | 1,723.89 x 1,231.35 | 137 MHz | 52.37 mW | SIGNOFF PASS | R36 |
| 8.0, the reset change | `rre12` | 4de38bf | 1,723.89 x 1,231.35 | 137 MHz | 52.31 mW | SIGNOFF PASS | R36 |
| 8.0, the reset change | `rre150` | 4de38bf | 1,596.91 x 1,140.65 | 150 MHz | 50.33 mW | SIGNOFF PASS | R36 |
| 8.0, the reset change | `rre-eco1` | 4de38bf | 1,596.91 x 1,140.65 | 137 MHz | 45.48 mW | SIGNOFF PASS | R36 |
| 8.0, the reset change | `rre` | 4de38bf | 1,596.91 x 1,140.65 | 137 MHz | 45.25 mW | SIGNOFF PASS | R36 |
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

The open items of Releases 8.1 and 8.0 are given in short below. The release notes give them in full, with those of
the earlier releases, which still stand where their layouts' figures do.

- The compact layout's three new means (every clone-pattern register judged by the reach, delay cells at scan inputs
  on held nets, the routed repair on the sign-off's scaled wires) are in its settings alone. The other eight layouts
  keep the clone stage's pass-over of registers with up to seven loads and the routed repair on nominal wires, which
  passed their checks in R36; a later layout of one of them can meet the same failures.
- The flow reads hold on a chain link between a gated and a free clock branch about 0.05 ns above the sign-off; the
  compact layout covers it only on held nets, by a floor of 0.10 ns.
- A fall of `rst_n` within the setup time of the `axi_clk` edge at which a ready is high leaves that one handshake
  undefined, since the ready falls asynchronously. The integration notes ask the chip to assert `rst_n` while the AXI
  manager holds no request, or with `axi_rst_n`. No simulation can show it (design review, DR-R2).
- The bench's new checks are ordered by the simulator for events in the same time step as an AXI edge, which the
  sweep keeps clear of. A core output that rose and fell between the fall of `rst_n` and the next sample is not seen.
- The power breakdown by class was not run on Release 8.0's or 8.1's layouts.

## Documents

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface description
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`), the design review
(`doc/design_review.rst`) and the release notes (`doc/release_notes.rst`). Run records are in `runs/`, the release
runs in `runs/r09_release.rst`, `runs/r11_eco_release.rst`, `runs/r14_grade_release.rst`,
`runs/r17_derivative_release.rst`, `runs/r19_eco12_release.rst`, `runs/r23_lowpower_release.rst`,
`runs/r28_compact_release.rst`, `runs/r31_window_release.rst`, `runs/r34_sixteen_release.rst` and
`runs/r36_reset_release.rst`. The record of the reset change itself is `runs/r35_axi_reset.rst`, and that of the
compact layout laid out again with its release run is `runs/r37_compact_clone.rst`; the release bars on the other
eight layouts are `runs/r38_release_bars.rst`.

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the machine's sign-off command `signoff`, which is the
project's sign-off and which nothing here copies or wraps, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names with their versions. `make check-tools` lists the commands that the build needs
and fails on the first one missing. Python 3.11 with pytest runs the reference model's tests, and OpenROAD extracts
the hand-off views and draws the pictures. CI (`.ci/run`) runs `make check-tools` and then the test command,
`make ci THREADS=8`. Nothing is pending, so there is no `signoff/pending`. Every
layout's bench is its frozen bench with the reset change's own patch from `reset/`, which make applies to a copy in
the layout's source folder (`build/NAME/src/bench/rre_tb.sv`).

| Command | What it does |
|---|---|
| `make ci` | the test command: every patched source tree built once, then two lanes side by side on half the threads each. The first lane runs the design, bench, coverage and mutant checks by `signoff`, the model's tests, the flow through detailed placement with its end checks, the equivalence proof of that netlist against the RTL, the early sign-off and the floorplan and scan check, then the patched design's design, bench, coverage and mutant checks, the grade's lock, design and bench checks, the derivative's lock, design, bench, coverage and mutant checks and its placement with the same end checks, proof, early sign-off and spare cell check, revision 3's lock, design, bench, coverage and mutant checks, the spare cell cases and the power breakdown cases, the low-power layout's lock, design, bench, coverage and mutant checks with its bench comparison and the stepper proof's failing case, the area breakdown cases, and the compact layout's lock and design checks with its bench comparison and its placement with the same end checks, floorplan check, proof, early sign-off and spare cell check. The second lane runs revision 4's and the sixteen-channel derivative's model tests and lock, design, bench, coverage and mutant checks, and each one's placement with the same end checks, floorplan check, proof, early sign-off and spare cell check. Each step prints its time, and the lanes' logs are kept in `build/rre/ci/` and printed whole. The placements of the grade, of revision 2 and revision 3 in their releases' outlines and of the low-power layout are left to `make signoff`, since they run the release's or the derivative's stages, which CI places in their own steps (23 steps passed in 16 minutes 44 seconds on a clean checkout of 136790c beside the release run R37, and in 20 minutes 2 seconds on one of 4988327 beside R38) |
| `make signoff` | rebuilds Release 1.0 from the RTL to GDS and the hand-off views, runs the whole `signoff` and the project's own scripts on it, lays out revision 2 in the same outline and does the same with `signoff/rre_eco1.toml`, with its proof, abstract and feed point checks, lays out the grade and does the same with `signoff/rre150.toml`, with the abstract, feed point and proof checks of the grade, then lays out the derivative and does the same with `signoff/rre12.toml`, with its proof, feed point and spare cell checks, then lays out revision 3 in the derivative's outline and does the same with `signoff/rre12_eco1.toml`, with its proof, abstract, feed point and spare cell checks, then lays out the low-power layout and does the same with `signoff/rre12lp.toml`, with its bench comparison, proofs, abstract, feed point and spare cell checks, then lays out the compact layout and does the same with `signoff/rre12c.toml`, with its bench comparison, proofs and their cases, feed point and spare cell checks, then lays out the long-window derivative and does the same with `signoff/rre12w.toml`, with its proof, feed point and spare cell checks, then lays out the sixteen-channel derivative and does the same with `signoff/rre16w.toml`, with its proof, feed point and spare cell checks (240 minutes on 4 threads in R36, with 10 cores for each sign-off) |
| `make views` | the hand-off views in `build/rre/views/` with their check (`doc/integration.rst`) |
| `make equivalence` | the proof chain RTL, synthesized netlist, cloned and stitched detailed placement |
| `make eco-sources`, `eco-synth` | the revision 2 sources (the release's with `eco/*.patch` applied) in `build/rre_eco1/src/`, and their synthesis |
| `make eco-place`, `eco-layout` | revision 2 laid out afresh by the release's stages and settings in the release's outline, in `build/rre_eco1/` |
| `make eco-views`, `eco-picture` | revision 2's hand-off views with their check; its layout picture |
| `make eco-equivalence`, `eco-abstract`, `eco-feed-points` | the proof of its final netlist against revision 2's RTL; its abstract against the release's; its feed points against the committed ones |
| `make eco-signoff` | `signoff/rre_eco1.toml`, the project's own scripts and the checks above on revision 2 |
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
| `make revision3-place`, `revision3-layout` | revision 3 laid out afresh by the derivative's stages and settings with `flow/rre12_eco1.tcl`, in Release 3.0's outline, in `build/rre12_eco1/` |
| `make revision3-views`, `revision3-picture` | revision 3's hand-off views under `rre12` with their check; its picture with the spare clusters circled |
| `make revision3-equivalence`, `revision3-abstract`, `revision3-feed-points` | the proof of its netlist against revision 3; its abstract against the derivative's; its feed points against the derivative's committed ones |
| `make revision3-signoff` | `signoff/rre12_eco1.toml`, the project's own scripts, the spare cell checks and the checks above on revision 3 |
| `make lowpower-sources`, `lowpower-tests`, `lowpower-bench-copy` | the low-power sources (revision 3's with `lowpower/*.patch` applied, RTL only) in `build/rre12lp/src/`, its eleven bench runs, and the byte comparison of its bench, model and vectors with revision 3's |
| `make lowpower-activity`, `lowpower-synth`, `lowpower-layout` | the workload's VCD from the patched RTL; synthesis with inferred clock gates; the layout priced on the workload, in `build/rre12lp/` |
| `make lowpower-views`, `lowpower-picture` | its hand-off views under `rre12` with their check; its picture with the spare clusters circled |
| `make lowpower-equivalence`, `lowpower-rtl-proof`, `lowpower-rtl-proof-case` | the proof of its netlist against its RTL with the gate hints; the SBY proof of the isolated stepper against revision 3's, and that proof failing on a broken case |
| `make lowpower-abstract`, `lowpower-feed-points` | its abstract against Release 3.0's and its feed points against the committed ones |
| `make lowpower-signoff` | `signoff/rre12lp.toml`, the project's own scripts, the spare cell checks and the checks above on the low-power layout |
| `make compact-sources`, `compact-bench-copy`, `compact-synth`, `compact-layout` | the compact layout's sources (revision 3's with `compact/*.patch`, RTL only, of which there is none) in `build/rre12c/src/`, the byte comparison of its bench with revision 3's, its synthesis at the highest effort with inferred gates, and its layout in the frozen outline |
| `make compact-area`, `compact-views`, `compact-picture`, `compact-power-sources` | its area by stage, class and unit against Release 4.0's with the derived die; its hand-off views under `rre12`; its picture, into `doc/images/rre12c_layout.png` or the file that `COMPACT_PICTURE` names (Release 8.1: `rre12c_clone_layout.png`); its feed points into `signoff/rre12c_power.toml` |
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
