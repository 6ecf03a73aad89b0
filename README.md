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

The picture is the final database of run R8, drawn by `make
floorplan-picture`: the units by colour, the four SRAMs in the middle band
and the pins on each edge.

**Release 1.2 is commit 36c6b69, signed off by run R9: SIGNOFF PASS** (29
checks passed with the record compared, 32 of 32 items; none open and
`signoff/pending` empty), and every own check passed (14 of 14). R9 is
`make signoff` from a fresh clean checkout of 36c6b69, and `signoff run
signoff/coot_hzp.toml --release` in the same checkout also gave SIGNOFF PASS
(29 passed, record 32 of 32). 36c6b69 is the design of commit 3514f41 with
the record of run R8 (`SIGNOFF_RECORD=1 make signoff` from a fresh clean
checkout of 3514f41, which writes the record and does not compare it; SIGNOFF
PASS, 28 checks). A plain `make signoff` of 3514f41 fails the record check,
because that commit still holds release 1.1's record (run D5). R9's figures
equal R8's, and its final database is the one that two other clean checkouts
built (D5). The commits after 36c6b69 change only documents and run records.
Release 1.1 (run R4) builds by `git checkout 7682cef && make signoff`:
181d580's design with R4's record (not run at 7682cef; 181d580 itself holds
release 1.0's record).
Release 1.0 (commit 0f6693b, run R1) was not signed off.

Release 1.2 adds region clock gates that stop the clock trunk at idle, a
clock tree derived from the clock-pin slew target, fanout bounds where nets
are formed, a scan enable tree built by location, port budgets chosen on
parasitics in every stage, a final ECO that brings an input path's capture
clock earlier, and a flow whose database does not depend on the checkout's
folder. It keeps release 1.1's outline: the outline is frozen at the RTL
freeze, and the region gates' RTL places at 55.0% on it (run P7).

| Standard-cell power at TT, routed and extracted (`make power`) | 1.1 (run R4) | 1.2 (runs R8 and R9) | 1.2 target |
|---|---|---|---|
| full rate | 17.99 mW | 15.03 mW | at most 16.0 mW |
| idle | 2.54 mW (14.1%) | 0.86 mW (5.7%) | at most 10% |
| quarter rate | 6.58 mW (36.6%) | 4.70 mW (31.3%) | at most 37% |
| clock tree at full rate / idle | 6.16 / 2.27 mW | 3.22 / 0.62 mW | |
| hold buffers at the tree stage / global route | 3,641 / 1,602 (R3) | 4,151 / 161 | |

## Targets and results

Figures come from run R8 (commit 3514f41), measured by `signoff` and the
own checks on its final database; run R9 (commit 36c6b69, the release run of
1.2) measured each of them again and found it the same
(`runs/r9_release.rst`). Release 1.1's figures are in `runs/r4_release.rst`. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, extracted, 5% OCV | +21.4 ps (`tile_tvalid` into `u_tile_rx.tile_tready_reg`) | R8 |
| hold, every mode and corner | at least 0 | +3.2 ps at SS (a scan hop into `u_writer.g_slot[3].data[47]_reg`), +4.5 ps at FF (`tile_tdata[332]`) | R8 |
| fabric clock | 250 MHz | met at every corner | R8 |
| sustained rate | `tile_rate` at most 64.64 | 4.00 cycles per tile at 16 lanes (64.0) | R8 |
| level-0 latency | 15 cycles at the ports | 14 cycles for every format | R8 |
| placed cells | ceiling 100,000 | 94,395 routed | R8 |
| outline | 3:2, die 26,469 to 26,470 um2 (locked goal) | 199.260 x 132.840 um, 26,469.7 um2 | R8 |
| utilization | 54% at the freeze | 54.2% at the freeze (P5); 55.0% placed with the region gates, 57.2% routed | P5, P7, R8 |
| routing | M2 to M7, no overflow, no violation | no overflow, 0 violations, 534 mm of wire | R8 |
| clock tree | balanced, port registers within 50 ps of the mean | `core_clk` 359 ps mean arrival at SS, 145 ps spread; port registers within 43.2 ps | R8 |
| clock-pin slew | 60 ps at TT | 41.6 ps | R8 |
| slew at every pin | 0.32 ns (0.30 ns aimed at) | worst 0.2936 ns at SS, 0.2060 at TT, 0.1902 at FF; no net needed a threshold move | R8 |
| DRC, LVS | sign-off | pass | R8 |
| static IR drop | 2% | 0.80% (VSS), 0.72% (VDD) at 24.9 mW (SRAMs an estimate) | R8 |
| SLVT share | at most 25% of cells | 0.50% | R8 |
| flops behind a clock gate | at least 90% | 99.41% | R8 |
| standard-cell power, full rate | at most 16.0 mW (1.2 target) | 15.03 mW | R8 |
| idle power / full load | at most 15% (1.2 target 10%) | 5.7% | R8 |
| quarter rate / full load | at most 40% (1.2 target 37%) | 31.3% | R8 |
| bench, coverage, mutants, gate-level simulation | sign-off bars | pass; lines 99.79%, branches 99.46%, mutants 29/30 and 19/20 | R8 |
| RTL against the final netlist, equivalence | sign-off | pass | R8 |
| scan flush of all 16 chains | own script | pass on the final netlist, fails on an opened chain | R8 |

## Closed and open

Closed in release 1.1 (R4): the RTL at 16 lanes, the bench with twelve runs, constraints for both modes, the flow to GDS, the hand-off views and the integration trial, with every sign-off and own check passed.

Closed in release 1.2 (R8, R9):

- Region clock gates above the unit gates (specification, Region gates), reviewed (DR-26 to DR-29); the bench passes unchanged, and coverage, mutants, gate-level simulation, equivalence, the reset X-check and the scan flush pass on the new design.
- The clock tree derived from the 60 ps clock-pin edge (specification, Floorplan and clocking; runs C4 to C8), with early gates padded in rounds at the pad's measured 23 ps.
- The power targets of 1.2: 15.03 mW at full rate, idle 5.7%, quarter rate 31.3% (`doc/power.rst`).
- Slew at its cause: repair bounds fanout at 30 loads with a 15% slew margin where nets are formed; no net needed a threshold move.
- The outline of release 1.1, frozen in the flow, with the scan enable tree built by location (764 buffers and 58.5 um2, against 1,718 buffers and 341.7 um2 from repair, run P7).
- Port budgets chosen on parasitics in every stage, as sign-off chooses them, and a final ECO that brings an input path's capture clock earlier where its data cells are at the slowest threshold.
- Repeatability: mirroring is left out and the netlist carries no source paths (runs D1, D2); run D3 showed a second clean checkout of 2eed549 giving the same database through detailed route, and run D5 two clean checkouts of 3514f41 on another machine giving the same database at every stage through the final one (DEF, netlist and GDS layout), with R8's figures; R9, a third clean checkout, built the same final database.
- CI runs the constraint checks beside the floorplan and the early sign-off on the global placement.

Open:

- Hold keeps only 3.2 ps at SS and 4.5 ps at FF in R8, less than the 5 ps that the final ECO aims at, and the worst port register stands 43.2 ps from the mean at SS against the 50 ps limit (32.4 ps in R7).
- The TT clock-pin edge is measured only by sign-off (41.6 ps in R8); the flow's own report gives SS and FF.
- 31 flops (counted in R7) hang straight on a region gate or its copies and stand about one gate level early (in R8 the `core_clk` registers span 257.4 to 402.3 ps at SS around a mean of 359.1 ps; none of the 31 is a port register). A trial that padded their leaf nets stopped on `insert_buffer` with load pins, which left the pins on the old net in the tree stage and crashed naming the buffer in a session of its own.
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
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the model's self-test, the reset check, the flow through placement with the constraint checks run beside the floorplan, the early sign-off on the global placement, the floorplan check and its fault test, and the threshold mix (17.5 minutes from a clean clone of 3514f41 with an empty HOME, 14 steps passed; 20.8 minutes for 36c6b69 beside a layout run on 8 threads and a sign-off run) |
| `make place` | synthesis, floorplan, grid, scan swap, placement (stages rerun when their inputs' content changes) |
| `make cts`, `make grt`, `make route`, `make layout` | clock tree, global route, detailed route, and the final stage with its threshold ECO, netlist, parasitics and GDS (8 threads, about 2.5 hours after placement) |
| `make signoff` | the layout, then `signoff run` in full beside the own checks: clock report, scan flush, reset check, floorplan, Vt mix, power ratios, views and the integration trial, each with its fault test (run R9 reached the GDS in 1 hour 35 minutes from a fresh clean checkout, and sign-off with the own checks took 40 minutes more); `SIGNOFF_RECORD=1 make signoff` writes `runs/signoff.csv` in place of comparing it |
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
