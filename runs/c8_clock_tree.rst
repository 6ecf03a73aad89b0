Runs C4 to C8: the clock tree from the slew target
==================================================

Release 1.1 (run R4) drew 6.16 of its 17.99 mW at full rate in the clock
tree: 2,339 BUFx12 behind the gates served 16,628 flops, 7.1 a buffer, and
the trunk of 177 BUFx12 switched in every cycle. C4 to C8 are trials of the
clock-tree stage alone (the tree, leaf splits and reports, without timing
repair), each judged by its buffers, its register arrivals at SS and FF with
placement parasitics, and ``make power`` with ``POWER_PARASITICS=placement``
(standard-cell power at TT from the bench's activity on the tree's netlist).
That estimate gave 17.58 mW at full rate and 2.59 mW at idle on R4's own
tree database, against 17.99 and 2.54 routed and extracted.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Run
     - Placement
     - Tree
   * - C4
     - R3's (release 1.1 RTL)
     - the release flow: the tree builder for every net, BUFx12
   * - C5
     - R3's
     - own leaves: one buffer below each gate for up to 20 flops within
       20 um, sized from the SS tables; gates copied over 60 um; the builder
       for the trunk only
   * - C6
     - region RTL, fanout bound 20
     - as C5, with the builder also below each region gate
   * - C7
     - as C6
     - the release flow (builder for every net)
   * - C8
     - as C6
     - as C5, with one buffer level below each region gate as well, gates
       sized for a 60 ps edge and early gates padded to the median arrival
       (the flow of commit ce77619)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - C4
     - C5
     - C6
     - C7
     - C8
   * - buffers behind gates
     - 2,339 BUFx12
     - 1,446 BUFx4, 12 BUFx6f
     - 1,511 BUFx4 or x5, and the builder's trees below region gates
     - 2,415 BUFx12, 63 BUFx6f
     - 1,697 BUFx4, 21 BUFx5, 2 BUFx6f
   * - buffers above the gates (trunk and ungated leaves)
     - 224 BUFx12
     - 154 BUFx12
     - not counted apart (134 BUFx12 with the region trees)
     - 103 BUFx12, 21 leaves
     - 50 BUFx12, 21 leaves
   * - the builder's delay buffers, in the counts above
     - 83
     - 6
     - 16
     - 137
     - 14
   * - gate copies, pad buffers
     - none
     - 88, none
     - 89, none
     - none
     - 123, 92
   * - register arrival at SS: mean, spread (ps)
     - 361.7, 93.7
     - 308.8, 118.6
     - 425.9, 305.7
     - 471.8, 159.9
     - 368.8, 124.1
   * - register arrival at FF: mean, spread (ps)
     - 215.6, 50.6
     - 180.8, 62.3
     - 251.2, 167.2
     - 285.0, 99.6
     - 212.0, 68.3
   * - worst flop clock-pin edge, any corner (ps)
     - 57.7
     - 88.0 (no leaf split run)
     - 52.2
     - 50.1
     - 53.2
   * - port registers from the mean, worst (ps)
     - +39.0
     - -20.5
     - +27.6
     - +56.0
     - -13.7
   * - clock tree power, full rate and idle (mW)
     - 6.21, 2.32
     - 3.72, 1.95
     - not measured
     - not measured
     - 3.33, 0.67
   * - standard cells: full, quarter, idle (mW)
     - 17.58, 6.51, 2.59
     - 14.92, 5.54, 2.22
     - not measured
     - not measured
     - 14.60, 4.64, 0.90
   * - idle and quarter ratios
     - 14.7%, 37.1%
     - 14.9%, 37.1%
     - not measured
     - not measured
     - 6.2%, 31.8%

C5 shows the leaves alone: behind-gate power fell from 3.79 to 1.49 mW and
full rate from 17.58 to 14.92 mW, but the trunk still switched in every cycle
and the idle ratio rose to 14.9%. With the region gates, C6 left the trees
below them to the builder, which stacked three BUFx12 levels under an ICGx1
(a 131 ps edge at the stream gate) and put those flops up to 300 ps after the
flops of the gates on the trunk; 245 ps of hold was missing before repair.
C7, the builder for every net, spread 160 ps and put a tile port register
56 ps from the mean, over the 50 ps limit. C8 builds one buffer level below
region gates as well, so each flop is one or two gate-and-buffer levels deep,
sizes every gate until its edge is within 60 ps, and pads 66 gates (92
BUFx4) behind their outputs up to the median. Its spread of 124 ps at SS is
30 ps over R4's, and the power is within the targets of release 1.2 with
margin at the tree stage.

.. code-block:: text

   gate arrivals: core_clk, 423 gates from 252.2 to 395.9 ps, 66 padded up to 363.4 ps
   gate arrivals: core_clk after padding, 295.5 to 418.4 ps
   arrival core_clk   slow  registers  16247 min  295.2 mean  368.8 max  419.2 spread 124.1 ps
   PASS idle/full standard-cell power 6.2% is within 15.0%, margin 8.8 points
   PASS quarter/full standard-cell power 31.8% is within 40.0%, margin 8.2 points

Run R5 built the same tree in the full flow of ce77619 (its own placement,
fanout bound 40): 120.1 ps of spread at SS and 70.4 ps at FF, port registers
within 23.8 ps of the mean, and after the tree stage's repair +20.0 ps of
setup and +5.7 and +4.8 ps of hold at SS and FF with 4,732 hold buffers,
against 3,641 at the same stage of R3. The wider spread costs about 1,100
hold buffers there (record ``r5_flow.rst``).

What was not run: timing repair, global route and hold buffers on any of
these trials (R5 runs the flow of ce77619 to GDS), TT
clock-pin edges (the edges above are the worst over SS and FF, which bounds
TT), and a second padding pass, which might tighten the 124 ps. C6 to C8
stand on a placement with a fanout bound of 20; the flow now bounds fanout
at 30. C5's worst edge was measured before the leaf splits that the
flow runs.
