Run R2: the extended threshold ECO on the release layout
========================================================

R2 reruns the final stage of R1 (fill, extraction, threshold ECO, report and
GDS) on R1's routed database, in a copy of its build folder, with the
threshold ECO of commit 18185a0. Against R1 the ECO gains two moves, both
by threshold alone, so no wire changes:

- a register later than 45 ps against its clock's mean arrival at SS gets a
  faster threshold on the buffer that drives its clock pin, ahead of the hold
  moves, because sign-off counts every register that a port reaches through
  logic and R1 left the ``m_axi_b`` error flop at 50.08 ps;
- a hold path with no data cell to move, such as a scan hop between two
  flops, moves its launching flop to the next slower threshold where the
  flop's own inputs keep the 20 ps setup margin.

.. code-block:: text

   hold before: -2.9 ps, setup before: 12.5 ps
   late round 1: 2 registers later than 45 ps, 2 clock buffers moved
   round 1: 58 paths below 5.0 ps, 79 cells moved, hold now 5.0 ps
   slew round 1: 3 drivers of slow edges, 3 cells moved
   hold after: 5.0 ps, setup after: 12.5 ps, 84 cells moved

The two clock buffers are leaf buffers of the split leaves (BUFx12 LVT to
SLVT), and 53 of the hold moves are launching flops (SDFH LVT to RVT).

``signoff run --only slack,clocks,electrical,lvs,equiv`` on the R2 database
(the checkout still carried the electrical pending row of S6, which R1 had
shown to be stale):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row coot_hzp:electrical: remove the row
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1 setup_slack_ns=0.012458 hold_slack_ns=0.005017

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - worst hold, SS and FF (ps)
     - +10.2, -0.5
     - +15.2, +5.0
   * - worst setup, SS (ps)
     - +12.5
     - +12.5
   * - worst port register against the mean at SS (ps)
     - 50.08
     - 44.8
   * - ``core_clk`` spread at SS (ps)
     - 93.0
     - 87.7
   * - clock-pin slew at TT (ps)
     - 46.6
     - 46.6

Both misses of R1 are mended, and every electrical item passes. Not run on
R2: DRC (the moves change only threshold layers of cells already placed),
the power ratios, IR drop, the views and the integration trial, and the
checks of function, which the ECO does not touch. R2 ran in a copy of R1's
build folder and not from a clean checkout, so it is not a release run. A
``make signoff`` from a clean checkout of the current commit repeats R1's
layout and then this final stage.
