Coot-HZP design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Rows DR-1 to DR-17 are their findings. Rows DR-18 to
DR-23 are cases from a second review of the plan. Rows DR-24 and DR-25 are
changes made to the RTL after layout, each with the case that called for it.
Rows DR-26 to DR-29 are the findings of a review of the region gates
(specification, Region gates) by a reviewer who had only the requirements
and the changed plan. Each row gives the failing
case, its severity, the fix taken into the specification or the reason for
none, and the test or run that covers it. Bench runs are named by their
``test=`` argument. Runs S5, P5, B2 and W1 are those of the specification,
section Measured results.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Raw tiles back to back at 16 lanes need a beat every cycle, but the
       format of a tile is known only from ``tile_tuser`` 650 ps into the
       cycle. Scheduling from registered state loses a cycle per tile (80
       cycles per tile and lane product against 64.64).
     - The ``tile_tready`` flop's input uses ``tile_tvalid`` and
       ``tile_tuser[19]`` at the pins, about 250 ps, with the flop beside
       them. No beat is taken early.
     - ``test=workload`` (``tile_rate`` 64.0 in B2), placement run P5
       (``tile_tready`` path +67.0 ps), sign-off run S1 on the routed
       layout with extracted parasitics (every ``tile_*`` path meets setup
       and hold at each corner; the one setup miss is inside read-back).
   * - DR-2
     - serious
     - A cleared tile whose bound closes in its fourth group slot reaches the
       writer 11 cycles after its only beat (14 at 8 lanes), against 9.
     - A cleared tile's only group carries the end of the tile.
     - ``test=formats``, latency of every format and a cleared tile
       followed by a raw one (14 cycles to the first write request in B2)
   * - DR-3
     - serious
     - A read-back child for parent row 1 arrives before row 0 has opened its
       slot. An empty mask cannot tell the rows apart, and two parents' bounds
       mix.
     - A row parity bit per slot. A child opens or joins a slot only with
       matching parity.
     - ``test=partial`` with read data faster than the tiles
   * - DR-4
     - serious
     - The top entry waits in the writer's output register with
       ``m_axi_awready`` low. The FIFO is empty and no response is owed, so
       done is reported before the entry is written.
     - Done when the count of acknowledged entries equals the expected count.
       A lone entry is written with half the strobes.
     - ``test=axi``, ``irq_done`` checked against the last write
       response
   * - DR-5
     - serious
     - After a core reset alone, the new job's W beats complete an old burst,
       old read data is merged as read-back and old responses count toward
       done. A tile begun before the reset is taken as a new first beat.
     - An AXI tracker reset only with both domains completes owed W beats with
       zero strobes, drops old responses and data, and drains the tile
       stream. The core stays busy until all of it is done (see DR-19 and
       DR-21).
     - ``test=core_reset``, a reset in each AXI phase and inside a tile, then
       a new job checked in full
   * - DR-6
     - serious
     - A transfer in the first fabric cycle after reset, while a reset
       synchronizer still holds the AHB logic, completes OKAY and is lost.
     - The fabric reset is ``ahb_hresetn`` itself, synchronous to
       ``fabric_clk`` and timed as an AHB input.
     - ``test=ahb_reset`` and ``test=both_reset``, a transfer in the first cycle after each reset
   * - DR-7
     - serious
     - Software writes start and at once the next job's base address. The
       core copies the registers while the request is held, and the copy is
       torn or takes the new value.
     - Shadow registers load once, on the synchronized request's rising edge.
       Configuration writes wait while the request or acknowledge is high.
     - ``test=control``, the job's addresses checked
   * - DR-8
     - serious
     - A fabric reset during job A, then job B. Job A's done is reported as
       B's, or B's configuration overwrites A's shadow registers.
     - A start is raised only while the core is idle. After its reset the
       fabric ignores done reports until its own start is acknowledged.
     - ``test=ahb_reset``, done, interrupt and both jobs' memory checked
   * - DR-9
     - serious
     - After a core reset mid-job, scoreboard masks and FIFO pointers behind
       clock gates with low enables miss the synchronous reset, and the next
       job finds slots occupied.
     - ``hzp_clock_gate`` ORs the domain reset into the enable of every gate
       whose registers have a reset.
     - ``test=core_reset`` with a new job over the same slots,
       ``scripts/reset_xcheck.sh``
   * - DR-10
     - serious
     - The SRAM model charges 1.345 pJ on every edge of each clock pin,
       enabled or not, 5.4 mW per SRAM at 1 GHz. With the locked 2 mW, the
       grid near the SRAMs carries 3.7 times the planned current.
     - Each SRAM clock pin has its own clock gate on the registered request.
       The grid over the SRAMs is sized for the worst case of 7.4 mW per
       SRAM.
     - ``scripts/power_ratio.sh`` (run W1) with ``test=workload``,
       ``test=quarter`` and ``test=idle``, and sign-off run S1 on the routed
       layout: the four SRAMs draw 9.9 mW of 28.5 mW on the workload, and
       the static IR drop is 1.06% against the limit of 2%.
   * - DR-11
     - serious
     - The limit of 100,000 cells lets synthesis reach 150,000 against an
       estimate of 50,000.
     - None. The limit stays a ceiling. The placed count is reported against
       the planned size, which the first full placement corrected from
       50,000 to about 86,000 with 16 lanes (specification, section Area).
     - synthesis run S5 (89,114 cells), placement run P5 (85,512 cells)
   * - DR-12
     - minor
     - ``DECODE_LANES`` of 9 to 15 gives ceil(64 / lanes) cycles per tile and
       misses the rate goal (65 to 75).
     - Only 8 and 16 are accepted. Elaboration fails on any other value.
     - ``make lanes-check`` in CI elaborates 8 lanes and sees 9 fail with
       the named error; ``test=workload`` reads 16 lanes from ``ID`` (B2)
   * - DR-13
     - minor
     - The last group of a 16-bit tile needs the base from beat 0 and deltas
       from beats 1 and 2. A two-beat window that includes the port register
       has lost the base.
     - A base register for the whole tile and one beat of window behind the
       port registers. One beat suffices because a beat is taken no earlier
       than one cycle before the first group that needs it.
     - ``test=formats``, distinct bytes in every position
   * - DR-14
     - minor
     - Two level-1 banks were said to let a read-back beat land at once, but
       both entries of a beat belong to one parent and one bank.
     - The banks are for capacity (256 slots). The two entries of a beat
       enter the child stream one per cycle, each as a child of its own.
     - ``test=partial``, top-edge read-back with even and odd first columns
   * - DR-15
     - serious
     - The shared level-3 to level-9 pipeline feeds its releases back into
       its own queue. Read-back data and level-2 releases fill the queue and
       the pipeline stops for good.
     - The last child of a parent issues only with a place reserved in its
       level's release queue, so a release never waits inside the
       pipeline.
     - ``test=partial``, a 4096-wide rectangle whose edges straddle every
       level
   * - DR-16
     - minor
     - A 128-bit read-back beat can cover an entry that the job also writes,
       so a read and a write can meet on one address.
     - That half is discarded, and the interface specification states that
       its order against the write is free.
     - ``test=partial`` and every other run with read-back
   * - DR-17
     - decision
     - On a 100x60 surface the edge tiles hold pixels outside the surface, and
       whether they count was not stated.
     - Width and height are in pixels, and samples outside the surface take
       no part in a bound, in the model and the RTL alike.
     - ``test=geometry``
   * - DR-18
     - serious
     - On a 64x128 surface with the rectangle at tile columns 0 to 3, a
       level-3 parent needs one level-2 child from releases and one from
       memory. With slow read data the release for parent row 1 reaches the
       queue head while row 0 still holds the slot, and the read data that
       would release row 0 waits behind it. The job hangs.
     - Each level takes its children as one stream in raster order of the
       expanded range, choosing releases or read-back by position, so no
       child of row R+1 is ever ahead of a child of row R.
     - ``test=axi``, the 64x128 case with 300-cycle reads and the same at level 5
   * - DR-19
     - serious
     - A core reset alone takes AW, W and AR valids low before they are
       accepted. An arbiter that has granted can lock, and a W beat already
       accepted pairs with the next job's first address.
     - The AXI output registers and valids are in the tracker's reset group.
       An offer made stays stable until accepted, a write offered on one
       channel is completed on the other, and no new offer is made during the
       reset.
     - ``test=core_reset`` with a memory model that checks that VALID and
       payload hold until READY
   * - DR-20
     - serious
     - A fabric reset during the configuration copy clears the AHB registers
       while the core copies them, so a job starts with mixed or zero
       addresses and writes to the wrong memory.
     - The configuration registers have no reset and keep their values
       through ``ahb_hresetn``. Only control and handshake state resets.
     - ``test=ahb_reset`` in each cycle of the start handshake
   * - DR-21
     - serious
     - After a core reset the depth cache, cancelled, never sends the rest of
       a tile, so the tracker waits for ``tile_tlast`` forever. A first beat
       already offered cannot be withdrawn and becomes the next job's first
       tile.
     - The cache must finish any tile it has offered. After a core reset the
       block takes and drops whole beats and stays busy until software writes
       ``CTRL.FLUSHED``.
     - ``test=core_reset``, inside a tile and between tiles, with the drain and ``CTRL.FLUSHED``
   * - DR-22
     - serious
     - A start written while a long job runs is either held, so a following
       configuration write stalls the AHB bus for up to 1 ms (or forever with
       the core in reset), or dropped, so software waits for a done that never
       comes.
     - A start while the core is busy or in reset is rejected with
       ``ERR_START``. Wait states occur only after a request is raised, and a
       core reset withdraws the request and ends them.
     - ``test=control``, ``test=core_reset`` during the start handshake
   * - DR-23
     - serious
     - The row pitch of a level in memory was not defined. On a 24-pixel-wide
       surface entry (row 1, column 0) is at base + 24 if rows are packed or
       base + 32 if rows are aligned, and software can disagree with the
       block while its own tests pass.
     - Entry (k, r, c) is at base_k + 8 (r cols_k + c) with base_k 16-byte
       aligned, in the writer, the read-back unit and the model.
     - ``test=geometry`` and ``test=partial`` against the reference model
   * - DR-24
     - serious
     - After a core reset alone, ``STATUS.BUSY`` read 0 for one fabric cycle
       while ``DRAINING`` read 1, because ``core_busy`` was cleared by the
       reset and rose a cycle after it. A ``START`` taken in that cycle would
       be acknowledged with the drain still running.
     - ``core_busy`` follows ``tracker_busy`` during the core reset, because
       the tracker and its drain run on through a core reset alone.
     - ``test=core_reset +busy_at_reset_end`` (found by it), ``test=random_reset``
   * - DR-25
     - moderate
     - The control state of the level engine, the read-back unit, the writer
       and the tracker's counters (about 450 flops) had no clock gate, so
       their clock pins and leaf buffers switched in every cycle at idle.
       Idle power was 18.4% of full load on the routed layout (run S3),
       against 15%.
     - Each unit's control state sits behind a gate whose enable is the OR of
       the strobes that can change it (push, pop, reserve, request, response,
       the pipeline's valid bits and its one-cycle pulses), with the domain
       reset ORed in as for every gate. A register whose value can change
       with every strobe low (a ready that rises after reset, a pulse that
       falls) puts that state into the enable.
     - all twelve bench runs, the four-state reset check, the idle power run
       on the routed layout (run R1)
   * - DR-26
     - moderate
     - With the region gates, 335 gates stand below a region gate, whose clock
       pin is earlier than their flops by its own delay and its subtree. The
       read-back unit gate takes its enable from the registers behind R4's
       worst setup path (+12.0 ps at SS), and the plan gave no budget for any
       region enable, nor said how the port registers on the trunk stay
       within 50 ps of a mean set by flops two gates deep.
     - The clock plan (Floorplan and clocking) now builds one buffer level
       below every gate and region gate and pads early gates to the median
       arrival, so flops on the trunk and below region gates arrive together.
       The region enables are timed with the tree and repaired like every
       other path.
     - run C8 (tree stage, port registers within 13.7 ps of the mean),
       run R5 (tree and global route, worst region-enable slack in its record)
   * - DR-27
     - minor
     - The interface said that the first beat after idle waits one cycle. It
       is taken on the second edge after the one that first samples
       ``tile_tvalid`` high, as before the region gates.
     - Text corrected in the interface (Flow control and Ports while units
       sleep).
     - ``test=idle`` and ``test=workload`` (latency 14 cycles for every
       format, unchanged)
   * - DR-28
     - minor
     - The region gates section counted 361 gates and 130 flops on the core
       trunk, which are both clocks' figures, and said that every gate ORs in
       its domain's reset, which the port, window, data and configuration
       gates do not.
     - Both statements corrected.
     - none needed (text)
   * - DR-29
     - minor
     - ``u_config_gate`` ORs the AHB reset pin into its enable, against the
       rule that no enable uses a port within the cycle.
     - The exception is named with its budget: the pin has 2.0 ns of input
       delay on a 4 ns period.
     - ``fabric_clk`` setup at every stage of run R5
