P1: first placement and the outline
===================================

The first placement of the full RTL, without scan, sized the core from the
synthesized area with 6% allowed for growth in placement. Timing met, but the
placed utilization came out at 45.7% against the target of 54%:

.. code-block:: text

   worst setup slack core_clk at slow: 43.3 ps
   utilization 45.7%

Cause: floorplan repair removes synthesis buffers, so the placed cell area was
3.1% below the synthesized area instead of 6% above it, and the scan flops,
which are larger than the plain ones, were not yet in the count.

Fix: ``flow/outline.tcl`` now sizes the core from the synthesized area, plus
the scan swap (16,755 flops times the difference between SDFHx1 and
DFFHQNx1), minus 3% for placement, plus taps and the four SRAMs, over 0.54.
The next runs placed at 54.1% and 54.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P5
   * - utilization
     - 45.7%
     - 54.2%
   * - die (um)
     - larger, 6% growth allowed
     - 199.260 x 132.840
