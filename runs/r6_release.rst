Run R6: release run of 2eed549, stopped in sign-off
===================================================

R6 is ``SIGNOFF_RECORD=1 make signoff`` from a fresh clean checkout of commit
2eed549 beside the locked limits, with an empty build folder, on 4 threads up
to placement and 8 after. Run D3, a second clean checkout started beside it,
gave the same database through detailed route. R6 ran to GDS, and its
sign-off found hold at FF short on input paths, which the final threshold
ECO had not mended; the run was stopped after the slack result, and run R7
reran the final stage with commit c5797ce.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Stage
     - Time (D3's logs)
     - Result
   * - synthesis, floorplan
     - 2:14, 0:43
     -
   * - placement
     - 11:28
     - repair at 30 loads a net: 722 nets, 2,803 buffers in 53 s; setup
       -3.0 ps at SS with ideal clocks (TNS -111.7 ps)
   * - clock tree
     - 11:12
     - 161 pads (gates from 340.3 to 396.7 ps at SS after padding);
       registers 275.7 to 399.7 ps at SS (mean 368.7, spread 123.9) and
       159.4 to 243.2 ps at FF (spread 83.7); the 981 port registers of
       ``core_clk`` within -28.6 to +29.1 ps of the mean at SS; 4,462 hold
       buffers; setup +21.9 ps at SS, hold +4.8 ps at FF
   * - global route
     - 19:16
     - no overflow (24.9% of the resources, M2 51.3%), 702,522 um; 693 hold
       buffers; setup +20.1 ps at SS, hold +4.6 ps at FF, no violator;
       worst clock-pin edge 57.5 ps at SS
   * - detailed route
     - 49:49
     - 0 violations after the fifth pass, 537,207 um
   * - final stage
     - about 20 min
     - threshold ECO, reading the extracted parasitics before the
       constraints: hold -5.9 to -4.0 ps, setup 29.3 to 12.1 ps, 278 cells
       moved, no slow edge

The port budgets' reference register was chosen on parasitics in every
stage (commit e27cb59), and the AXI tracker's output registers, 67.6 ps
early in R5, stood within 30 ps of the mean (commit ce0ba15).

Sign-off
--------

Every own check that ran before the stop passed: clock report, scan flush
and its fault test, reset X-check and its fault test, floorplan check, Vt
mix and its fault test. The sign-off command reported, before the stop:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  crossings    8 of 8 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 402 s
   FAIL  slack        34 of 36 items passed, 413 s
           fail hold/func/FF: -0.002583 ns (at least 0), tile_tdata[259] to u_tile_rx.lane_delta16[899]_reg/D; 55 of 34317 endpoints miss, by 0.0507 ns in all
           fail hold/scan_shift/FF: -0.002583 ns (at least 0), tile_tdata[259] to u_tile_rx.lane_delta16[899]_reg/D; 55 of 34317 endpoints miss, by 0.05069 ns in all
   PASS  corners      11 of 11 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 508 s

The missing paths run from ``tile_tdata`` and ``scan_in`` through four RVT
buffers (the input buffer and three hold buffers) into port registers that
stand about 30 ps after the mean at FF. Global-route estimates had given
them +4.6 ps; extracted they lost about 9 ps. The final ECO moves a hold
path's data cells to a slower threshold, and these cells were at the
slowest already, so the ECO left the flow's view at -4.0 ps (sign-off's
-2.6 ps). Commit c5797ce lets the ECO bring such a flop's clock earlier
instead, one clock cell below the trunk at a time; on R6's database it
reached +3.4 ps with setup unchanged at +12.1 ps.
