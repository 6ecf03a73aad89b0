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

The picture is the final database of run C3, drawn by `make
floorplan-picture`: the units by colour, the four SRAMs in the middle band
and the pins on each edge.

The design is **not signed off**. The routed layout of run C3 meets setup (+18.3 ps at SS) and hold at every corner and mode, passes DRC, LVS and the clock checks, and matches its RTL, but three pins are 0.1 ps over the slew limit at FF, and the idle power ratio is 18.4% against 15%. Each open item is in `signoff/pending` with its figure and cause. The release run from a clean checkout has not been made, so this is not release 1.0.

## Targets and results

Figures come from run S6, the sign-off of the layout that the flow and
RTL of commit c4372da build (run C3 with the final threshold ECO). Runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, extracted, 5% OCV | +18.3 ps (`tile_tvalid` to `tile_tready`); read-back slot gates +27.7 ps | S6 |
| hold, every mode and corner | at least 0 | met: +15.8 ps at SS, +2.1 ps at FF | S6 |
| fabric clock | 250 MHz | met at every corner | S6 |
| `tile_tready` from the pins (650 ps input delay) | met | +18.3 ps, the worst setup path of the block | S3 |
| sustained rate | `tile_rate` at most 64.64 | 4.00 cycles per tile at 16 lanes (64.0) | S3 |
| level-0 latency | 15 cycles at the ports | 14 cycles for every format | S3 |
| placed cells | ceiling 100,000 | 85,120 placed, 92,727 routed | P6, S3 |
| utilization, outline | 54%, 3:2, 26,469 to 26,470 um2 | 54.0% placed (58.0% routed), 199.260 x 132.840 um, 26,469.7 um2 | P6, S3 |
| routing | M2 to M7, no overflow, no violation | no overflow, 0 violations, 517 mm of wire | C3 |
| clock tree | balanced, port registers within 50 ps of the mean | `core_clk` 343 ps insertion at SS, 80 ps spread; port registers 42.5 ps | S3 |
| clock-pin slew | 60 ps at TT | 49.1 ps | S3 |
| slew at every pin | 0.32 ns | **0.3201 ns** at 3 pins at FF (miss by 0.1 ps); SS and TT within | S6 |
| DRC, LVS | sign-off | pass (DRC in S3, 0 markers outside the stock rules) | S6 |
| static IR drop | 2% | 0.99% at 28.2 mW (SRAMs an estimate) | S3 |
| SLVT share | at most 25% of cells | 0.20% | S3 |
| flops behind a clock gate | at least 90% | 96.7% | S3 |
| idle power / full load | at most 15% | **18.4%** (routed, extracted; miss) | S3 |
| quarter rate / full load | at most 40% | 39.4% (margin 0.6 points) | S3 |
| bench, coverage, mutants, gate-level simulation | sign-off bars | pass; lines 99.79%, branches 99.46%, mutants 30/30 and 19/20 | S3 |
| RTL against the final netlist | sign-off | pass | S3 |
| scan flush of all 16 chains | own script | pass on the final netlist, fails on an opened chain | S3 |

## Closed and open

Closed: the RTL at 16 lanes with the two-bit read length, the bench with twelve runs (every reset requirement has its run, see the specification, Verification), constraints for both modes, synthesis, floorplan and grid, scan swap, stitch and the clock-tree order of the chains, placement, the planned clock tree, routing without violations, the final threshold ECO, the GDS, the hand-off views and the integration trial. Sign-off checks that pass on the final layout: lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence, RTL comparison, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC (S3), LVS, corners, parasitics, slack, clocks, SDC, constraints, exceptions and goals. Own checks that pass: scan flush and reset X-check with their fault tests, floorplan, Vt mix and gated share, the power fault test, the integration trial and its fault test.

Open, each in `signoff/pending`:

- electrical: 3 loads of one buffered net at 0.3201 ns against 0.32 at FF;
- the idle power ratio, 18.4% against 15%, set by the clock trunk above the gates and the leaf buffers of the 552 ungated flops, which switch in every cycle;

The release run (`make signoff` from a clean checkout) was not made, and the figures above come from runs on the build folder of commit c4372da's flow. CI takes 35 minutes under load against the 20 that it aims at; the bench build alone takes about 15 minutes. The views were checked by the integration trial on the layout of S3 (all eight slack figures within 0.1 ps of sign-off), not on the final one.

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
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the model's self-test, the reset check, the flow through placement, the floorplan check and its fault test, the threshold mix and the early sign-off |
| `make place` | synthesis, floorplan, grid, scan swap, placement (stages rerun when their inputs' content changes) |
| `make cts`, `make grt`, `make route`, `make layout` | clock tree, global route, detailed route, and the final stage with its threshold ECO, netlist, parasitics and GDS (8 threads, about 2.5 hours after placement) |
| `make signoff` | the layout, then `signoff run` in full beside the own checks: clock report, scan flush, reset check, floorplan, Vt mix, power ratios, views and the integration trial, each with its fault test (about 70 minutes after the layout) |
| `make views`, `make integration-trial` | the hand-off views and their trial |
| `make power` | standard-cell power at idle, quarter and full rate on the routed database (`doc/power.rst`) |
| `make eco` | timing ECO with rerouting on the routed database (not working yet, see `runs/e1_eco.rst`) |
| `make floorplan-picture`, `make place-report` | the picture above; cells, thresholds and worst paths by unit after placement |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |

Documents: `doc/specification.rst` (the design, its clocking, verification
and sizes), `doc/interface.rst` (ports, registers and transactions),
`doc/integration.rst` (notes for the chip team), `doc/power.rst` (the power
report) and `doc/design_review.rst` (review findings and the tests that
cover them).
