Run R1: the release run
=======================

R1 is ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of commit
0f6693b, with an empty build folder: synthesis, floorplan, placement, the
clock tree, routing and the final stage with its threshold ECO, then the
sign-off command in full beside the project's own checks, the hand-off views
and the integration trial. Against C3 and S3 the RTL has 35 more clock gates
over the control state of the level engine, the read-back unit, the writer
and the tracker's counters (DR-25) and ``STATUS.BUSY`` mended after a core
reset (DR-24). The flow repairs slew with a 10% margin at global route and
cuts every clock leaf until each part is within 40 um (run R1a).

Layout
------

Placement repeated R1a exactly (85,156 cells, 54.0%, +8.2 ps at SS with ideal
clocks). The tree stage split 24 leaves, some in up to five parts, and the
scan order cut the hops between leaf clock nets from 10,676 to 2,761.

.. code-block:: text

   slack repaired core_clk slow setup 24.4 at u_readback.g_return[4].u_fifo.g_slot[1].u_gate.u_icg/ENA
   slack repaired core_clk fast hold -0.5 at u_level_engine.u_l2.u_ram/raddr_in[0]
   [INFO GRT-0018] Total wirelength: 665380 um
   [INFO RSZ-0032] Inserted 1601 hold buffers.
   slack routed core_clk slow setup 17.5 at u_readback.g_return[8].u_fifo.g_slot[1].u_gate.u_icg/ENA
   slack routed core_clk fast hold 4.9 at u_readback.s5_half[3]_reg/D
   worst flop clock pin slew, all corners: 55.4 ps at u_ahb_regs.config_base[148]_reg/CLK

Global routing had no overflow (M2 50.0%, M3 35.4%, M4 25.9%). Repair on
global-route parasitics took setup from -79.9 ps to +23.2 ps. Detailed
routing ended with 0 violations, 523,834 um of wire and 991,654 vias, in 68
minutes on 8 threads. The final stage's threshold ECO moved 26 cells of hold
paths and 3 drivers of slow edges:

.. code-block:: text

   hold before: -2.9 ps, setup before: 12.5 ps
   round 1: 58 paths below 5.0 ps, 26 cells moved, hold now -0.5 ps
   slew round 1: 3 drivers of slow edges, 3 cells moved
   hold after: -0.5 ps, setup after: 12.5 ps, 29 cells moved

The clock report on the final database:

.. code-block:: text

   arrival core_clk   slow  registers  16247 min  309.7 mean  352.6 max  402.7 spread  93.0 ps
   arrival core_clk   fast  registers  16247 min  185.1 mean  210.5 max  243.4 spread  58.4 ps
   worst flop clock pin slew, all corners: 51.3 ps at u_level_engine.u_l3up_pipe.fetch_level[1]_reg/CLK
   worst sram clock pin slew, all corners: 63.3 ps at u_level_engine.u_l2.u_ram/rclk
   ports tile      slow     3 registers, worst  +29.0 ps from the core_clk mean at u_tile_rx.tile_tready_reg/CLK
   ports m_axi_ar  slow     1 registers, worst  +40.9 ps from the core_clk mean at u_axi_tracker.m_axi_arvalid_reg/CLK

Sign-off
--------

The sign-off command gave SIGNOFF FAIL after 52 minutes, on two misses of
under a picosecond and one pending row that no longer matched a failure:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row coot_hzp:electrical: remove the row
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000507 ns (at least 0), u_level_engine.u_l3up_scoreboard.g_bank[6].g_slot[97].g_used.mask[2]_reg/QN to u_level_engine.u_l3up_pipe.update_slot[0]_reg/SI; 1 of 34186 endpoints miss
           fail hold/scan_shift/FF: -0.000507 ns (the same hop)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.050082 ns (at most 0.05), u_axi_tracker.b_in_error_reg/CLK at 0.4027, mean 0.3526; 1 of 981 port registers over
   SIGNOFF FAIL coot_hzp (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them equivalence, the RTL comparison, LVS,
DRC, IR drop (1.01%), power and the bench, coverage (99.79% of lines, 99.46%
of branches) and mutants (30 of 30, 18 of 20 in control logic). ``lock`` was
not applicable because the clean checkout had no locked limits beside it.
The own checks all passed, and the power ratios now meet both limits:

.. code-block:: text

   PASS idle/full standard-cell power 14.1% is within 15.0%, margin 0.9 points
   PASS quarter/full standard-cell power 36.6% is within 40.0%, margin 3.4 points

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 and S6
     - R1
   * - worst setup, SS, extracted (ps)
     - +18.3 (S3)
     - +12.5 (``descriptor_read`` into a slot gate)
   * - worst hold, SS and FF (ps)
     - +15.8, +2.1 (S6)
     - +10.2, -0.5
   * - worst slew at FF (ns)
     - 0.3201 (S6)
     - within 0.32
   * - clock-pin slew at TT (ps)
     - 49.1
     - 46.6
   * - ``core_clk`` insertion and spread at SS (ps)
     - 343, 80
     - 353, 93
   * - worst port register against the mean (ps)
     - 42.5
     - 50.08
   * - flops behind a gate
     - 96.7%
     - 99.2%
   * - idle and quarter-rate power / full
     - 18.4%, 39.4%
     - 14.1%, 36.6%
   * - standard-cell power at idle, full rate (mW)
     - 3.371, 18.330
     - 2.543, 17.985
   * - placed cells after routing
     - 92,727
     - 93,320

Causes of the two misses, read from the reports. The hold miss is a scan
hop from a scoreboard mask flop straight to a merge-pipe flop's scan input,
with no data cell between them. The final threshold ECO moves only data
cells, so it reported the path at -0.5 ps and moved nothing for it. The
port register is the tracker's ``b_in_error``, an ungated flop that sign-off
counts as an ``m_axi_b`` register because the port reaches it through
logic. With the control state gated, the few ungated flops on ``core_clk``
are scattered, and their leaves stand late in the tree. The flow's own port
report walks only through buffers and did not list this register. The
setup slack fell from +18.3 to +12.5 ps on the read-back slot gates, whose
``descriptor_read`` register now has a gated clock.

The floorplan picture of the README and ``runs/floorplan.png`` are this
run's final database.
