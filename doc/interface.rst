Coot-HZP interface
==================

Coot-HZP has four interfaces: a 512-bit AXI4-Stream slave that takes depth
tiles from the depth cache, a 128-bit AXI4 master that writes the pyramid and
reads back old bounds, an AHB-Lite slave for the registers with a done
interrupt, and the clock, reset and scan pins. The stream and the master run on
``core_clk`` (1.0 GHz). The registers run on ``fabric_clk`` (250 MHz). The two
clocks are asynchronous. This document gives everything that can be observed
at these ports and registers.

Ports
-----

Budgets are input and output delays relative to the named clock's mean arrival
at the port registers, in functional mode. In scan shift every port has 3.0 ns
at 10 ns. Every output that is not constant is driven straight from a flop.
Every port is specified for a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 8 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - east
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - east
     -
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     -
     - fabric clock, 250 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - west
     - 2.0 ns
     - AHB-Lite HRESETn, active low
   * - ``tile_tvalid``
     - in
     - 1
     - core
     - north
     - 650 ps
     - TVALID
   * - ``tile_tready``
     - out
     - 1
     - core
     - north
     - 650 ps
     - TREADY
   * - ``tile_tdata``
     - in
     - 512
     - core
     - north
     - 650 ps
     - TDATA, beat payload
   * - ``tile_tuser``
     - in
     - 20
     - core
     - north
     - 650 ps
     - TUSER, format and tile position on a tile's first beat
   * - ``tile_tlast``
     - in
     - 1
     - core
     - north
     - 650 ps
     - TLAST, last beat of a tile
   * - ``m_axi_awid``
     - out
     - 4
     - core
     - south
     - 450 ps
     - AWID
   * - ``m_axi_awaddr``
     - out
     - 40
     - core
     - south
     - 450 ps
     - AWADDR
   * - ``m_axi_awlen``
     - out
     - 8
     - core
     - south
     - 450 ps
     - AWLEN
   * - ``m_axi_awsize``
     - out
     - 3
     - core
     - south
     - 450 ps
     - AWSIZE
   * - ``m_axi_awburst``
     - out
     - 2
     - core
     - south
     - 450 ps
     - AWBURST
   * - ``m_axi_awcache``
     - out
     - 4
     - core
     - south
     - 450 ps
     - AWCACHE
   * - ``m_axi_awprot``
     - out
     - 3
     - core
     - south
     - 450 ps
     - AWPROT
   * - ``m_axi_awvalid``
     - out
     - 1
     - core
     - south
     - 450 ps
     - AWVALID
   * - ``m_axi_awready``
     - in
     - 1
     - core
     - south
     - 450 ps
     - AWREADY
   * - ``m_axi_wdata``
     - out
     - 128
     - core
     - south
     - 450 ps
     - WDATA
   * - ``m_axi_wstrb``
     - out
     - 16
     - core
     - south
     - 450 ps
     - WSTRB
   * - ``m_axi_wlast``
     - out
     - 1
     - core
     - south
     - 450 ps
     - WLAST
   * - ``m_axi_wvalid``
     - out
     - 1
     - core
     - south
     - 450 ps
     - WVALID
   * - ``m_axi_wready``
     - in
     - 1
     - core
     - south
     - 450 ps
     - WREADY
   * - ``m_axi_bid``
     - in
     - 4
     - core
     - south
     - 450 ps
     - BID, not used
   * - ``m_axi_bresp``
     - in
     - 2
     - core
     - south
     - 450 ps
     - BRESP
   * - ``m_axi_bvalid``
     - in
     - 1
     - core
     - south
     - 450 ps
     - BVALID
   * - ``m_axi_bready``
     - out
     - 1
     - core
     - south
     - 450 ps
     - BREADY
   * - ``m_axi_arid``
     - out
     - 4
     - core
     - south
     - 450 ps
     - ARID
   * - ``m_axi_araddr``
     - out
     - 40
     - core
     - south
     - 450 ps
     - ARADDR
   * - ``m_axi_arlen``
     - out
     - 8
     - core
     - south
     - 450 ps
     - ARLEN
   * - ``m_axi_arsize``
     - out
     - 3
     - core
     - south
     - 450 ps
     - ARSIZE
   * - ``m_axi_arburst``
     - out
     - 2
     - core
     - south
     - 450 ps
     - ARBURST
   * - ``m_axi_arcache``
     - out
     - 4
     - core
     - south
     - 450 ps
     - ARCACHE
   * - ``m_axi_arprot``
     - out
     - 3
     - core
     - south
     - 450 ps
     - ARPROT
   * - ``m_axi_arvalid``
     - out
     - 1
     - core
     - south
     - 450 ps
     - ARVALID
   * - ``m_axi_arready``
     - in
     - 1
     - core
     - south
     - 450 ps
     - ARREADY
   * - ``m_axi_rid``
     - in
     - 4
     - core
     - south
     - 450 ps
     - RID, not used
   * - ``m_axi_rdata``
     - in
     - 128
     - core
     - south
     - 450 ps
     - RDATA
   * - ``m_axi_rresp``
     - in
     - 2
     - core
     - south
     - 450 ps
     - RRESP
   * - ``m_axi_rlast``
     - in
     - 1
     - core
     - south
     - 450 ps
     - RLAST, not used
   * - ``m_axi_rvalid``
     - in
     - 1
     - core
     - south
     - 450 ps
     - RVALID
   * - ``m_axi_rready``
     - out
     - 1
     - core
     - south
     - 450 ps
     - RREADY
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - west
     - 2.0 ns
     - HSEL
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - west
     - 2.0 ns
     - HADDR, byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - west
     - 2.0 ns
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - west
     - 2.0 ns
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - west
     - 2.0 ns
     - HSIZE
   * - ``ahb_hburst``
     - in
     - 3
     - fabric
     - west
     - 2.0 ns
     - HBURST, not used
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     - west
     - 2.0 ns
     - HPROT, not used
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - west
     - 2.0 ns
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - west
     - 2.0 ns
     - HREADY of the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - west
     - 2.0 ns
     - HRDATA
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - west
     - 2.0 ns
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - west
     - 2.0 ns
     - HRESP
   * - ``irq_done``
     - out
     - 1
     - fabric
     - west
     - 2.0 ns
     - done interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - 40%
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - east
     - 40%
     - scan mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     -
     - east
     - 40%
     - scan chain inputs, chain 15 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - east
     - 40%
     - scan chain outputs

The scan ports are timed at 40% of the period in functional mode. The block
has no LOCK, QOS, REGION or USER signals on the AXI4 master. It reads neither
``m_axi_bid`` nor ``m_axi_rid``, because each direction uses one ID, nor
``m_axi_rlast``, because it counts the beats of every burst from its own
``m_axi_arlen``.

Tile stream
-----------

Beats and tiles
~~~~~~~~~~~~~~~

A beat is transferred on a ``core_clk`` edge at which ``tile_tvalid`` and
``tile_tready`` are both high. A tile is one 8x8 block of depth samples (FP32
bit patterns), numbered i = 8y + x in row-major order, sent in one to four
beats. ``tile_tuser`` is read only on a tile's first beat.

.. list-table:: ``tile_tuser`` on a first beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 19:18
     - format code
   * - 17:9
     - tile row
   * - 8:0
     - tile column

The payload is little-endian and packed without gaps. Payload byte n is
byte (n mod 64) of beat (n div 64), which is
``tile_tdata[8*(n mod 64)+7 : 8*(n mod 64)]``.

.. list-table:: Tile formats
   :header-rows: 1
   :widths: 22 8 52 18

   * - Format
     - Code
     - Payload bytes
     - Beats
   * - cleared
     - 0
     - clear value in bytes 0 to 3
     - 1
   * - base plus 8-bit deltas
     - 1
     - base in bytes 0 to 3, delta i in byte 4 + i
     - 2
   * - base plus 16-bit deltas
     - 2
     - base in bytes 0 to 3, delta i in bytes 4 + 2i (low) and 5 + 2i (high)
     - 3
   * - raw
     - 3
     - sample i in bytes 4i to 4i + 3
     - 4

So with 8-bit deltas, beat 0 holds deltas 0 to 59 and bytes 0 to 3 of beat 1
hold deltas 60 to 63. With 16-bit deltas, beat 0 holds deltas 0 to 29, beat 1
holds 30 to 61 and bytes 0 to 3 of beat 2 hold 62 and 63. A raw beat b holds
samples 16b to 16b + 15. Payload bytes after the format's last byte are
ignored.

Decoded samples and bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

A decoded sample is the clear value (cleared), the base plus the zero-extended
delta modulo 2^32 (delta formats), or the sample itself (raw). A decoded
sample equal to 0x80000000 (-0.0) is then replaced by 0x00000000. Samples
compare as unsigned 32-bit integers, which orders non-negative FP32 values
exactly. Other bit patterns (negative values and NaNs) are compared the same
way without special treatment.

Sample i of the tile at row R and column C covers pixel x = 8C + (i mod 8),
y = 8R + (i div 8). A sample with x >= width or y >= height lies outside the
surface and takes no part in the bound. Every tile of a valid rectangle has at
least one sample inside the surface. A tile's level-0 bound is the pair (min,
max) over its samples inside the surface.

Order and beat count
~~~~~~~~~~~~~~~~~~~~

The tiles of the update rectangle must arrive exactly once each in raster
order: rows ``row_first`` to ``row_last``, and within each row columns
``col_first`` to ``col_last``. The block counts the tiles itself and stores
each bound at the expected position. Edge masks follow from the expected
position as well.

* **Tile out of order.** If the row or column in ``tile_tuser`` on a first
  beat differs from the expected position, ``ERR_ORDER`` is reported with the
  job's done. Nothing else changes. The bound goes to the expected position.
* **TLAST against the format.** The block always takes exactly the format's
  number of beats for a tile. If ``tile_tlast`` is low on the format's last
  beat or high on an earlier beat, ``ERR_TLAST`` is reported with the job's
  done and nothing else changes. The next beat is taken as the first beat of
  the next tile, so one wrong ``tile_tlast`` shifts every later tile of the
  stream.

The job takes exactly as many tiles as its rectangle holds and then ends its
part of the stream. Both errors are sticky for the job.

Flow control
~~~~~~~~~~~~

``tile_tready`` comes from a flop. It is low outside a job, low during a core
reset, and low once the rectangle's last tile has been taken. A beat waiting
at the port while ``tile_tready`` is low is taken by the next job as the first
beat of its first tile. The one exception is the drain after a core reset
(section Drain).

``tile_tready`` rises from idle only after the block has registered
``tile_tvalid`` high. The first beat after idle is therefore taken on the
second rising edge after the one that first samples ``tile_tvalid`` high.
A beat is taken no earlier than one cycle before the first decode group that
needs it. At 16 lanes a tile occupies the lanes for four cycles whatever its
format, so the sustained rate is one tile per four cycles, and back-to-back
raw tiles are taken at one beat per cycle. At 8 lanes it is one tile per eight
cycles. A tile's level-0 bound enters the writer's input register at most nine
cycles after the edge that takes the tile's last beat, when nothing else
competes for it. From the writer's input register to ``m_axi_awvalid`` and
``m_axi_wvalid`` takes six more cycles when the writer is empty and the entry
is written alone (for example the only entry of a one-tile job), so at the
ports the limit reads as at most 15 cycles from the edge that takes the last
beat to the entry's first write request.

The source must follow AXI4-Stream: once ``tile_tvalid`` is high it stays high
with stable ``tile_tdata``, ``tile_tuser`` and ``tile_tlast`` until the beat is
taken.

Job geometry
------------

All values come from the configuration copied at the job's start.

* ``tiles_wide`` = ((width - 1) >> 3) + 1 and ``tiles_high`` =
  ((height - 1) >> 3) + 1, each 1 to 512.
* Level k (0 to 9) has cols_k = ((tiles_wide - 1) >> k) + 1 columns and
  rows_k = ((tiles_high - 1) >> k) + 1 rows. Level 0 holds one entry per
  tile.
* The level count L is the smallest L >= 1 with cols_{L-1} = rows_{L-1} = 1
  (1 to 10). Levels 0 to L-1 are built and written.
* The written range W_k of level k is columns C0_k = ``col_first`` >> k to
  C1_k = ``col_last`` >> k and rows R0_k = ``row_first`` >> k to
  R1_k = ``row_last`` >> k. Every entry of W_k, k < L, is written exactly once
  per job. Nothing else is written.
* Parent (k, R, C), k >= 1, has the children (k-1, 2R+dy, 2C+dx) with dy and dx
  in {0, 1}. A child outside the level-(k-1) grid does not exist. Its parent's
  bound is (min of the children's mins, max of the children's maxes) over the
  children that exist.
* The expanded range E_k of level k >= 1 is the child-level rows 2R0_k to
  min(2R1_k + 1, rows_{k-1} - 1) and columns 2C0_k to
  min(2C1_k + 1, cols_{k-1} - 1). Children in E_k outside W_{k-1} are read
  back from memory, so a parent that straddles the rectangle's edge combines
  new bounds with old ones.
* The expected entry count is the sum over k < L of
  (C1_k - C0_k + 1) (R1_k - R0_k + 1). Its largest value is 349,525, for a
  4096 by 4096 surface.

A start is accepted only with width and height in 1 to 4096,
``col_first`` <= ``col_last`` < ``tiles_wide`` and
``row_first`` <= ``row_last`` < ``tiles_high``. Otherwise it is rejected with
``ERR_CONFIG``.

Memory layout
-------------

Level k is a packed row-major array of 64-bit entries. Entry (k, r, c) is at
byte address

    base_k + 8 (r cols_k + c)

with base_k the 40-bit level base from ``BASE_LO(k)`` and ``BASE_HI(k)``,
16-byte aligned. An entry holds the min in bits 31:0 and the max in bits 63:32,
little-endian. Rows are not padded.

For example, a 100 by 60 pixel surface is 13 by 8 tiles and has five levels:
13 x 8, 7 x 4, 4 x 2, 2 x 1 and 1 x 1 entries. Entry (1, 2, 5) is at
base_1 + 8 (2 x 7 + 5) = base_1 + 0x98, the upper half of the 16-byte word at
base_1 + 0x90. A 24-pixel-wide surface has three level-0 columns, so entry
(0, 1, 0) is at base_0 + 24.

Level k occupies 8 cols_k rows_k bytes. Because reads are 16 bytes wide, the
memory allocated to a level must be that size rounded up to a multiple of 16,
and the levels must not overlap.

AXI4 master
-----------

Writes
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Value
   * - ``m_axi_awid``
     - 0
   * - ``m_axi_awaddr``
     - 16-byte aligned address of the word that holds the entry
   * - ``m_axi_awlen``
     - 0 (every write is one beat)
   * - ``m_axi_awsize``
     - 4 (16 bytes)
   * - ``m_axi_awburst``
     - 1 (INCR)
   * - ``m_axi_awcache``
     - 0011 (normal non-cacheable bufferable)
   * - ``m_axi_awprot``
     - 000
   * - ``m_axi_wstrb``
     - 00FF for an entry with address bit 3 at 0 (data in ``wdata[63:0]``),
       FF00 for bit 3 at 1 (data in ``wdata[127:64]``), FFFF for a pair
   * - ``m_axi_wlast``
     - 1

Two entries of one level at A and A + 8, with A 16-byte aligned, are written
as one pair in two cases. A level-0 entry at A whose neighbour at A + 8 is
written by the same job is always paired with it, whatever entries of other
levels the writer receives between the two. Entries of levels 1 to 9 are
paired greedily in the order in which entries reach the writer, with each such
level-0 pair counted at the place of its second entry. They are paired when
they are consecutive in that order, and an entry at A that is not the last of
its level (row R1_k, column C1_k) waits for the next entry of any level. The
strobes therefore depend on the job and the entry order alone and never on
timing. Every other entry is written alone with half the strobes. Byte lanes whose
strobe is low carry no defined data. The writer can offer AW before, with or
after its W beat, and never waits for ``m_axi_awready`` to offer W or for
``m_axi_wready`` to offer AW. Up to 16 writes (AW accepted, response not yet
received) are outstanding. ``m_axi_bready`` is high whenever the core is out of
reset.

Entries of each level are written in raster order of that level, and level-0
entries in raster order of the rectangle. The order between levels is free.

A write response other than OKAY sets ``ERR_AXI`` for the job, and the write's
entries still count as acknowledged. The memory contents at that address are
then those that the memory left.

Job completion
~~~~~~~~~~~~~~

The block counts acknowledged entries from the job start, two for a pair. The
job is done when this count equals the expected entry count. At
that point every write of the job has received its response, and the count is
reported in ``ENTRIES``.

Read-back
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Value
   * - ``m_axi_arid``
     - 1
   * - ``m_axi_araddr``
     - 16-byte aligned
   * - ``m_axi_arlen``
     - 0 to 3
   * - ``m_axi_arsize``
     - 4 (16 bytes)
   * - ``m_axi_arburst``
     - 1 (INCR)
   * - ``m_axi_arcache``
     - 0011
   * - ``m_axi_arprot``
     - 000

For each level j from 0 to L-2 the block reads the entries of level j at the
positions of E_{j+1} outside W_j, and no others. A beat carries two entries,
the one at address bit 3 = 0 in ``rdata[63:0]``. Every burst stays inside one
64-byte block, so it has at most four beats and never crosses a 4 KB
boundary, and it carries at least one needed entry in each beat. Reads of one
level are issued in raster order of that level, so their addresses never
decrease. The order between levels is free. A beat can be read by two bursts
of one level, when its two entries are needed by two different bursts (for
example the last entry of one row and the first of the next row of a level
with an odd number of columns, or a run that the return buffer's free space
splits in the middle of a beat); each burst then uses its own half.

An entry of a beat that is not needed is discarded. This half can be an entry
that the same job writes, and the order of the read against that write is free,
because the write's strobes never cover the needed half and the discarded half
is never used. No write of the job touches a needed entry, which lies outside
W_j.

``m_axi_rready`` is high whenever the core is out of reset, because a read is
issued only with space reserved for its needed entries. At most 16 bursts are
outstanding, and fewer when that space runs out, whatever the memory does. A
read response other than OKAY sets ``ERR_AXI`` for the job, and the data is
used as returned.

AHB-Lite slave
--------------

The slave decodes a 4 KB window with ``ahb_haddr[11:0]``. A transfer's address
phase is sampled when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
(NONSEQ or SEQ) are high. IDLE and BUSY transfers get a zero-wait OKAY and have
no effect. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and every transfer is
treated as a single access.

* Word transfers (``ahb_hsize`` = 2) to a mapped register complete with OKAY.
  Reads never wait.
* A transfer with any other size, to any address, gets the two-cycle ERROR
  response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) at
  once, without wait states, and has no effect.
* Unmapped addresses read as zero and ignore writes, with OKAY. Unused bits of
  mapped registers read as zero and ignore writes.
* A write to a configuration register (``SIZE``, ``RECT_COLS``,
  ``RECT_ROWS``, ``BASE_LO(k)``, ``BASE_HI(k)``) while the start request or
  its acknowledge is high gets wait states (``ahb_hreadyout`` low) until both
  are low, and then takes effect. Writes to other registers never wait. The
  start handshake passes the synchronizers four times and takes about ten
  fabric cycles.
* A write takes effect at the end of its data phase. A read in the next
  transfer returns the updated register, including status bits that the write
  set or cleared (for example ``BUSY`` after an accepted start).
* A read returns the register as it stands before the edge that samples its
  address phase, with a write that ends on that edge applied.
* While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is
  low and no register is written.
* A word address with ``ahb_haddr[1:0]`` not zero is outside the protocol. Its
  effect is not specified.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Offset
     - Name
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - 0x485A0110
     - [31:16] 0x485A, [15:8] version 0x01, [7:0] ``DECODE_LANES`` (0x10 at
       16 lanes, 0x08 at 8)
   * - 0x004
     - ``CTRL``
     - 0x00000000
     - [0] ``START``, [1] ``IRQ_EN``, [2] ``FLUSHED``
   * - 0x008
     - ``STATUS``
     - see fields
     - [0] ``BUSY``, [1] ``DONE``, [2] ``ERR_ORDER``, [3] ``ERR_TLAST``,
       [4] ``ERR_AXI``, [5] ``ERR_START``, [6] ``ERR_CONFIG``, [7]
       ``DRAINING``, [8] ``CORE_RESET``
   * - 0x00C
     - ``SIZE``
     - none
     - [12:0] width in pixels, [28:16] height in pixels
   * - 0x010
     - ``RECT_COLS``
     - none
     - [8:0] ``col_first``, [24:16] ``col_last``
   * - 0x014
     - ``RECT_ROWS``
     - none
     - [8:0] ``row_first``, [24:16] ``row_last``
   * - 0x018
     - ``ENTRIES``
     - 0x00000000
     - [19:0] entries acknowledged by the last completed job
   * - 0x100 + 8k
     - ``BASE_LO(k)``
     - none
     - [31:4] level-k base address bits 31:4, [3:0] read as zero
   * - 0x104 + 8k
     - ``BASE_HI(k)``
     - none
     - [7:0] level-k base address bits 39:32

k runs from 0 to 9. Registers with reset "none" are the configuration
registers. They have no reset, keep their values through ``ahb_hresetn`` and
are unknown after power-up until written.

.. list-table:: Fields
   :header-rows: 1
   :widths: 22 12 10 56

   * - Field
     - Access
     - Reset
     - Meaning
   * - ``CTRL.START``
     - write 1
     - 0
     - Requests a job. Reads as 0. Rejected with ``ERR_START`` if ``BUSY`` or
       ``CORE_RESET`` reads 1, else rejected with ``ERR_CONFIG`` if the
       configuration is invalid, else starts the handshake.
   * - ``CTRL.IRQ_EN``
     - RW
     - 0
     - Enables ``irq_done``. Every write to ``CTRL`` sets it to bit 1 of the
       data.
   * - ``CTRL.FLUSHED``
     - write 1
     - 0
     - Confirms after a core reset that the depth cache has stopped the old
       stream. Ends the drain. Reads as 0. Ignored while ``CORE_RESET`` reads
       1, and no effect while ``DRAINING`` reads 0.
   * - ``STATUS.BUSY``
     - RO
     - 0
     - The core is in reset, runs a job, drains, completes old AXI transfers
       or reports a done, or the start handshake is in progress.
   * - ``STATUS.DONE``
     - W1C
     - 0
     - A job started by this fabric has completed.
   * - ``STATUS.ERR_ORDER``
     - W1C
     - 0
     - A completed job saw a tile out of order.
   * - ``STATUS.ERR_TLAST``
     - W1C
     - 0
     - A completed job saw ``tile_tlast`` against the format.
   * - ``STATUS.ERR_AXI``
     - W1C
     - 0
     - A completed job received a response other than OKAY.
   * - ``STATUS.ERR_START``
     - W1C
     - 0
     - A start was rejected because the core was busy or in reset, or was
       withdrawn by a core reset.
   * - ``STATUS.ERR_CONFIG``
     - W1C
     - 0
     - A start was rejected because the size or rectangle is invalid.
   * - ``STATUS.DRAINING``
     - RO
     - 0
     - The core drains the tile stream, from the end of a core reset until the
       drain ends.
   * - ``STATUS.CORE_RESET``
     - RO
     - live
     - The core domain is in reset, from the ``core_rst_n`` pin through a
       synchronizer.
   * - ``ENTRIES``
     - RO
     - 0
     - Entries acknowledged by the last completed job.

``BUSY``, ``DRAINING`` and ``CORE_RESET`` are read through synchronizers and
lag the core by two to three fabric cycles. ``BUSY`` reads 1 while
``CORE_RESET`` reads 1. The reset values of ``BUSY`` and ``DRAINING`` hold once
both resets have ended together. After a fabric reset alone they show the
core's state.

When a job completes, ``DONE`` is set together with the job's ``ERR_ORDER``,
``ERR_TLAST`` and ``ERR_AXI`` flags, and ``ENTRIES`` is loaded. These bits are
set, never cleared, by a completion. They collect over jobs until software
clears them. A start does not clear them.

Interrupt
---------

``irq_done`` is a registered ``IRQ_EN & DONE``, level-sensitive and active
high. It changes on the same ``fabric_clk`` edge as the ``DONE`` or ``IRQ_EN``
bit that it follows, so it rises when a done is recorded with ``IRQ_EN`` set
and falls when ``DONE`` is cleared or ``IRQ_EN`` is written 0. It is low while
``ahb_hresetn`` is low.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 16 core cycles
     - Every core unit resets except the AXI tracker. A running job is aborted
       without a done. A done not yet recorded in ``STATUS`` may be dropped.
       Every write of that job has its response either way.
       ``tile_tready``, ``m_axi_bready`` and ``m_axi_rready`` are low and no
       new AXI request is offered while it lasts. The drain begins.
   * - ``ahb_hresetn`` alone
     - 2 fabric cycles
     - The AHB registers reset except the configuration registers. A handshake
       in progress is abandoned. A job running in the core completes without
       a done. The core is otherwise not affected.
   * - both together
     - 2 fabric cycles of ``ahb_hresetn`` inside at least 16 core cycles of
       ``core_rst_n``
     - Everything resets, including the AXI tracker, whose AXI valids go low.
       No drain begins. Both clocks must run. The memory interconnect and the
       depth cache must be in reset too.

Resets that overlap, nested or not, need the conditions of both together, and
act as both together when they overlap by at least one fabric cycle.

``core_rst_n`` is asynchronous at the pin and is synchronized inside.
``ahb_hresetn`` is sampled on ``fabric_clk`` like any other AHB input.

**After a core reset alone.** The core leaves reset two or three cycles after
``core_rst_n`` rises. In the first cycle out of reset ``tile_tready`` rises
(drain) and ``m_axi_bready`` and ``m_axi_rready`` rise. ``CORE_RESET`` reads 0
two or three fabric cycles after the pin rises. ``BUSY`` reads 1 until the
drain has ended and every old AXI transfer is complete, so a start before that
is rejected with ``ERR_START``.

**After a fabric reset alone.** The fabric logic is out of reset on the first
``fabric_clk`` edge with ``ahb_hresetn`` high. A transfer whose address phase
is in that cycle is taken normally. ``STATUS`` then reads its reset values
except the live ``BUSY``, ``DRAINING`` and ``CORE_RESET``.

**After both together.** The first AHB transfer behaves as after a fabric
reset. ``CORE_RESET`` reads 1 until two or three fabric cycles after
``core_rst_n`` rises, and a start before that is rejected with ``ERR_START``.
The configuration registers must be written before the first start.

AXI behaviour through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AW, W or AR offer already made (valid high) stays stable through the reset
until it is accepted. The block takes each write into its AW and W paths
together. A write that has been offered on one channel before the reset is
completed on the other afterwards: a missing AW is offered with the write's own
address, and a missing W beat is offered with ``m_axi_wstrb`` = 0. A write
offered on neither channel is dropped. Read data and write responses of
transfers from before the reset are accepted once the reset ends and are
dropped. None of them reaches a later job, because a start is accepted only
once they are complete.

Drain
-----

A core reset that begins while the AXI tracker is out of reset puts the block
in drain mode, whether or not a job was running. ``DRAINING`` reads 1.

1. While the core reset lasts, ``tile_tready`` is low.
2. From the first cycle after the core reset ends, ``tile_tready`` is high.
   Every beat offered is taken and dropped, whatever its format, position or
   ``tile_tlast``.
3. The depth cache finishes any tile it had offered and stops the aborted
   job's stream. Software then writes ``CTRL.FLUSHED``.
4. The drain ends a few core cycles after the write, and ``tile_tready`` goes
   low. ``BUSY`` reads 0 once every old AXI transfer is also complete.

``FLUSHED`` written while ``CORE_RESET`` reads 1 is ignored, so software
writes it only after ``CORE_RESET`` reads 0. No drain begins when both resets
are asserted together.

Ports while units sleep
-----------------------

Units without work stop their clocks (specification, section Power). No port
shows it: a sleeping unit holds its registered outputs, and it wakes in the
cycle in which it must act, so every cycle count in this document holds from
idle as from a busy block.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - While the logic behind it sleeps and wakes
   * - ``tile_tready``
     - Driven by a flop that runs in every cycle, as does the register of
       ``tile_tvalid``. From idle it rises on the edge after the one that
       registers ``tile_tvalid`` high, and the first beat is taken on the
       edge after that (section Flow control). The port registers wake with
       ``tile_tready``.
   * - ``tile_tdata``, ``tile_tuser``, ``tile_tlast``
     - Not sampled while ``tile_tready`` is low.
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid`` and their
       payloads
     - The output registers and the logic behind ``m_axi_awready``,
       ``m_axi_wready`` and ``m_axi_arready`` run in every cycle, so an offer
       stays stable until it is accepted whether or not the writer or the
       read-back unit sleeps.
   * - ``m_axi_bready``, ``m_axi_rready``
     - High in every cycle out of reset. A response or read beat is captured
       in any cycle and wakes the writer or the read-back unit in the cycle
       in which it is used.
   * - ``ahb_*``, ``irq_done``
     - The bus and status logic runs in every fabric cycle. The configuration
       registers wake in the data phase of a write and add no wait state.

The level-0 latency limit of 15 cycles (section Flow control) holds for the
first tile after idle, because the decode lanes, the level engine and the
writer wake in the cycle in which the tile's first group, its bound and its
entry reach them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two or more entries ready for the writer in one cycle (level-0 bound
       and releases of levels 1, 2 and 3 to 9)
     - The writer takes one entry per cycle, level 0 first. Each level's
       entries stay in raster order. The order between levels is free. Every
       entry is written once.
   * - two releases of one level in one cycle
     - Cannot happen. Each level's children arrive as one stream of at most
       one child per cycle, in raster order.
   * - two children of one parent in consecutive cycles
     - The second merges into the result of the first. The bound is the same
       as with any spacing.
   * - a child of the next parent row reaching a slot whose release is still
       in the pipeline
     - The release is forwarded to the child, which opens the slot for its
       own row. No visible effect.
   * - read-back beat covering an entry that the job writes
     - That half is discarded. The order of the read against the write is
       free.
   * - the two entries of one 16-byte word written by separate writes
     - The strobes do not overlap. Each byte of W_k is written once per job.
   * - read-back against the previous job's writes
     - A start is accepted only when ``BUSY`` reads 0, after every write of
       the previous job has its response, so the new job's reads return the
       written data when the interconnect meets its obligations.
   * - configuration write during a job, after the start handshake
     - The register takes the new value at once. The running job keeps its
       shadow copy. The next start uses the new value.
   * - configuration write during the start handshake
     - Wait states until the request and the acknowledge are both low. The job
       uses the value from before the write.
   * - start while ``BUSY`` or ``CORE_RESET`` reads 1 (job, drain, old AXI
       transfers or a handshake in progress)
     - ``ERR_START`` is set and nothing else changes.
   * - start with an invalid size or rectangle
     - ``ERR_CONFIG`` is set and nothing else changes.
   * - ``START`` and ``FLUSHED`` in one ``CTRL`` write during a drain
     - The start is rejected with ``ERR_START``. The drain ends.
   * - ``FLUSHED`` while ``CORE_RESET`` reads 1
     - Ignored. The drain goes on.
   * - job completion against a new start
     - ``BUSY`` reads 0 only after ``DONE``, the error bits and ``ENTRIES`` of
       the completed job are set, so a start accepted after that cannot take
       the previous job's done.
   * - a completion sets a ``STATUS`` bit in the cycle in which a write clears
       it
     - The bit stays set.
   * - read of a register in the transfer after a write to it
     - The read returns the value after the write.
   * - tiles offered outside a job or after the rectangle's last tile
     - ``tile_tready`` stays low. The waiting beat becomes the first beat of
       the next job's first tile.
   * - tiles offered during a drain
     - Taken and dropped.
   * - core reset inside a tile
     - No bound is produced. The rest of the tile is taken and dropped by the
       drain.
   * - core reset with AXI transfers offered or outstanding
     - Offers stay until accepted, a write offered on one channel is completed
       on the other (W with zero strobes), and old responses and read data are
       dropped (section AXI behaviour through a core reset).
   * - core reset while the start request is high
     - The request is withdrawn, ``ERR_START`` is set, and any wait states of
       a configuration write end once the acknowledge is low. A request left
       high across a core reset never starts a job.
   * - core reset after the start was acknowledged
     - The job is aborted without a done and without ``ERR_START``.
   * - fabric reset during a job
     - The job completes in the core without a done. ``BUSY`` reads 1 until it
       has completed. ``DONE`` and ``ENTRIES`` are not loaded by it.
   * - fabric reset during the start handshake or configuration copy
     - The configuration registers keep their values. The job either starts
       with the programmed values, and completes without a done, or does not
       start. ``BUSY`` shows which.
   * - fabric reset during an AHB transfer
     - The transfer is abandoned and no register is written.
   * - both resets in mid-transfer
     - Every AXI offer is withdrawn, which only a reset of the interconnect as
       well makes legal.
