Run R5: the flow of release 1.2 to GDS
======================================

R5 is ``make grt``, ``make route`` and ``make layout`` from a clean clone of
commit ce77619: the region gates in
the RTL, the clock tree of run C8, repair bounded at 40 loads and 100 um of
wire with a 15% slew margin, no mirroring and no source paths in the
netlist. It was run to judge the new flow past the tree before a release
run, and is not a sign-off run.

Placement
---------

Global placement took 12 minutes. The repair after it found 394 nets over
40 loads, 32 wires over 100 um and 3 slew misses, and inserted 1,999
buffers in 427 nets (+2.6% of cell area), the scan enable's tree among them.
The wire bound made that repair take 14 minutes, against about one minute
without it, so the next commit (4bd4af4) dropped the wire bound. In CI the
repair at 40 loads alone then took 603 s, against 68 s at 30 loads, and
commit e103972 bounds fanout at 30. Setup after
placement was -2.7 ps at SS with ideal clocks (TNS -33.2 ps), against +8.2 ps
in R3.

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0035] Found 394 fanout violations.
   [INFO RSZ-0037] Found 32 long wires.
   [INFO RSZ-0038] Inserted 1999 buffers in 427 nets.
   Took 857 seconds: source /work/r5/flow/place_resize.tcl

Clock tree
----------

.. code-block:: text

   gate leaves: 353 gates, 8 region gates, 123 copies
   gate arrivals: core_clk, 423 gates from 247.8 to 396.1 ps, 68 padded up to 364.6 ps
   arrival core_clk   slow  registers  16247 min  296.0 mean  370.1 max  416.0 spread 120.1 ps
   arrival core_clk   fast  registers  16247 min  173.2 mean  213.4 max  243.5 spread  70.4 ps
   worst flop clock pin slew, all corners: 53.4 ps at gen_lane[4].u_lane.operand_valid_reg/CLK
   slack repaired core_clk slow setup 20.0 at u_readback.g_return[0].u_fifo.g_slot[2].u_gate.u_icg/ENA
   slack repaired core_clk slow hold 5.7 at u_level_engine.u_l1_scoreboard.g_bank[14].g_slot[232].g_used.parity_reg/SI
   slack repaired core_clk fast hold 4.8 at u_cfg_cdc.cfg_base[267]_reg/SI
   [INFO RSZ-0032] Inserted 4732 hold buffers.

Before repair the tree stage missed setup by 186 ps at SS, mostly on the
read-back return buffers and their slot-gate enables, and on the enable of a
copy of a region gate (``gateclone_region7_5/ENA``, the worst endpoint at
-51.9 ps at one point of the repair).
Repair met every path with the 20 ps margin. The port registers sat within
23.8 ps of their clock's mean arrival. The 4,732 hold buffers are 1,091 more
than at the same stage of R3, the cost of the spread (120 ps against 94).

Power at the tree stage, ``make power`` with ``POWER_PARASITICS=placement``
on the repaired tree database, estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard-cell power (mW)
     - Full rate
     - Quarter rate
     - Idle
   * - R3's tree database (release 1.1)
     - 17.58
     - 6.51 (37.1%)
     - 2.59 (14.7%)
   * - R5
     - 14.95
     - 4.73 (31.6%)
     - 0.90 (6.0%)
   * - R5 clock tree: trunk, gates, behind the gates, ungated leaves
     - 0.36, 0.53, 2.14, 0.28
     - 0.36, 0.21, 0.68, 0.28
     - 0.36, 0.03, 0.00, 0.28

Global route
------------

Global routing took 20 minutes, against 46 in R3, with no overflow (24.6%
of the resources used, M2 51%) and 697,265 um of wire against 665,390. Repair
inserted 803 hold buffers, against 1,602 in R3.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 697265 um
   [INFO RSZ-0032] Inserted 803 hold buffers.
   slack routed core_clk slow setup 20.3 at u_readback.g_return[6].u_fifo.g_slot[1].u_gate.u_icg/ENA
   slack routed core_clk slow hold 9.0 at u_level_engine.u_l1_pipe.merge_chain_reg/SI
   slack routed core_clk fast hold -5.4 at gen_lane[13].u_lane.operand_delta[9]_reg/D
   violators routed fast setup 0 hold 1
   arrival core_clk   slow  registers  16247 min  304.5 mean  389.5 max  446.1 spread 141.6 ps
   worst flop clock pin slew, all corners: 59.5 ps at u_level_engine.g_queue[9].u_queue.g_entry[0].entry_data[25]_reg/CLK

Setup keeps its 20 ps margin. One hold path at FF misses by 5.4 ps on
global-route estimates, which the final threshold ECO is there to mend. The
register spread grew from 120 to 142 ps at SS with global-route parasitics,
and the worst clock-pin edge reached 59.5 ps at SS, which is within the
60 ps limit that applies at TT, but leaves no room at SS.

Detailed route
--------------

Detailed routing took 52 minutes at 8 threads and ended with no violation
(5 after the fourth iteration, 0 after the fifth), 532,401 um of wire
(R4: 523,889 um) and 1,009,756 vias.

Final stage and power
---------------------

The final stage's threshold ECO timed the routed database with extracted
parasitics: hold rose from -3.0 to +5.0 ps by 184 threshold moves, setup
stayed at +20.1 ps, and its slew step found no slow edge, so no net relied on
a threshold move for its slew. The flow's own drop analysis gave 7.05 mV on
VDD and 7.48 mV on VSS (1.1% and 1.2% of 0.63 V).

.. code-block:: text

   hold before: -3.0 ps, setup before: 20.1 ps
   slew round 1: 0 drivers of slow edges, 0 cells moved
   hold after: 5.0 ps, setup after: 20.1 ps, 184 cells moved

``make power`` on the final database (routed, extracted at TT, the bench's
three runs passing on its netlist):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard-cell power (mW)
     - Full rate
     - Quarter rate
     - Idle
   * - R4 (release 1.1)
     - 17.99
     - 6.58 (36.6%)
     - 2.54 (14.1%)
   * - R5
     - 15.05
     - 4.73 (31.4%)
     - 0.87 (5.8%)
   * - R5 clock tree: trunk, gates, behind the gates, ungated leaves
     - 0.33, 0.52, 2.11, 0.28
     - 0.33, 0.21, 0.67, 0.28
     - 0.33, 0.03, 0.00, 0.28

.. code-block:: text

   PASS idle/full standard-cell power 5.8% is within 15.0%, margin 9.2 points
   PASS quarter/full standard-cell power 31.4% is within 40.0%, margin 8.6 points

Scan flush
----------

``scripts/scan_flush.py`` on the netlist of R5's global-route database, with
the chains as the tree stage ordered them, shifted a pattern through all 16
chains, so ``scan_en`` opens every region gate and every gate below one:

.. code-block:: text

   chain 15: length 511 inversion 1, 830 bits checked
   SCAN FLUSH PASS: 16 chains, 1340 cycles

What was not run: sign-off and the second checkout in another folder.
