Coot-HZP power
==============

Coot-HZP runs its core at 1.0 GHz (``core_clk``) and its register interface
at 250 MHz (``fabric_clk``). Almost every register bank sits behind an
``hzp_clock_gate`` that opens only in cycles with new data, and each SRAM
clock pin has a gate of its own. Eight region gates above them stop the
clock of a unit that has no work, trunk included. The tile rate, and not the clock, should
therefore set the power. The specification limits standard-cell power at idle (clock
running, no tiles) to 15% of the power at the full tile rate, and at a
quarter of the full rate to 40%, at TT, 0.7 V, 25 C with the testbench's
activity. SLVT cells are limited to 25% of the cells, and at least 90% of the
flip-flops must be behind a clock gate.

Measurement
-----------

``make power`` runs ``scripts/power_ratio.sh`` on the routed database, by
default ``6_final.odb`` of the flow and otherwise the database given in
``CHECK_ODB``. It takes these steps:

#. The database must be routed, so every signal net with two or more pins
   must have wires. The instances are renamed to plain identifiers because
   the simulator's dump writes escaped names in a form that STA does not
   match, and the netlist is written without taps, fillers and decaps.
#. OpenRCX extracts the parasitics of the renamed database with the
   platform's rules (``rcx_patterns.rules``), as the flow's final report
   does. On the original S2 database the same command reproduces the flow's
   ``6_final.spef`` exactly, apart from its date line.
#. Verilator builds the testbench around the netlist, with cell models taken
   from the Liberty files. Each testbench run is simulated once for its
   verdict and window, and once more to dump that window to a VCD file.
#. OpenROAD reads the TT Liberty files (LVT, RVT, SLVT and the SRAM), the
   functional constraints, the extracted parasitics and each VCD file, and
   reports power in the groups of ``report_power``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Traffic
     - Window
   * - ``test=workload``
     - one job at the full tile rate, 4 cycles per tile at 16 lanes
     - from the tile at 1/8 to the tile at 7/8 of the job
   * - ``test=quarter``
     - one job at a quarter of the full rate, 16 cycles per tile
     - from the tile at 1/8 to the tile at 7/8 of the job
   * - ``test=idle``
     - a job configured and started, no tiles offered, ``tile_tready`` low
     - 2,000 ns, from 50 core cycles after the start

With ``POWER_PARASITICS=placement`` the same steps measure a database before
routing, with parasitics estimated from placement as the flow estimates
them, so that a clock tree can be judged at its own stage. On the tree
database of run R4 that gave 17.58 mW at full rate and 2.59 mW at idle,
against 17.99 and 2.54 mW routed and extracted. Such figures are estimates
and are marked as such in the JSON record.

The clock tree group holds every cell whose outputs all belong to the clock
network: buffers, inverters, the clock gates and the tree's dummy loads. The
sequential group holds the flip-flops with their clock pins, and the
combinational group holds the rest. The four SRAMs form the macro group.
Standard-cell power is the total without the SRAMs. The switching power of a
net is charged to the cell that drives it, which puts the clock nets into
the clock tree group.

The check fails when a ratio is over its limit, when a testbench run fails or
prints no window, when less than 95% of the pins carry simulated activity,
when a net with a load has no parasitics, or when any figure cannot be read.
Drivers without a load (the open outputs of the dummy loads and the unused
input ports) have no wire and are not counted. STA warns about the
exceptions of the functional constraints, which name instances by their
original names, but power depends only on the clock definitions.
``make power-fault`` reruns the analysis of the last ``make power`` with a
quarter-rate limit of 1%, with empty activity files and with the parasitics
cut short after 40,000 nets, and each of the three must fail.

Results
-------

Run R12 (commit 4404c39, release 1.3) meets the idle limit by 9.2 points
and the quarter-rate limit by 8.6 points, and draws 15.09 mW at full rate.
Release 1.2 (run R8) gave 15.03 mW, 5.7% and 31.3%; its design lacked the
writer's park register and the read contexts' burst sizes. Release 1.1
(run R4) gave 17.99 mW, 14.1% and 36.6%. The difference from 1.1 is the clock
tree: eight region gates stop the trunk of a unit that has no work, and the
tree below the gates is built from the clock-pin slew target instead of
BUFx12 throughout (specification, Region gates and Floorplan and clocking).
Every pin of the netlist carries simulated activity in all three runs, and
the windows on the netlist match those of the RTL.

.. list-table:: Releases 1.1, 1.2 and 1.3, standard cells at TT, in mW
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 1.1 (run R4)
     - 1.2 (run R8)
     - 1.3 (run R12)
     - Target
   * - full rate
     - 17.99
     - 15.03
     - 15.09
     - at most 16.0
   * - idle
     - 2.54 (14.1%)
     - 0.86 (5.7%)
     - 0.88 (5.8%)
     - at most 10%
   * - quarter rate
     - 6.58 (36.6%)
     - 4.70 (31.3%)
     - 4.73 (31.4%)
     - at most 37%
   * - clock tree, full rate / idle
     - 6.16 / 2.27
     - 3.22 / 0.62
     - 3.24 / 0.65
     -
   * - clock tree cells
     - 2,924
     - 2,284
     - 2,342
     -

.. list-table:: Power at TT, 0.7 V, 25 C, in mW (run R12)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Full rate
     - Quarter rate
     - Idle
   * - clock tree
     - 3.236
     - 1.480
     - 0.645
   * - sequential
     - 6.076
     - 1.717
     - 0.139
   * - combinational
     - 5.775
     - 1.533
     - 0.096
   * - standard cells
     - **15.087**
     - **4.730**
     - **0.880**
   * - of which leakage
     - 0.133
     - 0.136
     - 0.150
   * - SRAM, four macros (estimate)
     - 1.871
     - 0.852
     - 0.516

.. list-table:: Standard-cell power ratios (run R12)
   :header-rows: 1
   :widths: 26 14 16 22 22

   * - Ratio
     - Measured
     - Limit
     - Margin
     - Every-cycle power to remove (mW)
   * - idle / full rate
     - 5.8%
     - at most 15%
     - 9.2 points
     - none
   * - quarter rate / full rate
     - 31.4%
     - at most 40%
     - 8.6 points
     - none

.. list-table:: Simulation windows and annotation (run R12)
   :header-rows: 1
   :widths: 20 20 14 20 26

   * - Testbench run
     - Window, netlist (ns)
     - Length (ns)
     - Window, RTL (ns)
     - Pins annotated
   * - ``test=workload``
     - 711.5 to 3783.5
     - 3072.0
     - 711.5 to 3783.5
     - 350,976 of 350,976 (100.00%)
   * - ``test=quarter``
     - 703.5 to 3775.5
     - 3072.0
     - 703.5 to 3775.5
     - 350,976 of 350,976 (100.00%)
   * - ``test=idle``
     - 238.0 to 2238.0
     - 2000.0
     - 238.0 to 2238.0
     - 350,976 of 350,976 (100.00%)

Idle power
----------

At idle the clock tree takes 73% of the standard-cell power of run R12 and
the clock pins of the ungated flip-flops another 10%. The combinational
logic only leaks. The table below splits the clock tree by position. The
trunk runs from the clock ports down to the region gates, the gates that
stay on it and the leaf buffers of the ungated flip-flops; neither the trunk
nor those leaves has a gate above it, so both toggle in every cycle and draw
the same power in all three runs. Behind a closed gate the whole subtree is
still: at idle every region gate is shut, so the gates below them and their
buffers draw almost nothing.

.. list-table:: Clock tree by position, in mW (run R12)
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Position
     - Cells
     - Full rate
     - Quarter rate
     - Idle
     - Share of idle
   * - root and trunk, above the gates
     - 26
     - 0.343
     - 0.343
     - 0.343
     - 39.0%
   * - clock gates
     - 503
     - 0.561
     - 0.231
     - 0.030
     - 3.4%
   * - buffers behind the gates
     - 1,772
     - 2.064
     - 0.638
     - 0.004
     - 0.5%
   * - leaf buffers of ungated flops
     - 41
     - 0.268
     - 0.268
     - 0.268
     - 30.4%
   * - dummy loads
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - clock tree
     - 2,342
     - 3.236
     - 1.480
     - 0.645
     - 73.3%
   * - ungated flops (sequential)
     - 99
     - 0.111
     - 0.098
     - 0.091
     - 10.4%

In run S3 the 552 ungated flip-flops (0.67 mW) and their 96 leaf buffers
(0.87 mW) drew 1.54 mW at idle. Gating the control state (DR-25) left 130
ungated flip-flops in R4, but its trunk of 177 BUFx12 reached all 361 gates
and drew 1.76 mW in every cycle, 69% of idle. In R12 the trunk reaches the
eight region gates and their copies, the gates that stay on it and 99
ungated flip-flops: 26 cells and 0.34 mW. The gates, 503 with the region
gates, the copies of wide gates and the pads' gates counted, draw 0.03 mW at
idle, and the 1,772 buffers behind them 0.004 mW. The 41 leaf buffers of
the ungated flip-flops (0.27 mW) and those flip-flops' clock pins (0.09 mW)
are now most of what stays. Those flip-flops are synchronizers and handshake
state that must see every edge (below). At full rate the leaves behind the
gates draw 2.06 mW against R4's 3.79 mW: 1,772 cells, mostly BUFx4, against
2,339 BUFx12.

Power that toggles in every cycle is part of the full-rate power as well, so
removing an amount x of it changes the idle ratio from I/F to (I - x)/(F - x),
where I and F are the standard-cell power at idle and at the full rate.
The idle limit needs x of at least (I - 0.15 F)/0.85, which the ratio table
gives as the every-cycle power to remove.

Clock gating
------------

Each ``hzp_clock_gate`` holds one ICGx1 cell, whose enable is the stage's
load condition or the domain reset, and ``scan_en`` opens every gate in scan
shift. A flip-flop counts as gated when the walk from its clock port through
buffers and inverters passes a gate before it reaches the flip-flop's clock
pin (``scripts/vt_mix.tcl``).

.. list-table:: Flip-flops behind a clock gate (run R12)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - flip-flops
     - 16,873
   * - reached from a clock port
     - 16,873
   * - behind a clock gate
     - 16,774 (99.41%, at least 90%)
   * - ungated
     - 99

.. list-table:: Ungated flip-flops by block (run R12)
   :header-rows: 1
   :widths: 12 18 8 62

   * - Clock
     - Block
     - Flops
     - Registers
   * - ``core_clk``
     - ``u_axi_tracker``
     - 12
     - ``aw_skid_valid``, ``b_in_error``, ``b_in_valid``, ``drain``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_bready``, ``m_axi_wvalid``, ``r_in_valid``, ``reset_previous``, ``tracker_busy``, ``w_skid_valid``
   * - ``core_clk``
     - ``u_cfg_cdc``
     - 16
     - ``busy_report``, ``done_acknowledge_synced``, ``done_request``, ``draining_report``, ``flushed_acknowledge``, ``flushed_request_synced``, ``hresetn_synced``, ``job_start``, ``request_seen``, ``start_acknowledge``, ``start_request_synced``, ``stream_flushed``, ``u_done_acknowledge_sync.stage1``, ``u_fabric_reset_sync.stage1``, ``u_flushed_request_sync.stage1``, ``u_start_request_sync.stage1``
   * - ``core_clk``
     - ``u_job_ctrl``
     - 10
     - ``core_busy``, ``counting``, ``expected_ready``, ``geometry_start``, ``job_active``, ``job_done``, ``job_error_axi``, ``job_error_order``, ``job_error_tlast``, ``load_done``
   * - ``core_clk``
     - ``u_reset_sync``
     - 2
     - ``stage1``, ``stage2``
   * - ``core_clk``
     - ``u_tile_rx``
     - 22
     - ``accepting``, ``active``, ``beat_count[*] (2)``, ``credits[*] (4)``, ``drain_request``, ``mask_update``, ``port_first``, ``port_load``, ``port_next``, ``port_real_hold``, ``start_delay[*] (2)``, ``step[*] (2)``, ``tile_order_error``, ``tile_tlast_error``, ``tile_tready``, ``valid_seen``
   * - ``fabric_clk``
     - ``u_ahb_regs``
     - 25
     - ``ahb_hreadyout``, ``ahb_hresp``, ``done_acknowledge``, ``flushed_request``, ``irq_done``, ``irq_enable``, ``own_start``, ``phase_word[*] (10)``, ``phase_write``, ``start_request``, ``status_done``, ``status_error_axi``, ``status_error_config``, ``status_error_order``, ``status_error_start``, ``status_error_tlast``
   * - ``fabric_clk``
     - ``u_cfg_cdc``
     - 12
     - ``core_busy_synced``, ``core_draining_synced``, ``core_rst_n_synced``, ``done_request_synced``, ``flushed_acknowledge_synced``, ``start_acknowledge_synced``, ``u_busy_sync.stage1``, ``u_core_reset_sync.stage1``, ``u_done_request_sync.stage1``, ``u_draining_sync.stage1``, ``u_flushed_acknowledge_sync.stage1``, ``u_start_acknowledge_sync.stage1``

Every ungated flip-flop is a synchronizer, part of a handshake or a single
flip-flop set by an event:

* The synchronizers of ``u_cfg_cdc`` and ``u_reset_sync`` (``stage1``,
  ``*_synced``) sample their input at every edge. A gate would hold a stale
  value and put a gate delay into the synchronizer.
* The valid and ready bits of the ports (``*_valid``, ``m_axi_*valid``,
  ``tile_tready``) follow their inputs in every cycle, and several of them
  are the enables of the gates behind them. The lanes' and the tree's valid
  bits, ungated in R4, are behind gates since R8.
* The tile receiver's sequencing state (``step``, ``credits``,
  ``beat_count``) and the job control's flags change on events of the port
  and of the job, and each group is under eight flip-flops.
* The AHB response and address-phase registers of ``u_ahb_regs`` follow the
  bus handshake, which can change in any fabric cycle, and the status, error
  and interrupt bits of ``u_ahb_regs`` and ``u_job_ctrl`` are single
  flip-flops set by events.

Threshold voltage
-----------------

Synthesis maps to LVT only. Repair after placement and after the clock tree
moves cells to RVT where slack allows and to SLVT where a path needs it.
``scripts/vt_mix.tcl`` counts every standard cell, with taps, fillers, decaps
and the SRAMs left out.

.. list-table:: Threshold mix of the standard cells (run R12)
   :header-rows: 1
   :widths: 14 14 14 18 14 26

   * - Threshold
     - Cells
     - Share
     - Area (um2)
     - Share
     - Limit
   * - LVT
     - 89,926
     - 94.12%
     - 13,154.4
     - 96.38%
     -
   * - RVT
     - 5,301
     - 5.55%
     - 457.4
     - 3.35%
     -
   * - SLVT
     - 316
     - 0.33%
     - 36.9
     - 0.27%
     - at most 25% of cells
   * - all
     - 95,543
     -
     - 13,648.7
     -
     -

Figures and runs
----------------

``scripts/power_figures.py`` prints every table of this document apart from
the testbench runs, in order. It reads the JSON record that ``make power``
writes (``build/checks/power/power.json``) and runs ``scripts/vt_mix.tcl``
on the database that ``make power`` measured. The RTL windows come from the
``report.json`` of the sign-off command, when it is given::

   make power
   python3 scripts/power_figures.py --run R12 --report <report.json of the run>

Run R12 is ``SIGNOFF_RECORD=1 make signoff`` from a fresh clean checkout of
commit 4404c39, the release run of 1.3. Its power figures come from ``make
power`` on its final database, after the final threshold ECO. Run R8 is the
same for commit 3514f41 (release 1.2), and run R9, a fresh clean checkout of
36c6b69 (that design with R8's record), built the same final database and
gave the same standard-cell power at every rate.

Only TT is measured. The simulation has no delays, so glitches are not
simulated and combinational power is a lower bound. Scan shift is not
measured. The SRAM figures rest on the typical-only fakeregfile view and its
Liberty clock-pin energies, so they are estimates. The sign-off command's
own power figure is not compared here.
