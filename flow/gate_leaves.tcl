# buffers below the clock gates
# The tree builder gives every gated net an H-tree whose leaves stop at 15
# sinks, so a gate with 9 flops got three BUFx12 and one with 64 flops nine
# (run R4), and a region gate gets a tree of its own above the gates below it.
# Here the sinks of each gate are cut into clusters within a count and a span,
# and each cluster gets one buffer at its centre, the smallest whose load stays
# within the edge target at SS. Every flop then stands one buffer below its
# gate, and every gate below a region gate one buffer below the region gate.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_sizes $::env(CTS_LEAF_BUFFERS)
set gate_sizes $::env(CTS_GATE_SIZES)
set wire_cap $::env(CTS_WIRE_CAP_FF_PER_UM)

proc gate_leaf_span {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# cut across the longer side into parts of whole clusters, so that 40 sinks
# at 20 a cluster become 20 and 20
proc gate_leaf_parts {group count span} {
  if { [llength $group] < 2 || ([llength $group] <= $count && [gate_leaf_span $group] <= $span) } {
    return [list $group]
  }
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set group [lsort -integer -index $axis $group]
  set parts [expr {int(ceil(double([llength $group]) / $count))}]
  set middle [expr {$parts > 1 ? ($parts / 2) * int(ceil(double([llength $group]) / $parts)) : [llength $group] / 2}]
  set middle [expr {max(1, min($middle, [llength $group] - 1))}]
  concat [gate_leaf_parts [lrange $group 0 [expr {$middle - 1}]] $count $span] \
    [gate_leaf_parts [lrange $group $middle end] $count $span]
}

# the first cell of a size list whose load limit covers the load
proc gate_leaf_size {load sizes} {
  foreach {cell limit} $sizes {
    if { $load <= $limit } {
      return $cell
    }
  }
  return [lindex $sizes end-1]
}

# wire of a group: its half perimeter, longer by the square root of its
# members over 1.5 for the branches to each of them
proc gate_leaf_wire {group dbu} {
  expr {[gate_leaf_span $group] / double($dbu) * max(1.0, sqrt([llength $group]) / 1.5)}
}

proc gate_leaf_cap {master pin} {
  get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance
}

# Sinks of a gate: clock pins of flops, and for a region gate the clock pins
# of the gates below it. SRAM clock pins keep their own gate alone.
proc gate_leaf_sinks {net with_gates} {
  set located {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set flop [regexp {^(DFF|SDF)} $master]
    set gate [string match ICG* $master]
    if { [[$iterm getMTerm] getName] ne "CLK" || !($flop || ($gate && $with_gates)) } {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend located [list $iterm $x $y [gate_leaf_cap $master CLK]]
  }
  return $located
}

# A gate whose sinks spread wider than the gate span, or would need more
# leaves than the gate drives, is cloned: each copy shares the enable and the
# test enable and serves one part of the sinks.
proc gate_leaf_build {inst located leaf_count leaf_span gate_count gate_span tag} {
  upvar 1 block block dbu dbu leaf_sizes leaf_sizes gate_sizes gate_sizes wire_cap wire_cap \
    clones clones buffers buffers gate_masters gate_masters
  set net [[$inst findITerm GCLK] getNet]
  set copy 0
  foreach part [gate_leaf_parts $located [expr {$gate_count * $leaf_count}] $gate_span] {
    set gate $inst
    set gate_net $net
    if { $copy > 0 } {
      set gate [odb::dbInst_create $block [$inst getMaster] gateclone_${tag}_$copy]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gate_net [odb::dbNet_create $block gateclone_net_${tag}_$copy]
      $gate_net setSigType CLOCK
      [$gate findITerm GCLK] connect $gate_net
      foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $gate_net
      }
      set x [expr {int([tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part])}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr clones
    }

    set leaf 0
    set gate_load 0.0
    set centres {}
    foreach group [gate_leaf_parts $part $leaf_count $leaf_span] {
      set load [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 3}]] + [gate_leaf_wire $group $dbu] * $wire_cap}]
      set cell [gate_leaf_size $load $leaf_sizes]
      set pins [lmap item $group {
        set iterm [lindex $item 0]
        get_pins "[[$iterm getInst] getName]/CLK"
      }]
      set x [expr {double([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group]}]
      set y [expr {double([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group]}]
      insert_buffer -net [get_nets [$gate_net getName]] -load_pins $pins -buffer_cell $cell \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name gateleaf_${tag}_${copy}_$leaf -net_name gateleaf_net_${tag}_${copy}_$leaf
      set gate_load [expr {$gate_load + [gate_leaf_cap $cell A]}]
      lappend centres [list {} [expr {int($x)}] [expr {int($y)}]]
      dict incr buffers $cell
      incr leaf
    }

    # the gate drives its buffers' inputs and the wire between them
    set load [expr {$gate_load + [gate_leaf_wire $centres $dbu] * $wire_cap}]
    set cell [gate_leaf_size $load $gate_sizes]
    $gate swapMaster [[ord::get_db] findMaster $cell]
    dict incr gate_masters $cell
    incr copy
  }
}

set clones 0
set buffers [dict create]
set gate_masters [dict create]

# gates of flops first, so that region gates see every copy below them
set gates 0
set regions {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL" } {
    continue
  }
  set located [gate_leaf_sinks [[$inst findITerm GCLK] getNet] 0]
  if { [llength $located] > 0 } {
    gate_leaf_build $inst $located $::env(CTS_LEAF_SINKS) [expr {$::env(CTS_LEAF_SPAN_UM) * $dbu}] \
      $::env(CTS_GATE_LEAVES) [expr {$::env(CTS_GATE_SPAN_UM) * $dbu}] $gates
    incr gates
  } else {
    lappend regions $inst
  }
}

# region gates above the gates
set region_gates 0
foreach inst $regions {
  set located [gate_leaf_sinks [[$inst findITerm GCLK] getNet] 1]
  if { [llength $located] > 0 } {
    gate_leaf_build $inst $located $::env(CTS_REGION_SINKS) [expr {$::env(CTS_REGION_SPAN_UM) * $dbu}] \
      $::env(CTS_GATE_LEAVES) [expr {$::env(CTS_GATE_SPAN_UM) * $dbu}] region$region_gates
    incr region_gates
  }
}

puts "gate leaves: $gates gates, $region_gates region gates, $clones copies"
dict for {cell count} $buffers {
  puts [format "gate leaves: %-24s %5d" $cell $count]
}
dict for {cell count} $gate_masters {
  puts [format "gate sizes: %-24s %5d" $cell $count]
}

# The tree builder makes only the trunk, from each clock pin to the gates,
# the region gates and the ungated flops. It splits the list at spaces and
# takes each name as it stands.
set tree_nets {}
foreach port {core_clk fabric_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
