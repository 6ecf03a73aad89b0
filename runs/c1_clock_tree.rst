C1: first clock tree and global route
=====================================

C1 takes the placed database of P5 through the clock tree, setup and hold
repair with the built tree, and global routing. The tree is built on M5 wire
estimates with BUFx12 buffers only, without non-default rules. Repair runs
in ``flow/post_cts.tcl`` after the functional constraints are read again, so
that the port budgets count from the mean arrival of the built tree. Global
routing runs without its incremental repair. The stages are the Makefile's
ORFS command with ``WORK_HOME`` in its own folder, 8 threads, and these
settings on the command line: ``PRE_CTS_TCL=flow/cts.tcl``,
``POST_CTS_TCL=flow/post_cts.tcl``, ``SKIP_CTS_REPAIR_TIMING=1``,
``SKIP_INCREMENTAL_REPAIR=1``, ``POST_GLOBAL_ROUTE_TCL=flow/report_grt.tcl``
and ``CTS_ARGS`` as below; targets ``do-cts`` and then ``do-5_1_grt``.

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
   [INFO CTS-0011]  Clock net "core_clk" for macros has 301 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 515 sinks.
   [INFO RSZ-0046] Found 16382 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16712 hold buffers.

The tree itself is balanced at the flops. Every register of ``core_clk``
sees the edge between 306 and 381 ps at the slow corner (mean 348 ps) and
between 183 and 227 ps at the fast corner. The four SRAM clock pins arrive 7
to 17 ps (slow) and 22 to 27 ps (fast) before that mean, well inside 5% of
the period. ``fabric_clk`` spreads over 17 ps at the slow corner.

The tree builder counts every clock gate as a macro sink. All 301 gates of
``core_clk`` hang on their own tree and see the edge at about 177 ps (slow),
while the flops behind them see it about 170 ps later, after the gate and two
BUFx12 levels. Each enable check
therefore loses about 170 ps against the flop that launches the enable. That
is where setup failed after the tree, on the return buffers' slot gates at the
end of the read-back descriptor path found in P5. Resizing and threshold swaps
recovered it to +4.1 ps.

Hold repair inserted one buffer for almost every flop. Only 2,598 endpoints
had negative hold slack at the fast corner, but 16,382 lay inside the 20 ps
hold margin, a count close to the 16,755 flops. The direct scan hops (QN to
SI) are the likely cause, since the functional constraints hold ``scan_en``
at 0 but still time the SI checks. Area grew by 8.3%, and hold still misses at
245 endpoints at the slow corner and 750 at the fast one, the worst being the
``tile_tdata`` inputs into the ``hzp_tile_rx`` port flops, which are clocked
34 ps after the mean at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - worst setup, ``core_clk``, slow / fast (ps)
     - -151.2 / +158.4
     - +4.1 / +157.8
   * - worst hold, ``core_clk``, slow / fast (ps)
     - -73.7 / -51.7
     - -35.3 / -27.4
   * - worst setup, ``fabric_clk``, slow / fast (ps)
     - +1168.5 / +1516.7
     - +1146.2 / +1506.2
   * - worst hold, ``fabric_clk``, slow / fast (ps)
     - +2.9 / -3.4
     - +35.6 / +12.6
   * - setup endpoints below zero, slow
     - 1,224
     - 0
   * - hold endpoints below zero, slow / fast
     - 1,518 / 2,598
     - 245 / 750
   * - clock buffers (BUFx12) and dummy loads
     - 2,439 and 1,422
     - unchanged
   * - hold buffers (BUFx2, RVT)
     - none
     - 16,712

Global routing did not finish within the hour. Pin access took about 15 minutes,
and the router then went into its overflow iterations and was stopped during
the second of thirty. The overflow per layer is printed only at the end, so it
is not known. The design now holds 106,089 cells against 85,512 at P5, and
``scan_en`` is one unbuffered net of 17,082 pins.

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 17082 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.

Next steps, in order: the registered head descriptor in ``hzp_readback``, a
hold margin of about 5 ps in place of 20, clock gates sized by the tree builder
so that each drives its own leaf net, a buffered ``scan_en``, and then global
routing with its own repair.

Not checked in this run: global-route overflow and timing, detailed
routing, extracted parasitics, DRC, the clock-pin slew of the flops (the
worst pin overall is an SRAM clock pin at 236 ps, slow), the clock slew at
the typical corner, the port registers of each interface against the mean
(the report failed on a wrong command name), shift-mode hold, IR drop and
sign-off.
