Run R1a: the gated control state, stopped at global route
=========================================================

R1a was ``make signoff`` from a clean checkout of commit 0c32d3f, the first
attempt at the release run. Against C3 the RTL has 35 more clock gates over
the control state of the level engine, the read-back unit, the writer and the
tracker's counters, and ``STATUS.BUSY`` mended after a core reset; the flow
repairs slew with a 10% margin at global route. It was stopped during global
routing because the tree stage reported a clock-pin slew far over the 60 ps
that the clock check allows at TT.

.. code-block:: text

   placed cells 85156 (taps and SRAMs aside), flops 16758
   utilization 54.0% of 25757.0 um2
   worst setup slack core_clk at slow: 8.2 ps
   [INFO CTS-0037] Total number of delay buffers: 83
   arrival core_clk   slow  registers  16247 min  316.6 mean  362.3 max  404.2 spread  87.5 ps
   worst flop clock pin slew, all corners: 87.0 ps at u_axi_tracker.b_in_error_reg/CLK
   clock leaves: 24 split
   slack repaired core_clk slow setup 23.8 at u_readback.g_return[1].u_fifo.g_slot[0].u_gate.u_icg/ENA
   slack repaired core_clk fast hold -0.5 at u_level_engine.u_l2.u_ram/raddr_in[0]

With the control state gated, the ungated flops left on ``core_clk`` are few
and scattered, so the tree builder's leaves for them are wide. The leaf of
``b_in_error_reg`` still spanned 63 by 40 um after its one split, with seven
flops on a BUFx12. Reading the split script on the pre-repair snapshot of the
tree showed two causes. The script cut a wide leaf only once, and it passed
the clock pins of each half to ``get_pins`` as one list, in which the escaped
brackets of bus-register names were lost, so those pins were not found and
stayed on the wide leaf without an error. The script now cuts each leaf until
every part is within 40 um, looks up each pin by its own name and stops on a
pin that it cannot find. On the same snapshot the widest leaf is then 39.2 um
(24 leaves split, some in up to five parts).

Placement, setup and hold after the tree's repair were in line with C3
(+8.2 ps at placement against +1.4 ps in P6), so nothing else changed for the
next attempt. Global route, routing and sign-off were not reached.
