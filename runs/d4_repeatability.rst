Run D4: a second clean checkout of the release commit, cut off
==============================================================

D4 is ``make layout`` in a clean clone of commit 3514f41 in a folder whose
name is 16 characters longer than that of the release run R8's checkout,
started on the same machine after R8 had reached its GDS, at the flow's thread
counts (4 up to placement, 8 after). Each stage's database was written out
as DEF by ``write_def`` in a session of its own and compared with R8's by
SHA-256; route guides were compared as written by the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - floorplan
     - identical DEF
   * - placement
     - identical DEF
   * - clock tree
     - identical DEF
   * - global route
     - identical DEF; route guides identical (SHA-256 ``9e5e54fa70abd7e3...``)
   * - detailed route, final stage
     - not compared: the session ended during D4's detailed route, and the
       run ended with it

Only the route guides' digest was written down; the DEF digests of the
other stages were read from the comparison's output and not kept. R8's and
D4's build folders were lost with the machine, so the comparison cannot be
repeated on them. Run D5 repeats the release commit from two more clean
checkouts through the final stage (``d5_repeatability.rst``).
