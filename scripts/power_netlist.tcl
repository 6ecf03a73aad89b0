# usage: POWER_SOURCE=<database> POWER_WORK=<directory> openroad -exit -no_splash scripts/power_netlist.tcl

read_db $::env(POWER_SOURCE)
set block [ord::get_db_block]
set work $::env(POWER_WORK)

# only a routed database is measured
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
# A database before routing is measured only when placement estimates are
# asked for, to judge the clock tree at its own stage.
set estimate [expr {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) eq "placement"}]
if {$estimate} {
  puts "placement estimate: [llength $unrouted] of $nets signal nets have no wires"
} elseif {[llength $unrouted] > 0} {
  puts "FAIL routing: [llength $unrouted] of $nets signal nets have no wires, first [lindex $unrouted 0]"
  exit 1
} else {
  puts "routed signal nets $nets"
}

# Instances get plain names because escaped names with brackets and dots
# come out of the simulator's dump in a form that STA does not match.
set names [open $work/names.txt w]
set index 0
foreach inst [$block getInsts] {
  set name "cell[incr index]"
  puts $names "$name [$inst getName]"
  $inst rename $name
}
close $names

write_db $work/design.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v

# parasitics estimated from placement, with the flow's wire settings
if {$estimate} {
  foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $work/design.spef
  exit 0
}

# parasitics of the routed wires, with the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $work/design.spef
