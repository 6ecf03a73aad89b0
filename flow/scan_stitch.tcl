set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chains per clock port: 0 to 14 shift on core_clk, 15 on fabric_clk
set chains_of_clock [dict create \
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} \
  fabric_clk {15}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers and clock gates. Nets
# already traced are cached in the caller's array.
proc scan_clock_port {iterm cache_name} {
  upvar 1 $cache_name cache
  set net [$iterm getNet]
  set path {}
  set port ""
  while { $port eq "" } {
    if { $net == "NULL" } {
      utl::error FLW 920 "clock of [[$iterm getInst] getName] is not connected"
    }
    set net_name [$net getName]
    if { [info exists cache($net_name)] } {
      set port $cache($net_name)
      break
    }
    lappend path $net_name
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set port [$bterm getName]
      }
    }
    if { $port ne "" } {
      break
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 921 "clock net $net_name has no driver"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [string match BUF* $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      utl::error FLW 922 "clock net $net_name is driven by $master_name"
    }
  }
  foreach net_name $path {
    set cache($net_name) $port
  }
  return $port
}

# Serpentine through one half of a chain's flops: columns of a width that
# balances the column turns against the hops inside a column, taken west to
# east or east to west.
proc scan_serpentine {items westward} {
  set count [llength $items]
  if { $count < 2 } {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low))}]
  set width [expr {max(1.0, sqrt(3.0 * $area / $count))}]

  set columns [dict create]
  foreach item $items {
    set column [expr {int(([lindex $item 1] - $x_low) / $width)}]
    dict lappend columns $column $item
  }
  set order [lsort -integer [dict keys $columns]]
  if { $westward } {
    set order [lreverse $order]
  }

  set result {}
  set downward 1
  foreach column $order {
    if { $downward } {
      lappend result {*}[lsort -real -decreasing -index 2 [dict get $columns $column]]
    } else {
      lappend result {*}[lsort -real -increasing -index 2 [dict get $columns $column]]
    }
    set downward [expr {!$downward}]
  }
  return $result
}

# Remove buffers and tie cells that drive nothing, back towards their source.
proc scan_sweep {block name} {
  set removed 0
  set net [$block findNet $name]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return $removed
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return $removed
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if { [string match BUF* $master_name] } {
      set upstream [[$driver_inst findITerm A] getNet]
    } elseif { [string match TIE* $master_name] } {
      set upstream NULL
    } else {
      return $removed
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver_inst
    incr removed
    set net $upstream
  }
  return $removed
}

proc scan_port_location {block name} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 923 "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock port
array set clock_cache {}
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK] clock_cache]
  if { ![dict exists $chains_of_clock $port] } {
    utl::error FLW 924 "[$inst getName] is clocked from $port, which has no chain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops_of_clock $port [list $inst $x $y]
}

# Each domain is cut into bands of equal count by height, and the chain whose
# ports stand highest takes the highest band. A chain runs away from its ports
# through one half of its band and back through the other half.
set chains [dict create]
dict for {port chain_list} $chains_of_clock {
  if { ![dict exists $flops_of_clock $port] } {
    utl::error FLW 925 "no scan flop on $port"
  }
  set flops [lsort -real -decreasing -index 2 [dict get $flops_of_clock $port]]
  set total [llength $flops]
  set chain_count [llength $chain_list]

  set ranked {}
  foreach chain $chain_list {
    lassign [scan_port_location $block "scan_in\[$chain\]"] in_x in_y
    lassign [scan_port_location $block "scan_out\[$chain\]"] out_x out_y
    lappend ranked [list $chain [expr {$in_y + $out_y}] $in_x $in_y $out_y]
  }
  set ranked [lsort -integer -decreasing -index 1 $ranked]

  set first 0
  for {set band 0} {$band < $chain_count} {incr band} {
    lassign [lindex $ranked $band] chain - in_x in_y out_y
    set last [expr {($band + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set first [expr {$last + 1}]

    set middle [expr {[llength $members] / 2}]
    set upper [lrange $members 0 [expr {$middle - 1}]]
    set lower [lrange $members $middle end]
    set xs [lmap item $members {lindex $item 1}]
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set westward [expr {$in_x >= $center_x}]

    if { $in_y >= $out_y } {
      set order [concat [scan_serpentine $upper $westward] [scan_serpentine $lower [expr {!$westward}]]]
    } else {
      set order [concat [scan_serpentine $lower $westward] [scan_serpentine $upper [expr {!$westward}]]]
    }
    dict set chains $chain [list $port $order]
  }
}

# A synchronizer's first stage must not drive scan_out, so the nearest
# other flop takes the last place.
dict for {chain entry} $chains {
  lassign $entry port order
  set end [expr {[llength $order] - 1}]
  if { ![string match *stage1* [[lindex $order $end 0] getName]] } {
    continue
  }
  for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
    if { ![string match *stage1* [[lindex $order $index 0] getName]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 926 "chain $chain holds only synchronizer first stages"
  }
  set moved [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $moved
  dict set chains $chain [list $port $order]
  puts "scan chain $chain: [[lindex $moved 0] getName] moved to the end, after a synchronizer"
}

# stitch
set held_nets [dict create]
set released {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report_lines {}
set total_length 0.0
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] port order

  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $net
  }
  lassign [scan_port_location $block "scan_in\[$chain\]"] last_x last_y
  set wire 0
  set position 0
  set names {}
  foreach item $order {
    lassign $item inst x y
    set si [$inst findITerm SI]
    set held [$si getNet]
    if { $held != "NULL" } {
      dict set held_nets [$held getName] 1
    }
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $qn connect $net
    }
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    lappend names [string map {\\[ [ \\] ]} [$inst getName]]
    incr position
  }

  # the port moves from its tie cell to a buffer after the last flop
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if { $old_net != "NULL" } {
    $out_bterm disconnect
    lappend released [$old_net getName]
  }
  set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $out_bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  lassign [scan_port_location $block "scan_out\[$chain\]"] out_x out_y
  set wire [expr {double($wire + abs($out_x - $last_x) + abs($out_y - $last_y)) / $dbu}]
  set total_length [expr {$total_length + $wire}]
  set length [llength $order]
  set inversion [expr {$length % 2}]
  puts [format "scan chain %2d: %-10s %5d flops, inversion %d, %8.1f um" \
    $chain $port $length $inversion $wire]
  lappend report_lines "chain $chain clock $port length $length inversion $inversion"
  foreach name $names {
    lappend report_lines $name
  }
}
puts [format "scan chains: %.1f um in total" $total_length]

# Placement may have buffered the enable net while it held the scan inputs,
# and the outputs' tie cells are left without loads.
set removed 0
foreach name [concat [dict keys $held_nets] $released] {
  incr removed [scan_sweep $block $name]
}
puts "scan chains: $removed buffers and tie cells without loads removed"

# every scan input must now come from a chain
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set si_net [[$inst findITerm SI] getNet]
    if { $si_net == "NULL" || [[$inst findITerm SE] getNet] eq $si_net } {
      utl::error FLW 928 "[$inst getName] was left out of the chains"
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [join $report_lines "\n"]
close $report
