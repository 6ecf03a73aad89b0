# usage: POWER_SOURCE=<database> POWER_WORK=<directory> openroad -exit -no_splash scripts/power_netlist.tcl

read_db $::env(POWER_SOURCE)

# Instances get plain names because escaped names with brackets and dots
# come out of the simulator's dump in a form that STA does not match.
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  $inst rename "cell[incr index]"
}

write_db $::env(POWER_WORK)/design.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_WORK)/netlist.v
