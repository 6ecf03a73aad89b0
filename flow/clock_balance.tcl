# gate sizes and arrival balance after the tree
# The tree builder balances the trunk at the gates' clock pins, but what lies
# below a gate differs: an always-on gate has one leaf level, a gate below a
# region gate has the region's tree above it as well. Every gate is first
# sized for the edge at its output, then each gate whose flops stand early
# gets buffers between its output and its leaves, so that the delay is added
# where the clock is gated and costs nothing while the gate is shut.

set block [ord::get_db_block]
set gate_cells [lmap {cell limit} $::env(CTS_GATE_SIZES) {set cell}]
set edge_limit [expr {$::env(CTS_EDGE_PS) * 1e-12}]

proc balance_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  return $gates
}

# gate sizes by the edge at their outputs, at SS
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach inst [balance_gates] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $gate_cells $master]
    if { $index < 0 || $index == [llength $gate_cells] - 1 } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if { [sta::time_ui_sta [get_property $pin slew_max]] > $edge_limit } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_cells [expr {$index + 1}]]]
      incr resized
    }
  }
  puts "gate sizes: round $round, $resized gates upsized"
  if { $resized == 0 } {
    break
  }
  estimate_parasitics -placement
}

# mean arrival at SS of the flops below each gate, in ps
proc balance_gate_means {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if { [dict exists $corners slow] } {
        dict set arrivals [get_full_name $pin] [list $clock [expr {[dict get $corners slow] * 1e12}]]
      }
    }
  }
  set means [dict create]
  foreach inst [balance_gates] {
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set times {}
    set feeds_gates 0
    set nets [list $net]
    while { [llength $nets] > 0 } {
      set next {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          if { [$iterm isOutputSignal] } {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          set name [string map [list "\\" ""] "[$load getName]/[[$iterm getMTerm] getName]"]
          if { [regexp {^(BUF|INV)} $master] } {
            lappend next [[$load findITerm Y] getNet]
          } elseif { [string match ICG* $master] } {
            set feeds_gates 1
          } elseif { [dict exists $arrivals $name] } {
            lassign [dict get $arrivals $name] clock time
            lappend times $time
          }
        }
      }
      set nets $next
    }
    # A region gate and its copies are left alone: a pad there would delay
    # every gate below them too (a first trial of the rounds padded the
    # level engine's stream gate and put its stream buffers 96 ps late).
    if { [llength $times] > 0 && !$feeds_gates } {
      dict set means $clock [$inst getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# Early gates are padded up to the median of the gates' means. A pad is
# counted at its delay from the library's table at the light load of the next
# pad (run R5: 23 ps at SS once extracted; counting it at 50 ps left the AXI
# output registers 67 ps before the mean). Gates within the tolerance are
# left alone, and the rounds repeat on the new arrivals, since the last pad of
# a gate drives its leaves and is slower than the rest.
set pad_cell $::env(CTS_PAD_BUFFER)
set pad_delay $::env(CTS_PAD_PS)
set pad_tolerance $::env(CTS_PAD_TOLERANCE_PS)
set pads 0
set targets [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  dict for {clock means} [balance_gate_means] {
    set sorted [lsort -real [dict values $means]]
    if { ![dict exists $targets $clock] } {
      dict set targets $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    set target [dict get $targets $clock]
    set padded 0
    dict for {name mean} $means {
      if { $target - $mean <= $pad_tolerance } {
        continue
      }
      set count [expr {max(1, int(($target - $mean) / $pad_delay + 0.5))}]
      set inst [$block findInst $name]
      set net [[$inst findITerm GCLK] getNet]
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $pad_cell -location $location \
          -buffer_name clockpad_$pads -net_name clockpad_net_$pads
        incr pads
        incr added
      }
      incr padded
    }
    puts [format "gate arrivals: round %d, %s, %d gates from %.1f to %.1f ps, %d padded up to %.1f ps" $round \
      $clock [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $padded $target]
  }
  estimate_parasitics -placement
  if { $added == 0 } {
    break
  }
}
puts "gate arrivals: $pads pad buffers"
foreach {clock means} [balance_gate_means] {
  set sorted [lsort -real [dict values $means]]
  puts [format "gate arrivals: %s after padding, %.1f to %.1f ps" $clock [lindex $sorted 0] [lindex $sorted end]]
}
