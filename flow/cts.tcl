# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, M5 has 19, so the stock
# figure builds a deeper tree than routing needs.
set_wire_rc -clock -layer M5

# the SRAM clock pins must sit behind their own clock gates
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set driver [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set master [[$driver getInst] getMaster]
    puts "[$inst getName]/$pin driven by [[$driver getInst] getName] ([$master getName])"
    if { ![string match ICG* [$master getName]] } {
      utl::error FLW 941 "[$inst getName]/$pin is not driven by a clock gate"
    }
    # An x1 gate drives the SRAM clock pin with a 235 ps edge, so each SRAM
    # gate is upsized here. The tree builder does not size clock gates.
    [$driver getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}

# leaves below the gates, and the nets left to the tree builder
source [file join [file dirname [info script]] gate_leaves.tcl]

# a buffer at every input port
# The scan stitch after global placement joins each scan input straight to its
# first flop, and scan_en and scan_mode keep a few loads on the pin, so each
# such port gets a buffer of its own before the enable tree is repaired.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net == "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 || [$net getSigType] eq "CLOCK" || [$bterm getName] in {core_clk fabric_clk} } {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if { [llength $loads] == 1 && [string match BUF* [$first getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_$name -net_name port_net_$name
  puts "[$bterm getName]: buffer for [llength $loads] loads"
}

# scan enable tree
# The flow's constraints leave scan_en free, so this repair buffers its tree
# along with every other high-fanout net before the clock tree is built.
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement
