Runs
====

Each row is one run of the flow or of the sign-off command on the full
design at 16 decode lanes. Slack is the worst setup slack on ``core_clk`` at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty.
Placement runs use ideal clocks and estimated parasitics, later runs the
built tree with placement or global-route estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Cells
     - Record
   * - P1
     - placement, no scan
     - +43.3
     - 0
     - not run
     - not routed
     - not run
     - 45.7%
     - not recorded
     - ``p1_outline.rst``
   * - P3
     - placement with scan swap and stitch
     - -380.7
     - not recorded
     - not run
     - not routed
     - not run
     - 54.1%
     - not recorded
     - ``p3_lost_exceptions.rst``
   * - P4
     - placement
     - +6.6
     - 0
     - not run
     - not routed
     - not run
     - 54.2%
     - 85,512
     - ``p3_lost_exceptions.rst``
   * - P5
     - placement
     - +6.6
     - 0
     - -11.9 (FF, ideal clocks)
     - 0.32% of tiles in the placer's estimate
     - not run
     - 54.2%
     - 85,512
     - ``p5_placement.rst``
   * - C1
     - clock tree, repair; global route stopped
     - +4.1 (after repair)
     - 0
     - -35.3 slow, -27.4 fast
     - not known, stopped in overflow iterations
     - not run
     - 54.2% before repair, cells +8.3% after
     - 106,089
     - ``c1_clock_tree.rst``
   * - C2
     - clock tree, repair, global route
     - +0.1 (global route)
     - 0
     - +4.9 fast, +17.6 slow
     - 0 on every layer
     - not run
     - 54.2% before the tree
     - about 97,600
     - ``c2_clock_tree.rst``
   * - S1
     - full sign-off of C2's layout
     - -3.8 (extracted)
     - -3.8
     - -28.6 slow, -25.0 fast
     - 0
     - 0 (sampled, 56 of 280 windows)
     - 59.8%
     - 97,556
     - ``s1_signoff.rst``
   * - S2
     - full sign-off of C2's layout, with the S1 fixes
     - -3.8 (extracted)
     - -3.8
     - -28.6 slow, -25.0 fast
     - 0
     - 0 (sampled)
     - 59.8%
     - 97,556
     - ``s1_signoff.rst``
   * - E1
     - timing ECO, stopped in detailed routing
     - -3.8 before repair
     - not reached
     - -8.6 in the flow before repair
     - not reached
     - not reached
     - not reached
     - 100,178 after repair
     - ``e1_eco.rst``
   * - B1
     - bench on RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``b1_read_back.rst``

The synthesized netlist of P5 has 89,114 cells and 16,755 flops (run S5 in
the specification). ``routed.png`` is the routed database of C2 without its power grid, and
``placed.png`` the placed database of P5, both drawn by
``scripts/layout_picture.py``: the four SRAMs stand in the middle band, the
level-1 pair west of the centre and the level-2 and level-3 pair east of it,
each pair with its pin edges facing across a 24 um channel.

Runs B2 and W1
--------------

B2 is ``signoff run signoff/coot_hzp.toml --only
lock,design,bench,coverage,mutants`` on the RTL of commit 700f579 after the
read-back decision of B1. Every check passed: 11 bench runs in 3.7 s of
simulation, lines 99.79% and branches 99.18% covered, mutants 29 of 30 over
all modules and 19 of 20 in control logic. The one control survivor is the
level-5 sequencer's ``last`` flag stuck at zero, which shows only when three
level-5 releases wait at once; the bench has no run that long. A level-9
queue pointer bit that no port can reach is the other survivor.

W1 is ``scripts/power_ratio.sh`` on the placed database of P5 at TT, 0.7 V,
25 C, with the activity of the bench runs ``test=idle``, ``test=quarter`` and
``test=workload`` over their steady-state windows, simulated on the placed
netlist. Standard-cell power was 0.916 mW at idle, 3.838 mW at a quarter of
the rate and 11.861 mW at full rate, ratios of 7.7% and 32.4%; the four SRAMs
drew 0.52, 0.85 and 1.87 mW. These are estimates: the database has no clock
tree, so clock buffers and their switching are missing, and the parasitics
are placement estimates.
