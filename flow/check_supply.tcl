# every supply pin on its net
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] } {
  utl::error FLW 921 "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
}

# Each supply net is one piece from its M9 pins down to every rail and SRAM
# pin, or check_power_grid stops the run (PSM-0069). The platform gives M8
# and M9 no resistance, which the check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
