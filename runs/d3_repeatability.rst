Run D3: a second clean checkout repeats the release run
=======================================================

D3 is ``make grt``, then ``make route``, in a clean clone of commit 2eed549
in a folder whose name is 10 characters longer than that of the release run
R6's checkout, started at the same time as R6 on the same machine, at the
flow's thread counts (4 up to placement, 8 after). Each stage's database was
written out as DEF by ``write_def`` in a session of its own and compared with
R6's by SHA-256. Route guides were compared as written by the flow.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - SHA-256 of the DEF, R6 and D3
     - Result
   * - floorplan
     - ``6370c2747385a0e3...``
     - identical
   * - placement
     - ``608c008a7787bc41...``
     - identical
   * - clock tree
     - ``c5cda98fefc530ac...``
     - identical, 4,462 hold buffers in both
   * - global route
     - ``3858982e1814b68f...``; route guides ``4833f46c3b86ce54...``
       (1,208,262 lines)
     - identical, 693 hold buffers and 702,522 um in both
   * - detailed route
     - ``a3bc604b7b30d0c4...``
     - identical, 0 violations and 537,207 um in both

R1 and R3, and D1 and D2, parted at the tree stage's mirroring step, which
turned three cells differently in checkouts whose folder names differed in
length. With mirroring left out and no source paths in the netlist (commit
ce77619 and later, see ``d1_repeatability.rst``), two checkouts in folders of
different name length give the same database through detailed route. The
final stage was not run in D3.
