source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells, flops, thresholds and utilization
set cells 0
set flops 0
set area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] || [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match DFF* $name] || [string match SDF* $name] } {
    incr flops
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "placed cells %d (taps and SRAMs aside), flops %d" $cells $flops]
puts [format "utilization %.1f%% of %.1f um2" [expr {100.0 * $area / $core_area}] $core_area]
dict for {flavour count} $flavours {
  puts [format "threshold %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# worst setup slack of each clock at the slow corner
foreach clock {core_clk fabric_clk} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group $clock]
  foreach path $paths {
    puts [format "worst setup slack %s at slow: %.1f ps" $clock [get_property $path slack]]
  }
}
report_tns -digits 1

# worst paths grouped by the units of their start and end
proc unit_of {name} {
  set name [regsub {/[^/]*$} $name ""]
  if { [regexp {^([^.]+)\.} $name -> unit] } {
    return $unit
  }
  return "(top)"
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 3000 \
    -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack $start $end]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}
puts "worst 3000 endpoints by unit (start -> end): count, worst slack, worst start and end"
dict for {key value} [lsort -stride 2 -index {1 1} -real $groups] {
  lassign $value count slack start end
  puts [format "  %-40s %5d %8.1f  %s -> %s" $key $count $slack $start $end]
}

# tile_tready: pin inputs into its flop, and the flop out to the pin
report_checks -path_delay max -corner slow -format full_clock_expanded \
  -from [get_ports {tile_tvalid tile_tlast tile_tuser[18] tile_tuser[19]}] -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -to [get_ports tile_tready] -digits 1
