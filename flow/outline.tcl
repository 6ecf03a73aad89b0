# core and die from the synthesized area at the planned utilization
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if { [string match DFFHQN* [$master getName]] } {
      incr flops
    }
  }
}

# scan swaps every flop for its SDFH twin after the floorplan
set scan_growth [expr {$flops * ([master_area [$db findMaster SDFHx1_ASAP7_75t_L]] \
  - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L]])}]
set place_growth [expr {$cell_area * $::env(PLACE_GROWTH_PCT) / 100.0}]

# taps stand every 25 um in each row, with one at each end
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN_UM)

set taps_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set area [expr {($cell_area + $scan_growth + $place_growth + $macro_area + $taps_area) / $utilization}]
  set die_height [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 6.0 * (4.0 * $margin * $margin - $area))) / 3.0}]
  set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set sites [expr {round((1.5 * $die_height - 2.0 * $margin) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set taps_area [expr {$rows * (floor($core_width / 25.0) + 2) * $tap_area}]
}
# The outline is frozen: the specification's die area is a locked goal
# (26,469 to 26,470 um2), so once the rows and sites are set the core keeps
# them, whatever area synthesis gives, and the utilization follows (run R7:
# the region gates' synthesis grew the derived die to 26,685 um2).
if { [info exists ::env(OUTLINE_ROWS)] && $::env(OUTLINE_ROWS) ne "" } {
  set derived "[format %.3f [expr {$core_width + 2.0 * $margin}]] x [format %.3f $die_height]"
  set rows $::env(OUTLINE_ROWS)
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set core_width [expr {$::env(OUTLINE_SITES) * $site_width}]
  set taps_area [expr {$rows * (floor($core_width / 25.0) + 2) * $tap_area}]
  set utilization [expr {($cell_area + $scan_growth + $place_growth + $macro_area + $taps_area) \
    / ($core_width * $core_height)}]
  puts "outline: frozen at $rows rows and $::env(OUTLINE_SITES) sites; derived from the area it would be $derived"
}
set die_width [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
  "standard cells (um2)" $cell_area \
  "flops" $flops \
  "scan swap growth (um2)" $scan_growth \
  "placement growth $::env(PLACE_GROWTH_PCT)% (um2)" $place_growth \
  "taps (um2)" $taps_area \
  "macros (um2)" $macro_area \
  "utilization" $utilization \
  "core (um2)" [expr {$core_width * $core_height}] \
  "core (um)" "[format %.3f $core_width] x [format %.3f $core_height]" \
  "die (um)" "[format %.3f $die_width] x [format %.3f $die_height]" \
  "die aspect" [format %.4f [expr {$die_width / $die_height}]]] {
  puts $report [format "%-32s %s" $label $value]
  puts [format "outline: %-32s %s" $label $value]
}
close $report
