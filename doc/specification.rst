Coot-HZP specification
======================

Coot-HZP rebuilds the hierarchical-Z pyramid of a depth surface in the render
backend of a desktop GPU. The chip carries twelve copies, one beside each
32-bit GDDR6 controller. Each copy takes compressed 8x8 depth tiles from the
partition's depth cache at up to 64 bytes per cycle, computes the min/max bound
of every tile, folds the bounds into a pyramid of up to ten levels and writes
every finished entry to memory over an AXI4 master. Software programs a job
(surface size, update rectangle and one base address per level) through an
AHB-Lite slave and is told of its end by an interrupt.

The block is one flat ASAP7 macro. Its core clock (``core_clk``) runs at
1.0 GHz, which matches the controller's 64 GB/s at 64 bytes per cycle. The
register interface runs on the fabric clock (``fabric_clk``, 250 MHz),
asynchronous to the core clock. Four ``fakeregfile_128x64`` two-port SRAMs hold
the partial bounds of pending parents. The planned size is about 86,000 placed
cells with 16 decode lanes (section Area).

Everything seen at the ports and registers, including the tile formats, the
job geometry and the memory layout, is specified in the interface
specification. This document describes how the block meets it.

Function
--------

Data flow
~~~~~~~~~

A tile enters through 512-bit port registers on the north edge. The decode
lanes expand it into 32-bit samples, 16 per cycle, and a min/max tree reduces
them to the tile's level-0 bound. The level engine sends every level-0 bound to
the writer and folds each 2x2 group of children into their parent one level
up, holding incomplete parents in the SRAMs. Where a parent straddles the edge
of the update rectangle, its outside children are read back from memory. The
writer turns finished entries into AXI write bursts and ends the job when the
last entry has been acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``hzp_tile_rx``
     - Port registers, registered ``tile_tready``, base register, one-beat
       window, beat schedule, expected tile position and order checks, edge
       sample masks, bound credits
   * - ``hzp_decode_lane``
     - One per lane (``DECODE_LANES``). Selects a sample or delta from the
       window, adds the base and replaces -0.0
   * - ``hzp_minmax_tree``
     - Reduces the lanes to one min and one max per cycle and accumulates the
       groups of a tile into its level-0 bound
   * - ``hzp_level_engine``
     - Bound buffer, child sequencers (``hzp_child_sequencer``), read-back
       hold buffers (``hzp_child_buffer``), merge pipelines
       (``hzp_merge_pipe``), release queues (``hzp_release_queue``) and the
       four SRAMs
   * - ``hzp_scoreboard``
     - Child mask and row parity of every pending parent, in three instances
       (256, 128 and 127 slots)
   * - ``hzp_readback``
     - Read contexts for children outside the rectangle, burst requests and
       one return buffer (``hzp_return_fifo``) per child level
   * - ``hzp_writer``
     - Entry FIFO, address generation, pairing, write responses and the count
       of acknowledged entries
   * - ``hzp_job_ctrl``
     - Level count, expected entry count, job activity and completion, error
       flags
   * - ``hzp_axi_tracker``
     - AXI output registers, ``m_axi_bready`` and ``m_axi_rready``, outstanding
       transfers and the drain after a core reset
   * - ``hzp_ahb_regs``
     - AHB-Lite slave, registers and interrupt (fabric domain)
   * - ``hzp_cfg_cdc``
     - Start and done handshakes, shadow configuration, flush pulse and reset
       visibility between the domains

SRAMs, clock gates and synchronizers are used only through their wrappers
(``hzp_sram_2p``, ``hzp_clock_gate``, ``hzp_sync`` and ``hzp_reset_sync``).
Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous one.

Decode
~~~~~~

A tile occupies the lanes for 64 / ``DECODE_LANES`` cycles whatever its format
(four cycles at 16 lanes). Each cycle of a tile is a group of ``DECODE_LANES``
consecutive samples. Only 8 and 16 are accepted, because ``DECODE_LANES`` must
divide 64, and elaboration fails on any other value.

The first beat's base (bytes 0 to 3) is kept in a base register for the whole
tile. Behind the port registers a window holds the previous beat. One beat is
enough because a beat is taken no earlier than one cycle before the first group
that needs it and the base has its own register, so a group reads at most the
beat in the port registers and the one before it. The last group of a 16-bit
tile is the widest case: base from the base register, deltas 48 to 61 from
beat 1 in the window and deltas 62 and 63 from beat 2 in the port registers.
The window keeps only the bytes that a group reads (bytes 36 to 63 at 16
lanes, 52 to 63 at 8 lanes) and loads only from a beat of a delta tile. In the
first cycle of a group each lane selects its delta
or raw sample from the port registers and window into its operand register,
together with the sample's mask bit. In the second cycle it adds the base
modulo 2^32, replaces 0x80000000 by 0x00000000 and registers the decoded
sample. A masked sample (outside the surface) takes no part in the tree.

A beat is taken no earlier than one cycle before the first group that needs it.
Because the payload is packed without gaps, the beat that carries a tile's last
samples always feeds the tile's last group. The latency counted from that beat
therefore does not depend on the format. A cleared tile has one beat, and its
only group carries the end of the tile, so its bound closes at once and its
remaining group slots stay empty.

For back-to-back raw and 16-bit tiles at 16 lanes the block must take a beat in
every cycle, and whether the next cycle takes a beat depends on the format of
the first beat arriving now. The input of the ``tile_tready`` flop is therefore
computed from ``tile_tvalid`` and ``tile_tuser[19]`` at the pins, and from
registered state. Bit 19 of the format code is set exactly for the two formats
whose second beat is needed in the next cycle (16-bit deltas and raw).
``tile_tlast`` is not needed, because the block takes the format's beat count
whatever ``tile_tlast`` says. At 8 lanes no format needs its second beat at
once, and only ``tile_tvalid`` remains. No other logic uses those pins before a
register. The flop and its four gates are placed next to the pins.
``tile_tready`` rises from idle only after a registered ``tile_tvalid`` has
been seen, so the port registers, whose clock gate is enabled by registered
``tile_tready``, stop at idle.

The receiver starts a tile only while it holds one of eight bound credits.
A credit is spent when a tile's first beat is taken and returned when the
level engine takes the bound out of its eight-entry bound buffer, so that
buffer never overflows and the front end needs no ready signal from the back
end.

The receiver keeps the expected row and column of the next tile. The bound is
always stored at the expected position and the edge masks follow from it. The
order and ``tile_tlast`` checks only raise error flags.

Min/max tree and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The tree reduces one group per cycle, one compare-select level per cycle
(16 to 8, 8 to 4, 4 to 2 and 2 to 1 at 16 lanes). Each node computes the
unsigned min and the unsigned max of its two inputs in parallel. A masked
lane enters the tree as min 0xFFFFFFFF and max 0, so it never decides a
bound. The tile accumulator merges the groups of one tile and
hands the level-0 bound to the level engine with its valid bit on the group
that carries the end of the tile.

.. list-table:: Cycles from the edge that captures a tile's last beat
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - 16 lanes
     - 8 lanes
   * - 0
     - last beat in the port registers
     - last beat in the port registers
   * - 1
     - lane operand register
     - operand register, first of the beat's two groups
   * - 2
     - decoded sample register
     - operand register of the last group
   * - 3
     - tree, 16 to 8
     - decoded sample register of the last group
   * - 4
     - tree, 8 to 4
     - tree, 8 to 4
   * - 5
     - tree, 4 to 2
     - tree, 4 to 2
   * - 6
     - tree, 2 to 1
     - tree, 2 to 1
   * - 7
     - tile accumulator (level-0 bound)
     - tile accumulator (level-0 bound)
   * - 8
     - writer input register and level-1 child request
     - writer input register and level-1 child request

The specification's limit is 9 cycles without contention, so one cycle is
spare at either width. The writer adds six cycles up to ``m_axi_awvalid`` and
``m_axi_wvalid`` (section Writer and job completion), so the first write
request follows 14 cycles after the last beat, against the specification's 15
at the ports. At 8 lanes a raw tile's last beat feeds two groups and
the tree is one level shorter, which again gives 8. The other formats feed
only the last group from their last beat and finish a cycle earlier at 8
lanes. Level-0 bounds have priority in the arbitration into the writer, so a
bound that leaves the accumulator in cycle 7 is in the writer input register
(the level engine's entry output register) in cycle 8 when no other entry
holds it.

Level engine
~~~~~~~~~~~~

Because tiles arrive in raster order, every level above 0 holds one row of
pending parents, one slot per parent column. The slots live in four SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Instance
     - Holds
     - Address
   * - ``u_l1_bank0``
     - level-1 partials of even parent columns
     - parent column bits 7:1
   * - ``u_l1_bank1``
     - level-1 partials of odd parent columns
     - parent column bits 7:1
   * - ``u_l2``
     - level-2 partials
     - parent column bits 6:0
   * - ``u_l3up``
     - level-3 to level-9 partials
     - 128 - 2^(10-k) + column (level 3 at 0 to 63, level 9 at 126)

An SRAM word is one partial entry (min in bits 31:0, max in bits 63:32).
Three merge pipelines serve the SRAMs: one over both level-1 banks, because the
level-1 child stream carries at most one child per cycle, one for level 2 and
one shared by levels 3 to 9. A request is registered when it issues. In the
next cycle the SRAM and the scoreboard are read from flops, then the SRAM word
arrives and the scoreboard is updated, then the child is merged (unsigned min
and max in parallel) into a merged register, and the result is written back in
the cycle after. The first child of a free slot is not read but merged with an
empty partial. Because the SRAM returns the old word when the same address is
read and written on one edge, the merged register and the register of the last
write bypass the SRAM for a request one, two or three behind on the same
slot. A child merged into a pending partial is therefore
usable on the next cycle, and two children of one parent in consecutive cycles
give the same result as two separate merges.

**Child streams.** Each level k from 1 to L-1 consumes its children as one
stream in raster order of the child level over the expanded range E_k
(interface specification, section Job geometry). Positions inside the written
range of level k-1 come from level k-1 (tile bounds for level 1, releases of
level k-1 otherwise). Positions outside it come from that level's read-back
stream. A sequencer per level walks E_k and takes each position from the source
that owns it, waiting if the child has not arrived. Read-back data for level k
enters through a hold buffer with a registered ready, two entries deep for
level 1 (children of level 0) and one entry deep above. Releases of level k-1
appear in raster order of its written range by construction, and read-back
delivers each level's entries in raster order, so both sources are already
sorted.

The single sorted stream is what keeps the engine free of deadlock. With
separate queues a child of parent row R+1 can stand at the head of a queue
while the read-back entry that completes parent row R waits behind it. For
example, on a 64x128 surface with the rectangle at tile columns 0 to 3, a
level-3 parent needs level-2 column 0 from releases and column 1 from memory.
If the read data is slow, the release for parent row 1 reaches the queue head
first, cannot join the slot that row 0 still holds, and blocks the read data
that would release row 0. In raster order every child of parent row R comes
before any child of row R+1, so the head never waits for an entry behind it.

**Releases.** A parent is released when its child mask is full. The slot's
mask then clears and its parity toggles. The parent goes into the release
queue of level k, which has two readers: the writer and, below level L-1, the
sequencer of level k+1. An entry leaves the queue once both have taken it. The
queues hold 4 entries at levels 1 and 2 and 2 entries at levels 3 to 9. The
queue of level 0 is the eight-entry bound buffer.

A sequencer issues the last child of a parent only with a place reserved in
its level's queue, so a release never waits inside a pipeline. This rule
matters most for levels 3 to 9, which share the ``u_l3up`` pipeline and feed
its releases back into its own inputs. A full queue waits only for the writer
or for the sequencer of the level above, which in turn waits only for an
earlier read-back entry or for room in its own queue. Every wait therefore
ends on the writer or on read-back, and both progress whatever the engine
does.

Scoreboard
~~~~~~~~~~

The scoreboard holds a 4-bit child mask and a row parity bit for each of the
511 slots (256 at level 1, 128 at level 2, 127 at levels 3 to 9) in
flip-flops. At job start every mask is cleared and the parity of each level's
slots is set to bit 0 of that level's first parent row (R0_k). A child may open
or join a slot only if its parent row's parity equals the slot's parity. When
a slot opens, children that lie outside the level grid are marked present.
Children inside the grid but outside the written range arrive from read-back
and count like any other child.

The scoreboard is read in the cycle after a request issues and updated in
the next, in stream order, and an update is forwarded to a read of the same
slot in the following cycle. A release of parent row R therefore toggles the
parity before the first child of row R+1 on that slot is checked, and no stream
stalls on the parity. A child whose parity does not match leaves the slot
unchanged. The slots are clock-gated in banks of 16.

Read-back
~~~~~~~~~

For each child level j from 0 to L-2, ``hzp_readback`` reads the level-j
entries at positions in E_{j+1} outside the written range of level j, in
raster order, and delivers them through its own return buffer to level j+1's
child stream. These positions are at most one row above and one row below the
level's written range and one column to its left and right. A read context per
level walks them as the run above the range, then the single entries left and
right of it row by row, then the run below. Each burst covers consecutive
needed entries inside one 64-byte block, so it has at most four beats
(``m_axi_arlen`` at most 3) and never crosses a 4 KB boundary. The AXI fields
and burst rules are in the interface specification, section Read-back.

All reads carry the same ID, so the memory returns them in order on one R
channel. If one level's buffer could stall that channel, data for another
level would wait behind it and the engine could stop. A read is therefore
issued only when its level's return buffer has space reserved for every needed
entry of the whole burst, and ``m_axi_rready`` is high whenever the block is
out of reset. The return buffers hold 8 entries for level 0 and 4 for each of
levels 1 to 8. Each read context keeps the number of entries that its next
burst can carry, capped at half its buffer (four entries at level 0, two
above). A level is granted a burst only when that many entries of its buffer
are free. A burst that its run or its 64-byte block cuts short, such as a
single side entry or the last entries of a run, therefore waits only for its
own entries. The levels are granted round robin, and at most 16 bursts are in
flight. A queue of burst descriptors (level, first half and entry count)
steers each returning beat to its level's buffer, which can take both entries
of a beat in one cycle. The entry of a beat that is not needed (because the
job writes it, or because it lies outside the range) is discarded and takes no
buffer space. The child stream takes the entries one per cycle, each as a
child of its own. A level's buffer drains only into its own child stream, and
its oldest reservation is always the next entry that stream needs. Every level
therefore makes progress. Reads run ahead of the tiles as far as the buffer
allows, which hides the memory latency on the rectangle's side columns.

Writer and job completion
~~~~~~~~~~~~~~~~~~~~~~~~~

The writer takes at most one entry per cycle from the level engine's entry
register, which is its input register, into an eight-entry FIFO. Its
``entry_ready`` is registered and high while at least two FIFO slots are free,
except in the cycle after a level-0 pair is completed (below).
The entry's data goes into the FIFO when it is taken, or for a level-0 entry
held for its neighbour when the neighbour is taken. Its address
(base_k + 8 * (r * cols_k + c)) follows through four stages (level geometry,
three partial products of row and column count, their first sum with the
level base, the entry index) and reaches the FIFO five cycles after the entry.
The tracker's output register adds one cycle, so an entry written alone from
an empty writer raises ``m_axi_awvalid`` and ``m_axi_wvalid`` six cycles after
it entered the input register.

Two entries of one level at A and A + 8, with A 16-byte aligned, are paired
into a full 16-byte write when they are consecutive in the FIFO. A level-0
entry whose index r cols_0 + c is even, and whose neighbour at A + 8 is the
next entry of level 0, is held in a park register when it is taken, and
entries of other levels pass it into the FIFO. When the neighbour is taken,
the held entry enters the FIFO and the neighbour follows in the next cycle,
in which ``entry_ready`` is low. Such a level-0 pair is therefore always
written as one, however the other levels fall between the two entries, and
level 0 takes half a write per tile. In the FIFO an entry whose index is even
and that is not the last of its level waits for the next entry of any level,
so the pairing of levels 1 to 9 depends on the entry order alone and never on
timing. Every other entry is written alone with half the strobes. The writer stops at 16 unacknowledged writes, counting those still
held in the tracker. The AW, W and AR output registers belong to
``hzp_axi_tracker``, B and R are captured in registers, and ``m_axi_awready``
and ``m_axi_wready`` only move a write between the tracker's output and skid
registers, so no path runs from an ``m_axi_*`` input into the scoreboard in one
cycle.

The writer counts acknowledged entries from the job start (a paired write
counts two). The job is done when that count equals the job's expected entry
count, which ``hzp_job_ctrl`` computes by shift and add within 110 cycles of
the start. Done waits for it.
Completion does not depend on an empty FIFO, because the last entry can still
wait in an output register for ``m_axi_awready`` when the FIFO is already
empty. An error response still counts its entries as acknowledged.

``hzp_job_ctrl`` derives the level count and the per-level ranges from the
shadow configuration after ``job_start``. The first tile cannot arrive earlier
than three cycles after ``job_start``, which leaves that time for registering
the derived values.

Registers
---------

The register map, reset values and access types are in the interface
specification, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Offset
     - Register
     - Use
   * - 0x000
     - ``ID``
     - identification and ``DECODE_LANES``
   * - 0x004
     - ``CTRL``
     - start, interrupt enable, flush confirmation
   * - 0x008
     - ``STATUS``
     - busy, done, error causes, drain and core reset
   * - 0x00C
     - ``SIZE``
     - surface width and height in pixels
   * - 0x010
     - ``RECT_COLS``
     - first and last tile column of the update rectangle
   * - 0x014
     - ``RECT_ROWS``
     - first and last tile row of the update rectangle
   * - 0x018
     - ``ENTRIES``
     - entries acknowledged by the last completed job
   * - 0x100 + 8k
     - ``BASE_LO(k)``
     - level-k base address, bits 31:4
   * - 0x104 + 8k
     - ``BASE_HI(k)``
     - level-k base address, bits 39:32

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - Logic
   * - ``core_clk``
     - 1.0 GHz
     - every unit except the AHB registers and the fabric half of the
       crossings, and the four SRAMs
   * - ``fabric_clk``
     - 250 MHz
     - ``hzp_ahb_regs``, fabric half of ``hzp_cfg_cdc``

Both clocks must run while either reset is asserted, because every reset is
synchronous.

``core_rst_n`` passes ``hzp_reset_sync`` (two flops on ``core_clk``) and
becomes ``core_reset``. ``scan_mode`` selects the pin directly. ``ahb_hresetn``
is the AHB-Lite bus reset, asserted and released on ``fabric_clk`` edges, so it
is timed like the other AHB inputs and used directly in the fabric domain. The
fabric logic therefore leaves reset on the first edge at which the AHB master
can start a transfer. The core sees the AHB reset through an ``hzp_sync`` as
``fabric_reset``. A clock gate whose registers have a reset ORs the domain's
reset into its enable. A reset then reaches registers whose own enable is
low. Every region gate (section Power) ORs the reset in as well, so a reset
also reaches registers behind two gates.

**Core reset alone.** Every core unit resets, except ``hzp_axi_tracker``. A
running job is aborted and reports no done. While ``core_reset`` is high,
``tile_tready``, ``m_axi_bready`` and ``m_axi_rready`` are low and no new AXI
request is offered. An AXI offer already made stays stable until it is
accepted, because AXI forbids withdrawing VALID. The tracker then completes
every owed W beat with ``m_axi_wstrb`` at zero and accepts and drops the read
data and write responses still due. Because the reset began while the tracker
was out of reset, the tracker also enters drain mode. The fabric sees
``STATUS.CORE_RESET`` and ``STATUS.BUSY``, and a start request still high is
withdrawn with ``ERR_START``.

**Fabric reset alone.** The AHB registers reset, except the configuration
registers, which have no reset and keep their values. A handshake in progress
is abandoned. The core is not affected: a job it has started runs to
completion without a done, and after its reset the fabric ignores done reports
until a start of its own has been acknowledged.

**Both together.** Everything resets, including the tracker, whose reset is
``core_reset & fabric_reset`` in the same core cycle. No drain starts. This is
the power-up reset, and it also withdraws any AXI offer, so it may only be used
while the memory interconnect and the depth cache are reset as well.

**Minimum lengths.** Each reset must last long enough for the other domain's
two-stage synchronizer to see it. A level is captured for certain once it spans
one full period of the sampling clock plus the capture window, and the stage
after it then holds it for as long as the level lasts.

* ``core_rst_n`` low for at least 16 core cycles. 16 ns is four fabric
  periods, so at least three fabric edges sample the reset and the fabric's
  ``CORE_RESET`` is high for at least two fabric cycles, enough to withdraw a
  pending start request. The core itself needs only two cycles for its
  synchronizer and one for the synchronous reset.
* ``ahb_hresetn`` low for at least 2 fabric cycles. 8 ns is eight core
  periods, so ``fabric_reset`` is high for at least six core cycles whatever
  the phase between the clocks. The fabric logic itself needs one edge.
* At power-up ``ahb_hresetn`` must be low for at least 2 fabric cycles while
  ``core_rst_n`` is low, so the synchronized resets overlap by several core
  cycles and the tracker resets.

Clock-domain crossings
----------------------

Every crossing passes a two-flop ``hzp_sync`` or is qualified by one.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Direction
     - Method
   * - start request and acknowledge
     - both
     - four-phase handshake, each level through ``hzp_sync``
   * - configuration (``SIZE``, ``RECT_*``, ``BASE_*``)
     - to core
     - shadow copy once, on the rising edge of the synchronized request
   * - done request and acknowledge
     - both
     - four-phase handshake
   * - error flags and entry count
     - to fabric
     - held stable with the done request and copied on its synchronized edge
   * - flush confirmation
     - to core
     - handshake turned into one ``stream_flushed`` pulse in the core
   * - ``core_busy``, drain state
     - to fabric
     - ``hzp_sync`` per bit, read as ``STATUS.BUSY`` and ``STATUS.DRAINING``
   * - ``core_rst_n`` pin
     - to fabric
     - ``hzp_sync`` on ``fabric_clk`` of the raw pin, read as
       ``STATUS.CORE_RESET``
   * - ``ahb_hresetn``
     - to core
     - ``hzp_sync`` on ``core_clk``, used as ``fabric_reset``

The configuration copy is a qualified crossing. The source registers are
written by earlier AHB transfers and cannot change while the request or the
acknowledge is high, because a configuration write then gets wait states.
They also keep their values through a fabric reset. The error flags and entry
count are loaded on the edge on which the done request rises and held until
the acknowledge falls. The core takes a start only on a rising edge of the
synchronized request that it has seen low after its own reset, so a request
left high across a core reset never starts a job.

``CORE_RESET`` is taken from the raw pin, because the core half of the
crossing is itself in reset and cannot report it. The minimum core reset
length makes the pin visible to the fabric.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period (1.0 ns) with ``set_false_path -hold``. A qualifier needs at
least two edges of the receiving clock (2 ns in the core, 8 ns in the fabric)
to pass its synchronizer, so data that arrives within 1 ns of its launch is
settled before it is sampled, and the bits of one bus cannot skew by more than
that. Clock groups and blanket false paths are not used.

Power
-----

The specification's targets are standard-cell power at idle (clock running, no
tiles) at most 15% of full load, and at a quarter of the full tile rate at
most 40%, measured at TT, 0.7 V, 25 C with the testbench's activity. Both
require that almost no register is clocked without new data.

**Clock gates.** At least 90% of flip-flops sit behind ``hzp_clock_gate``
instances, one per pipeline stage or register bank of at least about eight
flops: port registers, window, lane operand and sample registers, tree levels,
accumulator, bound buffer, queues, merge registers, SRAM-side registers,
scoreboard banks, FIFO storage, return buffers, AXI output registers, shadow
and configuration registers. The control state of the release queues, stream
buffers and merge pipelines, of the read-back unit, of the writer and the
tracker's counters has gates of its own, enabled by the strobes that can
change it (push, pop, reserve, request, response and the stage valid bits).
A register that can change with every strobe low, such as a pulse that falls,
puts its own state into the enable. The synchronizers, the AHB bus and status
registers, the job control, the tile receiver's handshake and the AXI
tracker's handshake registers stay ungated. Above these gates, region gates
stop whole units at idle (section Region gates). ``scan_en`` opens every gate
in scan shift. The synthesized netlist has 370 clock gates, 8 of them region
gates.

**Port registers.** The 512 data flops cannot take a gate enable from
``tile_tvalid``, which arrives 650 ps into the cycle. Their gate takes the
registered ``tile_tready`` instead, and ``tile_tready`` stays low until a
registered ``tile_tvalid`` has been seen, so the port registers are clocked
only while beats are being taken.

**Operand isolation.** The window is broadcast to every lane. Each lane's
operand register is enabled only in cycles in which a group is decoded. It
holds its last value otherwise, and the lane adder and the tree behind it do not
toggle.

**SRAM clock gates.** The SRAM's Liberty model charges 1.345 pJ on every rising
and every falling edge of ``rclk`` and of ``wclk``, enabled or not. Ungated,
that is 2.69 mW per clock pin and 5.38 mW per SRAM at 1 GHz. ``hzp_sram_2p``
therefore gives each clock pin its own gate, enabled by the registered read or
write request.

**Threshold voltage.** Synthesis maps to LVT only. Repair after placement may
move a cell to SLVT where a path needs it, limited to 25% of cells, or to RVT
where slack allows, to save leakage. The placed design is 99.83% LVT and 0.17%
RVT, with no SLVT.

Region gates
~~~~~~~~~~~~

At idle in run R4 the trunks of both clock trees, from the pins to the clock
pins of 361 gates and 130 ungated flops (336 and 93 of them on the core
clock), drew 1.76 mW in every cycle, 69% of
the standard-cell power (power report, section Idle power). The data path is
therefore divided into regions, each behind one more ``hzp_clock_gate`` whose
output clocks the gates and registers of the region. At idle every region
gate is shut, and the trunk reaches only the region gates and the logic that
watches for work: the tile receiver's handshake, the job control, the AXI
tracker, the crossings and the reset synchronizer. The tracker captures the B
and R channels in every cycle and holds the AXI output registers, whose clock
arrival the port budgets refer to, so it keeps its gates on the trunk. The
level engine is split along its SRAM pairs: the level-1 pipeline with both
level-1 banks, the level-2 and level-3-to-9 pipelines with ``u_l2`` and
``u_l3up``, and the stream logic that feeds them and the writer.

.. list-table:: Region gates
   :header-rows: 1
   :widths: 24 38 38

   * - Gate
     - Registers behind it
     - Enable (OR of)
   * - ``u_tile_rx.u_beat_gate``
     - port registers, window, first-beat registers, group index, expected
       position and edge masks (28 gates)
     - ``tile_tready_q``, ``port_load``, ``active``, ``job_start``,
       ``mask_update``
   * - ``u_decode_gate``
     - the decode lanes and the min/max tree (37 gates), with every lane's
       ``operand_valid`` and the tree's ``stage_valid``, ``stage_last``,
       ``accumulator_open`` and ``bound_valid``
     - ``group_valid``, any ``stage_valid`` bit, ``bound_valid``
   * - ``u_level_engine.u_stream_gate``
     - child sequencers, hold buffers, bound buffer and release queues, entry
       positions, entry register and ``entry_valid`` (79 gates)
     - ``geometry_start``, ``bound_valid``, the release valid of each merge
       pipeline, any ``rb_valid``, any hold-buffer valid, any queue's busy
       flag, ``entry_valid``
   * - ``u_level_engine.u_l1_gate``
     - level-1 merge pipeline, the SRAM clock gates of ``u_l1_bank0`` and
       ``u_l1_bank1``, level-1 scoreboard (27 gates)
     - ``geometry_start``, the level-1 stream's ready, the pipeline's busy
       flag
   * - ``u_level_engine.u_upper_gate``
     - level-2 and level-3-to-9 merge pipelines, the SRAM clock gates of
       ``u_l2`` and ``u_l3up``, their scoreboards (34 gates)
     - ``geometry_start``, the ready of any stream of levels 2 to 9, either
       pipeline's busy flag
   * - ``u_readback.u_unit_gate``
     - the whole read-back unit (83 gates)
     - ``job_start``, ``requesting``, the valids ``g_valid``, ``s1_valid`` to
       ``s5_valid`` and ``read_valid``, ``beat_valid``, any return-buffer pop
   * - ``u_writer.u_unit_gate``
     - the whole writer (25 gates)
     - ``entry_valid``, ``park_flush``, ``a_valid`` to ``d_valid``, ``write_valid``,
       ``response_valid``, ``transfer_error``, ``axi_error``, ``job_start``
   * - ``u_ahb_regs.u_config_gate`` (``fabric_clk``)
     - ``SIZE``, ``RECT_COLS``, ``RECT_ROWS``, ``BASE_LO(k)`` and
       ``BASE_HI(k)`` (23 gates)
     - ``phase_write``

A pipeline's busy flag is the OR of its five stage valids. A queue's busy
flag is the OR of its writer and follower valids, its tail advance and its
``freed`` pulse.

**Enables.** A region gate must be open in every cycle in which a gate below
it is enabled, including the cycle in which that enable first rises, and in
every cycle in which a register below it without a gate of its own can
change. Each region enable is therefore the OR of the strobes that open the
gates below it, or of registered signals that those strobes imply:

* Beat side: the port, window and first-beat gates open only with
  ``tile_tready_q``. ``first_taken`` needs ``port_first``, a request made in
  the previous cycle while ``tile_tready_q`` was high, so ``port_load`` is
  high with it. The group gate opens on ``first_taken`` or ``active``, the
  position gate on ``job_start`` or ``first_taken``, the tile-mask gate on
  ``first_taken`` and the position-mask gate on ``mask_update``.
* Decode: the operand gates open on ``group_valid``. Every lane's
  ``operand_valid`` and the tree's first ``stage_valid`` bit are loaded from
  ``group_valid`` with the same clock and reset, so they are equal, and the
  sample, tree-level and accumulator gates open only with a ``stage_valid``
  bit. The stage registers change only while ``group_valid`` or a
  ``stage_valid`` bit is high, ``accumulator_open`` only with the root's
  valid, and ``bound_valid`` rises from the root's valid and falls while it
  is high.
* Streams: a sequencer moves only on an issue, which takes a child from a
  queue (its follower valid) or from a hold buffer (its valid). A hold buffer
  takes data only with ``rb_valid`` and gives it only with its own valid. A
  queue's control gate opens on the clear at ``geometry_start``, a reservation
  (an issue, or ``bound_valid`` for the bound buffer), a push (``bound_valid``
  or a release valid), a pop (its writer or follower valid), its tail advance
  and ``freed``. The entry register and the positions move on a grant, which
  needs a writer valid or ``bound_valid``, and ``entry_valid`` falls only
  while it is high.
* Merge regions: a pipeline's request is its stream's issue. A level-1 or
  level-2 issue equals the stream's ready, and a level 3 to 9 issue is a
  ready that no higher level outranks, so the OR of the readies covers every
  request. The pipeline's other gates open on its stage valids, each SRAM
  enable is registered together with ``lookup_valid`` or ``merged_valid``,
  and the scoreboard gates open on the lookup and update valids and on
  ``geometry_start``.
* Read-back: the enable is the union of the enables of the unit's control and
  credit gates. Each other gate of the unit opens on a strobe that this union
  holds: a context on a writeback (``s2_valid``) or ``job_start``, a stage on
  the valid before it, a descriptor slot on a reservation (``s2_valid``) and
  a return buffer on ``beat_valid`` or its pop.
* Writer: the enable of the writer's control gate, with ``accept`` replaced by
  ``entry_valid`` and ``issue`` by ``write_valid``, since an accept needs
  ``entry_valid`` and an issue needs ``write_valid``. The stage, slot, park,
  pairing and history gates open on ``accept``, ``park_flush``, a stage valid
  or ``issue``.
* Configuration: a configuration register is written only in the data phase
  of a write, while ``phase_write`` is high.

No enable of the core clock uses a port within the cycle. The one port term
is the AHB reset pin, which ``u_config_gate`` ORs into its enable within
the 2.0 ns input budget of the AHB port on a 4 ns period. Each core enable comes from registers of its own
region, or from output registers of its neighbours (``bound_valid``,
``rb_valid``, ``entry_valid``, ``job_start``, ``geometry_start`` and the
tracker's captured response and read beat behind ``response_valid``,
``transfer_error`` and ``beat_valid``), through a few levels of logic.
``tile_tvalid`` still reaches only ``valid_seen`` and the ``tile_tready``
flop.

**Wake-up.** Each enable holds the strobe that opens the first gate below it
after idle, so a region gate opens in the same cycle as the first gate below
it and no cycle at the ports moves. After idle, the first beat offered raises
``valid_seen``, ``tile_tready`` rises on the next edge and opens the beat
gate, the port registers take the beat at the edge after, and
``group_valid`` opens the decode gate in the cycle in which it opens the
lanes' operand gates. ``bound_valid`` then opens the stream gate, the
level-1 ready the level-1 gate, and ``entry_valid`` the writer. A job start
opens the read-back unit, the writer and the beat side, and
``geometry_start`` two cycles later the level engine. A write response or
read beat captured by the tracker opens the writer or the read-back unit in
the cycle in which it is used, as before. The tile rate, the level-0 latency
and the wait states of a configuration write during the start handshake are
therefore unchanged.

**Reset.** A region gate ORs the domain's reset into its enable, as every gate
whose registers have a reset does (``core_reset``, and the AHB reset for
``u_config_gate``), so the
synchronous reset reaches every register below it. The readies of the hold
buffers (``in_ready``) and of the writer (``entry_ready``) reset high, to the
value that they used to take in the first cycle after reset, because a ready
that rises with every strobe low would need a term of its own in the
enables. Neither takes a transfer during the reset, because the return
buffers and the entry register in front of them are reset as well.

**Scan.** ``scan_en`` opens the region gates as it opens every other gate, so
in scan shift every flop behind a region gate is clocked through open
gates.

**Idle.** In ``test=idle`` (a job started and no tile offered) every region
enable is low throughout the power window: no beat, group or bound is in
flight, the bound buffer and the queues are empty, the full rectangle leaves
nothing to read back once the read contexts have finished, the writer holds
no entry and expects no response, and the AHB bus is idle. The trunk of
``core_clk`` then reaches the seven core region gates, the 24 unit gates of
``hzp_cfg_cdc``, ``hzp_job_ctrl`` and ``hzp_axi_tracker`` and the 62 ungated
flops of the core, against 336 gates and 93 flops before the region gates.
Synthesis also leaves 37 ungated flops on ``fabric_clk``.

Floorplan and clocking
----------------------

The die is 199.260 by 132.840 um (3:2, width to height) around a core of
197.100 by 130.680 um, sized at the RTL freeze for 54% utilization of cells,
taps and macros over the core (section Area). The outline stays fixed after
the freeze, so the floorplan stage keeps 484 rows and 3,650 sites and only
reports the outline that the synthesized area would call for. With the region
gates' RTL that would be 200.070 by 133.380 um (26,685 um2), over the locked
goal on die area, and the frozen core holds the synthesized cells at 54.4%.
Placement then reaches 55.0% (run P7), once the scan enable tree is built by
location (section Scan). Signals use M1 to M7. M8 and M9 carry only power.

Only the pins and the four SRAMs are fixed. They are placed to give the
arrangement below, but no unit is fenced, and timing-driven global placement
decides where the logic finally stands.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - north band
     - port registers, base register and window, ``tile_tready`` flop beside
       its pins in the middle of the edge
   * - below it
     - decode lanes, lane i under ``tile_tdata[32i+31:32i]``
   * - centre
     - min/max tree converging on the tile accumulator
   * - middle band, west of centre
     - ``u_l1_bank0`` and ``u_l1_bank1`` facing each other across the level-1
       merge logic
   * - middle band, east of centre
     - ``u_l2`` and ``u_l3up`` facing each other across their merge logic
   * - south band
     - writer (west half, near the write channels) and read-back (east half,
       near the read channels), AXI tracker between them
   * - west strip
     - AHB registers, fabric clock tree and crossings

The SRAM has all its signal pins on one edge on M4, along the west edge in R0.
Each pair faces its pins inward across a 24 um channel, which holds the merge
pipeline, the hold buffers on the SRAM inputs and the routes to about 210 SRAM
pins. The
pairs are centred vertically in the core, the level-1 pair at 28% of the core
width and the other pair at 72%. Rows are cut 1 um around each SRAM, and a
further 3 um on each pin edge is kept free of global placement, so that repair
and hold buffers can still be placed there.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Instance
     - Orientation
     - Pin edge
     - Position
   * - ``u_l1_bank0``
     - MY
     - east
     - west of the level-1 merge logic
   * - ``u_l1_bank1``
     - R0
     - west
     - east of the level-1 merge logic
   * - ``u_l2``
     - MY
     - east
     - west of the level-2 and level-3 merge logic
   * - ``u_l3up``
     - R0
     - west
     - east of the level-2 and level-3 merge logic

Every pin is fixed on a routing track, 0.2 um long and of minimum width.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Pins
     - Layer
     - Order
   * - north
     - 535
     - M3
     - ``tile_tdata[255:0]`` from west to east, then ``tile_tvalid``,
       ``tile_tlast``, ``tile_tuser[19:0]`` and ``tile_tready`` in the middle,
       then ``tile_tdata[511:256]``, spread evenly over the core width
   * - south
     - 424
     - M3
     - write channels (AW, W, B, 221 pins) in the west half, read channels
       (AR, R, 203 pins) in the east half, each bus in bit order
   * - west
     - 96
     - M4
     - ``ahb_*`` and ``irq_done``, with ``fabric_clk`` and ``ahb_hresetn`` in
       the middle
   * - east
     - 36
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, with
       ``core_rst_n`` and ``core_clk`` in the middle

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 30 54

   * - Layer
     - Width and pitch (um)
     - Use
   * - M1, M2
     - 0.018, 0.54
     - rails along the standard-cell rows
   * - M5
     - 0.12, 5.4
     - straps over the core
   * - M5 over each SRAM
     - 0.12, 1.08
     - straps over the SRAM's M4 supply pins, five times denser than over the
       core
   * - M6
     - 0.288, 5.4
     - straps
   * - M7
     - 0.544, 10.8
     - straps that carry the via stack to M8
   * - M8
     - 1.6, 21.6
     - straps
   * - M9
     - 1.6, 21.6
     - straps, the block's supply pins

Each pitch holds one VDD and one VSS strap. The M6 to M7 and M8 to M9 via
arrays use cut pitches of 0.078 and 0.114 um, because the tool's default
arrays break the deck's via spacing rules on those layers.

The core clock enters on the east edge. Its tree is derived from the edge
at the clock pins. The clock-pin limit is 60 ps at TT, and the tree is built
for 60 ps at SS, where the library's edges are about one and a half times
those at TT, which leaves about 20 ps for wire resistance and extraction.
The table gives the load that each cell drives within that edge, read from
the SS Liberty tables of the platform at an input edge of 40 ps. A flop's
clock pin is 0.46 fF, a gate's 2.13 fF, and clock wire on M5 0.17 fF per um.

.. list-table:: Load within a 60 ps edge at SS
   :header-rows: 1
   :widths: 30 20 20 30

   * - Cell
     - Load (fF)
     - Input (fF)
     - Use
   * - BUFx4
     - 18.0
     - 0.53
     - leaf of up to 20 flops within 20 um
   * - BUFx5, BUFx6f, BUFx8
     - 22.7, 28.1, 34.7
     - 0.61, 1.16, 0.82
     - larger leaves, gate clusters below a region gate
   * - BUFx12
     - 49.8
     - 1.16
     - trunk
   * - ICGx1 to ICGx5
     - 4.8, 9.6, 14.2, 18.7, 22.7
     - 2.13
     - gates, sized by the buffers that they drive

The tree has three parts:

- **Leaves.** The flops of each gate are cut into clusters of at most 20
  within 20 um, each behind one buffer at its centre. Such a cluster carries
  about 9 fF of clock pins and 6 to 8 fF of wire, within a BUFx4. The load is
  estimated as the pins plus the half perimeter, lengthened by the square
  root of the sinks over 1.5, and the smallest buffer that drives it is
  taken. In run R4 the tree builder's H-tree gave a gate of 9 flops three
  BUFx12 and a gate of 64 flops nine, because it splits every net at least
  once and stops at 15 sinks, so 2,339 BUFx12 served 16,628 gated flops.
- **Gates.** Each gate drives the inputs of its leaf buffers and the wire
  between them, and is sized from ICGx1 to ICGx5 by that load. A gate whose
  flops span more than 60 um, or would need more than six leaves, is copied:
  each copy shares the enable and the test enable and serves one part, at
  the cost of a few more loads on the enable. A region gate drives the clock
  pins of the gates below it in the same way, in clusters of at most eight
  within 30 um behind one buffer each.
- **Trunk.** The tree builder builds only the trunk, from each clock pin to
  the region gates, the gates that stay on it and the ungated flops
  (``-clk_nets``), in BUFx12. Its leaves carry up to 15 gate clock pins
  (32 fF) with 16 to 34 um of wire, which is beyond a BUFx8.

A compact gate could drive its flops itself, up to 18.7 fF from an ICGx4,
and save the leaf buffer of about a third of the gates. Its flops would
then be clocked about 40 ps before those of a gate with a buffer level, and
that skew would return as hold repair, so every gate keeps one buffer
level. A flop below a gate on the trunk still stands one gate and one buffer
deep, and one below a region gate two of each, about 80 ps later. After the
tree, every gate is upsized until its output edge is within 60 ps at SS, and
a gate whose flops arrive on average more than 25 ps before the median of
all gates gets BUFx4 pad buffers between its output and its leaves, counted
at 23 ps each at SS and added over up to three rounds until the gate reaches
the median. The pads sit where the clock is already gated, so they are still
while their gate is shut. Run R5 counted a pad at 50 ps, added one round
only, and left the AXI tracker's output registers, whose gates hang straight
on the trunk, up to 67.6 ps before the mean at SS once extracted: 161 of the
981 port registers of ``core_clk`` missed the 50 ps below.

The other rules of the tree stand:

- Leaves of the trunk whose ungated flops span more than 40 um are split, each
  part behind a BUFx6f at its centre.
- No dummy loads. The tree builder added 1,427 in run C2 to even out leaf
  loads, and without them the register arrival spread at SS stayed within
  3 ps of C2's (76.0 ps against 79.5), while every one of them switched in
  every cycle of its branch.
- Clock gates are placed with their enable logic. A gate's own buffer level
  puts its clock pin about 60 to 80 ps ahead of its flops, and the enable
  path loses that lead. The only enable paths that the lead binds are those
  of the read-back return-buffer slot gates, which repair keeps above 20 ps.
- The SRAM clock gates are ICGx4, because an ICGx1 gives the SRAM clock pin a
  235 ps edge (run C1).
- Scan chains are ordered after the tree, so that consecutive flops share a
  leaf net wherever the chain allows. In C3 that cut the hops between leaves
  from 10,591 to 2,697, and the chains grew from 26.4 to 42.8 mm.

The settings are those of ``flow/layout.mk`` (``CTS_*``). Runs C4 to C8 and
R5 give the figures that decided them.

Port registers of every interface must sit within 5% of the period (50 ps)
of the tree's mean arrival, which is the reference of the port budgets.
Sign-off counts as a port register every register that a port reaches
through logic (981 on ``core_clk``), not only those next to the pins. The
fabric clock has a small tree of its own in the west strip.

The constraints refer the port budgets to the register nearest the mean
arrival, chosen when a session reads them; a later reading keeps the first
choice. Each stage from the tree on therefore reads them only once wire
parasitics are present: the tree stage after balancing and estimation, the
later stages after a placement estimate, and the final threshold ECO after
the extracted parasitics. Until run R5 the stages chose on cell delays
alone, and the register chosen stood far enough from the extracted mean at
FF that repair met input hold paths that sign-off missed by 7.5 ps
(``tile_tvalid`` into ``u_tile_rx.valid_seen_reg``).

Input hold at FF is the block's tightest hold: an input delay of 0 from the
mean, a port register up to about 30 ps after the mean at FF, and 5% OCV on
both clock paths. Repair meets it at global route on estimates, and routing
took about 9 ps back in run R6. The final threshold ECO moves a hold path's
data cells to a slower threshold; where those are at the slowest already, as
the input buffers and hold buffers of these paths are, it brings the capture
flop's clock earlier by moving the cell nearest the flop on its clock path
below the trunk to a faster threshold, one level a round, and moves it back
if setup falls below its margin or hold gets worse anywhere (run R7).

Scan
----

The block has 16 scan chains. Chains 0 to 14 are on ``core_clk`` and hold
1,082 flops (chain 0) or 1,083 flops (chains 1 to 14). Chain 15 is on
``fabric_clk`` and holds 511 flops. No chain crosses a domain. Flops are
swapped to SDFHx1 cells after floorplan. After global placement each domain is
cut into bands of equal count, and each chain is stitched through its band in
a serpentine toward the east-edge pins. A port buffer drives every
``scan_out``. SDFH has only a QN output, so a chain inverts its data at every
flop it passes, and a chain of odd length (every chain except chain 0) delivers
its data inverted at ``scan_out``. Once the tree is built, each chain's hops
are reordered so that consecutive flops share a leaf clock net. No chain ends
on a synchronizer's first stage, because that flop's output may be metastable
in function and must load only the second stage, not a port wire. The last
flop is a port register of ``scan_out`` and must stand within 50 ps of the
clock's mean arrival, so it is also one behind as many clock gates as most
flops of its chain. An ungated flop of a gated region hangs one gate level
higher, and one that ended a chain in run R10 stood 86.6 ps before the mean
at SS. In scan shift (``scan_en`` = 1,
``scan_mode`` = 1) both clocks run at 10 ns, every clock gate (region gates
included) is open and ``core_rst_n`` reaches the core without the
synchronizer. The scan ports stand
in the RTL with outputs tied low and are listed as inserted.

The enable tree is built after the stitch from the placed loads. The 17,127
enable pins are split in two along the longer side of their box until each
group holds at most 24 pins, and a BUFx2 at the group's centre drives it. The
714 leaves are grouped the same way under 45 BUFx4f, and those under 3 BUFx8.
repair_design then mends the slew that is left, and in run P7 it added only
two BUFx16f at the root. Left to repair_design, the same pins took 1,718
buffers in 13 levels, 613 of them BUFx16f, for 341.7 um2 or 1.3% of the core
(run R7), against 58.5 um2 in P7. The enable is held constant in both modes
that sign-off times, so the tree is judged on slew, capacitance and fanout
only.

Verification
------------

Testbench
~~~~~~~~~

The testbench (``tb/coot_hzp_tb.sv``) works at the ports alone. It contains an
AHB-Lite master, a tile source that keeps to AXI4-Stream, an AXI4 slave with a
memory model, and monitors on both clocks. The fabric clock runs 0.075% slow
against 4 ns, so its phase to the core clock moves through every value during
a run. A run is chosen by ``+test=NAME``, ends with ``BENCH PASS`` or
``BENCH FAIL``, and is stopped by a watchdog if it hangs.

The jobs of a run are read from ``tests/cases/NAME.hex``, which
``model/make_cases.py`` writes from the reference model (``test=axi`` also
reads ``rate.hex`` after its own jobs). A job holds its
configuration, the beats of every tile, the old entries that read-back needs
and every entry that the job must write. The memory model checks each write
against its expected entry (value, strobes, written once, raster order within
its level) and each read beat against the old entries that are still needed.
A beat may be read twice only when both of its entries are needed. After each
job every expected entry must have been written and every needed old entry
read. The monitors check the following rules throughout:

* an AXI offer stays unchanged until it is accepted, and at most 16 writes
  are outstanding;
* during a core reset ``tile_tready``, ``m_axi_bready`` and ``m_axi_rready``
  are low and no new AXI offer is made, and from the fourth core edge at which
  ``core_rst_n`` reads high (the first edge out of reset) ``m_axi_bready``,
  ``m_axi_rready`` and, in a drain, ``tile_tready`` are high;
* ``tile_tready`` is high only in a job or a drain, and rises from idle only
  after ``tile_tvalid``;
* ``irq_done`` rises only when a job is done and all its entries are
  acknowledged, and ``ahb_hreadyout``, ``ahb_hresp`` and ``irq_done`` keep
  their reset values while ``ahb_hresetn`` is low.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``test=workload``
     - A 256 by 256 surface at the full tile rate with 40-cycle memory
       latency. Gives ``tile_cycles`` and the steady-state window for power.
   * - ``test=idle``
     - A job started without tiles for 2 us (``tile_tready`` must stay low),
       then its tiles. Gives the idle window for power.
   * - ``test=quarter``
     - A 128 by 128 surface with one tile every 16 cycles. Gives the
       quarter-rate window for power.
   * - ``test=formats``
     - One tile of each format with extreme values and its latency to the
       first write request, a cleared tile before a raw one, raw and 16-bit
       tiles back to back, and random gaps.
   * - ``test=geometry``
     - Surfaces of 100 by 60, 1 by 1, 9 by 9, 13 by 17 and 129 by 65 pixels,
       4096 pixels wide and 4096 high, and slot reuse at levels 1 to 5.
   * - ``test=partial``
     - Update rectangles with every parity of their edges, top-edge read-back
       from even and odd first columns, rectangles that straddle every level,
       a single interior tile, and read data faster than the tiles.
   * - ``test=axi``
     - 300-cycle, 1,000-cycle and 1,200-cycle read latency (the last two
       with three releases waiting at level 5 and at level 7), AW and then W
       held at the end of a job, random back-pressure and latency on every
       channel, and error responses on B and R. Then two jobs of raw tiles
       from ``tests/cases/rate.hex``, each held to ``tile_cycles`` x
       ``DECODE_LANES`` at most 64.64: a 4096 by 64 surface with 40-cycle
       write responses (``wide_tile_cycles``, over the whole job), and a
       rectangle 32 tiles wide whose level-0 side columns are read back with
       448-cycle (14W) read latency (``readback_tile_cycles``, between tiles
       n/4 and 3n/4). ``+wide_write_latency=N`` and
       ``+readback_read_latency=N`` set other latencies for the two jobs.
   * - ``test=control``
     - Register map, widths and transfer sizes, invalid configurations,
       configuration writes during the start handshake, a start while busy,
       a tile that waits for its start, order and TLAST errors, and the
       interrupt enabled late.
   * - ``test=core_reset``
     - ``core_rst_n`` alone (table below).
   * - ``test=ahb_reset``
     - ``ahb_hresetn`` alone (table below).
   * - ``test=both_reset``
     - Both resets together in mid-traffic (table below).
   * - ``test=random_reset``
     - Power-up from a random start state, then each reset at random moments
       (table below). The run is given ``+verilator+rand+reset+2`` so that the
       simulator starts every flop and memory bit at a random value, and fails
       without it.

Reset tests
~~~~~~~~~~~

A core reset acts on core edges, so its sweeps step in core cycles. A fabric
reset acts on fabric edges and steps in fabric cycles. In the testbench the
start and ``FLUSHED`` handshakes take about 20 ns from the request to the
acknowledge falling in the fabric, and the done report about 26 ns from the
core's done, so each sweep starts before the request and ends after the
handshake. Every reset below is followed by a job that is checked in full.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Requirement
     - Run
     - What it checks
   * - ``core_rst_n`` alone
     - ``test=core_reset``
     - The job is aborted without a done, ``STATUS`` reads ``CORE_RESET`` and
       ``BUSY`` during the reset and ``BUSY`` and ``DRAINING`` after it, a
       start during either is rejected with ``ERR_START``, and ``FLUSHED``
       written while ``CORE_RESET`` reads 1 leaves the drain running.
   * - ``core_rst_n`` in mid-traffic
     - ``test=core_reset``
     - The reset lands with AW offered and held, W accepted before AW, W owed,
       reads outstanding, responses outstanding, inside a tile and with a
       first beat waiting. Offers stay until accepted, a W owed is completed
       with zero strobes, old responses and data are dropped, and the drain
       takes the rest of the tile.
   * - ``core_rst_n``, access in the first cycle after it
     - ``test=core_reset``
     - A write response, read data and a beat that wait through the reset are
       all taken on the first core edge out of it. ``FLUSHED`` written in the
       first transfer after ``STATUS`` shows ``CORE_RESET`` at 0 ends the
       drain, after that reset and after every point of the ``FLUSHED``
       sweep.
   * - ``core_rst_n`` at its minimum length
     - ``test=core_reset``, ``test=both_reset``, ``test=random_reset``
     - Every pulse of ``test=core_reset`` but one, and every pulse of
       ``test=both_reset`` and of the power-up, lasts 16 core periods at a
       random phase to the core clock. The one exception lasts 160 cycles so
       that software can act during it.
   * - ``core_rst_n`` in each cycle of a transfer between clocks
     - ``test=core_reset``
     - The reset begins 0 to 39 core cycles after the address phase of the
       ``START`` write (6 cycles before the request rises until well after
       the acknowledge has fallen in the fabric), 0 to 40 core cycles after
       the last write response (the done report), and 0 to 39 core cycles
       after the address phase of the ``FLUSHED`` write. A job without tiles
       reports no done, a configuration write then gets no wait states, and
       a new drain ends with ``FLUSHED``.
   * - ``ahb_hresetn`` alone
     - ``test=ahb_reset``
     - The running job completes without a done and with its memory
       written, the configuration registers keep their values, ``STATUS``
       reads its reset values except the live bits, and a start is rejected
       while the old job runs.
   * - ``ahb_hresetn`` in mid-traffic
     - ``test=ahb_reset``
     - The reset lands after 10 to 30 tiles of a job with random gaps, in the
       data phase of a ``START`` and of a ``FLUSHED`` write (neither takes
       effect), and in the wait states of a ``SIZE`` write during the start
       handshake (``SIZE`` keeps its old value).
   * - ``ahb_hresetn``, access in the first cycle after it
     - ``test=ahb_reset``
     - A read of ``ID`` or ``STATUS``, or a write of ``CTRL`` read back at
       once, has its address phase in the first cycle after ``ahb_hresetn``
       rises, after the reset in mid-job and after each reset of the start
       and ``FLUSHED`` sweeps.
   * - ``ahb_hresetn`` at its minimum length
     - ``test=ahb_reset``, ``test=both_reset``, ``test=random_reset``
     - Every pulse of ``test=ahb_reset`` and ``test=both_reset``, and the
       power-up, lasts 2 fabric cycles.
   * - ``ahb_hresetn`` in each cycle of a transfer between clocks
     - ``test=ahb_reset``
     - The reset begins in the data phase of the ``START`` write and 0 to 11
       fabric cycles after it, 0 to 11 fabric cycles after the last write
       response, and in the data phase of the ``FLUSHED`` write and 0 to 10
       cycles after it. The job runs as programmed without a done or does
       not start, no done survives the reset, and the drain ends once
       ``FLUSHED`` is written again while ``DRAINING`` reads 1.
   * - both together, at minimum length
     - ``test=both_reset``
     - Two rounds in mid-traffic (slow responses, AW held, inside a tile):
       ``ahb_hresetn`` for 2 fabric cycles inside ``core_rst_n`` for 16 core
       cycles. ``ID`` is read in the first cycle after the fabric reset, no
       drain begins, ``STATUS`` reads 0, and the next job's first tile is
       offered as the core reset ends.
   * - every reset from a random start state
     - ``test=random_reset``
     - From random flop and memory contents, power-up with both resets at
       their minimum lengths. In the first transfers ``ID`` and ``CTRL`` read
       their reset values, ``STATUS`` reads ``BUSY`` and ``CORE_RESET`` and a
       ``START`` is rejected. Afterwards ``STATUS``, ``CTRL`` and ``ENTRIES``
       read 0 and every control output is at its reset value. Then three
       rounds of each reset (core, fabric and both) land at a random moment of
       a job under random gaps, back-pressure and latency, each handled as
       above.

Gate-level simulation repeats every run from three random starts and from all
ones.

The sign-off run of ``test=core_reset`` adds ``+busy_at_reset_end``, which
also checks that ``BUSY`` reads 1 in the first read in which ``CORE_RESET``
reads 0 during a drain, and writes ``START`` together with ``FLUSHED`` in the
next transfer, which must be rejected. The check found that ``BUSY`` read 0
there for one fabric cycle in about a quarter of the resets, because
``core_busy`` in ``hzp_job_ctrl`` was cleared by the core reset and rose
again only a cycle after it, although the tracker drains through the reset.
``core_busy`` now follows ``tracker_busy`` during the reset, and the check
passes.

Mutant survivors
~~~~~~~~~~~~~~~~

The default mutant draw of sign-off left two survivors on the eleven runs of
B2, one in the draw over all modules and one in the draw of control logic.
The first is now caught, the second stands, and a third came with the RTL
change described last.

The level-5 sequencer's ``last`` flag stuck at 0 (drawn over all modules)
lets the last child of a level-5 parent issue without a place reserved in the
level-5 release queue, which holds two entries. It shows only when three level-5 releases wait at
once. The job "level-5 releases behind slow read-back" of ``test=axi`` makes
them wait: a surface of 4096 by 8 pixels (one tile row, ten levels) with the
rectangle at tile columns 32 to 127. Its written range at level 5 is columns
1 to 3, and the expanded range of level 6 starts at level-5 column 0, which
lies outside that range and is read back, with 1,000 cycles of read latency.
The level-6 stream takes that entry first, so it takes none of the releases
of columns 1 to 3, which are ready long before the read data. The third
release must wait at the sequencer. With the mutant it is pushed into the full
queue and overwrites the oldest entry, so level 6 merges column 3 in place of
column 1, that entry and the entries built from it are written wrong, and the
run fails. ``model/make_cases.py`` checks that the job's only read-back entry at levels 0
to 5 is level-5 column 0 and that level 5 has at least three written columns.

Bit 1 of the level-9 queue's tail pointer, stuck at 0 at the input of its
increment (drawn in control logic), changes no output. Level 9 exists only in
a job of ten levels, and then holds one entry, because ``cols_9`` and
``rows_9`` are 1 for any surface of at most 512 tiles a side. The queue is
cleared at every job start and by the core reset, so it receives at most one
release per job. The tail pointer advances only past an entry that has been
pushed and taken by both readers, so it stays at 0 or 1, and its bit 1 is 0
whether or not the mutant forces it. The bit would become 1 only after two
releases in one job, and the mutant would change the pointer only at a third.

After the release queues gained their clock gate, the control draw of the
same seed changed, and the CI run of that RTL (commit 0c32d3f) caught 18 of
20 control mutants. Besides the level-9 bit above, bit 1 of the level-7
queue's tail pointer, inverted at its flop output, survived. Traced in
simulation, the inverted bit keeps the tail pointer moving while both read
pointers are equal, and ``freed`` holds the queue's clock gate open, so
``allocated`` cycles and ``room`` is high in most cycles whatever the queue
holds. Once the two read pointers stand two apart, the tail stops and
``allocated`` and ``room`` freeze. In the earlier jobs this stalled a level-7
release by a cycle or two and changed no entry.

The job "level-7 releases behind slow read-back" of ``test=axi`` now kills
it. The surface is 3080 by 8 pixels (385 tiles, one tile row, ten levels)
with the rectangle at tile columns 128 to 384. Level 7 has four columns, of
which columns 1 to 3 are written, and its column 0 is the only entry read
back. The level-8 stream takes that entry first and waits for it with 1,200
cycles of read latency, so the three releases meet a queue of two. With the
mutant ``room`` stays high, column 3 is pushed over column 1, and level 8 and
level 9 are written wrong. ``model/make_cases.py`` checks that the job's only
read-back entry is level-7 column 0 and that level 7 has at least three
written columns. With 1,000 cycles of latency the read returned before the
third release and the mutant passed, so the latency is part of the case.

With the region gates (section Region gates) the draw over all modules
catches 29 of 30 and the control draw 19 of 20, the level-9 bit above being
the control survivor. The survivor over all modules is the enable of
``u_decode_gate`` stuck at 1, which keeps the gate open in every cycle. No
output can show it. Each register behind the gate takes, at every edge that
the mutant adds, the value that it already holds, because the enable covers
every gate below it and every cycle in which an ungated register of the
region can change. Only the clock power differs, and the testbench works at
the ports. The equivalence proof that would set the mutant aside did not
finish on the whole design, so it is counted as a survivor.

The writer's park register (section Writer and job completion) adds a second
survivor over all modules: ``park_flush`` stuck at 0 in the term ``accept |
park_flush`` of the writer's control-gate enable, so that the draw catches 28
of 30. The term is redundant. ``park_flush`` is high only in the cycle after
a held entry's neighbour was taken, and that cycle's push of the held entry
set ``a_valid``, which the same enable holds, so the control gate opens in
that cycle whether or not the term is there. The control draw still catches
19 of 20.

Sizes and margins
-----------------

Area, outline and pins below follow from synthesis and placement. The other
figures in this section are estimates until sign-off replaces them in the
table under Measured results.

Area
~~~~

.. list-table:: Synthesized cells and flip-flops by unit (run S5, 16 lanes)
   :header-rows: 1
   :widths: 30 12 14 44

   * - Unit
     - Cells
     - Flops
     - Main storage
   * - ``hzp_level_engine``
     - 39,652
     - 7,198
     - three scoreboards (511 slots), release queues and bound buffer, hold
       buffers, merge pipelines
   * - ``hzp_readback``
     - 16,439
     - 3,367
     - nine read contexts, return buffers (8 + 8 x 4 entries), 16 burst
       descriptors
   * - ``hzp_decode_lane`` x 16
     - 9,744
     - 1,328
     - operand and sample registers
   * - ``hzp_minmax_tree``
     - 8,204
     - 1,038
     - tree levels and accumulator
   * - ``hzp_writer``
     - 5,584
     - 1,103
     - address pipeline, entry FIFO, response count
   * - ``hzp_ahb_regs``
     - 2,839
     - 499
     - configuration, control and status
   * - ``hzp_tile_rx``
     - 2,384
     - 955
     - port registers, window, first-beat registers
   * - ``hzp_axi_tracker``
     - 1,630
     - 569
     - AW, W and AR output and skid registers
   * - ``hzp_job_ctrl``
     - 1,452
     - 269
     - geometry, expected count
   * - ``hzp_cfg_cdc``
     - 1,434
     - 473
     - shadow configuration, synchronizers
   * - top
     - 31
     - 2
     - reset synchronizer
   * - total
     - 89,393
     - 16,755
     -

Unit counts include each unit's submodules and are taken before the netlist
is flattened. The flat netlist has 89,114 cells: 16,755 DFFHQNx1 flops, 10,946
INVx1 (mostly one behind the QN output of each flop), 6,750 BUFx2, 326 ICGx1
and the four SRAMs. Within the level engine the three scoreboards take 8,591,
4,433 and 3,837 cells.

Placement gives 85,512 cells (taps and SRAMs aside) against the planned 50,000.
Two units account for most of the difference. The level engine, 39,652 cells,
holds the 511-slot scoreboards in flip-flops, with their write decode and
256-way read, and the release queues, each with two readers and a reservation
count. Read-back, 16,439 cells, holds a return buffer per level (2,560 flops)
and a read context per level. The estimate had also counted about 33,000 other
cells against the 72,000 that synthesis gives, of which about 11,000 are
inverters behind the flops' QN outputs. The planned size is therefore corrected
to about 86,000 placed cells with 16 decode lanes. The function is not cut and
nothing is padded, and the count stays below the specification's limit of
100,000.

.. list-table:: Outline
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - synthesized standard cells (S5)
     - 11,807.7
   * - scan swap, 16,755 flops from DFFHQNx1 to SDFHx1
     - +1,221.4
   * - placement, -3% (floorplan repair removes synthesis buffers)
     - -354.2
   * - tap cells
     - +127.0
   * - SRAMs, 4 x 8.36 x 33.6 um
     - +1,123.6
   * - total
     - 13,925.5

At 54% utilization the core needs 13,925.5 / 0.54 = 25,788 um2. A 3:2 die
with a 1.08 um margin on each side then gives a core of 484 rows of 0.27 um by
3,650 sites of 0.054 um, 197.100 by 130.680 um (25,757 um2), and a die of
199.260 by 132.840 um. The placement change of -3% was measured on the first
placement, whose cells came out 3.1% below synthesis. Placement run P5 reaches
54.2%.

The RTL is frozen at the state that P5 placed, and the outline is fixed with
it. In P5 the standard cells take 12,727.1 um2, the taps 101.1 um2 and the
four SRAMs 1,123.6 um2, 13,951.8 um2 in all. At 54% this calls for a core of
25,837 um2, and the grid of rows and sites gives the 25,757.0 um2 core above
(54.17%). The die of 199.260 by 132.840 um, 26,469.7 um2 at 3:2, is the
outline that the specification's limits take as their goal on
``die_area_um2``. The clock tree, hold buffers and repair after placement
raise the cell area to 14,172.9 um2 (59.8%) at global routing (run C2)
without moving the outline. A later RTL change needs a reason from a report,
a review finding or a failing test.

Two changes have been made since the freeze. The read length from
``hzp_readback`` to ``hzp_axi_tracker`` is two bits wide, since a read stays
inside one 64-byte block and ARLEN is 0 to 3. The reason is the ``rtl`` check
of run S2: the old 4-bit path ended in a tracker flop without reset whose data
is always 0 (``ar_out_length[3]``). Sign-off's optimised reading of the RTL
took it as the constant 0, while its random runs started the netlist's flop at
either value, and ``m_axi_arlen[3]`` differed in cycle 0. ``m_axi_arlen[3:2]``
are now constant 0. No latency moves.

The region gates (section Region gates) are the second change, made for the
idle power measured in release 1.1. Their RTL synthesizes to 11,885.9 um2 of
standard cells before the scan swap. On the frozen core that stands at 54.4%
at the floorplan and 55.0% after placement (run P7).

Pins
~~~~

Pins on the north and south edges use M3 at a 0.036 um track pitch and pins
on the east and west edges use M4 at 0.048 um, over the core's width and
height.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Edge
     - Pins
     - Length (um)
     - Tracks
     - Share used
     - Pitch (um)
   * - north
     - 535
     - 197.1
     - 5,475
     - 10%
     - 0.37
   * - south
     - 424
     - 197.1
     - 5,475
     - 8%
     - 0.45 (write), 0.49 (read)
   * - west
     - 96
     - 130.7
     - 2,722
     - 4%
     - 1.36
   * - east
     - 36
     - 130.7
     - 2,722
     - 1%
     - 3.63

The north edge is the densest. Its pins stand ten M3 tracks apart, about
12 um of edge per lane, with the 23 tile control pins taking 8.5 um in the
middle.

Interface timing
~~~~~~~~~~~~~~~~

Port budgets are referenced to the mean arrival of the clock tree at the port
registers. Every output that is not constant is driven straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Interface
     - External delay
     - Period
     - Internal budget at SS
   * - ``tile_*`` inputs
     - 650 ps
     - 1000 ps
     - 350 ps, less 30 ps uncertainty, about 35 ps setup and about 25 ps for
       the 5% derate, leaves about 250 ps for the input wire and the
       ``tile_tready`` decision. All other ``tile_*`` inputs go straight into
       port registers.
   * - ``tile_tready``
     - 650 ps
     - 1000 ps
     - 350 ps for clock-to-output (about 70 ps) and the wire to the pin
   * - ``m_axi_*`` inputs and outputs
     - 450 ps
     - 1000 ps
     - 550 ps, less uncertainty, setup and derate, leaves about 450 ps, so
       inputs pass at most a few gates into skid registers
   * - ``ahb_*``, ``irq_done``
     - 2.0 ns
     - 4.0 ns
     - 2.0 ns, less 100 ps uncertainty, setup and derate, leaves about 1.8 ns
       for address decode and write enables

Inside the core a path has 1000 ps less 30 ps uncertainty, setup and derate,
about 12 to 14 levels of simple logic after clock-to-output. The merge loop
(SRAM output register, 32-bit compares, select, bypass, merged register) is the
tightest internal path. The SRAM's Liberty view is typical only, so every SRAM
path is derated by 10% (218 ps clock-to-output becomes 240 ps) and its
figures are estimates.

Rate
~~~~

A tile occupies the lanes for 64 / ``DECODE_LANES`` cycles, four at 16 lanes
and eight at 8. A raw tile of 256 bytes in four beats then arrives at 64 bytes
per cycle, the controller's 64 GB/s at 1.0 GHz. The specification's goal is
``tile_cycles`` x ``DECODE_LANES`` at most 64.64, within 1% of 64.

A full-surface job writes 4/3 entries per tile. The writer pairs every two
neighbouring level-0 entries into one write, half a write per tile, and higher
levels are mostly written alone, about 0.83 writes per tile over a job. The
writes are not spread evenly, and the busiest tile rows set the bound. A tile
row that completes parents at every level above 0 (the last row of a band of
2^(L-1) rows, or of the surface) writes 0.5 + 0.5 + 0.25 + 0.125 + ... = about
1.5 writes per tile, one write every 2.7 cycles at 16 lanes. Such a row lasts
up to 512 tiles, far longer than the writer's FIFO and the release queues can
absorb. With 16 writes outstanding, the full rate therefore holds while the
write round trip (AW to B) stays below 16 x 4 / 1.5 = about 43 cycles at 16
lanes and 85 cycles at 8 lanes.

Run M1 measured this on the widest surface, 4096 x 64 pixels of raw tiles at
full rate (the ``test=axi`` job with ``+wide_write_latency``): 3,439 writes
for 4,096 tiles (0.84 per tile), of which the last tile row needs 767 for its
512 tiles. At 16 lanes the job ran at 4.00 cycles per tile up to a 43-cycle round
trip (write responses 42 cycles after AW and W) and within the 64.64 goal up
to 47 cycles. At 8 lanes it ran at 8.00 cycles per tile up to a 91-cycle round
trip and within the goal to 101 cycles.

Partial updates also wait for read-back at the rectangle's side columns, and
their rate depends on the read latency (section Read-back return buffers).

Scoreboard and SRAMs
~~~~~~~~~~~~~~~~~~~~

A 4096-pixel surface is 512 tiles wide. Level k then has 512 / 2^k columns,
so the pending rows need 256 slots at level 1, 128 at level 2 and
64 + 32 + 16 + 8 + 4 + 2 + 1 = 127 at levels 3 to 9. Two SRAMs of 128 words
hold level 1, one holds level 2 and one holds levels 3 to 9 (word 127 is
unused). The scoreboard holds 511 x 5 = 2,555 bits. A 4096 by 4096 job has
ten levels and writes 349,525 entries, which fits the 20-bit entry count.

Read-back return buffers
~~~~~~~~~~~~~~~~~~~~~~~~

A burst stays inside one 64-byte block, so it carries at most eight entries,
and it is shortened further to the needed entries that its level's buffer can
reserve when it is issued. The buffers hold 8 entries for level 0 and 4 for
each of levels 1 to 8. A level is granted only when its buffer has room for
all that its next burst can carry, up to half the buffer. A burst on a long
run therefore carries at least four entries at level 0 and two above, unless
the run or the block ends first, and a side entry is granted as soon as one
entry is free, so all eight level-0 entries can be in flight. The top
and bottom rows of a level are read once per job and cost only their read
latency. A side column needs one entry per child row, two for a rectangle with
both sides inside the surface. At the full tile rate and a read latency of T
cycles, a rectangle W tiles wide consumes two level-0 entries every 4W cycles,
so 2T / (4W) entries must be in flight. Eight entries keep a rectangle at full
rate while T is below 16W cycles (32W at 8 lanes). Narrower rectangles or
longer latencies lower the rate but never stop the job. Run M1 measured the
rectangle of ``test=axi`` (W = 32, both side columns read at level 0) over the
middle half of the job: 4.00 cycles per tile up to T = 496 (15.5W) and 4.11
at T = 511, and at 8 lanes 8.00 up to T = 960 and 8.12 at T = 1,024.

Power grid
~~~~~~~~~~

The specification's limit is 2% static drop per rail, 14 mV at 0.7 V. The
locked estimate is 2 mW per SRAM, and the Liberty model adds the clock-pin
energy. In the worst case, with both clock pins toggling every cycle (as in a
test with every gate open), an SRAM draws 1.345 pJ x 2 edges x 2 pins x 1 GHz
+ 2 mW = 7.4 mW, or 10.5 mA at 0.7 V, within its 8.36 by 33.6 um footprint.
This is 3.7 times the locked estimate, so the grid over the SRAMs is sized
for this worst case and not for 2 mW alone. With the clock gates working, the
power run on the placed design gives 1.87 mW for all four SRAMs at the full
tile rate.

The macro's VDD and VSS pins are M4 stripes every 0.768 um across its whole
width, so an M5 strap over the macro crosses about 44 of each. The SRAM grid's
M5 pitch of 1.08 um puts seven straps of each net over a macro, which give
about 300 V4 vias per rail at 11.8 ohm, 0.04 ohm in parallel, and drop 0.4 mV
at 10.5 mA. An M5 strap 0.12 um wide has about 3.9 ohm/um, and a 5.4 um
segment between M6 crossings, loaded evenly with a seventh of the macro's
current per unit length, drops about 0.6 mV. The standard cells draw a
fraction of that density over a far larger area. The whole drop, from the M9
pins to the M1 rails, is left to the sign-off IR drop analysis, which has not
been run yet because the design is not routed.

Measured results
~~~~~~~~~~~~~~~~

Figures that only synthesis, layout and the testbench can give, with the run
that gave each. Runs up to R4 precede the region gates and the clock tree of
section Floorplan and clocking; runs C8 and R5 are the first of that design,
and R8 is its release run, signed off. Run R12 signs off release 1.3, which
keeps level-0 pairs whole and grants read-back side entries at one free
entry.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Content
   * - S5
     - synthesis of the flow's run 5
   * - P5
     - placement of the flow's run 5, with scan swap, scan stitch and setup
       repair at SS
   * - B2
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL
   * - W1
     - ``scripts/power_ratio.sh`` on the placed database of P5, TT, 0.7 V,
       25 C, with the activity of the testbench runs ``workload``,
       ``quarter`` and ``idle``
   * - C2
     - clock tree, global and detailed routing of P5 (``make cts``, ``make
       grt``, ``make route``)
   * - S1
     - ``make signoff`` on the layout of C2: ``signoff run`` in full, the
       scan flush and the power ratios on the final database
   * - C3
     - the layout of the planned clock tree, from the RTL with the two-bit
       read length (``make layout``)
   * - S3
     - ``make signoff`` on the layout of C3, with the power ratios on the
       routed database and its extracted parasitics
   * - S6
     - ``signoff run --only lvs,drc,slack,electrical,clocks,equiv`` on C3
       after the final stage's threshold ECO
   * - R1
     - ``make signoff`` from a clean checkout, with the control state gated,
       every clock leaf within 40 um and the power ratios on the routed
       database and its extracted parasitics
   * - R3
     - ``make signoff`` from a clean checkout beside the locked limits, with
       the final threshold ECO moving late port registers' clock buffers and
       the launching flops of scan hops
   * - R4
     - the release run: ``make signoff`` in the checkout of R3 brought to
       commit 181d580, which reran the final stage alone, with the threshold
       ECO moving the loads of a slow edge
   * - R6
     - ``make signoff`` from a fresh clean checkout of 2eed549 (region gates,
       the tree of Floorplan and clocking), stopped in sign-off on input
       hold at FF
   * - R7
     - ``make signoff`` in R6's checkout brought to commit c5797ce, which
       reran the final stage alone, with the capture-clock step of the
       threshold ECO
   * - P7
     - placement at release 1.1's outline, with the scan enable tree of
       section Scan
   * - R8
     - ``SIGNOFF_RECORD=1 make signoff`` from a fresh clean checkout of
       3514f41, at release 1.1's outline, writing release 1.2's record
   * - R9
     - the release run of 1.2: ``make signoff`` from a fresh clean checkout
       of 36c6b69 (3514f41's design with R8's record), the record compared
   * - M1
     - ``scripts/rate_sweep.sh``: the rate jobs of ``test=axi`` over write
       and read latency at 16 and 8 lanes, on the RTL with level-0 pairs
       kept whole and side entries granted at one free entry
   * - R10
     - ``make layout`` from a fresh clean checkout of fc7be85 (that RTL),
       stopped in sign-off on input hold at FF and on a scan chain's last
       flop
   * - R12
     - the release run of 1.3: ``SIGNOFF_RECORD=1 make signoff`` from a fresh
       clean checkout of 4404c39, writing release 1.3's record

P5 times the design after placement with ideal clocks and estimated
parasitics. W1 runs the testbench's activity on the placed netlist without a
clock tree, so its figures are estimates and clock-tree power is missing from
them. S1 measures the routed layout with extracted parasitics, and its power
ratios use the final database with placement wire estimates. SRAM power rests
on the typical-only fakeregfile view and the 2 mW per SRAM of the limits, so
it is an estimate. R4 replaced the layout figures of S1, S3, S6 and R1 for
release 1.1, R8 replaced R4's for the design with region gates, and R12
replaces R8's for release 1.3: it judges that layout in full, with its power
ratios on the routed database and its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 26 14

   * - Figure
     - Target
     - Measured
     - Run
   * - synthesized cells (16 lanes)
     - at most 100,000
     - 89,114
     - S5
   * - placed cells, taps and SRAMs aside
     - about 86,000 (first estimate 50,000)
     - 85,512
     - P5
   * - flip-flops
     - first estimate 15,700
     - 16,755
     - S5, P5
   * - gated flip-flops
     - at least 90%
     - 99.41% (99 ungated)
     - R12
   * - utilization
     - 54%
     - 54.2% at the freeze; 55.0% with the region gates, 55.4% in release
       1.3
     - P5, P7, R12
   * - die outline (um)
     - 3:2
     - 199.260 x 132.840
     - P5, R12
   * - die area (locked goal)
     - 26,469 to 26,470 um2
     - 26,469.7 um2
     - R12
   * - worst setup slack, ``core_clk`` (SS, ideal clocks)
     - at least 0 ps
     - +6.6 ps
     - P5
   * - worst setup slack, ``fabric_clk`` (SS, ideal clocks)
     - at least 0 ps
     - +1202.2 ps
     - P5
   * - total negative setup slack (SS)
     - 0 ps
     - 0 ps
     - P5
   * - ``tile_tready`` decision, pins to flop (SS)
     - at least 0 ps
     - +67.0 ps
     - P5
   * - ``tile_tready`` flop to pin (SS)
     - at least 0 ps
     - +89.0 ps
     - P5
   * - threshold mix
     - SLVT at most 25%
     - LVT 99.83%, RVT 0.17%, SLVT 0%
     - P5
   * - scan chain lengths
     - balanced per domain
     - 15 x 1,082 or 1,083 (``core_clk``), 1 x 511 (``fabric_clk``)
     - P5
   * - sustained ``tile_cycles`` x ``DECODE_LANES``
     - at most 64.64
     - 4.00 x 16 = 64.0, also on the 4096 x 64 surface at a 40-cycle write
       latency and on the 32-tile rectangle at 14W read latency
     - B2, R12
   * - cycles from the last beat to the first write request
     - at most 15
     - 14 for every format
     - B2
   * - line and branch coverage
     -
     - 99.80%, 99.49%
     - R12
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - R12
   * - standard-cell power, full rate (TT)
     -
     - 11.861 mW
     - W1
   * - idle power / full
     - at most 15%
     - 7.7% (0.916 mW)
     - W1
   * - quarter-rate power / full
     - at most 40%
     - 32.4% (3.838 mW)
     - W1
   * - SRAM power, four SRAMs, full / quarter / idle (Liberty)
     -
     - 1.87 / 0.85 / 0.52 mW
     - W1
   * - clock tree: ``core_clk`` insertion delay and skew (SS)
     -
     - 356 ps, 138 ps
     - R12
   * - port registers against the mean tree arrival
     - within 50 ps
     - 48.2 ps (``u_axi_tracker.r_in_valid_reg``, SS)
     - R12
   * - clock-pin slew (TT)
     - at most 60 ps
     - 39.0 ps
     - R12
   * - routing (overflow, violations)
     - clean
     - no overflow, 0 violations
     - R12
   * - placed cells, taps and SRAMs aside, after routing
     - at most 100,000
     - 95,543
     - R12
   * - cell and SRAM area, utilization
     - 54% at the freeze
     - 13,649 um2 of cells and 1,124 um2 of SRAMs, 57.7% of the 25,757 um2
       core with the taps
     - R12
   * - setup slack, extracted (SS)
     - at least 0 ps
     - +20.5 ps (``u_readback.descriptor_read[1]_reg`` into
       ``u_readback.g_return[8].u_fifo.data[86]_reg``)
     - R12
   * - hold slack, extracted (SS, FF)
     - at least 0 ps
     - +11.7 ps, +0.4 ps
     - R12
   * - slew at every pin (SS, TT, FF)
     - at most 0.32 ns
     - within at every corner, worst 0.2912 ns at SS
     - R12
   * - static IR drop, VDD and VSS
     - at most 2% (14 mV)
     - 0.83% (5.8 mV, VSS)
     - R12
   * - total power on the workload, SRAMs included (TT, extracted)
     -
     - 24.9 mW
     - R12
   * - idle and quarter-rate standard-cell power / full (TT, extracted)
     - at most 15% and 40%
     - 5.8% and 31.4%
     - R12
   * - threshold mix, cells
     - SLVT at most 25%
     - LVT 94.12%, RVT 5.55%, SLVT 0.33%
     - R12
