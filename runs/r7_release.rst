Run R7: the final stage of R6 again, with the capture-clock step
================================================================

R7 is ``SIGNOFF_RECORD=1 make signoff`` in the checkout of run R6 (a fresh
clean checkout of 2eed549), brought forward to commit c5797ce with ``git
pull``. That commit changes only the final threshold ECO, so make reran the
final stage alone (fill, extraction, threshold ECO, report and GDS) on R6's
routed database, then the sign-off command in full beside the own checks.
Run D3 gave R6's database through detailed route from a second clean
checkout, but no fresh checkout of c5797ce was run through the final stage.

Final stage
-----------

.. code-block:: text

   port budgets of core_clk count from u_level_engine.g_position[8].row[2]_reg/CLK
   hold before: -5.9 ps, setup before: 29.3 ps
   round 5: 177 paths below 5.0 ps, 0 cells moved, hold now -4.0 ps
   capture round 1: 177 input paths below 5.0 ps, 17 clock groups tried, 17 kept, hold now -1.0 ps
   capture round 2: 163 input paths below 5.0 ps, 9 clock groups tried, 9 kept, hold now 1.3 ps
   capture round 3: 100 input paths below 5.0 ps, 6 clock groups tried, 5 kept, hold now 3.4 ps
   capture round 4: 10 input paths below 5.0 ps, 3 clock groups tried, 2 kept, hold now 3.4 ps
   capture round 5: 1 input paths below 5.0 ps, 1 clock groups tried, 0 kept, hold now 3.4 ps
   hold after: 3.4 ps, setup after: 12.1 ps, 315 cells moved

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 2141 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 26685 (at most 26470)
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL coot_hzp (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``goals`` passed, among them bench (16 runs), coverage,
mutants (29 of 30, 19 of 20), gate-level simulation, equivalence, RTL
against the netlist, DRC, LVS, routing, slack, electrical, clocks, power and
IR drop. Every own check passed (13 of 14 steps; the fourteenth is the
sign-off command): clock report, scan flush and its fault test, reset
X-check and its fault test, floorplan check, Vt mix and its fault test,
power ratios and their fault test, views, and the integration trial and its
fault test.

The failed goal is the die: the floorplan stage derives the outline from the
synthesized area at 54%, and the region gates' RTL synthesized to more
area, so the die grew from 199.260 x 132.840 to 200.070 x 133.380 um, over
the locked 26,469 to 26,470 um2. No run before R7 judged the goals on the
new design (S7 ran no project checks). Commit cc603c3 froze the outline at
release 1.1's rows and sites: the floorplan stood at 54.4% and, in a CI run
of the flow through placement, the placement at 56.1%, which the floorplan
check failed (54% within 2 points). The commit was reverted; the locked die
area and the planned utilization no longer agree for this RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (release 1.1)
     - R7
   * - worst setup, SS (ps)
     - +12.0
     - +13.0 (``tile_tuser[19]`` into ``u_tile_rx.lane_format[29]_reg``)
   * - worst hold, SS and FF (ps)
     - +15.5, +5.0
     - +10.2, +3.1 (``scan_in[13]``)
   * - worst slew (ns)
     - 0.3125 at FF
     - 0.2986 at SS, 0.2211 at TT, 0.2178 at FF
   * - worst port register against the mean at SS (ps)
     - 43.7
     - 32.4
   * - clock-pin slew at TT (ps)
     - 47.0
     - 39.9
   * - ``core_clk`` arrival at SS: mean, spread (ps)
     - 353, 87
     - 367, 134
   * - static IR drop, VDD / VSS
     - 1.01%
     - 0.76% / 0.84%
   * - wire (um), routed cells
     - 523,889, 93,321
     - 537,210, 96,114
   * - standard-cell power: full (mW), idle, quarter
     - 17.99, 14.1%, 36.6%
     - 15.04, 5.8%, 31.4%
   * - total power on the workload (mW)
     - 27.8
     - 24.9
   * - die area (um2)
     - 26,469.7
     - **26,685** (miss)

No net needed a threshold move for slew (the ECO's slew step found none),
and the worst slew, 0.2986 ns at SS, is within the 0.30 ns aimed at. The
``--release`` run was not made, since the verdict is not a pass. The
``runs/signoff.csv`` that R7 wrote was not committed: it records a failing
layout, and the committed record stays that of release 1.1 (R4).
