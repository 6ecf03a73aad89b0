Coot-HZP integration notes
==========================

Coot-HZP is a flat ASAP7 macro placed once beside each 32-bit GDDR6
controller of the render backend partition. It takes depth tiles from the
partition's depth cache, writes the hierarchical-Z pyramid to memory through
the partition's AXI interconnect and is programmed over the fabric's AHB-Lite
bus. The ports, registers and their behaviour are given in the interface
specification. These notes give what the partition and its software must
provide, and what the hand-off views contain.

Measured figures below come from run R12 (commit 4404c39, the release run
of 1.3, signed off), and each table that holds them names the run. Release
1.2's figures are those of run R8 (commit 3514f41) and release 1.1's those
of run R4 (commit 181d580).
The hand-off views and the integration trial are rebuilt from whatever
layout the final run leaves, so these figures are to be read again from a
later run. The sign-off
state of the block is given in the specification, section Measured results.

Macro
-----

The block is 199.260 by 132.840 um (3:2, width to height), with its origin at
the lower-left corner of the outline and its core 1.080 um inside the outline
on every side. The specification gives the derivation of the outline in
section Area. The LEF of the hand-off is binding. The block is placed in R0
only, because its pins face the partition's neighbours as listed below.

Pins
~~~~

Every signal pin is a single rectangle on the die edge, 0.200 um deep, of
minimum width and centred on a routing track. M3 pins are 0.018 um wide
and centred at 0.009 + 0.036 k um from the block origin, and M4 pins are
0.024 um high and centred at 0.012 + 0.048 k um.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 8 8 12 62

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - north
     - M3
     - 535
     - x 1.269 to 198.009
     - ``tile_*``, facing the depth cache, ``tile_tdata`` in bit order from
       west to east with the control pins in the middle (``tile_tvalid`` at
       x = 95.589, ``tile_tready`` at x = 103.689)
   * - south
     - M3
     - 424
     - x 1.305 to 197.937
     - ``m_axi_*``, write channels in the west half and read channels in the
       east half, facing the interconnect
   * - west
     - M4
     - 96
     - y 1.740 to 131.100
     - ``ahb_*`` and ``irq_done``, with ``fabric_clk`` at y = 67.116 and
       ``ahb_hresetn`` at y = 65.724
   * - east
     - M4
     - 36
     - y 2.892 to 129.948
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, with
       ``core_clk`` at y = 64.620 and ``core_rst_n`` at y = 68.220

Placement
~~~~~~~~~

The block must be placed on the partition's site grid (0.054 by 0.270 um)
and with its origin at a multiple of 0.036 um in x and 0.048 um in y from
the origin of the platform's M3 and M4 tracks, so that every pin lands on a
track. With the platform's tracks, and rows that start a multiple of
1.080 um from the die origin as in its floorplans, the origin is therefore a
multiple of 0.108 um in x and 2.160 um in y from the die origin. The M9
supply pins add a condition on x, given under Supply.

Keep-out and blockages
~~~~~~~~~~~~~~~~~~~~~~

The block's signals use M1 to M7, and M8 and M9 carry only its power grid.
The partition keeps its cells 1.080 um outside the outline, the same margin
the block keeps inside it. The block routes signals in that inner margin up
to the die edge, so its obstructions cover the whole outline and not the
core alone.

.. list-table:: Routing blockages over the block
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Blockage
   * - M1 to M7
     - the whole outline. The pins are reached across the die edge, on M3
       from the north and south and on M4 from the east and west.
   * - M8
     - the whole outline, over the block's own supply straps
   * - M9
     - only the 18 supply pins. The partition's M9 straps that cross the block
       must lie exactly on them.
   * - Pad
     - none

Supply
------

The supply pins are the block's M9 straps, which the block's own grid
connects down to its M1 rails. They run over the core from y = 1.071 to
131.769 um.

.. list-table:: M9 supply pins, x from the block origin
   :header-rows: 1
   :widths: 12 30 20 38

   * - Net
     - Left edge (um)
     - Width (um)
     - Count
   * - VSS
     - 4.280 + 21.600 k
     - 1.600
     - 9 (k = 0 to 8)
   * - VDD
     - 6.280 + 21.600 k
     - 1.600
     - 9 (k = 0 to 8)

The partition's grid must meet these pins with M9 straps of 1.600 um, 0.400
um apart, at a 21.600 um pitch, which lie on the pins along the block's
whole height and continue beyond it. The block's x origin is therefore
chosen so that the partition's VSS straps fall at 4.280 um past it, modulo
21.600 um. The partition's M8 straps are horizontal, of the same width and
pitch, connect to its M9 straps with cut arrays at a 0.114 um pitch, and
stop at the keep-out. The block's own M8 and M9 straps use the same pitch
and cut arrays.

The static drop inside the block, from ideal supplies at its M9 pins down to
the M1 rails, is 5.8 mV or 0.83% of 0.7 V (VSS; VDD 5.2 mV, 0.75%) at
24.9 mW on the testbench's workload at TT, about 36 mA per rail (run R12).
The specification allows the block 2% (14 mV). The partition's grid must
deliver the M9 pins within the chip's drop budget less these 5.8 mV.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Frequency
     - Source and entry
   * - ``core_clk``
     - 1.0 GHz
     - the memory controller's clock, which also times the depth cache port
       and the AXI interconnect. Enters on the east edge.
   * - ``fabric_clk``
     - 250 MHz
     - the AHB fabric clock, asynchronous to ``core_clk``. Enters on the west
       edge.

Both clocks must run whenever either reset is asserted, because every reset
inside is synchronous. In scan shift both clocks run at 10 ns with
``scan_en`` and ``scan_mode`` high. In function both test pins are tied low.

Each clock is built as a balanced tree from its pin. The partition balances
its own tree against the mean arrival at the block's registers, which is
also the reference of every port budget. The table gives the arrival at the
registers from the clock pin, midway between the early and the late arrival
under the 5% derate, and the clock tree paths that the Liberty models carry
for the rising edge, which have no derate.

.. list-table:: Insertion delay from the clock pin, in ps (run R12)
   :header-rows: 1
   :widths: 16 10 16 16 16 26

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
     - Model min / max
   * - ``core_clk``
     - SS
     - 355.8
     - 265.7
     - 404.0
     - 239.4 / 387.3
   * - ``core_clk``
     - TT
     - 260.4
     - 196.6
     - 305.1
     - 179.9 / 295.4
   * - ``core_clk``
     - FF
     - 206.8
     - 158.0
     - 249.4
     - 146.6 / 243.5
   * - ``fabric_clk``
     - SS
     - 209.5
     - 178.7
     - 231.0
     - 163.2 / 229.5
   * - ``fabric_clk``
     - TT
     - 150.4
     - 128.0
     - 165.5
     - 117.6 / 164.5
   * - ``fabric_clk``
     - FF
     - 117.0
     - 99.4
     - 128.8
     - 91.9 / 127.5

The 16,362 ``core_clk`` registers (SRAM clock pins aside) and 511
``fabric_clk`` registers are counted. ``build/views/coot_hzp_clocks.txt``
holds these figures for both modes and the register that each budget counts
from.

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

The block bounds the path from ``core_rst_n`` to both of its synchronizers
to one core period, so the partition times ``core_rst_n`` as asynchronous to
both clocks. ``ahb_hresetn`` is timed against ``fabric_clk`` with the AHB
budget. It also enters a synchronizer on ``core_clk``, whose path the block
bounds to 3 ns from the pin, so the partition declares ``ahb_hresetn`` false
to ``core_clk``. The Liberty models carry plain setup and hold arcs for both
of these crossings, which the partition must not time as synchronous.

Port budgets
------------

Each budget is the share of the period that the partition takes outside the
block, for input and output delay alike, counted from the mean arrival of
the clock at the block's registers. The partition must meet its own side
with a driver no weaker than ``BUFx4_ASAP7_75t_L`` and at most 5 fF of load
per output. Every output that is not constant comes from a flop.

The block's share is the rest of the period. In the table, used is that
share less the setup slack of the Liberty model at SS, uncertainty (30 ps
on ``core_clk``, 100 ps on ``fabric_clk``) included. The model slacks come
from the integration trial, which times the models with the budgets set at
the mean arrival and no derate. The flat slacks come from the final netlist
with its parasitics and the hand-off constraints, with the 5% derate and the
driving cell, as sign-off times it.

.. list-table:: Port budgets and their use, in ps (run R12)
   :header-rows: 1
   :widths: 22 10 10 10 24 24

   * - Ports
     - Budget
     - Share
     - Used
     - Setup slack at SS, model / flat
     - Hold slack at FF, model / flat
   * - ``tile_*`` inputs
     - 650
     - 350
     - 273
     - 76.6 / 38.3
     - 35.1 / 1.8
   * - ``tile_tready``
     - 650
     - 350
     - 221
     - 129.1 / 92.2
     - 103.6 / 106.2
   * - ``m_axi_*`` inputs
     - 450
     - 550
     - 428
     - 122.4 / 85.4
     - 35.5 / 0.4
   * - ``m_axi_*`` outputs
     - 450
     - 550
     - 256
     - 294.1 / 252.3
     - 23.9 / 33.3
   * - ``ahb_*`` inputs
     - 2000
     - 2000
     - 1086
     - 913.8 / 643.6
     - 24.8 / 5.7
   * - ``ahb_*`` outputs, ``irq_done``
     - 2000
     - 2000
     - 266
     - 1734.2 / 1707.1
     - 30.8 / 38.9

In run R12 the tightest setup path of the whole block is inside it, from
``u_readback.descriptor_read[1]_reg`` into
``u_readback.g_return[8].u_fifo.data[86]_reg`` (+20.5 ps at SS flat). The
tightest hold path at SS is inside the block too, from a level-2 release
queue entry into ``u_level_engine.u_l2_pipe.written_data[57]_reg`` (+11.7 ps
in both modes), and at FF it is at a port, ``m_axi_arready`` into
``u_axi_tracker.m_axi_arvalid_reg`` (+0.4 ps), so the AXI and tile inputs
keep under 2 ps of hold at FF flat. The flat figure for the AHB inputs is ``ahb_hresetn`` into the core's
synchronizer against its 3 ns bound. Every port meets its budget flat and in
the models in run R12, and no hold path misses inside the block.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are on ``core_clk`` and hold
1,082 flops (chain 0) or 1,083 flops (chains 1 to 14). Chain 15 is on
``fabric_clk`` and holds 511 flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and no chain crosses a domain. Every flop is an SDFH cell,
whose only output is QN, so a chain of odd length (every chain except chain
0) delivers its data inverted at ``scan_out``.

Shift runs with ``scan_en`` and ``scan_mode`` high and both clocks at 10 ns.
Every clock gate is then open and ``core_rst_n`` reaches the core without its
synchronizer. Every port has a budget of 3 ns in shift, counted as in
function from the mean clock arrival. ``scan_en`` and ``scan_mode`` are held
constant in each mode and are not timed.

.. list-table:: Scan ports in shift, in ps (run R12, flat)
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Ports
     - Budget
     - Share
     - Setup slack at SS
     - Hold slack at FF
   * - ``scan_in``
     - 3000
     - 7000
     - 6719.6
     - 5.4
   * - ``scan_out``
     - 3000
     - 7000
     - 6657.3
     - 35.2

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

``make views`` writes the views into ``build/views`` from the final routed
database (``FINAL``, by default the flow's results of the base variant).
Each view is rewritten only when the content of the database or of its
script changes. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``coot_hzp.gds``
     - the routed block, with each SRAM as its abstract
   * - ``coot_hzp.lef``
     - outline, every signal pin with its layer and shape, the M9 supply
       pins, and the obstructions of section Keep-out and blockages
   * - ``coot_hzp_SS.lib``, ``_TT``, ``_FF``
     - timing models of the block in function mode, one for each corner
   * - ``coot_hzp.v``
     - Verilog netlist of the final layout, with the scan chains stitched and
       without the physical cells
   * - ``coot_hzp_supply.v``
     - the same netlist with ``VDD`` and ``VSS`` on every instance, fill,
       taps and decaps included, for the partition's LVS
   * - ``coot_hzp_SS.spef``, ``_TT``, ``_FF``
     - parasitics extracted from the final layout
   * - ``coot_hzp_func_SS.sdc`` and the other five
     - constraints of each mode (``func``, ``scan_shift``) at each corner
   * - ``coot_hzp_clocks.txt``
     - insertion delay of each clock by mode and corner, the register that
       each budget counts from, and the models' clock tree paths

Liberty models
~~~~~~~~~~~~~~

Each model is written by OpenROAD's ``write_timing_model`` in a session of
its own, on the routed design with its extracted parasitics and the
function-mode constraints of its corner. With several corners in one
session the tool gives the fast model the slow clock-to-output and loses its
hold figures. The constraints are read without ``set_driving_cell``,
because the tool would otherwise count the driving cell into every arc.

A model holds, for every input, a setup and a hold value against its clock
pin, and for every output a clock-to-output delay and slew over the output
load. Both count the clock tree inside the block, and the clock pins carry
its shortest and longest path as ``min_clock_tree_path`` and
``max_clock_tree_path``. A model holds no internal path, no on-chip
variation derate, no driving cell and no output load, and it does not
describe scan shift. Each output has one delay table, the latest arrival at
its corner, so the FF model stands for the earliest output change. The 19
unread inputs, the 53 constant outputs, ``scan_en`` and ``scan_mode`` have
no arcs. The supply pins are ``pg_pin`` entries on a voltage map at the
corner's voltage.

Constraints
~~~~~~~~~~~

The project's constraints count each budget from the clock arrival at a
reference register, which a procedure of the sign-off tool picks on the
built tree as the register nearest the mean arrival at every corner. The
hand-off constraints give the same budgets as plain numbers. Each file names
its reference register, and each delay is the budget plus that register's
arrival at the file's corner, the late arrival for ``-max`` and the early
arrival for ``-min`` (minus for output delays). The files therefore hold for
their corner and for this layout only. They read without any other file,
with clocks propagated, and keep the project's comments and crossing
exceptions. They are to be timed as sign-off times the block, with on-chip
variation analysis and with recovery, removal and clock-gating checks on.

In the kit's flip-flop libraries the clock arc of every ICG cell carries the
condition ``ENA + !ENA SE``. With ``SE`` high in scan shift, OpenSTA disables
that arc and every gated clock stops, which loses most of the block's shift
timing. The views and the trial read the flip-flop libraries with that
condition taken off the clock arcs (ten per library), as the sign-off timing
does, and a partition that times scan shift must do the same.

Parasitics
~~~~~~~~~~

The parasitics are extracted with OpenROAD's ``extract_parasitics`` and the
platform's rule file, the via resistances being those of the database. ASAP7
has one rule set, so the three SPEF files are one extraction and do not
differ. The corners differ only in the cell libraries.

GDS and SRAM views
~~~~~~~~~~~~~~~~~~

The four SRAMs are ``fakeregfile_128x64`` macros of 8.36 by 33.60 um. The
platform ships their LEF and a Liberty view but no layout, so the flow's GDS
holds their cell empty. In the hand-off GDS the cell ``fakeregfile_128x64``
holds the LEF abstract: the outline on layer 100/0 and the 212 pins on each
metal's pin layer (datatype 251) with their names on its label layer
(datatype 2). The integrator replaces the contents of that cell with the
memory's layout before DRC and LVS of the partition. No other cell of the
GDS is empty.

The SRAM's Liberty view is typical only and is read at every corner, so the
block's own constraints derate the SRAM's delays by 10% early and late.

Estimates
~~~~~~~~~

These figures rest on estimates and must be read as such.

* Every timing figure through an SRAM, because its view is typical only.
* SRAM power (its Liberty energy and 2 mW per SRAM), so the block's power
  and the 7.1 mV drop inside the block.
* The models' clock tree paths, which are nominal, without derate.
* The hold of the block's outputs in the FF model, which comes from the
  latest arrival at FF.

Integration trial
-----------------

``make integration-trial`` runs the views as a partition would and is part
of ``make signoff``. It reads the LEF and the SS and FF models into a fresh
OpenROAD session, builds a wrapper with the block's ports on a partition
floorplan with a 21.6 um margin, and checks:

* that each model has every signal pin of the LEF, with its direction, and
  no other,
* that the block's origin lies on the site grid and every signal pin on a
  track of its layer,
* that rows stay out of the 1.08 um keep-out,
* that a partition grid built by pdngen at the pitch of the M9 pins covers
  each of the 18 pins along its length with a strap of its own net, and
  that ``check_power_grid`` finds both nets connected,
* that each interface meets its budget in the models at SS and FF, with the
  budgets counted from the mean arrival in ``coot_hzp_clocks.txt``.

pdngen never draws on the pin layer of a placed instance and refuses an
unplaced one, so the trial builds the grid over the empty site with M8
blocked there, and then adds and places the block.

It then reads the final netlist with its SPEF and constraints in OpenSTA for
both modes at SS and FF, and compares the worst setup and hold slack with
sign-off's figures (``setup_slack_func_SS_ns`` and the others of
``build/signoff/full/report.json``), which must agree within 2% of the 1 ns
period. The comparison fails unless sign-off judged the same database. The
trial does not read the GDS, the supply netlist or the TT model, and does
not route to the signal pins. ``make integration-trial-fault`` must see the
trial fail on an abstract with ``tile_tvalid`` half a track off and on an SS
model without ``tile_tvalid``.

.. list-table:: Flat timing of the views against sign-off, in ps (run R12)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``func``, views
     - 20.5
     - 11.7
     - 173.5
     - 0.4
   * - ``func``, sign-off
     - 20.5
     - 11.7
     - 173.5
     - 0.4
   * - ``scan_shift``, views
     - 5842.3
     - 11.7
     - 6354.6
     - 0.4
   * - ``scan_shift``, sign-off
     - 5842.3
     - 11.7
     - 6354.6
     - 0.4

On run R12 every model check and every budget passed, and all eight figures
agreed to within 0.1 ps.
