C2: clock tree, global and detailed routing
===========================================

C2 starts from the placed database of P5 and is the first run of the
``make cts`` stage, whose settings stand in ``flow/layout.mk``. It keeps the
tree of C1 (BUFx12 only, clock wires estimated on M5, no non-default rules)
and changes three things that C1 showed:

- ``scan_en`` was one unbuffered net of 17,082 pins, because ``repair_design``
  skips a net that case analysis holds constant. ``flow/cts.tcl`` now lifts
  the case analysis for one ``repair_design`` before the tree, which inserted
  646 buffers on that net alone.
- The SRAM clock pins had edges of 235 ps behind their x1 clock gates. The
  eight SRAM gates are now ICGx4, which brings the worst SRAM clock pin to
  63.3 ps at the slow corner.
- The hold margin is 5 ps in place of 20, since the locked hold uncertainty
  of 8 ps already stands between the flow and sign-off.

.. code-block:: text

   [INFO RSZ-0038] Inserted 646 buffers in 1 nets.
   [INFO RSZ-0094] Found 1363 endpoints with setup violations.
   [INFO RSZ-0046] Found 4248 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6753 hold buffers.

A first attempt also let ``scan_mode`` and ``scan_en`` toggle through the
whole stage, so that shift paths would be repaired for hold. That exposed the
reset bypass behind ``scan_mode`` at the functional clock, and setup repair
stalled at -77.4 ps with 5,420 failing endpoints. It was stopped. Freeing the
pins was not needed, because the SI hold checks of the scan flops are timed
with ``scan_en`` held at 0 as well.

The tree is balanced at the flops as in C1. Every clock gate still hangs on
the builder's macro tree and sees the edge about 170 ps before its flops, so
each enable check gives up that much. The worst setup path before repair is
again the read-back descriptor select into a return-buffer slot gate, 20
levels from ``descriptor_read`` to the gate's enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C2
   * - worst setup, ``core_clk``, slow, before / after repair (ps)
     - -151.2 / +4.1
     - -151.8 / +7.5
   * - worst hold, ``core_clk``, fast, before / after repair (ps)
     - -51.7 / -27.4
     - -50.1 / +0.9
   * - hold endpoints below zero after repair, slow / fast
     - 245 / 750
     - 0 / 0
   * - hold buffers
     - 16,712
     - 6,753
   * - clock buffers (BUFx12) and dummy loads
     - 2,439 and 1,422
     - 2,367 and 1,427
   * - register arrival, ``core_clk``, slow: min, mean, max (ps)
     - 306, 348, 381
     - 302.2, 345.6, 381.7
   * - SRAM clock pins against the register mean, slow (ps)
     - -17 to -7
     - +6.0 to +19.1
   * - worst SRAM clock pin slew (ps)
     - 236
     - 63.3

Global routing
--------------

``make grt`` then routed the tree database on M2 to M7 in 28 seconds, after
about 20 minutes of pin access, with no overflow on any layer. Repair on
global-route parasitics took setup from -45.5 ps back to +0.1 ps and added
789 hold buffers. The antenna check found no violation (the kit has no diode
cell, so none could have been inserted).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              594691        290567           48.86%             0 /  0 /  0
   M3              874328        306479           35.05%             0 /  0 /  0
   M4              671715        166604           24.80%             0 /  0 /  0
   M5              652604         27014            4.14%             0 /  0 /  0
   M6              428552         53531           12.49%             0 /  0 /  0
   M7              433150          1034            0.24%             0 /  0 /  0
   Total          3655040        845229           23.13%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 96336
   [INFO RSZ-0032] Inserted 789 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - slow
     - fast
   * - worst setup, ``core_clk`` (ps)
     - +0.1
     - +154.6
   * - worst hold, ``core_clk`` (ps)
     - +17.6
     - +4.9
   * - worst setup, ``fabric_clk`` (ps)
     - +1139.4
     - +1497.5
   * - worst hold, ``fabric_clk`` (ps)
     - +19.7
     - +5.0
   * - failing endpoints, setup and hold
     - 0
     - 0

The stage's clock arrival report failed at global route, because the
constraints written by the flow do not load the sign-off procedures that it
uses; the final clock report reads the functional constraints instead.

Detailed routing
----------------

``make route`` converged in five iterations and 44 minutes at 8 threads, with
no violation left and none of the antenna rule. Wire length came to 505 mm,
nothing on M1 or above M7, with 990,153 vias.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32059.
   [INFO DRT-0199]   Number of violations = 4412.
   [INFO DRT-0199]   Number of violations = 2985.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER M2 = 138372 um.
   Total wire length on LAYER M3 = 188844 um.
   Total wire length on LAYER M4 = 129694 um.
   Total wire length on LAYER M5 = 15703 um.
   Total wire length on LAYER M6 = 32052 um.
   Total wire length on LAYER M7 = 608 um.
   [INFO ANT-0002] Found 0 net violations.

Not checked in these stages: the port registers against the mean on extracted
parasitics (the stage's own report covers only the registers reached through
buffers), clock slew at the typical corner, and shift-mode hold as sign-off
times it.
