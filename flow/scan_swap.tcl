set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "scan_en has no net to drive the scan enables"
}

# every DFFHQN becomes the SDFH of the same drive and threshold
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  if { [$inst isPlaced] } {
    set location [$inst getLocation]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # SI waits on the enable net until the chains are stitched after placement,
  # which keeps the pin driven without adding tie cells to the placement
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable

  dict incr swapped "$master_name -> [$scan_master getName]"
}

# anything sequential left over would fall outside the chains
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name] } {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if { [llength $unscanned] } {
  utl::error FLW 912 "[llength $unscanned] flops without a scan twin: [lrange $unscanned 0 9]"
}

set total 0
dict for {swap count} $swapped {
  puts [format "scan swap: %-48s %6d" $swap $count]
  incr total $count
}
puts "scan swap: $total flops"
if { $total == 0 } {
  utl::error FLW 913 "no flop was swapped"
}
