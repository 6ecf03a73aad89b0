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
  }
}
