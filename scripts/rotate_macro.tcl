# a deliberately broken copy: u_l1_bank1 turned to face away from its pair
read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match *u_l1_bank1* [$inst getName]] } {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to [$inst getOrient]"
  }
}
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
