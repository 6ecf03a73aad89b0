Runs R10 to R12: the layout of the rate mends and release 1.3
=============================================================

The RTL of commit fc7be85 keeps every level-0 pair whole in the writer and
grants read-back side entries at one free entry (run M1 for the rates). It
adds 85 flops (the park register and its state) and a clock gate to the
writer and a three-bit burst size to each of the nine read contexts.
Synthesis gives 90,761 cells and 370 clock gates, and the design places at
55.4% on the frozen outline (55.0% before).

R10
---

R10 is ``make layout`` from a fresh clean checkout of fc7be85 with an empty
build folder, 4 threads up to placement and 8 after. It reached the GDS in
1 hour 23 minutes: 4,227 hold buffers at the tree stage and 366 at global
route, no overflow, and a detailed route of 536,014 um with 0 violations
after 29 minutes.

The final threshold ECO left hold at -0.7 ps in the flow's timer, and
``signoff run --only slack`` found two input paths under zero at FF:

.. code-block:: text

   fail hold/func/FF: -0.001364 ns (at least 0), m_axi_arready to u_axi_tracker.m_axi_arvalid_reg/D; 2 of 34558 endpoints miss, by 0.002514 ns in all

Both data paths were already at the slowest threshold, and both flops hang
straight on a leaf buffer of the port register tree (``clkbuf_3_1__f`` and
``clkbuf_3_5__f`` of ``core_clk_regs``), which the ECO's capture-clock step
skipped as trunk. Commit 3fb83c9 lets that step move such a leaf when it
drives flops alone. The final stage, rerun alone in R10's checkout, moved 8
clock groups and gave hold +0.5 ps in the flow's timer and +0.7 ps in
sign-off (36 of 36 slack items passed).

``SIGNOFF_RECORD=1 make signoff`` in the same checkout then failed one
check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1739 s
           fail port_skew/func/SS/core_clk: 0.086618 ns (at most 0.05), gen_lane[15].u_lane.operand_valid_reg/CLK at 0.2689, mean 0.3555; 1 of 981 port registers over

That flop ended scan chain 1, so it is a port register of ``scan_out[1]``.
It is an ungated flop of the decode region, one clock gate above the other
flops of its chain (the count over the design: 15,432 flops behind two
gates, 1,342 behind one and 99 behind none). Every other check that had
finished passed. Commit 4404c39 makes the scan ordering after the tree end
each chain on a flop behind as many gates as most of its chain.

R11
---

R11 was ``SIGNOFF_RECORD=1 make signoff`` in R10's checkout brought to
4404c39, which reran the layout from the tree stage. Its tree stage gave
4,224 hold buffers where R12, a fresh checkout of the same commit, gave
4,230 from an identical placement. The scan ordering reads the chain report
that it rewrites in place, so a tree stage rerun in a build folder where it
ran before starts from the previous run's order, not the stitch's. R11 was
stopped in detailed routing, and the fault is listed open in the README.

R12
---

R12 is ``SIGNOFF_RECORD=1 make signoff`` from a fresh clean checkout of
4404c39 with an empty build folder, on 4 threads up to placement and 8
after, beside R11 for its first 40 minutes. Its synthesis, floorplan and
placement databases have the SHA-256 of R10's. The layout reached the GDS
in 1 hour 23 minutes, and the sign-off command and the own checks took 40
minutes more.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 12:00
     - 90,757 cells, 55.4% placed; enable tree of 767 buffers, then repair
       of 775 nets with 1,153 buffers
   * - clock tree
     - 11:24
     - 4,230 hold buffers; scan hops between leaf nets from 9,623 to 2,305
   * - global route
     - 13:23
     - no overflow, 698,984 um; 366 hold buffers
   * - detailed route
     - 34:21
     - 0 violations, 536,399 um
   * - final stage
     - 10:00
     - threshold ECO: hold from -9.9 to +0.3 ps, setup 20.6 to 20.5 ps in
       the flow's timer, 502 cells moved

.. code-block:: text

   hold before: -9.9 ps, setup before: 20.6 ps
   late round 1: 3 registers later than 45 ps, 2 clock buffers moved
   capture round 1: 32 input paths below 5.0 ps, 7 clock groups tried, 7 kept, hold now 0.3 ps
   hold after: 0.3 ps, setup after: 20.5 ps, 502 cells moved

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  slack        36 of 36 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 2075 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coot_hzp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   14 passed, 0 failed

Every own check passed: clock report, scan flush and its fault test, reset
X-check and its fault test, floorplan check, Vt mix and its fault test,
power ratios and their fault test, views, and the integration trial and its
fault test.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (1.2)
     - R12 (1.3)
   * - worst setup, SS (ps)
     - +21.4
     - +20.5 (``u_readback.descriptor_read[1]_reg`` into
       ``u_readback.g_return[8].u_fifo.data[86]_reg``)
   * - worst hold, SS and FF (ps)
     - +3.2, +4.5
     - +11.7, +0.4 (``m_axi_arready`` into
       ``u_axi_tracker.m_axi_arvalid_reg``)
   * - worst slew (ns)
     - 0.2936 / 0.206 / 0.1902
     - 0.2912 at SS, 0.2106 at TT, 0.1978 at FF
   * - worst port register against the mean at SS (ps)
     - 43.2
     - 48.2 (``u_axi_tracker.r_in_valid_reg``, mean 355.8)
   * - clock-pin slew at TT (ps)
     - 41.6
     - 39.0
   * - static IR drop, VDD / VSS
     - 0.72% / 0.80%
     - 0.75% / 0.83%
   * - wire (um), routed signal nets
     - 534,220, 95,412
     - 536,399, 96,560
   * - placed cells, cell area (um2)
     - 94,395, 13,514
     - 95,543, 13,649
   * - standard-cell power: full (mW), idle, quarter
     - 15.03, 5.7%, 31.3%
     - 15.09, 5.8%, 31.4%
   * - total power on the workload (mW)
     - 24.86
     - 24.93
   * - SLVT share of cells, flops behind a clock gate
     - 0.50%, 99.41%
     - 0.33%, 99.41%
   * - coverage, lines and branches; mutants
     - 99.79%, 99.46%; 29 of 30 and 19 of 20
     - 99.80%, 99.49%; 28 of 30 and 19 of 20

Hold at FF keeps 0.4 ps, and the flow's own clock report reads -0.2 ps on
the same path, so the final ECO's 5 ps aim is missed and the margin against
a later change is nil. The port register nearest its limit moved from 43.2
to 48.2 ps. The new mutant survivor is the redundant ``park_flush`` term of
the writer's control-gate enable (specification, Mutant survivors).

After the record was committed (0ca5184), ``signoff run
signoff/coot_hzp.toml --release`` in R12's checkout brought to that commit,
where no stage reran, judged the release bars and compared the record in 38
minutes:

.. code-block:: text

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS coot_hzp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views and the integration trial were rebuilt by R12 from its final
database, and all eight flat figures agreed with sign-off to within 0.1 ps.
A plain ``make signoff`` from a fresh clean checkout of 0ca5184 was not run.
