S1: first full sign-off of the routed design
============================================

S1 is ``make signoff`` on the layout of C2 taken to GDS without an ECO:
``signoff run signoff/coot_hzp.toml`` in full, beside the project's own
checks. The run took 47 minutes. Its verdict was SIGNOFF FAIL.

Most layout checks passed at the first attempt: placement, macros, grid,
routing (no open, short or rule violation), antenna, DRC (no marker outside
the rules that stock blocks also break, on 56 of 280 windows), LVS (metal and
vias traced to the cells' pins, since the kit has no LVS deck), corners,
parasitics, equivalence of the final netlist with the synthesized one,
gate-level simulation of both netlists, power and IR drop (1.06%). These
failed only on their pending rows, which were written before the layout
existed and had to go.

.. code-block:: text

   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.003756 ns, u_readback.descriptor_read[1]_reg/QN to
                u_readback.g_return[5].u_fifo.g_slot[0].u_gate.u_icg/ENA; 1 of 34156 endpoints miss
           fail hold/func/FF: -0.024999 ns, u_cfg_cdc.done_entries[6]_reg/QN to
                u_cfg_cdc.u_start_request_sync.stage1_reg/SI; 23 of 34144 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 81.617 ps (at most 60), u_level_engine.u_l3up_pipe.fetch_level[0]_reg/CLK; 9 of 16755 pins over
   OPEN  electrical   10 of 13 items passed
           fail slew/func/SS: 8 pins over; worst place8603/A 0.3608 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   OPEN  structure    5 of 7 items passed
           fail constant_output: 53 constant outputs not listed
           fail unread_input: 3 unread inputs not listed: ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
   OPEN  crossings    1 of 4 items passed
           fail unlisted/func: 456 crossings with no [[crossing]] entry
   OPEN  rtl          6 of 7 items passed
           fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: m_axi_arlen[3] in cycle 0

The hold misses are scan hops into the first stage of a synchronizer. The
flow's constraints, as written back after each stage, do not time those SI
pins, so the flow never repaired them; sign-off reads the functional
constraints as written and times them. The setup miss is the read-back
descriptor path of P5 and C2, 3.8 ps short once extracted. The clock-pin
slews over 60 ps at the typical corner are on leaf nets of the widest
clusters. ``scan_in[15]`` reaches its first scan flop with no buffer, because
the stitch connects the port straight to the chain.

The structure and crossings failures were configuration. The constant AXI
outputs and the unread AHB inputs are listed under ``[[allow]]`` with their
reasons, and the crossings are now entered with the names that the final
netlist gives (synchronizers, the two resets in functional mode, and the
configuration and status words as qualified data).

The ``rtl`` difference is the only one in 64 runs of 20,000 cycles and is in
cycle 0, on a read-length bit whose register has no reset. It is listed as
open and was not analysed further.

Own checks in the same run: scan flush of the 16 chains on the final netlist
passed, and failed as it must on a chain opened in a copy. The floorplan
rules, Vt mix (SLVT 0%) and gated share passed. The power ratios on the final
database (clock tree included, wire loads estimated by placement, TT) gave
idle 17.2% of full load, over its 15% limit, and quarter rate 38.6%, within
40%. The idle figure rose from 7.7% at placement because the clock tree above
the clock gates toggles at every cycle whatever the load.

The fix that followed is the timing ECO of run E1 (``make eco``).

S2 repeated the whole run on the same layout with the new ``[[allow]]`` and
``[[crossing]]`` entries and a pending list that names only what S1 left
open. Its verdict was SIGNOFF OPEN: structure and crossings passed, and every
remaining miss is the one above, with the same figure. ``runs/signoff.csv``
holds its figures.
