Run S7: sign-off's timing, layout and logic checks on R5
=========================================================

S7 is ``signoff run signoff/coot_hzp.toml --only timing,layout,logic`` on
the final database of run R5 (clean clone of ce77619), run to see the new
design through sign-off's timers before a release run. It ran 26 minutes
beside two flows. A second run, ``--only gatesim``, followed on the same
database. The other function checks and the deck group were not run.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 355 s
           fail hold/func/FF: -0.007481 ns (at least 0), tile_tvalid to u_tile_rx.valid_seen_reg/D; 15 of 34317 endpoints miss, by 0.02335 ns in all
           fail hold/scan_shift/FF: -0.007481 ns (at least 0), tile_tvalid to u_tile_rx.valid_seen_reg/D; 15 of 34317 endpoints miss, by 0.02335 ns in all
   FAIL  clocks       15 of 16 items passed, 1586 s
           fail port_skew/func/SS/core_clk: 0.067589 ns (at most 0.05), u_axi_tracker.m_axi_araddr[14]_reg/CLK at 0.289, mean 0.3566; 161 of 981 port registers over
   SIGNOFF FAIL coot_hzp (not signed off): 17 passed; failed: slack, clocks; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

The gate-level simulation passed on the synthesized and the final netlist
of the new design (region gates included):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1036 s

Every other check that ran passed: placement, size, structure, grid,
macros, crossings, parasitics, electrical, corners, equiv, routing, rtl,
power, ir, exceptions, constrained and sdc. The clock-pin edge at TT was
42.4 ps (limit 60), and port registers stood within 47.3 ps of the mean at
TT and 40.5 ps at FF.

Input hold at FF
----------------

The flow's final ECO had reported hold at +5.0 ps. Its timer and sign-off's
differ in one step: the constraints refer the port budgets to the register
nearest the mean clock arrival, chosen when they are read. Sign-off reads
them after the extracted parasitics, one corner at a time; each flow stage
read them before any parasitics and chose on cell delays alone. Timing R5's
final database with the flow's two corners, in both orders, gave:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Worst hold at FF (ps)
     - Endpoint
   * - before the parasitics (as the flow did)
     - +5.00
     - ``u_readback.g_return[2].u_fifo.data[223]_reg/SI``
   * - after the parasitics
     - -6.41
     - ``u_tile_rx.valid_seen_reg/D``
   * - sign-off, FF alone
     - -7.48
     - ``u_tile_rx.valid_seen_reg/D``

Commit e27cb59 has each stage read the constraints with parasitics present.
The final ECO of that commit, run on R5's routed database, saw -6.4 ps and
reached +1.6 ps by threshold moves alone: the path's cells were already at
the slowest threshold, so the margin has to come from hold repair at the
tree and global-route stages, which now see the same reference.

Port registers at SS
--------------------

All 161 registers over the limit belong to the AXI tracker and stand early:
``m_axi_wdata`` (128), ``beat_data`` (63), ``m_axi_awaddr`` (36),
``m_axi_araddr`` (29), ``m_axi_wstrb`` (16) and ``r_in_error``. Their gates
hang straight on the trunk, one level shallower than gates behind a region
gate. The tree stage had padded them with two BUFx4 each, counted at 50 ps
a pad; extracted, each pad gave 23.0 to 23.6 ps at SS. The flow's own port
report saw only the registers next to the pins (one to three an interface)
and none of these. Commit ce0ba15 counts a pad at 23 ps and pads in rounds
until each gate reaches the median.

Commit d8b1137 leaves region gates and their copies unpadded: the first
trial of the rounds padded the level engine's stream gate, which carries one
flop of its own and dozens of gates, and put the gates below it 96 ps late.
The 31 flops that hang straight on a region gate or its copies (none of them
a port register) therefore stay about one gate level early; a trial that
padded their leaf nets instead was not completed before the release run.
