P5: placement at 1.0 GHz
========================

P5 is the first placement that meets every placement target. The core is
197.100 x 130.680 um inside a 199.260 x 132.840 um die (3:2), the four SRAMs
are placed by ``flow/macros.tcl``, 16 scan chains are stitched after global
placement, and setup is repaired at the slow corner.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 258 (0.32%)
   [INFO RSZ-0098] No setup violations found
   worst slack max 6.6
   tns max 0.0
   check_floorplan: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps and SRAMs aside)
     - 85,512 (planned 50,000)
   * - flops, all SDFHx1 after the swap
     - 16,755
   * - utilization
     - 54.2%
   * - worst setup slack, core_clk / fabric_clk
     - +6.6 / +1202.2 ps
   * - ``tile_tready`` pins to flop / flop to pin
     - +67.0 / +89.0 ps
   * - worst hold at FF, ideal clocks
     - -11.9 ps at ``u_l1_bank0`` ``wen_in``
   * - threshold mix
     - LVT 99.83%, RVT 0.17%, SLVT 0%
   * - flops behind a clock gate
     - 96.71%

The worst 2,789 endpoints lie in ``hzp_readback``: a 16-way select of the
head read descriptor, its level decode and the write data of every return
buffer, 20 gate levels within 0.5 ps of each other. It meets at placement but
leaves no room for clock skew. The fix is in the RTL: keep the head descriptor
in its own register, loaded when the read pointer advances. The SRAM hold miss
is for hold repair after the clock tree, in the 3 um channels left on every
SRAM pin edge.

Not checked in this run: the clock tree, routing, extracted parasitics, hold
at the fast corner with a built tree, DRC, IR drop and sign-off power.

The CI driver, run from a clean clone of commit 1d69e41 with an empty HOME,
rebuilt the design from the RTL in 30 minutes at 4 threads, beside the
sign-off of the bench, coverage and mutants, and gave the same placement:

.. code-block:: text

   worst slack max 6.6
   tns max 0.0
   check_floorplan: all passed
   10 passed, 0 failed
