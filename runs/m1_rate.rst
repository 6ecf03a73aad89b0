Run M1: rate against write and read latency
===========================================

M1 is ``scripts/rate_sweep.sh`` on the RTL and bench of commit eda69c6
(the script itself is committed just after it): the bench built at 16
and at 8 decode lanes (the 8-lane build from a copy of the top with the
other parameter default), and the ``test=axi`` run repeated with
``+wide_write_latency=N`` or ``+readback_read_latency=N``. The two rate jobs
at the end of that run are a 4096 x 64 surface of raw tiles at full rate,
measured from the first tile to the last, and a rectangle 32 tiles wide with
both level-0 side columns read back, measured between tiles n/4 and 3n/4.
A write response comes N cycles after the later of AW and W and is taken on
the next edge, so the round trip is N + 1 cycles. Reads return their first
beat N cycles after AR.

Before the mends (commit 78b5209) the same run gave 4.06 cycles per tile on
the wide surface at N = 40, with 4,136 writes for 4,096 tiles, and 6.02 on
the rectangle at N = 448 (14W). The writer now keeps level-0 pairs whole
and read-back grants a side entry once one entry is free (commit fc7be85).

Writes on the wide surface
--------------------------

The job makes 3,439 writes for its 4,096 tiles at 16 lanes and 3,455 at 8
(0.84 per tile, counted from the AW lines of ``+trace``): 2,048 level-0
pairs, and 1,391 writes for the 1,407 entries of levels 1 to 9. The last
tile row completes a parent at every level, so it needs 256 + 256 + 128 +
64 + ... + 1 = 767 writes for 512 tiles, about 1.5 a tile. At 16 lanes
that is a write every 2.7 cycles, and 16 outstanding writes cover a round
trip of about 43 cycles; at 8 lanes, about 85.

.. list-table:: Wide surface, cycles per tile
   :header-rows: 1

   * - Write latency N
     - 16 lanes
     - 8 lanes
   * - 40
     - 4.00
     - 8.00
   * - 42
     - 4.00
     -
   * - 43
     - 4.01
     -
   * - 46
     - 4.03
     -
   * - 48
     - 4.04 (over 64.64)
     -
   * - 60
     - 4.18
     - 8.00
   * - 80
     - 4.57
     - 8.00
   * - 90
     - 4.90
     - 8.00
   * - 91
     -
     - 8.02
   * - 92
     -
     - 8.00
   * - 95
     -
     - 8.04
   * - 100
     - 5.19
     - 8.07
   * - 110
     -
     - 8.14 (over 8.08)

At 16 lanes the full rate holds to a 43-cycle round trip and the 64.64 goal
to 47 cycles. At 8 lanes the full rate holds to 91 cycles, and the goal
(8.08) to 101. Beyond 91 cycles the 8-lane figure does not rise
steadily (8.02 at N = 91, 8.00 at 92), since the backlog of the last row
meets the end of the job at a different point for each latency.

Read-back at the rectangle's sides
----------------------------------

.. list-table:: Rectangle 32 tiles wide, cycles per tile over the middle half
   :header-rows: 1

   * - Read latency T
     - 16 lanes
     - 8 lanes
   * - 448 (14W)
     - 4.00
     -
   * - 480 (15W)
     - 4.00
     -
   * - 496 (15.5W)
     - 4.00
     -
   * - 511
     - 4.11
     -
   * - 512 (16W)
     - 4.12
     -
   * - 544 (17W)
     - 4.42
     -
   * - 960 (30W)
     -
     - 8.00
   * - 992 (31W)
     -
     - 8.00
   * - 1,024 (32W)
     -
     - 8.12
   * - 1,088 (34W)
     -
     - 8.73

The bound of the Read-back return buffers section, T below 16W at 16 lanes
and 32W at 8, holds: eight level-0 entries are now in flight. The sweep did
not vary W: only W = 32 was run.
