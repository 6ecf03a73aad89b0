# Coot-HZP

Coot-HZP rebuilds the hierarchical-Z pyramid of a depth surface in the render
backend of a desktop GPU. It takes compressed 8x8 depth tiles from the
partition's depth cache over a 512-bit AXI4-Stream port, decodes 16 samples
per cycle into a min/max tree, folds the tile bounds into a pyramid of up to
ten levels held in four 128x64 two-port SRAMs, and writes every finished
entry over a 128-bit AXI4 master. Software programs it through an AHB-Lite
slave on a 250 MHz fabric clock. It is one flat ASAP7 macro with a 1.0 GHz
core clock.

![placed layout](runs/placed.png)

The picture is the placed database of run P5 (SRAMs in the middle band, level
1 west and levels 2 to 9 east of the centre).

The design is **not signed off**. It has been synthesized and placed at its
targets; the clock tree, routing, GDS and the full sign-off run are not done
yet.

## Targets and results

Figures come from commit 1d69e41 (the RTL is unchanged since 700f579). Runs
are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | worst setup slack +6.6 ps after placement, ideal clocks | P5 |
| fabric clock | 250 MHz | worst setup slack +1202.2 ps after placement | P5 |
| `tile_tready` from the pins (650 ps input delay) | met | +67.0 ps pins to flop, +89.0 ps flop to pin | P5 |
| sustained rate | 64/lanes cycles per tile, tile_rate at most 64.64 | 4.00 cycles per tile at 16 lanes (tile_rate 64.0) | B2 |
| level-0 latency | bound in the writer within 9 cycles | 14 cycles to the first write request, limit 15 at the ports | B2 |
| placed cells | about 50,000 planned, ceiling 100,000 | 85,512 (taps and SRAMs aside) | P5 |
| utilization, outline | 54%, 3:2 | 54.2%, 199.260 x 132.840 um | P5 |
| routing layers | signals M1 to M7 | M7 set, no signal above it | P5 |
| SLVT share | at most 25% of cells | 0% (LVT 99.83%, RVT 0.17%) | P5 |
| flops behind a clock gate | plan: at least 90% | 96.71% | P5 |
| idle power / full load | at most 15% | 7.7% (estimate, placed netlist, no clock tree) | W1 |
| quarter rate / full load | at most 40% | 32.4% (estimate, placed netlist, no clock tree) | W1 |
| static IR drop | 2% per rail | not measured yet | |
| bench, coverage, mutants | sign-off bars | pass; lines 99.79%, branches 99.18%, mutants 29/30 and 19/20 | B2 |
| setup and hold in every mode, DRC, LVS | sign-off | not run yet (no routed layout) | |

## Closed and open

Closed: the specification and interface, the bit-exact reference model, the
full RTL at 16 lanes, the self-checking bench with its eleven runs, the
constraints of both modes, synthesis, the floorplan, the power grid, scan swap
and stitch, placement at 1.0 GHz, the early sign-off of constraints and taps,
and the project's own checks of the floorplan, the reset state, the threshold
mix and the power ratios.

Open, in `signoff/pending` terms: clock trees, routing, GDS and views, the
full `signoff run` in both modes, the scan flush on a final netlist, IR drop
and sign-off power. The placed cell count is 1.7 times the planned 50,000; the
specification gives the measured size and its causes. The read-back unit's
descriptor select is the tightest path (+6.6 ps) and needs an RTL change
before the clock tree. A first clock tree trial (run C1) met setup at +4.1 ps
after repair, but hold repair added 16,712 buffers, mostly for the direct scan
hops, and still missed by up to 35 ps; the tree builder clocks every clock gate
about 170 ps ahead of its flops, and global routing was stopped before it
finished. The record lists the changes that come next.

## Use

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command (about 40 minutes at 4 threads): bench, coverage and mutants by `signoff`, the model's self-test, the reset check, the flow through placement, the floorplan check and its fault test, the threshold mix and the early sign-off |
| `make place` | synthesis, floorplan, grid, scan swap, placement (stages rerun when their inputs' content changes) |
| `make place-report` | cells, flops, thresholds, utilization and worst paths by unit |
| `make check-floorplan` | the floorplan and scan rules on the placed database |
| `make reset-xcheck`, `make vt-mix`, `make power` | the project's own checks |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |

Documents: `doc/specification.rst` (the design, its sizes and margins),
`doc/interface.rst` (ports, registers and transactions), `doc/integration.rst`
(notes for the chip team) and `doc/design_review.rst` (review findings and the
tests that cover them).
