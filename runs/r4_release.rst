Run R4: the final stage with the load move
==========================================

R4 is ``SIGNOFF_RECORD=1 make signoff`` in the checkout of run R3, brought
forward to commit 181d580 with ``git pull``. That commit changes the final
threshold ECO and a bench case. The stages decide by the content of their
inputs, so make reran only the final stage (fill, extraction, threshold ECO,
report and GDS) on R3's routed database, then the sign-off command in full
beside the own checks. R3 and R1 routed differently from identical logs up to
the clock tree, so a fresh checkout of this commit is not proven to give R4's
database bit for bit.

Final stage
-----------

.. code-block:: text

   hold before: -2.0 ps, setup before: 12.0 ps
   late round 1: 1 registers later than 45 ps, 1 clock buffers moved
   round 1: 43 paths below 5.0 ps, 59 cells moved, hold now 5.0 ps
   slew round 1: 3 drivers of slow edges, 3 cells moved
   slew round 2: 1 drivers of slow edges, 1 cells moved
   slew round 3: 1 drivers of slow edges, 76 cells moved
   slew round 4: 0 drivers of slow edges, 0 cells moved
   hold after: 5.0 ps, setup after: 12.0 ps, 140 cells moved

The 76 cells of round 3 are the loads of ``net9461`` (NOR2x1, NAND2x1,
AO21x1 and OA211x2, LVT to RVT). Sign-off's worst slew per corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - R3 (ns)
     - R4 (ns)
   * - SS
     - 0.3094 (``place8494/A``)
     - 0.3094 (``place8494/A``)
   * - TT
     - 0.3085 (``_100646_/A1``)
     - 0.2980 (``_100646_/A1``)
   * - FF
     - **0.3254** (``_100646_/A1``, 10 pins over)
     - 0.3125 (``_100646_/A1``)

Sign-off
--------

The sign-off command passed every check after 54 minutes, and every own
check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 96 (control): rtl/hzp_release_queue.v:76: u_level_engine.g_queue[9].u_queue.tail_pointer[1] stuck at 0 in ...
   SIGNOFF PASS coot_hzp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS idle/full standard-cell power 14.1% is within 15.0%, margin 0.9 points
   PASS quarter/full standard-cell power 36.6% is within 40.0%, margin 3.4 points
   14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - worst setup, SS (ps)
     - +12.0
     - +12.0
   * - worst hold, SS and FF (ps)
     - +15.5, +5.0
     - +15.5, +5.0
   * - worst slew, FF (ns)
     - 0.3254
     - 0.3125
   * - worst port register against the mean at SS (ps)
     - 43.7
     - 43.7
   * - clock-pin slew at TT (ps)
     - 47.0
     - 47.0
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - power on the workload (mW)
     - 27.8
     - 27.8

The level-7 release-queue mutant of R3 is caught by the bench job added in
the same commit. The level-9 survivor is argued in the specification
(Verification). The run wrote ``runs/signoff.csv``. The worst setup path,
``descriptor_read`` into a read-back slot gate, keeps 12.0 ps at SS, short of
the 20 ps aimed at for it.

After the run, ``signoff run signoff/coot_hzp.toml --release`` in the same
checkout, with the ``runs/signoff.csv`` that R4 wrote, judged the release
bars and compared the record:

.. code-block:: text

   PASS  record       32 of 32 items passed
   SIGNOFF PASS coot_hzp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
