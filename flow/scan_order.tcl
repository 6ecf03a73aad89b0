# Scan chains in clock-tree order: each chain keeps its flops, and its hops
# are reordered so that consecutive flops share a leaf clock net wherever the
# chain allows. A hop inside one leaf sees almost no skew and needs no hold
# buffer; only the hops between leaves are left to hold repair.

set block [ord::get_db_block]
set chain_report $::env(REPORTS_DIR)/scan_chains.txt

proc scan_order_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock gates between a flop and its clock port
proc scan_order_gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}

proc scan_order_port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains as the stitch wrote them
set chains [dict create]
set headers [dict create]
set handle [open $chain_report]
foreach line [split [read $handle] "\n"] {
  if { $line eq "" } {
    continue
  }
  if { [regexp {^chain (\d+) clock (\S+) length (\d+) inversion ([01])$} $line -> chain clock length inversion] } {
    dict set headers $chain [list $clock $length $inversion]
    dict set chains $chain {}
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $line]]
  if { $inst == "NULL" } {
    utl::error FLW 970 "scan flop $line of chain $chain is not in the design"
  }
  dict lappend chains $chain $inst
}
close $handle

set report_lines {}
set old_nets {}
set hops_before 0
set hops_after 0
set length_before 0
set length_after 0
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  lassign [dict get $headers $chain] clock length inversion
  if { [llength $flops] != $length } {
    utl::error FLW 971 "chain $chain lists [llength $flops] flops for length $length"
  }

  # leaves in the order that the stitch first reaches them
  set leaves [dict create]
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if { $previous ne "" && $leaf ne $previous } {
      incr hops_before
    }
    set previous $leaf
  }

  # Inside a leaf, the nearest flop comes next.
  set here [scan_order_port_location $block "scan_in\[$chain\]"]
  set order {}
  dict for {leaf members} $leaves {
    while { [llength $members] > 0 } {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $members {
        set distance [scan_order_distance $here [scan_order_location $inst]]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      set here [scan_order_location $inst]
    }
  }

  # The last flop is a port register of scan_out, so it must not be a
  # synchronizer's first stage, nor sit behind fewer clock gates than most
  # flops of its chain, which puts it a gate level ahead of the other port
  # registers (run R10: an ungated flop of a region, 86.6 ps before the mean
  # at SS). The last flop that is neither ends the chain.
  set depths [dict create]
  foreach inst $order {
    dict incr depths [scan_order_gate_depth $inst]
  }
  set usual_depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $depths] 0]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if { ![string match *stage1* [$inst getName]] && [scan_order_gate_depth $inst] == $usual_depth } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 972 "chain $chain has no flop that may end it"
  }
  set moved [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $moved

  # rewire the scan inputs, and the output buffer after the last flop
  set first_si [[lindex $flops 0] findITerm SI]
  set net [$first_si getNet]
  set previous ""
  set here [scan_order_port_location $block "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $previous ne "" && $leaf ne $previous } {
      incr hops_after
    }
    set previous $leaf
    set location [scan_order_location $inst]
    incr length_after [scan_order_distance $here $location]
    set here $location
  }
  set output [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  $output disconnect
  $output connect $net

  lappend report_lines "chain $chain clock $clock length $length inversion $inversion"
  foreach inst $order {
    lappend report_lines [string map {\\[ [ \\] ]} [$inst getName]]
  }
}

# Buffers that repair put on a hop before the reorder are left without loads.
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        set loaded 1
      }
    }
    if { $loaded || $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
puts "scan order: $removed buffers left without loads removed"

set dbu [$block getDbUnitsPerMicron]
puts [format "scan order: %d hops between leaf clock nets before, %d after, %.0f um of chain" \
  $hops_before $hops_after [expr {double($length_after) / $dbu}]]

set handle [open $chain_report w]
puts $handle [join $report_lines "\n"]
close $handle
