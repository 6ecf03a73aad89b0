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

The picture is the final database of run R12, drawn by `make
floorplan-picture`: the units by colour, the four SRAMs in the middle band
and the pins on each edge.

**Release 1.3 is commit 0ca5184, signed off by run R12: SIGNOFF PASS** (28
checks passed; none open and `signoff/pending` empty), and every own check
passed (14 of 14). R12 is `SIGNOFF_RECORD=1 make signoff` from a fresh clean
checkout of commit 4404c39 with an empty build folder, which writes the
record in place of comparing it, and 0ca5184 is 4404c39 with R12's record in
`runs/signoff.csv`. `signoff run signoff/coot_hzp.toml --release` in R12's
checkout brought to 0ca5184 gave SIGNOFF PASS (29 passed, the record
compared, 34 of 34 items). A plain `make signoff` from a fresh clean checkout
of 0ca5184 was not run. The commits after 0ca5184 change only
documents and run records.
Release 1.2 (runs R8 and R9) builds by `git checkout 36c6b69 && make
signoff`, release 1.1 (run R4) by `git checkout 7682cef && make signoff`
(not run at 7682cef), and release 1.0 (commit 0f6693b, run R1) was not
signed off.

Release 1.3 keeps the full tile rate where release 1.2 lost it at moderate
memory latency. The writer keeps every two neighbouring level-0 entries in
one write, whatever entries of other levels arrive between them, and
read-back grants a level as soon as its buffer has room for what its next
burst can carry, so a side entry waits for one free entry instead of half
the buffer. On a 4096 x 64 surface with a 40-cycle write latency the block
now runs at 4.00 cycles per tile with 3,439 writes for 4,096 tiles (1.2:
4.06 and 4,136), and a rectangle 32 tiles wide keeps the full rate up to a
read latency of 15.5W, where 1.2 ran at 6.02 cycles per tile already at 14W (run M1). The flow gained two fixes
that the new layout needed (run R10): the final ECO may move a port
register's leaf tree buffer to bring an input path's capture clock earlier,
and no scan chain ends on a flop that stands a clock gate level early. The
outline is release 1.1's, and the design places at 55.4% on it.

| Standard-cell power at TT, routed and extracted (`make power`) | 1.1 (run R4) | 1.2 (runs R8 and R9) | 1.3 (run R12) | target |
|---|---|---|---|---|
| full rate | 17.99 mW | 15.03 mW | 15.09 mW | at most 16.0 mW |
| idle | 2.54 mW (14.1%) | 0.86 mW (5.7%) | 0.88 mW (5.8%) | at most 10% |
| quarter rate | 6.58 mW (36.6%) | 4.70 mW (31.3%) | 4.73 mW (31.4%) | at most 37% |
| clock tree at full rate / idle | 6.16 / 2.27 mW | 3.22 / 0.62 mW | 3.24 / 0.65 mW | |
| hold buffers at the tree stage / global route | 3,641 / 1,602 (R3) | 4,151 / 161 | 4,230 / 366 | |

## Targets and results

Figures come from run R12 (commit 4404c39, the release run of 1.3), measured
by `signoff` and the own checks on its final database, and the rate sweep
from run M1 (`runs/m1_rate.rst`). Release 1.2's figures are in
`runs/r8_release.rst` and release 1.1's in `runs/r4_release.rst`. Runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, extracted, 5% OCV | +20.5 ps (`u_readback.descriptor_read[1]_reg` into `u_readback.g_return[8].u_fifo.data[86]_reg`) | R12 |
| hold, every mode and corner | at least 0 | +0.4 ps at FF (`m_axi_arready` into `u_axi_tracker.m_axi_arvalid_reg`), +11.7 ps at SS | R12 |
| fabric clock | 250 MHz | met at every corner | R12 |
| sustained rate | `tile_rate` at most 64.64 | 4.00 cycles per tile at 16 lanes (64.0) on the workload, on the 4096 x 64 surface at a 40-cycle write latency and on the 32-tile rectangle at a 448-cycle (14W) read latency | R12, M1 |
| rate against memory latency | full rate to a write round trip of 43 cycles (16 lanes) and 85 (8 lanes) on the widest surface, and to a read latency of 16W | 43 and 91 cycles; reads to 15.5W at 16 lanes and 31W at 8 | M1 |
| level-0 latency | 15 cycles at the ports | 14 cycles for every format | R12 |
| placed cells | ceiling 100,000 | 95,543 routed | R12 |
| outline | 3:2, die 26,469 to 26,470 um2 (locked goal) | 199.260 x 132.840 um, 26,469.7 um2 | R12 |
| utilization | 54% at the freeze | 54.2% at the freeze (P5); 55.4% placed, 57.7% routed | P5, R12 |
| routing | M2 to M7, no overflow, no violation | no overflow, 0 violations, 536 mm of wire | R12 |
| clock tree | balanced, port registers within 50 ps of the mean | `core_clk` 355.8 ps mean arrival at SS, 138.4 ps spread; port registers within 48.2 ps (`u_axi_tracker.r_in_valid_reg`) | R12 |
| clock-pin slew | 60 ps at TT | 39.0 ps | R12 |
| slew at every pin | 0.32 ns (0.30 ns aimed at) | worst 0.2912 ns at SS, 0.2106 at TT, 0.1978 at FF | R12 |
| DRC, LVS | sign-off | pass | R12 |
| static IR drop | 2% | 0.83% (VSS), 0.75% (VDD) at 24.9 mW (SRAMs an estimate) | R12 |
| SLVT share | at most 25% of cells | 0.33% | R12 |
| flops behind a clock gate | at least 90% | 99.41% | R12 |
| standard-cell power, full rate | at most 16.0 mW | 15.09 mW | R12 |
| idle power / full load | at most 15% (1.2 target 10%) | 5.8% | R12 |
| quarter rate / full load | at most 40% (1.2 target 37%) | 31.4% | R12 |
| bench, coverage, mutants, gate-level simulation | sign-off bars | pass; lines 99.80%, branches 99.49%, mutants 28/30 and 19/20 | R12 |
| RTL against the final netlist, equivalence | sign-off | pass | R12 |
| scan flush of all 16 chains | own script | pass on the final netlist, fails on an opened chain | R12 |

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

Closed in release 1.3 (M1, R10, R12):

- Level-0 pairs kept whole: the writer holds an even level-0 entry whose neighbour is the job's next level-0 entry while entries of other levels pass it (specification, Writer and job completion; interface, Writes). Level 0 takes half a write per tile.
- Read-back side entries at one free entry: each read context keeps what its next burst can carry, capped at half its buffer, and is granted once that much is free (specification, Read-back and Read-back return buffers).
- The Rate section's bound derived from the busiest tile rows (about 1.5 writes per tile in a row that completes a parent at every level) and measured on the 4096-pixel surface at 16 and 8 lanes (run M1).
- The bench's `test=axi` run holds both cases: on the RTL of 78b5209 it fails with 4.06 and 6.02 cycles per tile, on the mended RTL it passes at 16 and at 8 lanes.
- The final ECO's capture-clock step also moves a port register's leaf tree buffer (R10: two input hold misses of 1.4 and 1.1 ps at FF), and the scan order ends every chain on a flop behind the usual number of clock gates (R10: `scan_out[1]`'s register 86.6 ps before the mean).
- The interface states what a core reset does to a done not yet in `STATUS`, transfer sizes at any address, `ENTRIES` access, the edge that a read reflects, overlapping resets and `DRAINING` during a core reset, and the specification no longer says that the done status is loaded a cycle before the request.

Open:

- Hold keeps only 0.4 ps at FF in R12 (`m_axi_arready` into `u_axi_tracker.m_axi_arvalid_reg`; the flow's own clock report reads -0.2 ps there), far below the 5 ps that the final ECO aims at, and the worst port register stands 48.2 ps from the mean at SS against the 50 ps limit (43.2 ps in R8).
- A rerun of the clock-tree stage in a build folder where it has run before starts from the chain order that the previous run wrote, because `flow/scan_order.tcl` reads and rewrites the same chain report. Such a rerun does not repeat a fresh run: R11 (R10's checkout brought to 4404c39) gave 4,224 hold buffers at the tree stage where R12 gave 4,230 from the same placement, and was stopped. Releases are built from fresh checkouts; the fix is not made.
- The TT clock-pin edge is measured only by sign-off (39.0 ps in R12); the flow's own report gives SS and FF.
- 31 flops (counted in R7) hang on a region gate or its copies and stand about one gate level early. The scan order keeps them off the chain ends, and every port register stands within 48.2 ps of the mean in R12. A trial that padded their leaf nets stopped on `insert_buffer` with load pins.
- Three mutants survive, each argued in the specification as changing no output: the level-9 queue pointer bit (control draw), `u_decode_gate`'s enable stuck at 1, and `park_flush` stuck at 0 in the writer's control-gate enable, a term that `a_valid` already covers in the only cycle in which it is high. No test can catch them, and the design keeps them.
- The bench passes at 16 lanes only: several runs compare `ID` with the 16-lane value, and its rule that `tile_tready` rises only after `tile_tvalid` is stricter than the interface's (from idle). At 8 lanes the `axi` run of the RTL of 78b5209 failed that rule in a job with random gaps; the mended RTL passed it at the one seed that was run.
- `flow/threshold_eco.tcl` holds two blocks of the same shape (the threshold move of a hold path's cells and of a slow edge's loads), and `flow/scan_order.tcl` and `flow/scan_stitch.tcl` each move a chain's end flop with a loop of the same shape, left as run.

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
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the model's self-test, the reset check, the flow through placement with the constraint checks run beside the floorplan, the early sign-off on the global placement, the floorplan check and its fault test, and the threshold mix (15.1 minutes from a clean clone of 0ca5184 with an empty HOME, 14 steps passed, beside a sign-off run; 16.7 minutes for 4404c39 beside a layout run) |
| `make place` | synthesis, floorplan, grid, scan swap, placement (stages rerun when their inputs' content changes) |
| `make cts`, `make grt`, `make route`, `make layout` | clock tree, global route, detailed route, and the final stage with its threshold ECO, netlist, parasitics and GDS (8 threads, about 2.5 hours after placement) |
| `make signoff` | the layout, then `signoff run` in full beside the own checks: clock report, scan flush, reset check, floorplan, Vt mix, power ratios, views and the integration trial, each with its fault test (run R12 reached the GDS in 1 hour 23 minutes from a fresh clean checkout beside another layout run, and sign-off with the own checks took 40 minutes more); `SIGNOFF_RECORD=1 make signoff` writes `runs/signoff.csv` in place of comparing it |
| `make views`, `make integration-trial` | the hand-off views and their trial |
| `make power` | standard-cell power at idle, quarter and full rate on the routed database (`doc/power.rst`) |
| `make eco` | timing ECO with rerouting on the routed database, in three sessions (run E3 in `runs/e3_eco.rst`, on the routed database of commit 170c0c2; not used in the release, and not run since) |
| `make floorplan-picture`, `make place-report` | the picture above; cells, thresholds and worst paths by unit after placement |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` (`python3 model/make_cases.py rate` writes only `rate.hex`) |
| `scripts/rate_sweep.sh` | the rate jobs of `test=axi` over write and read latency at 16 and 8 lanes (run M1) |

Documents: `doc/specification.rst` (the design, its clocking, verification
and sizes), `doc/interface.rst` (ports, registers and transactions),
`doc/integration.rst` (notes for the chip team), `doc/power.rst` (the power
report) and `doc/design_review.rst` (review findings and the tests that
cover them).
