# wide clock leaves
# A leaf net much wider than a cluster gives its far clock pins a slow edge,
# because its wire, not its driver, sets the slew (81.6 ps at TT in run S2,
# against 60, on leaves 60 to 88 um across). Each such leaf is cut across its
# longer side until every part is within the limit, and each part gets a
# buffer of its own at its centre, so every flop of the leaf keeps the same
# number of stages. The few ungated flops left after gating are scattered, so
# their leaves can need several cuts (one part still 103 um across after a
# single cut in run R1a).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_limit [expr {$::env(CTS_LEAF_SPLIT_UM) * $dbu}]
set leaf_buffer $::env(CTS_LEAF_SPLIT_BUFFER)

set wide {}
foreach net [$block getNets] {
  set driver NULL
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if { !$leaf || $driver == "NULL" || [llength $sinks] < 4 } {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if { ![string match BUF* $driver_master] && ![string match ICG* $driver_master] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $width + $height > $leaf_limit } {
    lappend wide [list [$net getName] $width $height]
  }
}

# The cut is that of the leaves below the gates (gate_leaves.tcl, sourced
# before the tree), with no limit on the count.
set split 0
foreach entry $wide {
  lassign $entry name width height
  set net [$block findNet $name]
  set located {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend located [list "[[$iterm getInst] getName]/CLK" $x $y]
  }
  set parts [gate_leaf_parts $located [llength $located] $leaf_limit]
  set part 0
  foreach group $parts {
    # One name at a time: a list of names loses the escapes of their brackets,
    # so before run R1 the pins of bus registers stayed on the wide leaf.
    set pins {}
    foreach item $group {
      set pin [get_pins -quiet [lindex $item 0]]
      if { $pin eq "" } {
        error "clock leaf $name: clock pin [lindex $item 0] not found"
      }
      lappend pins $pin
    }
    set x [expr {double([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group] / $dbu}]
    insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $leaf_buffer -location [list $x $y] \
      -buffer_name leafsplit_${split}_$part -net_name leafsplit_net_${split}_$part
    incr part
  }
  puts [format "clock leaf %s: %.1f um across, split in %d" $name [expr {double($width + $height) / $dbu}] [llength $parts]]
  incr split
}
puts "clock leaves: $split split"
