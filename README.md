# Sardonyx-RRE

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block `rre` on IHP SG13G2 at 137 MHz,
as a second macro of the same block and outline at 150 MHz, and as a twelve-channel macro `rre12` of its own
outline at 137 MHz, whose revision 3 is a metal-only change and is also laid out afresh for lower power.
It delays, Doppler-shifts, scales and sums eight satellite channels of clean baseband to match where a unit under test
reports it is, and corrects each channel's cubic delay polynomial once per feedback epoch. The block holds about
35,000 synthesized cells, four two-port 256 x 16 history SRAMs and one 256 x 32 parameter SRAM, in a die of
1,596.91 x 1,140.65 um (1.4:1).

**Release 4.0** is `rre12lp`, revision 3 of `rre12` laid out afresh for lower power as a drop-in for it: the same
macro name, outline, pins, straps, feed points, SRAM places and function as Releases 3.0 and 3.1, at 42.66 mW of
workload power at typical against Release 3.1's 52.04 mW (18.0% less). Synthesis infers 230 clock gates on
registers that hold (the engine, writer, summation and sequencer), the layout prices the workload's power in every
step and recovers it down to a setup slack of +0.10 ns, and one RTL patch (`lowpower/stepper_isolation.patch`)
keeps the stepper banks' data pins still while their clocks are stopped. Of the saving, the stepper gives
6.08 mW and the engine 2.10 mW (22.3%); the bench's workload keeps the engine busy far
more than the rig's 1 ms epochs, so the engine's part of the saving in the rig is smaller. It is commit 6e3798d,
and the commits after it change only the run records and documents. It is signed off: one `make signoff` on a clean
checkout with an empty build folder rebuilt Releases 1.0, 1.1, 2.0, 3.0 and 3.1 to their released GDS bytes and gave
SIGNOFF PASS for `rre`, `rre-eco1`, `rre150`, `rre12`, `rre12-eco1` and `rre12lp`, the layout's release run on the
same build gave SIGNOFF PASS with the release bars, and every one of the project's own scripts passed on all six
layouts (run R23).

![Routed layout of rre12lp, Release 4.0, with its spare clusters circled](doc/images/rre12lp_layout.png)

**Release 3.1** is revision 3 of `rre12`, made as a metal-only ECO on the routed database of Release 3.0 with its
spare cells: `STATUS[13]` `fb_waited` records a feedback word that waited at the port during an epoch, and `CONFIG`
reads 0x03030C03. Eight spare cells of three clusters are reconnected and no cell is added, removed, moved or resized,
so Release 3.0's base layers, placement and clock tree stand. Four masks change, Via1, Metal2, Via2 and Metal3, and
Metal1 and every layer from Via3 up are as released. It is commit dab0f2b, and `make` still builds it byte for byte;
the later commits add the low-power layout beside it. It is signed off: one `make signoff` on a clean checkout with an
empty build folder rebuilt Releases 1.0, 1.1, 2.0 and 3.0 to their released GDS bytes and gave SIGNOFF PASS for `rre`,
`rre-eco1`, `rre150`, `rre12` and `rre12-eco1`, the ECO's release run on the same build gave SIGNOFF PASS with the
release bars, and every one of the project's own scripts passed on all five layouts (run R19).

![Routed layout of rre12, revision 3, with the three used spare clusters in yellow](doc/images/rre12_eco1_layout.png)

**Release 3.0** is the twelve-channel derivative `rre12`: revision 2 of the block at twelve channels, the count
that the specification planned, hardened as a second macro of its own name and outline for the rig ASIC's other RF
band, with spare cells for metal-only ECOs after its release. It keeps the ports, clocks, modes, budgets and SRAMs
of Release 1.0 in a die of 1,723.89 x 1,231.35 um (1.4:1) and has eleven scan chains. It is commit f2eacce, and
`make` still builds it byte for byte; the later commits add revision 3 beside it. It is signed off: one `make signoff` on a clean checkout
with an empty build folder rebuilt Releases 1.0, 1.1 and 2.0 to their released GDS bytes and gave SIGNOFF PASS for
`rre`, `rre-eco1`, `rre150` and `rre12`, the derivative's release run on the same build gave SIGNOFF PASS with the
release bars, and every one of the project's own scripts passed on all four layouts (run R17).

![Routed layout of rre12, Release 3.0, with its 45 spare clusters circled](doc/images/rre12_layout.png)

**Release 2.0** is the 150 MHz speed grade `rre150`: revision 2 of the block (the function of Release 1.1) laid out
afresh at a core clock of 150 MHz and an AXI clock of 75 MHz, in Release 1.0's die with the same pins, supply straps
and SRAMs, so that the chip can take either macro in the same place. It is commit 4f25d4c, and the commits after it
change only the run records and documents. It is signed off: one `make signoff` on a clean checkout with an empty
build folder rebuilt Release 1.0 and Release 1.1 to their released GDS bytes and gave SIGNOFF PASS for `rre`,
`rre-eco1` and `rre150`, the grade's release run on the same build gave SIGNOFF PASS with the release bars, and every
one of the project's own scripts passed on all three layouts (run R14).

![Routed layout of rre150, Release 2.0](doc/images/rre150_layout.png)

**Release 1.1** is revision 2 of the block, which adds the output saturation status (`STATUS[12]` and `SAT_COUNT`)
as a functional ECO on the routed database of Release 1.0. It is commit 757e008, and `make` still builds it byte for
byte; the later commits add the grade beside it. It is signed off: one `make signoff` on a clean checkout rebuilt Release
1.0 to the same GDS bytes and gave SIGNOFF PASS for both `signoff/rre.toml` and the ECO's `signoff/rre_eco1.toml`,
the release run of the ECO on the same build gave SIGNOFF PASS with the release bars, and every one of the project's
own scripts passed on both layouts (run R11).

**Release 1.0** is commit f13dc21. It is signed off: the whole `signoff` run of a clean checkout gave SIGNOFF PASS, the
release run on the same build gave SIGNOFF PASS with the release bars, and every one of the project's own scripts
passed (run R09). `make` still builds it, byte for byte.

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface description
(`doc/interface.rst`), the integration notes for the chip team (`doc/integration.rst`) and the design review
(`doc/design_review.rst`). Run records are in `runs/`, the release runs in `runs/r09_release.rst`,
`runs/r11_eco_release.rst`, `runs/r14_grade_release.rst`, `runs/r17_derivative_release.rst` and
`runs/r19_eco12_release.rst` and `runs/r23_lowpower_release.rst`.

## Targets and results

### Release 4.0, the low-power layout rre12lp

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

### Release 3.1, revision 3 of rre12 as a metal-only ECO

The table gives each target of the ECO against the figures of the release run R19: one `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a clean checkout of commit dab0f2b with an empty build folder, followed by `signoff run
signoff/rre12_eco1.toml --release` and `make revision3-antenna` on the same build. Every target of Release 3.0's table below
holds on it as well; the rows are those that the ECO adds or that it could change.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function | revision 3 at N = 12, bit-exact with the model; every bench run plus `fb_waited` | all 11 runs pass on RTL and netlist; `CONFIG` 0x03030C03 | signoff bench, gatesim |
| Cells | 0 added, removed, moved, resized | 0, 0, 0, 0; 8 spare cells reconnected | signoff frozen, goals |
| Nets rerouted | at most 61 (the plan's bound) | 25 | signoff goals |
| Base layers, placement, ports, pin order, pins, outline, clock tree | as Release 3.0's final DEF | 0 changes | signoff frozen |
| Masks | at most Metal1 to Metal3 with Via1 and Via2; Via3 and up held | Via1, Metal2, Via2, Metal3 changed; held layers 0 changes | `make revision3-masks`, signoff frozen |
| Setup at slow with 5% OCV, 7.299 ns | >= 0 | +0.493 ns | signoff slack |
| Hold at fast and slow, both modes | >= 0 | +0.097 ns fast, +0.255 ns slow | signoff slack |
| Scan shift | setup and hold >= 0 | +1.207 ns, +0.097 ns | signoff slack |
| Memory read path into `u_csr.read_data` | gains no gate | +0.496 ns before and after, same gates | `make revision3-read-path` |
| Port register | the used flop within the `clocks` band | 164th port register of `clk`, band figure 0.059 ns as before | signoff clocks |
| Scan | chain count, lengths and order as Release 3.0 | 11 chains, 714 to 715 and 95, flushed; the used flop in `clk` chain 7 | `scripts/scan_flush.py`, `scripts/check_floorplan.py` |
| Equivalence | `equiv` with the resynthesized revision 3, `rtl` with its sources; own proof with the spare-flop hint | equiv 6 of 6, rtl 7 of 7; EQUIVALENT | signoff equiv, rtl; `make revision3-equivalence` |
| Spare cells | used cells listed by cluster; the script passes with the list and unchanged on Release 3.0 | 9 checks pass, 487 cells free | `scripts/spare_cells.py --used` |
| Antenna without diodes | sign-off antenna; the strict deck run and recorded | passed; strict deck 0 violations | signoff antenna; `make revision3-antenna` |
| IR, DRC, LVS, slew, fanout | as Release 3.0 | 0.083%, 0 markers, clean, 61 ps, met | signoff ir, drc, lvs, clocks, electrical |
| Coverage, mutants | on revision 3's sources, in CI | 100% and 100%; 30 of 30 and 20 of 20 | signoff coverage, mutants; `make ci` |
| Abstract | Release 3.0's but for antenna figures | equal | `scripts/check_views.py same-abstract` |

### Release 3.0, the twelve-channel derivative

The table gives each target of the derivative (specification 12.5) against the figure of the release run R17: one
`make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit f2eacce with an empty build folder,
followed by `signoff run signoff/rre12.toml --release` on the same build. The project's own scripts ran in the same
`make signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Name | `rre12` for the GDS cell, LEF macro, Liberty cell and netlist module, instance paths as in `rre` | met in all 16 places of the 11 views | `scripts/check_views.py names` |
| Function at N = 12 | revision 2, bit-exact with the model at `channels=12` | ten bench runs pass on RTL and netlist | signoff bench, gatesim |
| Core clock at slow_1p08V_125C with 5% OCV | 137 MHz (7.299 ns), setup slack >= 0 | +0.493 ns | signoff slack |
| Hold at fast_1p32V_m40C and at slow, both modes | >= 0 | +0.097 ns fast, +0.255 ns slow | signoff slack |
| Scan shift at 25 MHz | setup and hold >= 0 | +1.209 ns setup, +0.097 ns hold | signoff slack |
| AXI clock at 68.5 MHz, asynchronous | every crossing synchronized, bound 7.299 ns | 2,988 crossings, all passed | signoff crossings, sdc |
| Port delays and edges | as Release 1.0 | met | signoff slack, clocks; `scripts/check_floorplan.py` |
| Outline | 1.4:1, fixed at RTL freeze, die at most 2,170,000 um2 | 1,723.89 x 1,231.35 um (1.4000:1), 2,122,712 um2 | `scripts/check_floorplan.py`, signoff goals |
| Utilization | 56% within 2 points | 55.66% | `scripts/check_floorplan.py`, signoff size |
| Floorplan | specification 12.5: banks south-west, parameter SRAM north-west, stepper in the centre | banks and parameter SRAM met; stepper placed freely between the engine and the interpolator (see the open items) | `scripts/check_floorplan.py`, R15 |
| Pipeline latency | 8 register stages, at most 16 | 8 | `scripts/pipeline_latency.py` |
| Feedback to first affected output | <= 512 cycles at L = 40 | 511 | bench `loop_max` |
| Throughput | 1 channel-sample per cycle | 1.0 | bench `workload` |
| Stage balance, arithmetic stages S1, S3 to S8 | >= 60% of 7.299 ns | 71.7% to 88.2% placed, 73.8% to 85.3% routed | `scripts/stage_balance.py` |
| Clone groups | <= 24 pins a group | 11 pins a group, 7 a net | `scripts/clone_report.py` |
| Static IR drop | <= 2% a rail | 0.083% (1.0 mV) | signoff ir |
| Routing layers | Metal1 to TopMetal1, TopMetal2 free | met | signoff routing |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean | signoff drc, lvs |
| Scan | 11 chains, ten on `clk` of at most 800 within 10%, `axi_clk` at index 10 | 714 to 715 on `clk` with the spare flops, 95 on `axi_clk` | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| Spare cells | about 40 clusters of 11, every register within about 150 um, one in the tap channel | 45 clusters, farthest register 134.9 um, 3 in the channel | `scripts/spare_cells.py` on the placed and finished layouts |
| Cells | counted at the first synthesis, ceiling 78,000 | 39,010 at the first synthesis (R15), 38,142 logic cells | signoff size |
| Clock skew, port register skew, clock slew | signoff's bars | 0.124 ns, 0.059 ns, 61 ps | signoff clocks |
| Final netlist against the derivative's RTL | equal | rtl 7 of 7, equiv 6 of 6; the project's proof EQUIVALENT | signoff rtl, equiv; `make derivative-equivalence` |
| Coverage, mutants | the sign-off's bars, on the derivative's sources, in CI | 100% and 100%; 100% and 100% | signoff coverage, mutants; `make ci` |
| Test-mode views | a Liberty per corner with the `scan_en` arcs | both carry setup and hold of `scan_en` against both clocks | `scripts/check_views.py scan-enable` |
| Power, workload at typical | against Release 1.1's 45.3 mW | 52.0 mW | signoff power |

The worst setup path runs from the parameter SRAM's read data into `u_csr.read_data[31]` (+0.493 ns). The 12-way
channel select of S1, which the plan expected to fail first, kept +0.313 ns at the trial's placement (R15), so no
class fix and no RTL change was made, and the derivative is revision 2 with its top renamed and its defaults set to
twelve channels and eleven chains (`derivative/rtl.patch`).

### Release 2.0, the 150 MHz grade

The table gives each target of the grade (specification 12.4) against the figure of the release run R14: one
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 4f25d4c with an empty build folder, followed by
`signoff run signoff/rre150.toml --release` on the same build. The project's own scripts ran in the same `make
signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at slow_1p08V_125C with 5% OCV | 150 MHz (6.666 ns), setup slack >= 0 | +0.193 ns | signoff slack |
| Hold at fast_1p32V_m40C and at slow, both modes | >= 0 | +0.092 ns fast, +0.256 ns slow | signoff slack |
| Scan shift at 25 MHz | setup and hold >= 0 | +1.224 ns setup, +0.092 ns hold | signoff slack |
| AXI clock at 75 MHz, asynchronous | every crossing synchronized, bound 6.666 ns | 2,768 crossings, all passed | signoff crossings, sdc |
| Port delays | 2.9, 3.6 and 8.0 ns, unchanged | met | signoff slack, clocks |
| Outline and pins | Release 1.0's die, pins and strap positions | equal | `scripts/check_views.py same-abstract`, `make grade-feed-points` |
| Macros | the same five SRAMs, in place | unmoved | `scripts/check_floorplan.py`, signoff macros |
| Utilization | 56% within 2 points, at most about 743,000 um2 of cells | 56.5%, 716,176 um2 | `scripts/check_floorplan.py`, signoff size |
| Pipeline latency | 8 register stages, none added | 8 | `scripts/pipeline_latency.py` |
| Feedback to first affected output | <= 512 cycles | 511 | bench `loop_max` |
| Throughput | 1 channel-sample per cycle | 1.0 | bench `workload` |
| Stage balance, arithmetic stages S1, S3 to S8 | >= 60% of 6.666 ns | 76.4% to 88.6% placed, 73.3% to 86.6% routed | `scripts/stage_balance.py` |
| Clone groups | <= 24 pins a group | 17 pins a group, 8 a net | `scripts/clone_report.py` |
| Static IR drop | <= 2% a rail | 0.077% (0.92 mV) | signoff ir |
| Routing layers | Metal1 to TopMetal1 | met | signoff routing |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean | signoff drc, lvs |
| Scan chains | at most 800 flops, within 10%, one clock a chain | 610 to 611 on `clk`, 95 on `axi_clk` | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| Clock skew, port register skew, clock slew | signoff's bars | 0.096 ns, 0.040 ns, 64 ps | signoff clocks |
| Final netlist against revision 2's RTL | equal | rtl 7 of 7, equiv 6 of 6; the project's proof EQUIVALENT | signoff rtl, equiv; `make grade-equivalence` |
| Coverage, mutants | the sign-off's bars, on the grade's sources | 100% and 100%; 100% and 100% | signoff coverage, mutants |
| Power, workload at typical | against Release 1.1's 45.3 mW | 49.5 mW | signoff power |

The worst setup path runs from the parameter SRAM's read data into `u_csr.read_data[9]` (+0.193 ns), the class that
the grade's plan expected to fail first. Synthesis and repair at the grade's period closed it and every other class
of the plan in the trial (R12), so no clock advance, floorplan change, clone rule or RTL change was made, and the
grade is the release's flow at the new period (`flow/rre150.tcl`, `constraints/rre150_*.sdc`).

### Release 1.0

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

### Release 1.1, the ECO layout

The figures of the ECO layout come from run R11: `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
757e008 with an empty build folder, then `signoff run signoff/rre_eco1.toml --release` on the same build. Every
target of the table above holds on it; the rows below are those that changed or that the ECO adds.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frozen against the Release 1.0 DEF | ports, pin order, pins, outline, placement, clock tree | no change beyond the listed new registers and leaves | signoff frozen |
| Cells added, removed, moved | goals of 250, 0, 0 | 194, 0, 0 | signoff goals |
| Nets rerouted | goal of 450 | 334 | signoff goals |
| Core clock at slow_1p08V_125C with 5% OCV | setup slack >= 0 | +0.214 ns | signoff slack |
| Hold at fast and slow, both modes | >= 0 | +0.091 ns fast, +0.243 ns slow | signoff slack |
| Scan shift at 25 MHz | setup and hold >= 0 | +1.542 ns setup, +0.091 ns hold | signoff slack |
| Clock skew, port register skew of `clk`, clock slew | signoff's bars | 0.156 ns, 0.057 ns, 86 ps | signoff clocks |
| `clk` insertion, slow corner | (no limit; Release 1.0 has 1.355 ns) | 1.365 ns | `scripts/check_views.py` on the ECO's views |
| ECO netlist against the patched RTL | equal | rtl 7 of 7, equiv 6 of 6; the project's proof EQUIVALENT | signoff rtl, equiv; `make eco-equivalence` |
| Stage balance, routed | >= 60% of the period | 68.7% to 86.4% (S8 is now `u_sum.saturated_s8`) | `scripts/stage_balance.py` |
| Scan chains of `clk` | at most 800 flops, within 10% | 610 to 628 (the new registers in chain 8) | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| Pipeline latency | <= 16 cycles | 8 | `scripts/pipeline_latency.py` |
| LEF | equal to Release 1.0's | equal | `make eco-views` |
| Static IR drop | <= 2% a rail | 0.073% | signoff ir |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean | signoff drc, lvs |
| Power, workload at typical | (no limit) | 45.3 mW | signoff power |
| Coverage, mutants (default draw) | 90% lines and branches; mutant bars | 100% and 100%; 100% and 100% | signoff coverage, mutants |

The worst setup path runs from the parameter SRAM's read data into `u_csr.read_data[12]`, through the ECO's one-gate
merge of that bit (0.24 ns). Each new clock leaf stands beside its branch buffer, so the slow corner's `clk`
insertion in the views moves by 10 ps at most.

![Routed layout of rre, Release 1.1, with the ECO's 194 added cells circled](doc/images/rre_eco1_layout.png)

## Closed and open

Closed in Release 1.0: the specification with its RTL freeze and the 1.4:1 die, the interface description, the
integration notes and the design review; the reference model and its tests; the RTL of every unit at full size; the
self-checking testbench with eight runs, among them a sustained workload, minimum-length resets in each cycle of the
epoch engine's memory reads and loads, a feedback word during a frame hold and epochs of rounding ties; synthesis;
floorplan, power grid, scan, cloning, placement, clock tree, routing, ECO, fill and GDS merge; the hand-off views
(GDS, LEF with antenna areas, slow and fast Liberty, netlist, SPEF at maximum and minimum RC, self-contained SDC of
each mode) with their own check; the equivalence proof from the RTL to the cloned, stitched placement in CI; the
project's own scripts for stage balance, clone groups, floorplan and scan plan, scan flush, four-state reset check
with traffic and pipeline latency; CI (`make ci`).

Closed in Release 1.1: revision 2 in the specification (section 6.7, the register table and section 12.3) and the
interface description (the new bit and register, and section 3's rows for a clearing write or a read in the cycle
that the count steps); the RTL, model and bench changes as patches in `eco/` that the build applies to a copy of the
sources, with the bench's `saturation` and `saturation_hold` runs; the ECO as scripted stages on the released routed
database (`flow/eco1/`: tap search with its SAT proof, splice of the synthesized piece with clock leaves, resets and
a local scan re-stitch, repair of the new cells, routing, fill, GDS, views and picture); the ECO's own sign-off
configuration with its frozen table and goals; `make signoff` judging both layouts with the project's own scripts;
CI running the patched design's design, bench, coverage and mutant checks (`.ci/run` took 4 minutes 50 seconds on a
clean checkout of commit aa4b92e).

Closed in Release 2.0: the 150 MHz grade `rre150` in the specification (section 12.4), the integration notes
(section 11) and the design review (section 4, DR-S1 to DR-S6); the grade's own mode constraints, settings file,
design description and sign-off configuration on the release's flow, with Release 1.0 and Release 1.1 still
rebuilding to their released GDS bytes; the trial with its count of failing endpoints by class
(`flow/class_report.tcl`, R12), the first route and whole sign-off (R13) and the release run (R14); the grade's
hand-off views with their check, the comparison of its abstract and feed points with Release 1.0's, its picture;
`make signoff` judging all three layouts; CI running the grade's lock, design and bench checks and its flow through
detailed placement with the end checks, the proof and the early sign-off (`.ci/run` took 5 minutes 33 seconds on a
clean checkout of commit d46a9c6).

Closed in Release 3.0: the twelve-channel derivative `rre12` in the specification (section 12.5), the interface
description (section 4), the integration notes (section 12) and the design review (section 5, DR-D1 to DR-D5); its
RTL and bench as patches over revision 2 that the build applies to a copy (`derivative/`), with all ten bench runs
at N = 12; its constraints with eleven chains, settings file, design description and sign-off configuration on the
release's flow, with Releases 1.0, 1.1 and 2.0 still rebuilding to their released GDS bytes; spare clusters made
in the stitch stage by a coverage rule and measured by `scripts/spare_cells.py`; the hand-off views under the
block's own name with test-mode Liberty views and their check; the first synthesis and trial with its count of
failing endpoints by class (R15), the first route and whole sign-off (R16) and the release run (R17); `make signoff`
judging all four layouts; CI running the derivative's lock, design, bench, coverage and mutant checks and its flow
through detailed placement with the end checks, the proof, the early sign-off and the spare cell check (`.ci/run`
took 9 minutes 47 seconds on a clean checkout of commit cdacb09, 12 steps passed).

Closed in Release 3.1: revision 3 of `rre12` in the specification (6.8, the register table and 12.6), the
interface description (section 3's rows for an event in the cycle of a clearing write or a read, and section 5), the
integration notes (section 13, the masks that change) and the design review (section 6, DR-M1 to DR-M7); its RTL,
model and bench as patches in `eco/rre12/`, applied after the derivative's to a further copy, with the bench's new
`fb_waited` run; the ECO as scripted stages on Release 3.0's routed database (`flow/eco12/`: taps found by function
and proved, spare cells chosen by distance, driver-side joins, routing of the branches alone on Metal2 and Metal3,
splice, finish); `signoff/rre12_eco1.toml` with its frozen table and goals; `scripts/spare_cells.py --used`; the
own checks of the equivalence with the spare-flop hint, the abstract, the memory read path and the masks, and the
strict antenna deck; the views under `rre12`; `make signoff` judging all five layouts; CI running revision 3's lock,
design, bench, coverage and mutant checks (`.ci/run` took 10 minutes 24 seconds on a clean checkout of commit 5448242, 15 steps passed).

Closed in Release 4.0: the low-power layout `rre12lp` in the specification (section 12.7 and section 10), the
integration notes (section 14) and the design review (section 7, DR-P1 to DR-P9); the breakdown of Release 3.1 by
group and unit (`scripts/power_breakdown.py`, R20) and the two trials, the layout and synthesis means alone (R21, 49.1
mW) and with the stepper's isolation (R22); the synthesis option file with inferred clock gates and the synthesis view
of the constraints; the layout's settings file with recovery to +0.10 ns and the workload's VCD priced in every step,
with the tree's skew, cluster size and every repair margin as settings at their released values; the inferred gates'
test enable on `scan_en`; dont-touch on the spare flops before recovery and the spare check after it; the RTL patch in
`lowpower/`, refused by make if it names a file outside `rtl/`, with the byte comparison of the built bench, model and
vectors and the SBY proof of the isolated stepper with its failing case; `signoff/rre12lp.toml` on the locked limits;
the views under `rre12`; `make signoff` judging all six layouts; CI running the power cases and the layout's lock,
design, bench, coverage and mutant checks, its placement with the end checks, proofs, early sign-off and spare cell
check, and the stepper proof's failing case (`.ci/run` took 18 minutes 54 seconds on a clean checkout of 25b360a, 18
steps passed; with the proof itself, since left to `make signoff`, it took 22 minutes 55 seconds on 6e3798d); the
compiled Python file under `flow/eco12/` removed.

Open, and listed as weaknesses:

- The stepper proof takes about 6 minutes on one solver thread, so it runs in `make signoff` and CI runs only its
  failing case, which keeps CI at 18 minutes 54 seconds on an idle machine against 22 minutes 55 seconds with the proof.
- The stepper proof holds `scan_en` at 0 and the channel index under 12, as the frame sequencer gives it; that
  bound is an assumption of the proof, not proved in it. The clock gates' latches are not compared, since they are
  not reset and may differ while the clock is high without a load following.
- Synthesis infers its gates under its own view of the constraints, which times the reset pins, `scan_mode` and
  `scan_en` as inputs; layout and sign-off time the layout under the functional constraints alone.
- The CSR block's 229 flops (1.26 mW) got no inferred gate in the whole design, although a synthesis of the block
  alone gated 179 of its bits. The cause was not traced: the whole design's note gives 22 bits in sets too small
  and 132 with a late or untimed enable. The pipeline's interpolator and
  rotator logic (6.4 mW) computes in every sample cycle on data that is used, so no operand isolation was added.
  Hold was not met by skew in place of buffers, since the hold buffers take 0.1 mW.
- The power figures rest on a run without cell delays, so glitches are left out, and the SRAMs' share on the kit's
  typical Liberty, an estimate. The layout tool's own estimate after the tree read 14% under Release 3.0's layout
  where the sign-off read 18% under Release 3.1, and the cause was not examined.
- R21's hold figure of -0.531 ns in the flow's asynchronous group was not examined, since that layout was judged on
  power alone and not used further.
- Draws of `--seed 2` and `--seed 3` on the low-power sources caught 27 and 28 of 30 (R23). Three survivors lie in
  the stepper's new terms or select and the locked bench does not see them: bit 16 of bank 11's p3 input inverted,
  bank 6's select held at 0 on its d1 input, and `valid_s0` stuck at 1 in bank 6's select. The stepper proof fails
  on the first two (applied by hand to copies, not committed as cases) and ends undecided on the third, which stands
  as a survivor. The rtl check rests 314 of 22,334 compare points on 20,000 random cycles, with the project's proofs
  standing in for a full proof.

- The router moved one held net of Release 3.0, `net2946` beside cluster 30, on Metal2 and Metal3 to make way for a
  branch (DR-M7). It is counted among the 25 rerouted nets, and no layer from Via3 up changed.
- The bench's same-cycle check of a clearing write against an event assumes that a read and a write presented at
  the same AXI edge are performed in the same core cycle, which the interface gives as one path but does not state
  in those words. The end of the busy period (an offer in its last cycle against the first ready cycle) is not swept
  cycle by cycle. No drawn mutant fell in revision 3's new logic, so its bench checks rest on eight deliberate
  breaks of the RTL, each caught, not on the mutant draw.
- `scripts/spare_cells.py` does not check the outputs of an unlisted spare flop, and its `used` check passes a
  listed cell that is only partly connected.
- The strict antenna deck runs outside `make signoff` (`make revision3-antenna`, about 10 minutes), as a recorded
  figure rather than a sign-off check.
- The rtl check of revision 3 rests 294 of 22,316 compare points on 20,000 random cycles (R18), with the project's
  proof standing in for a full proof.

- The derivative's stepper is placed freely, not as the one block around the select in the core's centre that the
  plan's floorplan gave it: an inclusive region that held its registers in a 760 x 540 um box at the centre took the
  select's path into the stepper from +0.247 to -0.717 ns at the detailed placement (R15). Its registers lie
  between the engine and the interpolator, centre and east of the core.
- The derivative has 45 spare clusters against the plan's about 40, since the rule aims at 135 um to leave room
  for the moves after placement.
- Mutant draws other than the default leave survivors on the derivative's sources that the bench does not see.
  `signoff run signoff/rre12.toml --only mutants` caught 28 of 30 with `--seed 2`, 29 of 30 with `--seed 3` and 26
  of 30 with `--seed 4` (after a new check of the register read latency, which the derivative's bench adds). Two
  survivors are new at N = 12, each argued equivalent by reasoning, not proved: `passed_mask[7]` stuck at 1 in the
  history writer (the frame start uses it only at a frame boundary, where the channel is 11), and bank 9's `p0`
  without reset in the stepper (its gain resets to 0 and loads together with `p0`). The others are those of
  revision 2 listed below.
- The derivative's `saturation_hold` run needs about 787,000 cycles, 1.5 times revision 2's, since nothing can
  preload the count.
- The test-mode views give `scan_en` no input budget, and the view check holds them to the presence of their
  `scan_en` arcs, not to figures from the layout. `write_timing_model` leaves out exceptions with `-through` or
  `-to` in them, as in every view.
- The rtl check of the derivative rests 307 of about 22,350 compare points on 20,000 random cycles (R16), with the
  equivalence proof standing in for a full proof, as for the release.

- The grade closes with +0.193 ns of setup slack in sign-off (R14), on the parameter SRAM's read paths, which the
  flow's own extraction times at +0.156 ns. The parameter SRAM's clock advance of the grade's plan (design review
  DR-S2), which would add margin there, was not built, since no report asked for it and it moves hold at the SRAM's
  inputs. The grade's power (49.5 mW) rests on the workload's activity at typical, as the release's does.
- The grade's coverage and mutant figures are those of revision 2's sources, which it shares, so the mutant
  survivors of Release 1.1 listed below stand for it too. CI leaves the grade's coverage and mutants to the
  revision 2 step for the same reason.
- The ECO's goals on the frozen figures were written into `signoff/rre_eco1.toml` from the plan, but only after trial
  splices had shown about the figures that the ECO reached (R10), not before its first run.
- The ECO's merge gate on the read data costs about 0.24 ns, which takes the worst setup slack from +0.477 to
  +0.214 ns (R11); a larger gate was not tried. The repair put 55 buffers on three endpoints to reach its margin. The
  new registers clock through their leaves' longer nets, with the block's slowest clock edge (86 ps, against a bar of
  150) at `u_csr.saturated_flag`. The first ECO run, R10, had its leaves at their registers, which delayed released
  leaves by up to 65 ps.
- The clone-group check of the ECO reads the release's placed report, since the ECO adds no clone; it rests on the
  splice stage's guard, which stops if the splice touches a cloned register's net.
- Mutant draws other than the default leave survivors in the release's logic on the patched design, which the
  documents give no way to see at the ports. On the R11 build, `signoff run signoff/rre_eco1.toml --only mutants
  --seed 3` caught 29 of 30 (96.7%) and 20 of 20 in control logic, and `--seed 4` caught 27 of 30 (90%) and 18
  of 20 in control logic.
  R10's draws had caught 27 and 25 of 30 (seed 4 under the bar of 85%), and the revision 2 bench gained four checks
  for the survivors: the reset and handshake latencies that the two-flop synchronizers fix, and an underrun at the
  edge of the history window. The Release 1.0 bench stays as released, without them. The survivors left, with the
  reasoning (not a proof) why no port shows them:
  - `u_reader.stale[1]` stuck at 0 in `u_reader.zero` changes only a stale tap's value, and a stale tap never
    reaches the sum: an enabled channel in range keeps every tap inside the window, and any other channel has zero
    gain.
  - An inverted `u_interp.mu_s4[10]` in lane 0's tie search changes only mu = 0x800 or 0xC00, where H3 is a
    multiple of 4 and so never odd.
  - `u_axi_state_sync.second_stage` stuck at 1: the bridge's request is cleared by the same AXI reset and passes a
    synchronizer of the same depth, so a synchronized request already implies that the AXI side is out of reset.
    One draw on another build of the same bench proved this mutant equivalent; this one left it undecided.
  - The case match for the epoch engine's LOS word address stuck at 1 changes the SRAM address only in cycles
    without a memory request.
  - In control logic, `!write_ready` stuck at 1 in `u_port.accept_read` is redundant while the AXI master keeps its
    VALID signals until the handshake, as the protocol requires; `u_memory.sram_write` stuck at 1 makes every
    access a write whose bit mask is 0 outside real writes, which the SRAM's model treats as a read.
- Specification 5.4 does not name the core cycle whose value a read returns; the interface description's section 3
  gives it for `SAT_COUNT` alone.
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
