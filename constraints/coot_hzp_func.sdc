# times in ps, loads in fF

# clocks
set core_period 1000
set fabric_period 4000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test pins
# Functional mode holds scan shift off and takes the reset through its
# synchronizer, so neither test pin ever toggles here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has a typical view only, so its own delays carry a wider margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_launch [at_mean_arrival core_clk]
set fabric_launch [at_mean_arrival fabric_clk]

# tile stream
set tile_inputs [get_ports {tile_tvalid tile_tdata[*] tile_tuser[*] tile_tlast}]
set_input_delay {*}$core_launch -max 650 $tile_inputs
set_input_delay {*}$core_launch -min 0 $tile_inputs
set_output_delay {*}$core_launch -max 650 [get_ports tile_tready]
set_output_delay {*}$core_launch -min 0 [get_ports tile_tready]

# axi master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_launch -max 450 $axi_inputs
set_input_delay {*}$core_launch -min 0 $axi_inputs
set_output_delay {*}$core_launch -max 450 $axi_outputs
set_output_delay {*}$core_launch -min 0 $axi_outputs

# ahb slave, its bus reset and the done interrupt
set ahb_inputs [get_ports -filter "direction == input" {ahb_*}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq_done}]
set_input_delay {*}$fabric_launch -max 2000 $ahb_inputs
set_input_delay {*}$fabric_launch -min 0 $ahb_inputs
set_output_delay {*}$fabric_launch -max 2000 $ahb_outputs
set_output_delay {*}$fabric_launch -min 0 $ahb_outputs

# scan ports: chains 0 to 14 shift on the core clock, chain 15 on the fabric clock
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_launch -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_launch -min 0 $core_scan_inputs
set_output_delay {*}$core_launch -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_launch -min 0 $core_scan_outputs
set_input_delay {*}$fabric_launch -max [expr {0.4 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_launch -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_launch -max [expr {0.4 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_launch -min 0 [get_ports {scan_out[15]}]

# core reset
# core_rst_n is asynchronous at the pin and reaches only the core's reset
# synchronizer and the fabric's synchronizer. The zero input delay only
# anchors the bound below, which replaces the clock's requirement.
set_input_delay 0 {*}$core_launch [get_ports core_rst_n]
# bounded to one core period, so each synchronizer sees the edge in its first cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# the asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]

# clock-domain crossings
# data pins only, so that scan paths into the same registers keep their checks
set synchronizer_inputs [get_pins -hierarchical *stage1_reg/D]
set core_copy_inputs [get_pins -hierarchical *u_cfg_cdc.cfg_*/D]
set fabric_copy_inputs [get_pins -hierarchical {*u_ahb_regs.status_error_*/D *u_ahb_regs.entries*/D}]

# Fabric to core: request and reset flags enter synchronizers, and the
# configuration is copied into shadow registers only after the synchronized
# request rises, while the handshake holds the source. Bounded to one core
# period so the copy settles within the first synchronizer cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] \
  -to [concat $synchronizer_inputs $core_copy_inputs]
# no hold relation between the asynchronous clocks on those paths
set_false_path -hold -from [get_clocks fabric_clk] -to [concat $synchronizer_inputs $core_copy_inputs]

# The core's synchronizer of ahb_hresetn is fed straight from the pin, which
# already spends its 2 ns bus budget, so that path gets the budget plus one
# core period.
set_max_delay [expr {2000 + $core_period}] -ignore_clock_latency -from [get_ports ahb_hresetn] \
  -to $synchronizer_inputs

# Core to fabric: acknowledge, done, busy and reset flags enter synchronizers,
# and the done status and entry count are loaded into the status registers
# only after the synchronized done request rises, while the core holds them,
# so the same one-period bound holds.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] \
  -to [concat $synchronizer_inputs $fabric_copy_inputs]
# no hold relation between the asynchronous clocks on those paths
set_false_path -hold -from [get_clocks core_clk] -to [concat $synchronizer_inputs $fabric_copy_inputs]
