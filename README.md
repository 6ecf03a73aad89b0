# Coot-HZP

Coot-HZP rebuilds the hierarchical-Z pyramid of a depth surface in the render
backend of a desktop GPU. It takes compressed 8x8 depth tiles from the
partition's depth cache over a 512-bit AXI4-Stream port, decodes 16 samples
per cycle into a min/max tree, folds the tile bounds into a pyramid of up to
ten levels held in four 128x64 two-port SRAMs, and writes every finished
entry over a 128-bit AXI4 master. Software programs it through an AHB-Lite
slave on a 250 MHz fabric clock. It is one flat ASAP7 macro of 199.260 x
132.840 um with a 1.0 GHz core clock.

![floorplan](runs/floorplan.png)

The picture is the final database of run R7, drawn by `make
floorplan-picture`: the units by colour, the four SRAMs in the middle band
and the pins on each edge.

**Release 1.1 is commit 181d580, signed off by run R4: SIGNOFF PASS** (28
checks passed, none open and `signoff/pending` empty), and every own check
passed. It builds from its own commit: `git checkout 181d580 && make
signoff`. Release 1.0 (commit 0f6693b, run R1) was not signed off.

**Release 1.2 is not signed off.** Main adds region clock gates that stop the
clock trunk at idle, a clock tree derived from the clock-pin slew target,
fanout bounds where nets are formed, port budgets chosen on parasitics in
every stage, a final ECO that brings an input path's capture clock earlier,
and a flow whose database does not depend on the checkout's folder. Its last
full run, R7 (commit c5797ce: the final stage of R6, a fresh clean checkout
of 2eed549), gave **SIGNOFF FAIL on one check, `goals`**: the die came out at
26,685 um2 against the locked 26,469 to 26,470 um2, because the floorplan
derived the outline from the synthesized area. The other 27 checks passed,
and every own check passed. Freezing the outline at release 1.1's 199.260 x
132.840 um (commit cc603c3, reverted) put the placement at 56.1%
utilization, which the floorplan check fails (54% within 2 points): for this
RTL the locked die area and the planned utilization no longer agree.
Run D3, a second clean checkout of 2eed549 in a folder of another name
length, gave R6's database through detailed route (DEF identical at every
stage).

| Standard-cell power at TT, routed and extracted (`make power`) | 1.1 (run R4) | main (run R7, commit c5797ce, SIGNOFF FAIL on die area) | 1.2 target |
|---|---|---|---|
| full rate | 17.99 mW | 15.04 mW | at most 16.0 mW |
| idle | 2.54 mW (14.1%) | 0.88 mW (5.8%) | at most 10% |
| quarter rate | 6.58 mW (36.6%) | 4.72 mW (31.4%) | at most 37% |
| clock tree at full rate / idle | 6.16 / 2.27 mW | 3.24 / 0.64 mW | |
| hold buffers at the tree stage / global route | 3,641 / 1,602 (R3) | 4,462 / 693 (R6) | |

## Targets and results

Figures come from run R7 (commit c5797ce, not signed off: it misses the
die-area goal), measured by `signoff` and the own checks on its final
database. Release 1.1's figures are in `runs/r4_release.rst`. Runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, extracted, 5% OCV | +13.0 ps (`tile_tuser[19]` into `u_tile_rx.lane_format[29]_reg`) | R7 |
| hold, every mode and corner | at least 0 | +10.2 ps at SS, +3.1 ps at FF (`scan_in[13]`) | R7 |
| fabric clock | 250 MHz | met at every corner | R7 |
| sustained rate | `tile_rate` at most 64.64 | 4.00 cycles per tile at 16 lanes (64.0) | R7 |
| level-0 latency | 15 cycles at the ports | 14 cycles for every format | R7 |
| placed cells | ceiling 100,000 | 96,114 routed | R7 |
| outline | 3:2, die 26,469 to 26,470 um2 (locked goal) | **200.070 x 133.380 um, 26,685 um2: miss** | R7 |
| utilization | 54% at the freeze | 57.7% routed on R7's core; 56.1% placed at release 1.1's outline (cc603c3, reverted) | R7, CI of cc603c3 |
| routing | M2 to M7, no overflow, no violation | no overflow, 0 violations, 537 mm of wire | R6, R7 |
| clock tree | balanced, port registers within 50 ps of the mean | `core_clk` 367 ps mean arrival at SS, 134 ps spread; port registers within 32.4 ps | R7 |
| clock-pin slew | 60 ps at TT | 39.9 ps | R7 |
| slew at every pin | 0.32 ns (0.30 ns aimed at) | worst 0.2986 ns at SS, 0.2211 at TT, 0.2178 at FF; no net needed a threshold move | R7 |
| DRC, LVS | sign-off | pass | R7 |
| static IR drop | 2% | 0.84% (VSS), 0.76% (VDD) at 24.9 mW (SRAMs an estimate) | R7 |
| SLVT share | at most 25% of cells | 0.36% | R7 |
| flops behind a clock gate | at least 90% | 99.41% | R7 |
| standard-cell power, full rate | at most 16.0 mW (1.2 target) | 15.04 mW | R7 |
| idle power / full load | at most 15% (1.2 target 10%) | 5.8% | R7 |
| quarter rate / full load | at most 40% (1.2 target 37%) | 31.4% | R7 |
| bench, coverage, mutants, gate-level simulation | sign-off bars | pass; lines 99.79%, branches 99.46%, mutants 29/30 and 19/20 | R7 |
| RTL against the final netlist, equivalence | sign-off | pass | R7 |
| scan flush of all 16 chains | own script | pass on the final netlist, fails on an opened chain | R7 |

## Closed and open

Closed in release 1.1 (R4): the RTL at 16 lanes, the bench with twelve runs, constraints for both modes, the flow to GDS, the hand-off views and the integration trial, with every sign-off and own check passed.

Done on main for release 1.2, judged by runs R6 and R7 but not signed off:

- Region clock gates above the unit gates (specification, Region gates), reviewed (DR-26 to DR-29); the bench passes unchanged with the same figures, and in R7 coverage, mutants, gate-level simulation, equivalence, the reset X-check and the scan flush pass on the new design.
- The clock tree derived from the 60 ps clock-pin edge (specification, Floorplan and clocking; runs C4 to C8), with early gates padded in rounds at the pad's measured 23 ps; R7's clock-pin edge is 39.9 ps at TT and its port registers stand within 32.4 ps of the mean.
- The power targets of 1.2, met in R7: 15.04 mW at full rate, idle 5.8%, quarter rate 31.4% (`doc/power.rst`).
- Slew at its cause: repair bounds fanout at 30 loads with a 15% slew margin where nets are formed, the scan enable included; in R7 no net needed a threshold move and the worst slew is 0.2986 ns.
- Port budgets are chosen on parasitics in every stage, as sign-off chooses them (run S7 found input hold hidden by 7.5 ps otherwise), and the final ECO brings an input path's capture clock earlier where its data cells are at the slowest threshold (R6 to R7: hold at FF from -2.6 to +3.1 ps at sign-off).
- Repeatability: mirroring is left out and the netlist carries no source paths (runs D1, D2); run D3 shows a second clean checkout giving the release run's database through detailed route.
- CI runs the constraint checks beside the floorplan and the early sign-off on the global placement.

Open:

- Release 1.2 is not signed off. R7 misses the locked goal on die area (26,685 um2 against at most 26,470). At release 1.1's outline the region gates' RTL places at 56.1%, outside the floorplan check's 54% within 2 points (commit cc603c3, reverted after its CI failed), so the utilization plan has to move or the placed cell area has to fall (by 0.1 point of the core to enter the check's window; the fanout repair at 30 loads adds 2,803 buffers at placement). Timing, routing and power at release 1.1's outline are not measured. The `--release` run was not made.
- R7 is R6's checkout brought forward, where only the final stage reran; no fresh checkout of c5797ce was run past detailed route (D3 covers the stages up to it).
- The TT clock-pin edge is measured only by sign-off (39.9 ps in R7); the flow's own report gives SS and FF (56.3 ps at SS).
- 31 flops hang straight on a region gate or its copies and stand about one gate level early (R7's `core_clk` registers span 271.8 to 405.4 ps at SS around a mean of 367.3 ps; none of the 31 is a port register). A trial that padded their leaf nets stopped on `insert_buffer` with load pins, which left the pins on the old net in the tree stage and crashed naming the buffer in a session of its own.
- The worst setup path keeps 13.0 ps at SS in R7, below the 20 ps that repair aims at: the final ECO's hold moves took setup from +29.3 to +12.1 ps in the flow's timer.
- Two control mutants survive: the level-9 queue pointer bit and `u_decode_gate`'s enable stuck at 1 (a gate held open changes no output), both argued in the specification. The bench is locked, so neither got a new test.
- `flow/threshold_eco.tcl` holds two blocks of the same shape (the threshold move of a hold path's cells and of a slow edge's loads), left as run.

## Hand-off views

`make views` writes under `build/views/`, from the final routed database:

| view | files |
|---|---|
| GDS, SRAMs as abstracts | `coot_hzp.gds` |
| LEF abstract (pins, M1 to M8 obstructions, VDD and VSS on M9) | `coot_hzp.lef` |
| Liberty timing models at SS, TT and FF | `coot_hzp_SS.lib`, `coot_hzp_TT.lib`, `coot_hzp_FF.lib` |
| netlist, and with supply pins for LVS | `coot_hzp.v`, `coot_hzp_supply.v` |
| parasitics at each corner | `coot_hzp_SS.spef`, `coot_hzp_TT.spef`, `coot_hzp_FF.spef` |
| constraints per mode and corner, with numbers only | `coot_hzp_func_SS.sdc` and the rest |

`make integration-trial` reads them as the integration team will (see
`doc/integration.rst`), and `make integration-trial-fault` shows that it
fails on a pin off its track and on a port missing from the model.

## Use

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module, ImageMagick and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the model's self-test, the reset check, the flow through placement with the constraint checks run beside the floorplan, the early sign-off on the global placement, the floorplan check and its fault test, and the threshold mix (18 minutes from a clean clone of 6ccf5a9 with an empty HOME, 14 steps passed) |
| `make place` | synthesis, floorplan, grid, scan swap, placement (stages rerun when their inputs' content changes) |
| `make cts`, `make grt`, `make route`, `make layout` | clock tree, global route, detailed route, and the final stage with its threshold ECO, netlist, parasitics and GDS (8 threads, about 2.5 hours after placement) |
| `make signoff` | the layout, then `signoff run` in full beside the own checks: clock report, scan flush, reset check, floorplan, Vt mix, power ratios, views and the integration trial, each with its fault test (run R6 reached the GDS in about 2 hours from a fresh clean checkout; R7, the final stage and sign-off in R6's checkout, took 56 minutes) |
| `make views`, `make integration-trial` | the hand-off views and their trial |
| `make power` | standard-cell power at idle, quarter and full rate on the routed database (`doc/power.rst`) |
| `make eco` | timing ECO with rerouting on the routed database, in three sessions (run E3 in `runs/e3_eco.rst`; not used in the release) |
| `make floorplan-picture`, `make place-report` | the picture above; cells, thresholds and worst paths by unit after placement |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |

Documents: `doc/specification.rst` (the design, its clocking, verification
and sizes), `doc/interface.rst` (ports, registers and transactions),
`doc/integration.rst` (notes for the chip team), `doc/power.rst` (the power
report) and `doc/design_review.rst` (review findings and the tests that
cover them).
