# timing ECO on the routed database, with its own extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# constraints against the built tree, as the sign-off modes read them
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cell signatures before the repair
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
remove_fillers
set before [cell_state]

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# port buffer
# The scan stitch tied scan_in[15] straight to its first scan flop, and every
# digital port needs a buffer of its own.
set db [ord::get_db]
set port [$block findBTerm {scan_in[15]}]
set port_net [$port getNet]
if { [$port_net getWire] ne "NULL" } {
  odb::dbWire_destroy [$port_net getWire]
}
set pin_box [[lindex [$port getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$port_net getName]] \
  -buffer_name scan_in_buffer_15 -net_name scan_in_buffered_15 \
  -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]

# clock leaf drivers
# Sign-off extraction gives clock edges at the typical corner a little under
# the flow's slow-corner figures, and the limit there is 60 ps. Every leaf
# driver with a slow edge over 55 ps is therefore doubled in size.
set slow_edge_limit 55.0
set larger [dict create BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L]
set leaf_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $slow_edge_limit } {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
dict for {name inst} $leaf_drivers {
  set master [[$inst getMaster] getName]
  if { [dict exists $larger $master] } {
    $inst swapMaster [$db findMaster [dict get $larger $master]]
  }
  puts "eco: clock leaf $name ($master)"
}

# repair
# The margins stand against the gap between the flow's parasitics for the
# changed nets and a fresh extraction.
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it afresh. The other nets keep their routes.
set after [cell_state]
set touched [dict create]
dict for {name state} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $state } {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# figures on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_route.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_route.sdc
