Runs D1 and D2: does a checkout repeat the release database
===========================================================

R1 and R3 ran the same flow on the same RTL and inserted 1,601 and 1,602
hold buffers at global route, and a later clean checkout of 7682cef elsewhere
again gave 1,601 with 523,834 um of wire against R4's 523,889 um. D1 and D2
look for the stage that lets the same inputs give another database.

Both are clean clones of commit 7682cef, run with ``make place``, ``make cts``
and ``make grt`` at the flow's thread counts (4 up to placement, 8 after).
D1 sits in a folder whose name has the length of R3's (``/work/dt`` against
``/work/r3``), D2 in a folder with a longer name. Databases were compared byte
for byte where the folder names have one length (after replacing one name by
the other), and as DEF otherwise.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - D1 against R3 (same folder length)
     - D2 against D1 (longer folder)
   * - synthesis, floorplan
     - ODB identical
     - DEF identical
   * - placement
     - ODB identical
     - DEF identical
   * - clock tree
     - ODB identical
     - three cells mirrored otherwise (29,786 against 29,785 mirrored)
   * - global route
     - DEF identical, 899,114 route guides identical, 1,602 hold buffers,
       665,390 um in both; the ODB differs by 12 bytes outside the DEF,
       the guides and the block's properties
     - 1,601 hold buffers against 1,602, 665,380 um of wire against 665,390

D1 repeats R3, and D2 repeats R1 (665,380 um and 1,601 hold buffers at
global route), so the folder decides which of the two databases a checkout
builds. The tree stage's log of D2 matches D1's line for line up to the mirroring
step, including the half-perimeter wire length before it (422,467.7 um):

.. code-block:: text

   D1  [INFO DPL-0020] Mirrored 29785 instances
       [INFO DPL-0022] HPWL after           414481.2 u
   D2  [INFO DPL-0020] Mirrored 29786 instances
       [INFO DPL-0022] HPWL after           414481.0 u

So ``optimize_mirroring`` turned three cells differently from identical
placements, and the difference then runs through repair and routing. Its
result follows the run's surroundings, not its input: the same command on
another saved tree database in three sessions with environments of
different sizes gave identical results, so the trigger was not reproduced in isolation. The
synthesized netlist also carried the checkout's absolute path in 31,480
source attributes, which the database keeps.

Fix
---

Mirroring is left out of every stage: the post hooks of placement and of the
tree no longer call it, and the stock detailed placement's call is replaced
by a message (``flow/place_detail.tcl``). The netlist is written without
source attributes, so no database holds the checkout's folder. Mirroring
had shortened the wire by 1.9% at the tree stage.

Run D3 (``d3_repeatability.rst``) shows the fix: a second clean checkout
in a folder of another name length gave the release run's database through
detailed route, DEF and route guides identical.
