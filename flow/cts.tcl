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

# scan enable tree
# scan_en reaches every flop, and repair_design skips it while the constraints
# hold it constant, so the case analysis is lifted for this repair only.
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_enable_net getITerms]] pins after repair"
