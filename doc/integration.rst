Coot-HZP integration notes
==========================

Coot-HZP is a flat ASAP7 macro placed once beside each 32-bit GDDR6
controller of the render backend partition. It takes depth tiles from the
partition's depth cache, writes the hierarchical-Z pyramid to memory through
the partition's AXI interconnect and is programmed over the fabric's AHB-Lite
bus. The ports, registers and their behaviour are given in the interface
specification. These notes give what the partition and its software must
provide.

Macro
-----

The die is 199.260 by 132.840 um (3:2, width to height), as placed. The
specification gives its derivation in section Area and the state of the
layout in section Measured results, and the LEF of the hand-off is binding.
Signals use M1 to M7, and no
signal of the partition may cross the macro on those layers. M8 and M9 carry
power, and the macro's supply pins are its M9 straps (VDD and VSS), which the
partition grid must connect along their length. The macro is placed in R0, so
its pins face as listed below.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 10 14 64

   * - Edge
     - Pins
     - Layer
     - Ports
   * - north
     - 535
     - M3
     - ``tile_*``, facing the depth cache, ``tile_tdata`` in bit order from
       west to east with the control pins in the middle
   * - south
     - 424
     - M3
     - ``m_axi_*``, write channels in the west half and read channels in the
       east half, facing the interconnect
   * - west
     - 96
     - M4
     - ``ahb_*``, ``irq_done``, with ``fabric_clk`` and ``ahb_hresetn`` in the
       middle
   * - east
     - 36
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, with
       ``core_clk`` and ``core_rst_n`` in the middle

Port budgets are 650 ps on ``tile_*``, 450 ps on ``m_axi_*`` (both on
``core_clk``) and 2.0 ns on ``ahb_*`` and ``irq_done`` (on ``fabric_clk``),
for input and output delay. The partition must meet its own side of each
budget with a driver no weaker than ``BUFx4_ASAP7_75t_L`` and at most 5 fF of
load per output. Every output of the macro comes from a flop or is constant.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Source and use
   * - ``core_clk``
     - 1.0 GHz
     - the memory controller's clock, which also times the depth cache port
       and the AXI interconnect. Enters on the east edge.
   * - ``fabric_clk``
     - 250 MHz
     - the AHB fabric clock, asynchronous to ``core_clk``. Enters on the west
       edge.

Both clocks must run whenever either reset is asserted, because every reset
inside is synchronous. In scan shift both clocks run at 10 ns with ``scan_en``
and ``scan_mode`` high. In function both are tied low.

Resets
------

``core_rst_n`` is asynchronous at the pin and active low. ``ahb_hresetn`` is the
AHB-Lite HRESETn of the fabric, synchronous to ``fabric_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Sequence
     - Minimum length
     - Condition
   * - power-up
     - ``core_rst_n`` 16 core cycles, ``ahb_hresetn`` 2 fabric cycles
     - ``ahb_hresetn`` low for its 2 cycles while ``core_rst_n`` is low, both
       clocks running. The interconnect and the depth cache are in reset at
       the same time.
   * - core reset alone
     - 16 core cycles
     - The fabric and the interconnect stay out of reset. The depth cache
       cancels its stream (section Software).
   * - fabric reset alone
     - 2 fabric cycles
     - The core is not affected. A running job completes without a done.

Both resets together withdraw AXI offers, which AXI allows only when the
interconnect is reset as well. They must therefore be used only as part of a
partition reset.

Software
--------

Job
~~~

1. Allocate the pyramid (section Memory) and write ``BASE_LO(k)`` and
   ``BASE_HI(k)`` for every level k < L, ``SIZE``, ``RECT_COLS`` and
   ``RECT_ROWS``.
2. Clear ``DONE`` and the error bits by writing their ones to ``STATUS``.
3. Write ``CTRL`` with ``START`` = 1 and the wanted ``IRQ_EN``.
4. Read ``STATUS``. ``ERR_START`` means the core was busy or in reset.
   ``ERR_CONFIG`` means the size or rectangle is invalid. In both cases no job
   was started.
5. Let the depth cache send the tiles of the rectangle in raster order. Tiles
   may be offered before the start, and they wait at the port.
6. Wait for ``irq_done`` or for ``DONE``. ``ENTRIES`` then holds the number of
   entries written, and ``ERR_ORDER``, ``ERR_TLAST`` and ``ERR_AXI`` tell
   whether the result can be trusted.

The configuration registers can be written for the next job while a job runs.
A start is accepted only after ``BUSY`` reads 0.

Core reset
~~~~~~~~~~

1. Assert ``core_rst_n`` for at least 16 core cycles.
2. Cancel the depth cache's stream for the aborted job. The cache finishes
   any tile it had already offered, which the block takes and drops.
3. Wait for ``CORE_RESET`` to read 0 and for the cache to confirm that its
   stream has stopped.
4. Write ``CTRL`` with ``FLUSHED`` = 1.
5. Wait for ``BUSY`` to read 0, then start the next job from step 1 of Job.
   The aborted job's levels in memory are partly written and must be rebuilt.

Every core reset alone needs this sequence, even when no job was running.

Fabric reset
~~~~~~~~~~~~

After a fabric reset, ``IRQ_EN``, ``DONE``, the error bits and ``ENTRIES`` read
zero, and a job that was running completes without a done. Software that needs
its result waits for ``BUSY`` to read 0 and rebuilds the affected levels. The
configuration registers keep their values.

Depth cache
-----------

The depth cache is the AXI4-Stream master of the tile port and must:

* send the tiles of a job's rectangle exactly once each, in raster order, each
  with the beat count of its format and ``tile_tlast`` on its last beat,
* never withdraw ``tile_tvalid`` and never change a beat while it waits,
* finish every tile it has started to offer, unless it has been told to
  cancel its stream after a core reset, and even then finish a tile whose
  first beat it has offered,
* send nothing of a new job while the block drains after a core reset, since
  those beats would be dropped.

Memory
------

Level k of a surface with ``tiles_wide`` by ``tiles_high`` tiles has
cols_k = ((``tiles_wide`` - 1) >> k) + 1 columns and
rows_k = ((``tiles_high`` - 1) >> k) + 1 rows of 8-byte entries, packed in row
order without padding. Entry (k, r, c) is at base_k + 8 (r cols_k + c).

* base_k must be 16-byte aligned.
* The region of level k must hold 8 cols_k rows_k bytes rounded up to a
  multiple of 16, because read-back reads whole 16-byte words.
* The regions of the levels must not overlap.
* A region may cross 4 KB boundaries. Every read burst stays inside one
  64-byte block and every write is a single beat, so no burst crosses one.

A 4096 by 4096 surface needs ten levels and 349,525 entries, 2,796,200 bytes
of entries.

AXI interconnect
----------------

The interconnect and the memory behind it must:

* accept AW and W of one write in either order and independently, since the
  block does not wait for one to offer the other,
* honour ``m_axi_wstrb`` per byte, since two entries of one 16-byte word can
  be written by separate writes,
* keep the AXI order for one ID (writes use ID 0 and reads ID 1),
* return a read issued after a write's response with that write's data, as
  AXI requires for normal non-cacheable bufferable memory
  (``AWCACHE`` = ``ARCACHE`` = 0011),
* accept up to 16 outstanding writes and up to 16 outstanding read bursts of
  at most four beats each, without relying on ``m_axi_bready`` or
  ``m_axi_rready`` to go low while the block is out of reset,
* keep accepting transfers and returning responses through a core reset of
  the block, since offers made before it stay valid.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the routed macro, with the SRAMs as abstracts
   * - LEF
     - outline, pins by edge and layer, M9 supply pins, obstructions on the
       layers below M9
   * - Liberty
     - timing model of the macro at the slow, typical and fast corners, in
       function mode
   * - netlist
     - Verilog netlist of the final layout, with scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints by mode (``func`` and ``scan_shift``), with the port budgets
       above and the crossing exceptions with their reasons

The SRAM timing view is typical only, so figures that depend on it are
estimates. The measured figures and sign-off state are in the specification,
section Measured results.
