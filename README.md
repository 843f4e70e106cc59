# Sardonyx-RRE

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block `rre` on IHP SG13G2 at 137 MHz.
It delays, Doppler-shifts, scales and sums eight satellite channels of clean baseband to match where a unit under test
reports it is, and corrects each channel's cubic delay polynomial once per feedback epoch. The block holds about
35,000 synthesized cells, four two-port 256 x 16 history SRAMs and one 256 x 32 parameter SRAM, in a die of
1,596.91 x 1,140.65 um (1.4:1).

**Release 1.0** is commit f13dc21. It is signed off: the whole `signoff` run of a clean checkout gave SIGNOFF PASS, the
release run on the same build gave SIGNOFF PASS with the release bars, and every one of the project's own scripts
passed (run R09).

![Routed layout of rre, Release 1.0](doc/images/rre_layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface description
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Run records are in `runs/`, the release run in `runs/r09_release.rst`.

## Targets and results

The table gives each target of the specification against the figure of the release run R09: one `make signoff`
on a clean checkout of commit f13dc21 with an empty build folder, followed by `signoff run signoff/rre.toml
--release` on the same build. The project's own scripts ran in the same `make signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at slow_1p08V_125C with 5% OCV | 137 MHz, setup slack >= 0 | +0.477 ns | signoff slack |
| Hold at fast_1p32V_m40C and at slow, both modes | >= 0 | +0.091 ns fast, +0.243 ns slow | signoff slack |
| Scan shift at 25 MHz | setup and hold >= 0 | +1.727 ns setup, +0.091 ns hold | signoff slack |
| AXI clock at 68.5 MHz, asynchronous | every crossing synchronized | 2,547 crossings, all passed | signoff crossings |
| Throughput | 1 channel-sample per cycle | 1.0 | bench `workload` |
| Feedback to first affected output | <= 512 cycles | 511 (L = 61) | bench `loop_max` |
| Pipeline latency, stepper to output register | <= 16 cycles | 8 | `scripts/pipeline_latency.py` |
| Stage balance, arithmetic stages S1, S3 to S8 | >= 60% of the period | 68.8% to 83.8% placed, 68.7% to 84.5% routed | `scripts/stage_balance.py` |
| Clone groups of fraction, phase and channel index | <= 24 pins a group | 14 pins a group, 8 a net | `scripts/clone_report.py` |
| Outline | 1.4:1, die at most 1,822,000 um2 | 1,596.91 x 1,140.65 um (1.4000:1), 1,821,515 um2 | `scripts/check_floorplan.py`, signoff goals |
| Utilization | 56% | 55.7% of a 1,570.56 x 1,122.66 um core | `scripts/check_floorplan.py`, signoff size |
| Pin edges | samples west, output east, feedback and AXI north | met | `scripts/check_floorplan.py` |
| Static IR drop | <= 2% a rail | 0.07% (0.88 mV) | signoff ir |
| Routing layers | Metal1 to TopMetal1, TopMetal2 free | met | signoff routing |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean | signoff drc, lvs |
| Clock skew, port register skew, clock slew | signoff's bars | 0.124 ns, 0.065 ns, 61 ps | signoff clocks |
| Final netlist against the RTL | equal | rtl 7 of 7 items, equiv 6 of 6 | signoff rtl, equiv |
| Size | nearest 31,000 logic cells with N in 8 to 16 | 34,560 at N = 8 | signoff size; R01 |
| Power, workload at typical | (no limit) | 45.1 mW | signoff power |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% and 100%; 100% and 100% | signoff coverage, mutants |

The worst setup path runs from the parameter SRAM's read data to the control registers' read-data register
(`u_memory.u_sram.u_macro/A_DOUT[10]` to `u_csr.read_data[10]`, +0.477 ns), and the worst hold path from the
parameter memory's strobe register to the SRAM's bit mask (`u_memory.sram_strobe[1]` to
`u_memory.u_sram.u_macro/A_BM[14]`, +0.091 ns at the fast corner).

## Closed and open

Closed in Release 1.0: the specification with its RTL freeze and the 1.4:1 die, the interface description, the
integration notes and the design review; the reference model and its tests; the RTL of every unit at full size; the
self-checking testbench with eight runs, among them a sustained workload, minimum-length resets in each cycle of the
epoch engine's memory reads and loads, a feedback word during a frame hold and epochs of rounding ties; synthesis;
floorplan, power grid, scan, cloning, placement, clock tree, routing, ECO, fill and GDS merge; the hand-off views
(GDS, LEF with antenna areas, slow and fast Liberty, netlist, SPEF at maximum and minimum RC, self-contained SDC of
each mode) with their own check; the equivalence proof from the RTL to the cloned, stitched placement in CI; the
project's own scripts for stage balance, clone groups, floorplan and scan plan, scan flush, four-state reset check
with traffic and pipeline latency; CI (`make ci`, about 4 minutes on a clean checkout).

Open, and listed as weaknesses:

- The logic cell count is 11.5% above the planned 31,000 at the smallest legal channel count, because the epoch
  engine and the interpolator do not scale with N (R01).
- The rtl check's random runs found the RTL apart from the final netlist behind cloned registers alone (R07). The
  registers that the layout may clone are listed under `[[retimed]]` in `signoff/rre.toml`, so what they feed
  rests on the check's random runs (262 of 17,669 compare points), with the equivalence proof, which pairs each
  copy with its register, standing in for a full proof.
- Two mutants of a second draw survive (`signoff run --only mutants --seed 2` on commit ea00342 caught 28 of 30,
  and 20 of 20 in control logic; the third survivor of that draw, in the interpolator's tie search, is now caught).
  One inverts a term of `back_busy` in the channel sum, which only keeps the pipeline clock running, and the other
  the oldest tap's term of the history reader's window check. A search of the slot pipeline's reachable states and an
  exhaustive run of the window arithmetic, both scratch models written for the purpose and not committed, found no
  input sequence that shows either one at the ports.
- The feed points for IR drop assume a chip TopMetal2 grid of 100 um pitch (`doc/integration.rst`).
- The kit has one set of extraction rules, so the hand-off SPEF at maximum and minimum RC scale the nominal
  capacitance by 1.12 and 0.88, as the sign-off does. The layout tool's own extraction leaves out the vias'
  resistance, so the layout stages time the clock insertion about 50 ps short of the sign-off (`tools/README.rst`).
- The Liberty views cover the functional mode only, and their clock-to-output arcs carry no derate.
- Whether the chip's router reads the abstract's per-layer antenna areas was not tried.
- The four-state check runs on the RTL alone, at one clock ratio and with resets at their minimum length.
- The sign-off's DRC checked no metal density. The release run left out the kit's extra DRC rules, which the whole
  run before it ran and passed.

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the sign-off command `signoff`, which is the project's
sign-off and which nothing here copies or wraps, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. `make check-tools` lists the commands that the build needs and fails
on the first one missing. Python 3.11 with pytest runs the reference model's tests, and OpenROAD extracts the
hand-off views and draws the picture.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, coverage and mutant checks by `signoff`, the model's tests, the flow through detailed placement with its end checks, the equivalence proof of that netlist against the RTL, the early sign-off and the floorplan and scan check (about 4 minutes) |
| `make signoff` | rebuilds everything from the RTL to GDS and the hand-off views, runs the whole `signoff` and the project's own scripts (about 35 minutes on 8 threads) |
| `make views` | the hand-off views in `build/rre/views/` with their check (`doc/integration.rst`) |
| `make equivalence` | the proof chain RTL, synthesized netlist, cloned and stitched detailed placement |

`build/` is a work folder and is never committed.
