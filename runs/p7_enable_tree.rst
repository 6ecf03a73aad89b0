Run P7: scan enable tree at the frozen outline
==============================================

P7 is ``make place`` of commit 3514f41 in the working build, with the outline
frozen at release 1.1's 484 rows and 3,650 sites. It was made because the
same outline, tried in commit cc603c3 (run F1), placed the region gates' RTL
at 56.1%, outside the floorplan check's 54% within 2 points.

Reading R7's placement stage by stage showed where the area came from. The
cells stood at 54.0% of R7's core after global placement and at 55.6% after
repair_design, which inserted 2,803 buffers. Of those, 1,718 were on
``scan_en``: 13 levels with 613 BUFx16f and 284 BUFx12f, 341.7 um2 in all.
The stitch joins the enable to all 17,127 scan enable pins just before that
repair, and repair built its tree as it does for a timing net. The enable is
static in every mode that sign-off times, so P7 builds the tree by location
from BUFx2 leaves of at most 24 pins under BUFx4f and BUFx8 branches
(``flow/scan_enable_tree.tcl``), and repair_design mends what is left.

.. code-block:: text

   R7  [INFO RSZ-0035] Found 722 fanout violations.
   R7  [INFO RSZ-0038] Inserted 2803 buffers in 724 nets.
   P7  scan enable tree: level 0, 714 x BUFx2_ASAP7_75t_L for 17127 loads
   P7  scan enable tree: level 1, 45 x BUFx4f_ASAP7_75t_L for 714 loads
   P7  scan enable tree: level 2, 3 x BUFx8_ASAP7_75t_L for 45 loads
   P7  [INFO RSZ-0035] Found 738 fanout violations.
   P7  [INFO RSZ-0038] Inserted 1094 buffers in 741 nets.
   P7  pass  utilization 55.0% (55.0% placed, 0 flops still to swap), target 54% within 2 points
   P7  pass  die 199.260 x 132.840 um, width to height 1.5000, target 1.5 within 1%

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (derived outline)
     - F1 (frozen outline)
     - P7 (frozen outline)
   * - core (um2)
     - 25,969.8
     - 25,757.0
     - 25,757.0
   * - enable tree buffers, area (um2)
     - 1,718, 341.7
     - not recorded
     - 764, 58.5
   * - placed cells, taps and SRAMs (um2)
     - 14,449.8
     - not recorded
     - 14,160.8
   * - placed utilization
     - 55.6%
     - 56.1%
     - 55.0%
   * - setup after placement, SS (ps)
     - -3.0
     - not recorded
     - -2.1

The other 738 fanout violations are logic nets, as in R7. P7 ran no stage
after placement. The enable tree's slew after routing is judged by the
release run.
