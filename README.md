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

The picture is the final database of run R1, drawn by `make
floorplan-picture`: the units by colour, the four SRAMs in the middle band
and the pins on each edge.

**Release 1.0 is commit 0f6693b, laid out and judged by run R1** (`make signoff` from a clean checkout). It is **not signed off**: the sign-off command gave SIGNOFF FAIL on two misses of under a picosecond and one stale pending row. One hold path at FF misses by 0.5 ps (a scan hop inside the level engine) and one `m_axi_b` port register stands 50.08 ps after the clock's mean arrival against 50 ps. Every other check of the sign-off command passes, and every own check passes, the power ratios included. After the release, the final threshold ECO was extended to move the launching flop of such a hop and the clock buffer of a late register. Run R2 applied it to R1's routed database: slack (+5.0 ps hold at FF), clocks (port register 44.8 ps), electrical, LVS and equivalence pass there, but DRC, power and the rest were not rerun and R2 is no release run, so no full SIGNOFF PASS stands yet. With both misses mended by the current flow, `signoff/pending` is empty.

## Targets and results

Figures come from run R1, the release run of commit 0f6693b. Runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, extracted, 5% OCV | +12.5 ps (`descriptor_read` into a read-back slot gate) | R1 |
| hold, every mode and corner | at least 0 | +10.2 ps at SS, **-0.5 ps at FF** (one scan hop; miss) | R1 |
| fabric clock | 250 MHz | met at every corner | R1 |
| sustained rate | `tile_rate` at most 64.64 | 4.00 cycles per tile at 16 lanes (64.0) | R1 |
| level-0 latency | 15 cycles at the ports | 14 cycles for every format | R1 |
| placed cells | ceiling 100,000 | 85,156 placed, 93,320 routed | R1 |
| utilization, outline | 54%, 3:2, 26,469 to 26,470 um2 | 54.0% placed (58.3% routed), 199.260 x 132.840 um, 26,469.7 um2 | R1 |
| routing | M2 to M7, no overflow, no violation | no overflow, 0 violations, 524 mm of wire | R1 |
| clock tree | balanced, port registers within 50 ps of the mean | `core_clk` 353 ps insertion at SS, 93 ps spread; **port register 50.08 ps** (miss) | R1 |
| clock-pin slew | 60 ps at TT | 46.6 ps | R1 |
| slew at every pin | 0.32 ns | within at every corner | R1 |
| DRC, LVS | sign-off | pass (0 markers outside the stock rules) | R1 |
| static IR drop | 2% | 1.01% at 27.8 mW (SRAMs an estimate) | R1 |
| SLVT share | at most 25% of cells | 0.47% | R1 |
| flops behind a clock gate | at least 90% | 99.22% | R1 |
| idle power / full load | at most 15% | 14.1% (routed, extracted; margin 0.9 points) | R1 |
| quarter rate / full load | at most 40% | 36.6% (margin 3.4 points) | R1 |
| bench, coverage, mutants, gate-level simulation | sign-off bars | pass; lines 99.79%, branches 99.46%, mutants 30/30 and 18/20 | R1 |
| RTL against the final netlist | sign-off | pass | R1 |
| scan flush of all 16 chains | own script | pass on the final netlist, fails on an opened chain | R1 |

## Closed and open

Closed: the RTL at 16 lanes with the control state gated and `STATUS.BUSY` mended after a core reset, the bench with twelve runs (every reset requirement has its run, see the specification, Verification), constraints for both modes, synthesis, floorplan and grid, scan swap, stitch and the clock-tree order of the chains, placement, the planned clock tree with every leaf within 40 um, routing without violations, the final threshold ECO, the GDS, the hand-off views and the integration trial. Sign-off checks that pass on the release layout (R1): design, bench, coverage, mutants, gate-level simulation, size, equivalence, RTL comparison, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, SDC, constraints, exceptions and electrical. Own checks that pass: clock report, scan flush and reset X-check with their fault tests, floorplan, Vt mix and gated share, the power ratios and their fault test, the views, the integration trial (all eight slack figures within 0.1 ps of sign-off) and its fault test.

Open: the release layout (R1) misses hold by 0.5 ps at FF on one scan hop and port skew by 0.08 ps on one `m_axi_b` register. The extended threshold ECO mends both (R2, partial sign-off); a full `make signoff` from a clean checkout of the current commit has not been run, so the full set of checks on that layout, DRC included, is open.

Not judged in R1: the release run ran in a checkout without the locked limits beside it, so `lock` reported N/A there; the lock was compared in the working checkout (`signoff lock`). The sign-off command's `--release` bars were not run, since the verdict was not PASS. CI takes about 35 minutes under load against the 20 that it aims at; the bench build alone takes about 15 minutes.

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
| `make signoff` | the layout, then `signoff run` in full beside the own checks: clock report, scan flush, reset check, floorplan, Vt mix, power ratios, views and the integration trial, each with its fault test (52 minutes after the layout in run R1, which took 3 hours 50 minutes from a clean checkout) |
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
