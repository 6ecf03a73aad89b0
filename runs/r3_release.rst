Run R3: release run of the extended threshold ECO
=================================================

R3 is ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of commit
5186f49 beside the locked limits, with an empty build folder. Against R1 the
only flow change is the final threshold ECO of run R2 (late port registers
and the launching flop of a scan hop). The run took 3 hours 38 minutes.

Layout
------

The logs of synthesis, floorplan, placement and the clock tree repeat R1's
line for line. Global route started with one M2 track fewer in its resource
count and its hold repair inserted 1,602 buffers against R1's 1,601, so the
routed database is not R1's. The cause of that difference was not traced.
Its slack after repair repeats R1's to the tenth of a picosecond:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1602 hold buffers.
   slack routed core_clk slow setup 17.5 at u_readback.g_return[8].u_fifo.g_slot[1].u_gate.u_icg/ENA
   slack routed core_clk fast hold 4.9 at u_readback.s5_half[3]_reg/D

Detailed routing ended with no violation, 527,404 um of wire and 992,156
vias. The final stage's threshold ECO:

.. code-block:: text

   hold before: -2.0 ps, setup before: 12.0 ps
   late round 1: 1 registers later than 45 ps, 1 clock buffers moved
   round 1: 43 paths below 5.0 ps, 59 cells moved, hold now 5.0 ps
   slew round 1: 3 drivers of slow edges, 3 cells moved
   slew round 2: 1 drivers of slow edges, 1 cells moved
   slew round 3: 1 drivers of slow edges, 0 cells moved
   hold after: 5.0 ps, setup after: 12.0 ps, 64 cells moved

The last slew round found a driver that it could not move. It is placement
buffer ``place9462`` (BUFx10, moved from LVT to SLVT in round 1), driven by
``place9463``, already SLVT, on net ``net9461`` with 76 loads, 17.2 fF of
wire and 7.7 kOhm of extracted resistance over its tree.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 10 pins over; worst _100646_/A1 0.3254 ns (at most 0.32), _100645_/A 0.3253 ns (at most 0.32)
           fail slew/scan_shift/FF: 10 pins over; worst _100646_/A1 0.3254 ns (at most 0.32), _100645_/A 0.3253 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL coot_hzp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

All ten pins are loads of ``net9461``. In sign-off's timer at FF the driver's
edge is 12.8 ps and the far loads' 325 ps, so the wire and the load pins set
the edge, and a faster driver cannot help. The worst of them reads 308.5 ps at TT,
since the ASAP7 inputs are larger at FF (a NOR2x1 input
0.85 to 1.14 fF). R1's routing of the same net passed, and its worst FF slew
was 0.318 ns on another pin, so a 10% slew margin at global route leaves only
a few picoseconds at FF on extracted wires.

Every other check passed: the lock (compared for the first time in a release
run), slack (setup +12.0 ps at SS, hold +5.0 ps at FF and +15.5 ps at SS),
clocks (port registers 43.7 ps from the mean at SS, clock-pin slew 47.0 ps at
TT), DRC, LVS, equivalence, the RTL comparison, IR drop (1.01%), power
(27.8 mW), bench, coverage and mutants (30 of 30, 18 of 20). Every own check
passed, with the power ratios as in R1 (idle 14.1%, quarter 36.6%) and the
integration trial.

Fix
---

The setup slack through the 76 loads is at least 285 ps at SS. Moving them
from LVT to RVT, whose inputs are about 4% smaller, gives 0.3125 ns at the
worst load in sign-off's timer at FF, with no wire changed. The threshold ECO
now makes that move when a slow edge's driver and the cell before it are both
SLVT, for the combinational loads whose outputs keep the 20 ps setup margin
(commit 181d580). Run R4 applies it.
