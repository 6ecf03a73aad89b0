# Coot-HZP

Coot-HZP rebuilds the hierarchical-Z pyramid of a depth surface in the render
backend of a desktop GPU. It takes compressed 8x8 depth tiles from the
partition's depth cache over a 512-bit AXI4-Stream port, decodes 16 samples
per cycle into a min/max tree, folds the tile bounds into a pyramid of up to
ten levels held in four 128x64 two-port SRAMs, and writes every finished
entry over a 128-bit AXI4 master. Software programs it through an AHB-Lite
slave on a 250 MHz fabric clock. It is one flat ASAP7 macro with a 1.0 GHz
core clock.

![routed layout](runs/routed.png)

The picture is the routed database of run C2 (SRAMs in the middle band, level
1 west and levels 2 to 9 east of the centre).

The design is **not signed off**. It has been taken through the clock tree,
routing and GDS, and `signoff run` has judged it in full: run S2 gave
SIGNOFF OPEN, with every miss on the pending list. Setup misses by 3.8 ps on one path, hold by up to 28.6 ps on 23 scan
hops, and the clock-pin slew, two electrical items, one random RTL comparison
and the idle power ratio are open. The RTL is frozen (see the specification,
section Area).

## Targets and results

Figures come from runs C2, S1 and S2 on the layout that the flow of commit
e113ca1 builds; the RTL is unchanged since 700f579. Runs are described in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, extracted, 5% OCV | -3.8 ps at 1 of 34,156 endpoints (read-back descriptor path) | S1 |
| hold, every mode and corner | at least 0 | -28.6 ps at SS, -25.0 ps at FF, 23 endpoints (scan hops into synchronizers) | S1 |
| fabric clock | 250 MHz | met at every corner | S1 |
| `tile_tready` from the pins (650 ps input delay) | met | met (setup fails at one read-back endpoint only) | S1 |
| sustained rate | tile_rate at most 64.64 | 4.00 cycles per tile at 16 lanes (tile_rate 64.0) | B2, S1 |
| level-0 latency | 15 cycles at the ports | 14 cycles | B2, S1 |
| placed cells | ceiling 100,000 | 85,512 placed, 97,556 routed | P5, C2 |
| utilization, outline | 54%, 3:2 | 54.2% placed (59.8% routed), 199.260 x 132.840 um | P5, C2 |
| routing | M2 to M7, no overflow, no violation | no overflow, 0 violations, 505 mm of wire | C2 |
| clock tree | balanced, port registers near the mean | core_clk 332 ps insertion at SS, 74 ps skew; port skew 40 ps | S1 |
| clock-pin slew | 60 ps at TT | 81.6 ps at 9 of 16,755 flops | S1 |
| DRC, LVS, antenna | sign-off | pass (DRC sampled on 56 of 280 windows) | S1 |
| static IR drop | 2% | 1.06% at 28.5 mW (SRAMs 9.9 mW) | S1 |
| SLVT share | at most 25% of cells | 0% | S1 |
| flops behind a clock gate | at least 90% | 96.7% | S1 |
| idle power / full load | at most 15% | 17.2% (final database, placement wire estimates) | S1 |
| quarter rate / full load | at most 40% | 38.6% (same) | S1 |
| bench, coverage, mutants, gate-level simulation | sign-off bars | pass; lines 99.79%, branches 99.18%, mutants 29/30 and 19/20 | S1 |
| scan flush of all 16 chains | own script | pass on the final netlist, fails on an opened chain | S1 |

## Closed and open

Closed: the specification and interface, the reference model, the RTL at 16
lanes (frozen), the bench with eleven runs, constraints for both modes,
synthesis, floorplan and grid, scan swap and stitch, placement, the clock
tree, global and detailed routing without violations, the GDS with the SRAMs
as abstracts, the final netlist and database, and these sign-off checks:
lock, design, bench, coverage, mutants, gate-level simulation, size,
equivalence, structure, crossings, placement, macros, grid, routing, antenna,
power, IR drop, DRC, LVS, corners, parasitics, SDC, constraints and
exceptions. The own checks of scan flush, reset state, floorplan, Vt mix and
gated share pass on the final layout.

Open, each listed in `signoff/pending` with its figure:

- setup, 3.8 ps on the read-back descriptor path into a return-buffer slot
  gate, whose clock gates sit about 170 ps ahead of their flops in the tree;
- hold, 23 scan hops into synchronizer first stages, which the flow's written
  constraints left untimed, so the flow never repaired them;
- clock-pin slew at the typical corner on 9 flops of the widest leaf clusters;
- electrical, 8 pins over the slew limit and `scan_in[15]` without a port
  buffer;
- one random difference from the RTL in cycle 0 on `m_axi_arlen[3]`;
- the idle power ratio, 17.2% against 15%, because the clock tree above the
  gates runs at every cycle.

The timing ECO that should close the first four (`make eco`, run E1) stopped
in detailed routing; `runs/e1_eco.rst` gives the cause and the next changes.
The block is one flat level, so there is no flat timing across a hierarchy
to run.

## Use

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command (about 30 minutes at 4 threads): bench, coverage and mutants by `signoff`, the model's self-test, the reset check, the flow through placement, the floorplan check and its fault test, the threshold mix and the early sign-off |
| `make place` | synthesis, floorplan, grid, scan swap, placement (stages rerun when their inputs' content changes) |
| `make cts`, `make grt`, `make route`, `make layout` | clock tree, global route, detailed route, and the final database, netlist, parasitics and GDS (8 threads, about 2 hours after placement) |
| `make signoff` | the layout, then `signoff run` in full beside the own checks: clock report, scan flush and its fault test, reset check, floorplan, Vt mix, power ratios (about 50 minutes after the layout) |
| `make eco` | timing ECO on the routed database (does not finish yet, run E1) |
| `make place-report` | cells, flops, thresholds, utilization and worst paths by unit |
| `make check-floorplan` | the floorplan and scan rules on the placed database |
| `make reset-xcheck`, `make vt-mix`, `make power` | the project's own checks |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases/` |

Documents: `doc/specification.rst` (the design, its sizes and margins),
`doc/interface.rst` (ports, registers and transactions), `doc/integration.rst`
(notes for the chip team) and `doc/design_review.rst` (review findings and the
tests that cover them).
