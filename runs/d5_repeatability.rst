Run D5: two clean checkouts of the release commit on another machine
====================================================================

D5 is two clean clones of commit 3514f41, the release commit of 1.2, on a
machine other than the one that ran R8, started at the same time with empty
build folders, at the flow's thread counts (4 up to placement, 8 after):
``make signoff`` in the first (``/work/e1``) and ``make layout`` in the
second, whose folder name is 16 characters longer. Each stage's database was
written out as DEF by ``write_def`` in a session of its own and compared by
SHA-256. The flow's own log also prints the first 20 hex digits of each stage
database's SHA-1, which agreed at every stage. Both layouts reached the GDS
in 94 minutes, side by side.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - SHA-256 of the DEF, both checkouts
     - Figures, both checkouts and R8
   * - floorplan
     - ``a8f6b6a218eceb55...``
     - identical
   * - placement
     - ``4404b7a3baa70661...``
     - enable tree of 714 + 45 + 3 buffers; repair of 741 nets with 1,094
       buffers, as in R8
   * - clock tree
     - ``d2c27e60a55df90f...``
     - 4,151 hold buffers, as in R8
   * - global route
     - ``fc66bc7344d0466c...``; route guides ``9e5e54fa70abd7e3...``
       (1,193,662 lines)
     - 696,719 um and 161 hold buffers, as in R8; the route guides' digest is
       the one that D4 and R8 shared (``d4_repeatability.rst``)
   * - detailed route
     - ``2fc060e408d13cd1...``
     - 0 violations and 534,220 um, as in R8
   * - final stage
     - ``511cbdb35e968a4e...``; netlist ``036f7b69c3e15702...``
     - threshold ECO with the same rounds as R8: hold -2.1 to +3.2 ps,
       setup 23.4 to 20.9 ps, 148 cells moved

The final GDS files differ only in their date records (384 bytes); KLayout's
layout comparison (``LayoutDiff``) finds the two layouts identical, 192 cells
in each. The extracted parasitics differ only in their date line, and the
written-back constraints only in the path of the checkout's ``flow/flow.sdc``.

Sign-off of the first checkout
------------------------------

``make signoff`` in the first checkout ran the sign-off command in full
beside the own checks (2 hours 9 minutes in all). Every own check passed (13
of 14 steps; the fourteenth is the sign-off command), and the sign-off
command passed 28 checks and failed one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 397 s
   PASS  electrical   13 of 13 items passed, 395 s
   PASS  clocks       16 of 16 items passed, 1663 s
   FAIL  record       30 of 32 items passed, 0 s
           fail cell_area_um2: 13514, recorded as 13804 (within 276)
           fail power_mw: 24.862, recorded as 27.799 (within 0.556)
   SIGNOFF FAIL coot_hzp (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

The record that commit 3514f41 holds in ``runs/signoff.csv`` is release
1.1's (run R4): R8 was run with ``SIGNOFF_RECORD=1``, which writes the record
and does not compare it, and R8's record was committed after 3514f41 (from
commit 14fb08c on). A plain ``make signoff`` of 3514f41, as a new user runs
it, therefore compares release 1.2's design with release 1.1's figures and
fails. The figures that D5 measured equal R8's record: setup +21.446 ps and
hold +3.165 ps at SS and +4.548 ps at FF (the same endpoints), 534,220 um of wire, 24.862 mW in
sign-off's power check, 13,514 um2 of cells and 89,822 synthesized cells.
The release commit of 1.2 must therefore be a commit that holds R8's record.

The first checkout was then brought to commit 36c6b69, which holds R8's
record and changes no input of the flow: ``make layout`` reran no stage, by
content. ``make signoff`` there gave SIGNOFF PASS, 29 checks passed with the
record compared (32 of 32 items), and every own check passed (14 of 14).
``signoff run signoff/coot_hzp.toml --release`` in the same checkout gave
SIGNOFF PASS, 29 passed and the record 32 of 32, in 35 minutes. Run R9 is
the release run of 36c6b69 from a fresh clean checkout (``r9_release.rst``).
