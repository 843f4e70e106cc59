# Sardonyx-RRE

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block `rre` on IHP SG13G2 at 137 MHz.
It delays, Doppler-shifts, scales and sums eight satellite channels of clean baseband to match where a unit under test
reports it is, and corrects each channel's cubic delay polynomial once per feedback epoch. The block holds about
35,000 synthesized cells, four two-port 256 x 16 history SRAMs and one 256 x 32 parameter SRAM.

![Routed layout of rre](doc/images/rre_layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface description
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the design review (`doc/design_review.rst`).
Run records are in `runs/`.

## Targets and results

The table gives each target of the specification against the figure measured. Sign-off figures come from the
whole `signoff` run R05 of commit 540cd13 (`runs/r05_reset_clones.rst`), bench figures from the same run, and the
project's own scripts ran on that layout. Later commits changed only documents, checks and reports; the rebuilt
layout's DEF and netlist are identical to R05's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at slow_1p08V_125C with 5% OCV | 137 MHz, setup slack >= 0 | +0.588 ns | signoff slack, R05 |
| Hold at fast_1p32V_m40C and at slow, both modes | >= 0 | +0.087 ns fast, +0.241 ns slow | signoff slack, R05 |
| Scan shift at 25 MHz | setup and hold >= 0 | +1.524 ns setup, +0.087 ns hold | signoff slack, R05 |
| Throughput | 1 channel-sample per cycle | 1.0 | bench `workload`, R05 |
| Feedback to first affected output | <= 512 cycles | 511 (L = 61) | bench `loop_max`, R05 |
| Pipeline latency, stepper to output register | <= 16 cycles | 8 | `scripts/pipeline_latency.py`, R05 |
| Stage balance, arithmetic stages S1, S3 to S8 | >= 60% of the period | 70% to 83% placed, 73% to 83% routed | `scripts/stage_balance.py`, R05 |
| Clone groups of fraction, phase and channel index | <= 24 pins a group, 8 a net | 12 and 8 | `scripts/clone_report.py`, R05 |
| Outline and utilization | 1.4:1 at 56% | 1,570.56 x 1,122.66 um (1.399:1), 56.1% | `scripts/check_floorplan.py`, R05 |
| Static IR drop | <= 2% a rail | 0.08% (1.0 mV) | signoff ir, R05 |
| Routing layers | Metal1 to TopMetal1, TopMetal2 free | met | signoff routing, R05 |
| DRC and LVS | clean | 0 markers, LVS clean | signoff drc, lvs, R05 |
| Clock skew, port register skew, clock slew | signoff's bars | 0.100 ns, 0.045 ns, 59 ps | signoff clocks, R05 |
| Size | nearest 31,000 logic cells with N in 8 to 16 | 34,560 at N = 8 | signoff size, R05; R01 |
| Power, workload at typical | (no limit) | 46.1 mW | signoff power, R05 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% and 100%; 100% and 100% | signoff coverage, mutants, R05 |

The worst setup path runs from the parameter SRAM's read data to the epoch engine's coefficient registers
(`u_memory.u_sram.u_macro/A_DOUT[12]` to `u_engine.coef3[12]`, +0.588 ns), and the worst hold path from the history
writer to a history bank's write address (`u_writer.head_chan[3]` to `g_bank[2].u_bank.u_sram/A_ADDR[7]`, +0.087 ns
at the fast corner).

## Closed and open

The block is **not signed off**. In R05 every sign-off check passed except `rtl`, whose random runs found one
difference from the RTL in a register behind cloned copies of the interpolator's fraction register. That item stands
in `signoff/pending` as a fault of the command's random runs, with what was shown and what was not: the same kind
of difference fell from 21 to 1 once the cloned registers took a reset, the differing logic was simulated equal to
the RTL for every input (R05), the command's own `equiv` item proves the final netlist equal to the synthesized one,
and the equivalence proof of the build finds the synthesized netlist equal to the RTL. A rerun of the `rtl` check alone with that row
in place marks the item OPEN, so a whole run of R05's layout would end SIGNOFF OPEN, not PASS; no whole run has been
made since the row was added.

Closed: the specification with its RTL freeze, the interface description, the integration notes and the design
review; the reference model and its tests; the RTL of every unit at full size; the self-checking testbench with eight
runs; synthesis; floorplan, power grid, scan, cloning, placement, clock tree, routing, ECO, fill, GDS merge and
hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC); the project's own scripts for stage balance,
clone groups, floorplan and scan plan, scan flush, four-state reset check and pipeline latency; CI (`make ci`, about
4 minutes).

Open, and listed as weaknesses:

- The rtl check item above.
- The equivalence proof in CI covers the netlist of global placement, the last before cloning. The cloned and
  stitched netlist was not proved by the equivalence tool within 30 minutes; the sign-off's `equiv` item covers the
  final netlist against the synthesized one.
- The logic cell count is 11.5% above the planned 31,000 at the smallest legal channel count, because the epoch
  engine and the interpolator do not scale with N (R01).
- The feed points for IR drop assume a chip TopMetal2 grid of 100 um pitch (`doc/integration.rst`).
- Three mutants of a second draw (`--seed 2`) survive: a term of `back_busy`, one bit of the Q lane's tie search in
  the interpolator, and a window term of the history reader.
- A feedback word is never sent during a frame hold in the bench, and the core reset sweep runs with the epoch
  engine idle. The four-state reset check sends no samples or feedback.
- The GDS differs between two builds of the same layout in bytes outside the layout (its DEF and netlist are equal),
  so `[[rebuilt]]` views are not committed.

## Building and testing

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), the sign-off command `signoff`, which is the project's
sign-off and which nothing here copies or wraps, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions. Python 3.11 with pytest runs the reference model's tests.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and design checks by `signoff`, the model's tests, the flow through global placement with its end checks, the equivalence proof of that netlist, the early sign-off and the floorplan and scan check |
| `make signoff` | rebuilds everything from the RTL to GDS and the hand-off views, runs the whole `signoff` and the project's own scripts |
| `make gds views` | the finished layout, GDS, LEF and per-corner Liberty in `build/rre/` |

`build/` is a work folder and is never committed.
