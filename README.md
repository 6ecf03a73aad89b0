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

The picture is the final database of run R4, drawn by `make
floorplan-picture`: the units by colour, the four SRAMs in the middle band
and the pins on each edge.

**Release 1.1 is commit 181d580, signed off by run R4: SIGNOFF PASS** (28
checks passed, none open and `signoff/pending` empty), and every
own check passed. R4 is `make signoff` in the checkout of run R3, a clean
checkout of commit 5186f49 beside the locked limits, brought forward to
181d580. Its stages rerun by the content of their inputs, so only the final
stage (threshold ECO, extraction, report and GDS) ran again on R3's routed
database. R3 itself gave SIGNOFF FAIL on one net's slew at FF (0.3254 ns
against 0.32), which the threshold ECO of 181d580 mends by moving the net's
loads to a threshold with smaller inputs. Release 1.0 (commit 0f6693b, run
R1) was not signed off. Release 1.1 builds from its own commit:
`git checkout 181d580 && make signoff`.

**Release 1.2 is in progress and not signed off.** Main after 181d580 adds
region clock gates that stop the clock trunk at idle, a clock tree derived
from the clock-pin slew target, fanout bounds where nets are formed, and
flow changes for a repeatable database. These were judged at the clock tree
stage (run C8) and by run R5 to GDS with `make power` on its routed
database, not by `make signoff`. The figures of the targets table remain those of release 1.1.

| Standard-cell power at TT, routed and extracted (`make power`) | 1.1 (run R4) | main (run R5, commit ce77619, no sign-off) | 1.2 target |
|---|---|---|---|
| full rate | 17.99 mW | 15.05 mW | at most 16.0 mW |
| idle | 2.54 mW (14.1%) | 0.87 mW (5.8%) | at most 10% |
| quarter rate | 6.58 mW (36.6%) | 4.73 mW (31.4%) | at most 37% |
| clock tree at full rate / idle | 6.16 / 2.27 mW | 3.24 / 0.64 mW | |
| hold buffers at the tree stage / global route | 3,641 / 1,602 (R3) | 4,732 / 803 | |

## Targets and results

Figures come from run R4, the release run of commit 181d580 (release 1.1),
and were not measured again on main. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, extracted, 5% OCV | +12.0 ps (`descriptor_read` into a read-back slot gate) | R4 |
| hold, every mode and corner | at least 0 | +15.5 ps at SS, +5.0 ps at FF | R4 |
| fabric clock | 250 MHz | met at every corner | R4 |
| sustained rate | `tile_rate` at most 64.64 | 4.00 cycles per tile at 16 lanes (64.0) | R4 |
| level-0 latency | 15 cycles at the ports | 14 cycles for every format | R4 |
| placed cells | ceiling 100,000 | 85,156 placed, 93,321 routed | R4 |
| utilization, outline | 54%, 3:2, 26,469 to 26,470 um2 | 54.0% placed (58.3% routed), 199.260 x 132.840 um, 26,469.7 um2 | R4 |
| routing | M2 to M7, no overflow, no violation | no overflow, 0 violations, 527 mm of wire | R3, R4 |
| clock tree | balanced, port registers within 50 ps of the mean | `core_clk` 353 ps insertion at SS, 87 ps spread; port registers within 43.7 ps | R4 |
| clock-pin slew | 60 ps at TT | 47.0 ps | R4 |
| slew at every pin | 0.32 ns | worst 0.3125 ns at FF | R4 |
| DRC, LVS | sign-off | pass (0 markers outside the stock rules) | R4 |
| static IR drop | 2% | 1.01% at 27.8 mW (SRAMs an estimate) | R4 |
| SLVT share | at most 25% of cells | 0.47% | R4 |
| flops behind a clock gate | at least 90% | 99.22% | R4 |
| idle power / full load | at most 15% | 14.1% (routed, extracted; margin 0.9 points) | R4 |
| quarter rate / full load | at most 40% | 36.6% (margin 3.4 points) | R4 |
| bench, coverage, mutants, gate-level simulation | sign-off bars | pass; lines 99.79%, branches 99.46%, mutants 30/30 and 19/20 | R4 |
| RTL against the final netlist | sign-off | pass | R4 |
| scan flush of all 16 chains | own script | pass on the final netlist, fails on an opened chain | R4 |

## Closed and open

Closed in release 1.1 (R4): the RTL at 16 lanes with the control state gated and `STATUS.BUSY` mended after a core reset, the bench with twelve runs (every reset requirement has its run, see the specification, Verification), constraints for both modes, synthesis, floorplan and grid, scan swap, stitch and the clock-tree order of the chains, placement, the planned clock tree, routing without violations, the final threshold ECO, the GDS, the hand-off views and the integration trial. Every check of the sign-off command passed on the release layout (R4), the lock included, and every own check with its fault test.

Done on main for release 1.2, not yet signed off:

- Region clock gates above the unit gates (specification, Region gates), reviewed (DR-26 to DR-29). The bench passes unchanged with the same figures, coverage stays at 99.79% of lines and 99.46% of branches, mutants are 29 of 30 and 19 of 20, the reset X-check passes, and the scan flush passes through all 16 chains on R5's global-route netlist.
- The clock tree is derived from the 60 ps clock-pin edge (specification, Floorplan and clocking) and built by `flow/gate_leaves.tcl` and `flow/clock_balance.tcl`; run C8 records it against R4's tree.
- Repair bounds fanout at 30 loads with a 15% slew margin where nets are formed, the scan enable included.
- Mirroring is left out and the netlist carries no source paths: runs D1 and D2 found that the checkout's folder decided between R1's and R3's databases through the mirroring step.
- `make power` judges a tree-stage database with placement parasitics (`POWER_PARASITICS=placement`).
- CI runs the constraint checks beside the floorplan and the early sign-off on the global placement.

Open:

- Release 1.2 has no release run. `make signoff` from a fresh clean checkout of main, and a second checkout in another folder compared with it up to global route, have not been run, so the power targets of 1.2 are met on R5's routed database (ce77619, whose placement repair differs slightly from main's) but not in a release run, and sign-off's own setup, hold, slew, IR drop and the rest were not run on the new design.
- Run R5 (flow of ce77619) is the only run of the new flow past the tree: no overflow, no routing violation, and after the final ECO on extracted parasitics setup +20.1 ps and hold +5.0 ps, with no net needing a threshold move for slew. Its worst clock-pin edge was 59.5 ps at SS on global-route parasitics. Its placement repair still had a 100 um wire bound and 40 loads a net, which later commits changed to no wire bound and 30 loads.
- The tree's register arrivals spread 124 ps at SS in C8 against 94 ps in R4's tree; a second padding pass was not tried.
- The read-back setup path (`descriptor_read` into a return-buffer slot gate) kept 12.0 ps at SS in R4 against the 20 ps aimed at for it. The head-descriptor register that would shorten it has not been taken.
- Two control mutants survive: the level-9 queue pointer bit and `u_decode_gate`'s enable stuck at 1 (a gate held open changes no output), both argued in the specification. The bench is locked, so neither got a new test.
- CI took 21 minutes on e103972 against the 20 that it aims at. The flow through detailed placement ends last (20:49), and the function sign-off takes 17 to 20 minutes on its own, most of it in compiling the locked testbench.
- `flow/threshold_eco.tcl` holds two blocks of the same shape (the threshold move of a hold path's cells and of a slow edge's loads), left as run.

The release bars were judged too: `signoff run signoff/coot_hzp.toml --release` on R4's layout, with `runs/signoff.csv` as committed, gave SIGNOFF PASS (29 checks passed, the record's 32 figures within their bars).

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
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the model's self-test, the reset check, the flow through placement with the constraint checks run beside the floorplan, the early sign-off on the global placement, the floorplan check and its fault test, and the threshold mix (21 minutes from a clean clone of e103972 with an empty HOME, 14 steps passed, while a detailed route ran beside it) |
| `make place` | synthesis, floorplan, grid, scan swap, placement (stages rerun when their inputs' content changes) |
| `make cts`, `make grt`, `make route`, `make layout` | clock tree, global route, detailed route, and the final stage with its threshold ECO, netlist, parasitics and GDS (8 threads, about 2.5 hours after placement) |
| `make signoff` | the layout, then `signoff run` in full beside the own checks: clock report, scan flush, reset check, floorplan, Vt mix, power ratios, views and the integration trial, each with its fault test (54 minutes after the layout in run R4; run R3 took 3 hours 38 minutes from a clean checkout) |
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
