Run R8: release run of 1.2
==========================

R8 is ``SIGNOFF_RECORD=1 make signoff`` from a fresh clean checkout of
commit 3514f41 beside the locked limits, with an empty build folder, on 4
threads up to placement and 8 after. The commit keeps the outline frozen at
release 1.1's die and builds the scan enable tree by location (run P7), so
that the region gates' RTL places at 55.0%, inside the floorplan check. The
placement is the same as P7's: setup -2.1 ps and TNS -24.8 ps at SS with
ideal clocks. The layout reached the GDS in 1 hour 51 minutes, and the
sign-off command and the own checks took 41 minutes more.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 3:00, 1:30
     - 54.4% at the frozen outline of 199.260 x 132.840 um
   * - placement
     - 13:00
     - enable tree of 762 buffers, then repair of 741 nets with 1,094
       buffers; 55.0% placed
   * - clock tree
     - 11:09
     - 4,151 hold buffers; every setup and hold endpoint repaired on
       placement estimates
   * - global route
     - 14:34
     - no overflow, 696,719 um; 161 hold buffers
   * - detailed route
     - 49:04
     - 0 violations, 534,220 um
   * - final stage
     - 19:00
     - threshold ECO: hold from -2.1 to +3.2 ps, setup 23.4 to 20.9 ps in
       the flow's timer, 148 cells moved

.. code-block:: text

   hold before: -2.1 ps, setup before: 23.4 ps
   late round 1: 0 registers later than 45 ps, 0 clock buffers moved
   round 1: 107 paths below 5.0 ps, 144 cells moved, hold now 3.2 ps
   round 2: 2 paths below 5.0 ps, 4 cells moved, hold now 3.2 ps
   capture round 1: 0 input paths below 5.0 ps, 0 clock groups tried, 0 kept, hold now 3.2 ps
   slew round 1: 0 drivers of slow edges, 0 cells moved
   hold after: 3.2 ps, setup after: 20.9 ps, 148 cells moved

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 351 s
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed, 342 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coot_hzp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   14 passed, 0 failed

Every own check passed: clock report, scan flush and its fault test, reset
X-check and its fault test, floorplan check, Vt mix and its fault test,
power ratios and their fault test, views, and the integration trial (all
eight flat figures within 0.1 ps of sign-off). The stage times for synthesis,
floorplan and placement are read from the log files' dates, since the
continuous-integration run of 3514f41 shared the machine with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (derived outline)
     - R8
   * - die (um), area (um2)
     - 200.070 x 133.380, **26,685** (miss)
     - 199.260 x 132.840, 26,469.7
   * - worst setup, SS (ps)
     - +13.0
     - +21.4 (``tile_tvalid`` into ``u_tile_rx.tile_tready_reg``)
   * - worst hold, SS and FF (ps)
     - +10.2, +3.1
     - +3.2, +4.5
   * - worst slew (ns)
     - 0.2986 at SS
     - 0.2936 at SS, 0.2060 at TT, 0.1902 at FF
   * - worst port register against the mean at SS (ps)
     - 32.4
     - 43.2 (``u_axi_tracker.b_in_error_reg``)
   * - clock-pin slew at TT (ps)
     - 39.9
     - 41.6
   * - ``core_clk`` arrival at SS: mean, spread (ps)
     - 367, 134
     - 359, 145
   * - static IR drop, VDD / VSS
     - 0.76% / 0.84%
     - 0.72% / 0.80%
   * - wire (um), routed cells
     - 537,210, 96,114
     - 534,221, 94,395
   * - standard-cell power: full (mW), idle, quarter
     - 15.04, 5.8%, 31.4%
     - 15.03, 5.7%, 31.3%
   * - clock tree at full rate / idle (mW)
     - 3.24 / 0.64
     - 3.22 / 0.62
   * - total power on the workload (mW)
     - 24.9
     - 24.9
   * - SLVT share of cells
     - 0.36%
     - 0.50%

The worst hold path at SS is a scan hop inside the block,
``u_axi_tracker.m_axi_araddr[7]_reg`` into the scan input of
``u_writer.g_slot[3].data[47]_reg``, and at FF an input,
``tile_tdata[332]`` into ``u_tile_rx.lane_delta8[180]_reg``. Both are
below the 5 ps that the final ECO aims at, and the capture-clock step found
no input path to move. The worst port register stands 43.2 ps from the mean
at SS, within the 50 ps limit but closer to it than in R7, and the tree's
spread rose from 134 to 145 ps. The run wrote ``runs/signoff.csv``, which is
committed as release 1.2's record.

After the run, ``signoff run signoff/coot_hzp.toml --release`` in the same
checkout, with the ``runs/signoff.csv`` that R8 wrote, judged the release
bars and compared the record in 42 minutes:

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS coot_hzp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
