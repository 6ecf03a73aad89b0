# usage: SWAP_ODB=<database> SWAP_OUT=<database> openroad -exit -no_splash scripts/swap_to_slvt.tcl
# puts every second LVT cell on its SLVT twin, for the fault test of vt_mix.tcl

read_db $::env(SWAP_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || $twin eq "" || [incr index] % 2} {
    continue
  }
  if {[$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

file mkdir [file dirname $::env(SWAP_OUT)]
write_db $::env(SWAP_OUT)
