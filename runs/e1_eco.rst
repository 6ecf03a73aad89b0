E1: timing ECO on the routed database (stopped)
===============================================

E1 is ``make eco``, the script ``flow/eco.tcl`` on the routed database of C2,
written to close what S1 left open: the 3.8 ps setup miss, the 23 hold misses
on scan hops, the clock-pin slew, the 8 slew violations and the missing port
buffer on ``scan_in[15]``. The script extracts the routed parasitics, reads
the functional constraints again, buffers ``scan_in[15]``, doubles the leaf
drivers whose slow clock edge is over 55 ps, runs ``repair_design`` and setup
and hold repair, legalizes, removes the wires of every net on a changed cell,
and routes again in incremental mode.

Three attempts stopped on the script itself (an option that
``report_worst_slack`` does not take, a port given to ``insert_buffer`` where
it wants a net, and parasitics that were extracted but not read into the
timer, so that the first repair saw pin loads only and was stopped). The
fourth ran to detailed routing.

.. code-block:: text

   worst slack max -3.8
   worst slack min -8.6
   eco: clock leaf clkbuf_3_6__f_u_level_engine.u_l3up_pipe.fetch_clock (BUFx12_ASAP7_75t_L)
   eco: clock leaf clkbuf_4_5__f_u_level_engine.u_l3up_pipe.merge_clock (BUFx12_ASAP7_75t_L)
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_readback.descriptor_read\[1\]_reg/QN
   [INFO RSZ-0046] Found 2681 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2618 hold buffers.
   eco: 2622 cells added, 8263 nets rerouted
   Error: checkConnectivity break, net _069408_
   Segmentation fault

Setup on the fresh extraction matched sign-off (-3.8 ps). Hold did not: the
script saw -8.6 ps where sign-off saw -28.6 ps, so the hold margin of 8 ps
reached 2,681 endpoints and added 2,618 buffers, which would have taken the
design to 100,178 cells, over the ceiling of 100,000. Detailed routing then
reported broken connectivity on the rerouted nets and crashed. The wires of
8,263 nets had been removed, but the incremental global route rebuilt guides
only for the nets that the repair itself had changed.

Next changes, not yet run: hold repair only on the endpoints that sign-off
lists, with no margin beyond the locked uncertainty; global routing of every
net whose wires are removed; and the hold difference between the flow and
sign-off traced on one of the synchronizer endpoints before any repair.
