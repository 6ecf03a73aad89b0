# scan enable tree
# Left to repair_design, the 17,127 enable pins got 1,718 buffers in 13
# levels, 613 of them BUFx16f, for 342 um2 or 1.3% of the core (run R7). The
# enable is held static in every mode, so the tree is built here by location
# from small buffers, and repair_design then mends whatever slew is left.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_root [[$block findBTerm scan_en] getNet]

# Loads are split in two along the longer side of their box until each
# group fits its level's fanout. The split keeps the groups of one level
# within one load of each other.
proc scan_enable_groups {items limit} {
  set count [llength $items]
  if { $count <= $limit } {
    return [list $items]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -index 2 $items]]
  return [concat \
    [scan_enable_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [scan_enable_groups [lrange $sorted $first end] $limit]]
}

proc scan_enable_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
}

# leaves drive at most 24 enable pins, branches at most 16 buffers
set scan_enable_levels {{24 BUFx2_ASAP7_75t_L} {16 BUFx4f_ASAP7_75t_L} {16 BUFx8_ASAP7_75t_L}}
set items [lmap iterm [$scan_enable_root getITerms] {scan_enable_item $iterm}]
set level 0
while { 1 } {
  lassign [lindex $scan_enable_levels [expr {min($level, [llength $scan_enable_levels] - 1)}]] limit master_name
  if { [llength $items] <= $limit } {
    break
  }
  set master [$db findMaster $master_name]
  set next {}
  set index 0
  foreach group [scan_enable_groups $items $limit] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $scan_enable_root
    lappend next [scan_enable_item $input]
    incr index
  }
  puts "scan enable tree: level $level, $index x $master_name for [llength $items] loads"
  set items $next
  incr level
}
