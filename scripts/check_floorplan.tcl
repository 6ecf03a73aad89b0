read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok text} {
  global failures
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_um2 {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# utilization: cells, taps and macros over the core, with flops not yet
# swapped for their scan twins counted at the scan size
set target_utilization 54.0
set utilization_tolerance 2.0
set cell_area 0.0
set pending_scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if { [string match DFFHQN* [$master getName]] } {
    incr pending_scan
  }
}
set db [ord::get_db]
set scan_growth [expr {$pending_scan * ([um [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]] \
  - [um [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]]) * [um [[$db findMaster SDFHx1_ASAP7_75t_L] getHeight]]}]
set utilization [expr {100.0 * ($cell_area + $scan_growth) / [area_um2 $core]}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (%.1f%% placed, %d flops still to swap), target %.0f%% within %.0f points" \
    $utilization [expr {100.0 * $cell_area / [area_um2 $core]}] $pending_scan $target_utilization $utilization_tolerance]

# outline 3:2, width to height
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] \
  [format "die %.3f x %.3f um, width to height %.4f, target 1.5 within 1%%" [um [$die dx]] [um [$die dy]] $aspect]

# SRAMs: orientation, and pin edges facing each other across the merge logic
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin [$iterm getBBox]
      return [expr {([$pin xMin] + [$pin xMax]) / 2 < $centre ? "west" : "east"}]
    }
  }
  return none
}

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend srams $inst
  }
}
result [expr {[llength $srams] == 4}] "[llength $srams] SRAMs, expected 4"

proc sram_named {srams name} {
  foreach inst $srams {
    if { [string match "*$name*" [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {west east orientation_west orientation_east half} {
  u_l1_bank0 u_l1_bank1 MY R0 west
  u_l2 u_l3up MY R0 east
} {
  set west_inst [sram_named $srams $west]
  set east_inst [sram_named $srams $east]
  if { $west_inst eq "" || $east_inst eq "" } {
    result 0 "SRAMs $west and $east not found"
    continue
  }
  result [expr {[$west_inst getOrient] eq $orientation_west}] "$west is [$west_inst getOrient], expected $orientation_west"
  result [expr {[$east_inst getOrient] eq $orientation_east}] "$east is [$east_inst getOrient], expected $orientation_east"
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  result [expr {[pin_side $west_inst] eq "east" && [pin_side $east_inst] eq "west" && $gap > 0}] \
    [format "%s pins %s and %s pins %s, facing across %.1f um" \
      $west [pin_side $west_inst] $east [pin_side $east_inst] $gap]
  set pair_centre [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
  result [expr {($half eq "west") == ($pair_centre < $centre_x)}] "$west and $east face each other $half of the centre"
}

# keep-outs: no row and no cell inside each SRAM's halo, and a soft
# blockage on its pin edge
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1 } {
      incr intruders
    }
  }
  foreach inst [$block getInsts] {
    if { $inst eq $sram || [[$inst getMaster] isBlock] } {
      continue
    }
    set ibox [$inst getBBox]
    if { [$ibox xMin] < $x2 && [$ibox xMax] > $x1 && [$ibox yMin] < $y2 && [$ibox yMax] > $y1 } {
      incr intruders
    }
  }
  set side [pin_side $sram]
  set channel 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if { [$blockage isSoft] && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax]
         && (($side eq "east" && [$bbox xMin] >= [$box xMax] && [$bbox xMin] <= $x2)
             || ($side eq "west" && [$bbox xMax] <= [$box xMin] && [$bbox xMax] >= $x1)) } {
      set channel 1
    }
  }
  result [expr {$intruders == 0 && $channel}] \
    "[$sram getName]: $intruders rows or cells inside its halo, channel on its $side pin edge [expr {$channel ? "present" : "missing"}]"
}

# port sides
proc port_side {bterm} {
  global die
  set box [lindex [$bterm getBPins] 0]
  if { $box eq "" } {
    return none
  }
  set pin [$box getBBox]
  if { [$pin yMax] == [$die yMax] } { return north }
  if { [$pin yMin] == [$die yMin] } { return south }
  if { [$pin xMin] == [$die xMin] } { return west }
  if { [$pin xMax] == [$die xMax] } { return east }
  return none
}

set sides {
  tile_* north
  m_axi_* south
  ahb_* west
  irq_done west
  fabric_clk west
  core_clk east
  core_rst_n east
  scan_* east
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected none
  foreach {pattern side} $sides {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  incr counted
  if { [port_side $bterm] ne $expected } {
    lappend misplaced "$name ([port_side $bterm], expected $expected)"
  }
}
result [expr {[llength $misplaced] == 0}] "$counted ports on their edges; misplaced: [lrange $misplaced 0 9]"

# tile data in bit order from west to east
set last -1
set ordered 1
for {set bit 0} {$bit < 512} {incr bit} {
  set bterm [$block findBTerm "tile_tdata\[$bit\]"]
  set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  if { $x <= $last } {
    set ordered 0
  }
  set last $x
}
result $ordered "tile_tdata\[0\] to tile_tdata\[511\] run west to east"

# axi write channels west of the middle, read channels east of it
set split 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match m_axi_* $name] } {
    continue
  }
  set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  if { [regexp {^m_axi_(aw|w|b)} $name] != ($x < $centre_x) } {
    set split 0
  }
}
result $split "axi write channels in the west half, read channels in the east half"

# routing layers: signals on M1 to M7 only
set top_layer M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "flow setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $top_layer"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND} } {
        lappend high [$bterm getName]
      }
    }
  }
}
proc wire_top_level {wire} {
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                   $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $top
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [wire_top_level $wire] > $top_level } {
    lappend high [$net getName]
  }
}
result [expr {[llength $high] == 0}] "no signal pin or wire above $top_layer: [lrange $high 0 9]"

# scan chains, once flops are swapped and stitched
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $scan_flops == 0 } {
  puts "note  no scan flop in this database yet: the chain count is judged after stitching"
} else {
  set chains 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set starts 0
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if { $in_net ne "NULL" } {
      foreach iterm [$in_net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          set starts 1
        }
      }
    }
    set ends 0
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if { $out_net ne "NULL" } {
      foreach iterm [$out_net getITerms] {
        if { [$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          set ends 1
        }
      }
    }
    incr chains [expr {$starts && $ends}]
  }
  result [expr {$chains == 16}] "$chains scan chains run from scan_in to scan_out, expected 16"
}

if { $failures } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
