Runs
====

Each row is one run of the flow or of the sign-off command on the full
design at 16 decode lanes. Slack is the worst setup slack on ``core_clk`` at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainty.
Placement runs use ideal clocks and estimated parasitics, later runs the
built tree with placement or global-route estimates, and sign-off runs
extracted parasitics. Area is the standard-cell area with taps and the four
SRAMs where a run recorded it.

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
     - Area (um2)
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
     - not recorded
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
     - 13,951.8
     - 85,512
     - ``p5_placement.rst``
   * - C1
     - clock tree, repair; global route stopped
     - +4.1 (after repair)
     - 0
     - -35.3 slow, -27.4 fast
     - not known, stopped in overflow iterations
     - not run
     - 54.2% before repair
     - not recorded
     - 106,089
     - ``c1_clock_tree.rst``
   * - C2
     - clock tree, repair, global and detailed route
     - +0.1 (global route)
     - 0
     - +4.9 fast, +17.6 slow
     - 0 on every layer
     - 0
     - 59.8%
     - 14,172.9 (cells at global route)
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
     - 15,398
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
     - 15,398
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
     - not reached
     - 100,178 after repair
     - ``e1_eco.rst``
   * - B1
     - bench on RTL
     - not a layout run
     -
     -
     -
     -
     -
     -
     -
     - ``b1_read_back.rst``
   * - T1
     - hold trace of one endpoint on S2's database
     - not a layout run
     -
     - -28.6 slow, -25.0 fast, equal in both timers
     -
     -
     -
     -
     -
     - ``t1_hold_trace.rst``
   * - ctsA, ctsB
     - clock tree trials on the S2 placement, stopped in repair
     - -914.8 (false paths of the first flow constraints)
     - not recorded
     - not recorded
     - not routed
     - not run
     - 54.2% before the tree
     - not recorded
     - not recorded
     - ``c3_clock_tree.rst``
   * - P6
     - placement of the RTL with the two-bit read length
     - +1.4
     - 0
     - not run
     - not routed
     - not run
     - 54.0%
     - 13,909
     - 85,120
     - ``c3_clock_tree.rst``
   * - C3
     - clock tree, repair, global and detailed route, GDS
     - +27.7 (flow extraction)
     - 0
     - -12.4 fast at one port path (flow extraction)
     - 0 on every layer
     - 0
     - 58.0%
     - 14,948
     - 92,727
     - ``c3_clock_tree.rst``
   * - S3
     - full sign-off of C3's layout
     - +18.3 (extracted)
     - 0
     - +9.6 slow, -2.4 fast (1 endpoint)
     - 0
     - 0
     - 58.0%
     - 14,948
     - 92,727
     - ``s3_signoff.rst``
   * - S4
     - sign-off of C3 after the threshold ECO in one session, stopped after LVS, slack and electrical
     - +18.3 (extracted)
     - 0
     - +15.8 slow, +2.1 fast
     - 0
     - LVS failed: 17 M2 shapes missing from the GDS
     - 58.0%
     - 14,948
     - 92,727
     - ``s6_threshold_eco.rst``
   * - S6
     - sign-off of lvs, drc, slack, electrical, clocks and equiv after the threshold ECO in two sessions
     - +18.3 (extracted)
     - 0
     - +15.8 slow, +2.1 fast
     - 0
     - LVS pass; DRC see record
     - 58.0%
     - 14,948
     - 92,727
     - ``s6_threshold_eco.rst``
   * - R1a
     - release run with gated control state, stopped at global route
     - +8.2 (placement), +23.8 after the tree's repair
     - 0
     - -0.5 fast at one SRAM pin after the tree's repair
     - not reached
     - not reached
     - 54.0% placed
     - not recorded
     - 85,156 placed
     - ``r1a_gated_tree.rst``
   * - R1
     - release run: layout and full sign-off from a clean checkout
     - +12.5 (extracted)
     - 0
     - +10.2 slow, -0.5 fast (1 endpoint)
     - 0
     - 0
     - 58.3%
     - 14,928
     - 93,320
     - ``r1_release.rst``
   * - R2
     - final stage of R1 again with the extended threshold ECO; sign-off of slack, clocks, electrical, lvs and equiv
     - +12.5 (extracted)
     - 0
     - +15.2 slow, +5.0 fast
     - 0
     - LVS pass; DRC not run
     - 58.3%
     - 14,928
     - 93,320
     - ``r2_threshold_eco.rst``
   * - R3
     - release run: layout and full sign-off from a clean checkout of 5186f49
     - +12.0 (extracted)
     - 0
     - +15.5 slow, +5.0 fast
     - 0
     - 0
     - 58.3%
     - 14,928
     - 93,321
     - ``r3_release.rst``
   * - R4
     - release run: final stage of R3 again at 181d580, full sign-off
     - +12.0 (extracted)
     - 0
     - +15.5 slow, +5.0 fast
     - 0
     - 0
     - 58.3%
     - 14,928
     - 93,321
     - ``r4_release.rst``
   * - D1
     - global route, clean checkout of 7682cef in a folder of R3's name length
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``d1_repeatability.rst``
   * - D2
     - global route, clean checkout of 7682cef in a longer folder
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``d1_repeatability.rst``
   * - C4
     - clock tree alone, release flow on R3's placement
     - not run (no repair)
     - not run
     - not run
     - not routed
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``c8_clock_tree.rst``
   * - C5
     - clock tree alone, own leaves on R3's placement
     - not run (no repair)
     - not run
     - not run
     - not routed
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``c8_clock_tree.rst``
   * - C6
     - clock tree alone, region RTL, builder below region gates
     - not run (no repair)
     - not run
     - not run
     - not routed
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``c8_clock_tree.rst``
   * - C7
     - clock tree alone, region RTL, release flow
     - not run (no repair)
     - not run
     - not run
     - not routed
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``c8_clock_tree.rst``
   * - C8
     - clock tree alone, region RTL, flow of ce77619
     - not run (no repair)
     - not run
     - not run
     - not routed
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``c8_clock_tree.rst``
   * - R5
     - final stage (GDS), clean checkout of ce77619, no sign-off
     - +20.1 (extracted, final ECO's timer)
     - 0
     - +5.0 (extracted, after the final ECO)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
     - 95,665
     - ``r5_flow.rst``
   * - S7
     - sign-off's timing, layout and logic checks on R5
     - +20.1 (sign-off, extracted)
     - 0
     - -7.5 at FF (15 input endpoints)
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``s7_r5_signoff.rst``
   * - D3
     - detailed route, second clean checkout of 2eed549 beside R6
     - +20.1 (global-route estimates)
     - 0
     - +4.6 at FF (global-route estimates)
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``d3_repeatability.rst``
   * - R6
     - full flow from a fresh clean checkout of 2eed549, sign-off stopped
     - +12.1 (extracted, final ECO's timer)
     - 0
     - -2.6 at FF (sign-off, 55 input endpoints)
     - 0
     - 0 (router), LVS pass
     - not recorded
     - not recorded
     - not recorded
     - ``r6_release.rst``
   * - R7
     - final stage of R6 with c5797ce, full sign-off (FAIL: die-area goal)
     - +13.0 (sign-off)
     - 0
     - +10.2 slow, +3.1 fast (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 57.7% (die of 26,685 um2)
     - 14,979 (cells 13,855, SRAMs 1,124)
     - 96,114
     - ``r7_release.rst``
   * - F1
     - CI (flow through placement) of cc603c3, outline frozen at release
       1.1's die; floorplan check failed
     - not recorded
     - not recorded
     - not run
     - not routed
     - not run
     - 56.1% placed (54.4% at the floorplan)
     - not recorded
     - not recorded
     - ``r7_release.rst``
   * - P7
     - placement of 3514f41 at the frozen outline, enable tree by location
     - -2.1
     - -24.8
     - not run
     - not routed
     - not run
     - 55.0% placed (54.4% at the floorplan)
     - 14,161 (cells 12,936, taps 101, SRAMs 1,124)
     - 91,404 with taps
     - ``p7_enable_tree.rst``
   * - R8
     - release run of 1.2: fresh clean checkout of 3514f41, GDS and full
       sign-off (PASS)
     - +21.4 (sign-off)
     - 0
     - +3.2 slow, +4.5 fast (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 57.2% with taps (die of 26,469.7 um2)
     - 14,637 (cells 13,514, SRAMs 1,124)
     - 94,395
     - ``r8_release.rst``
   * - D4
     - second clean checkout of 3514f41 beside R8; cut off in detailed route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded
     - ``d4_repeatability.rst``
   * - D5
     - two clean checkouts of 3514f41 on another machine: GDS in both,
       full sign-off in one (FAIL: record, compared with release 1.1's that
       3514f41 holds)
     - +21.4 (sign-off)
     - 0
     - +3.2 slow, +4.5 fast (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 57.2% with taps (die of 26,469.7 um2)
     - 14,637 (cells 13,514, SRAMs 1,124)
     - 94,395
     - ``d5_repeatability.rst``
   * - R9
     - release run of 1.2: fresh clean checkout of 36c6b69 (3514f41's
       design, R8's record), GDS and full sign-off (PASS, record compared)
     - +21.4 (sign-off)
     - 0
     - +3.2 slow, +4.5 fast (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 57.2% with taps (die of 26,469.7 um2)
     - 14,637 (cells 13,514, SRAMs 1,124)
     - 94,395
     - ``r9_release.rst``
   * - R10
     - sign-off of the rate mends; stopped on input hold at FF, then on
       the port skew of a scan chain's last flop
     - +22.6
     - 0
     - -1.4 fast, then +0.7 fast after the final-stage rerun (sign-off)
     - 0
     - 0
     - 55.4% placed
     - not recorded
     - not recorded
     - ``r10_release.rst``
   * - R11
     - tree stage to detailed route in R10's checkout; stopped
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 55.4% placed
     - not recorded
     - not recorded
     - ``r10_release.rst``
   * - R12
     - release run of 1.3, SIGNOFF PASS
     - +20.5
     - 0
     - +11.7 slow, +0.4 fast (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 57.7% with taps (die of 26,469.7 um2)
     - 14,772 (cells 13,649, SRAMs 1,124)
     - 95,543
     - ``r10_release.rst``


The synthesized netlist of P5 has 89,114 cells and 16,755 flops (run S5 in
the specification). ``floorplan.png`` is the final database of R12, drawn by ``make
floorplan-picture``. ``routed.png`` is the routed database of
C2 without its power grid, and ``placed.png`` the placed database of P5, both
drawn by
``scripts/layout_picture.py``: the four SRAMs stand in the middle band, the
level-1 pair west of the centre and the level-2 and level-3 pair east of it,
each pair with its pin edges facing across a 24 um channel.

Runs B2 and W1
--------------

B2 is ``signoff run signoff/coot_hzp.toml --only
lock,design,bench,coverage,mutants`` on the RTL of commit 700f579 after the
read-back decision of B1. Every check passed: 11 bench runs in 3.7 s of
simulation, lines 99.79% and branches 99.18% covered, mutants 29 of 30 over
all modules and 19 of 20 in control logic. The survivor over all modules was
the level-5 sequencer's ``last`` flag stuck at zero, which shows only when
three level-5 releases wait at once; ``test=axi`` now reaches it (30 of 30
since commit e4ed746). The control survivor is a level-9 queue pointer bit
that no port can reach; the specification (Verification) gives the argument.

W1 is ``scripts/power_ratio.sh`` on the placed database of P5 at TT, 0.7 V,
25 C, with the activity of the bench runs ``test=idle``, ``test=quarter`` and
``test=workload`` over their steady-state windows, simulated on the placed
netlist. Standard-cell power was 0.916 mW at idle, 3.838 mW at a quarter of
the rate and 11.861 mW at full rate, ratios of 7.7% and 32.4%; the four SRAMs
drew 0.52, 0.85 and 1.87 mW. These are estimates: the database has no clock
tree, so clock buffers and their switching are missing, and the parasitics
are placement estimates.

Run M1
------

M1 is ``scripts/rate_sweep.sh``: the two rate jobs of ``test=axi`` over
write and read latency at 16 and 8 lanes, on the RTL and bench of commit
eda69c6 (``m1_rate.rst``). It does not lay anything out, so it has no row
above.
