# SRAMs of the level engine, in facing pairs across their merge logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_master fakeregfile_128x64

proc sram_named {sram_master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $sram_master && [string match "*$name*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "expected one $sram_master named *$name*, found [llength $found]"
  }
  return [lindex $found 0]
}

# The pins of the SRAM are all on its west edge (M4), so MY turns them east.
# Level 1 sits west of the centre and levels 2 and up east of it, each pair
# on the middle band with a channel between its pin edges for the merge
# pipeline, the hold buffers of about 144 inputs and some 210 pin routes.
set pair_gap 24.0
set pairs {
  0.28 u_l1_bank0 u_l1_bank1
  0.72 u_l2 u_l3up
}

set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set placed {}
foreach {fraction west east} $pairs {
  set centre [expr {$core_x + $fraction * $core_width}]
  foreach {name orientation side} [list $west MY -1 $east R0 1] {
    set inst [sram_named $sram_master $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if { $side < 0 } {
      set x [expr {$centre - $pair_gap / 2.0 - $width}]
    } else {
      set x [expr {$centre + $pair_gap / 2.0}]
    }
    set y [expr {$core_y + ($core_height - $height) / 2.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend placed $inst $orientation
  }
}

# Rows are cut around each SRAM by the tap step. On the pin edge a soft
# blockage beyond that halo keeps placement out of the channel, which
# repair and hold buffers may still use.
set sram_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set sram_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]
foreach {inst orientation} $placed {
  set box [$inst getBBox]
  if { $orientation eq "MY" } {
    set x1 [expr {[$box xMax] + $sram_halo_x}]
    set x2 [expr {$x1 + $channel}]
  } else {
    set x2 [expr {[$box xMin] - $sram_halo_x}]
    set x1 [expr {$x2 - $channel}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [expr {[$box yMin] - $sram_halo_y}] \
    $x2 [expr {[$box yMax] + $sram_halo_y}]]
  $blockage setSoft
}

# each SRAM lies in the core, with its halo clear of every other
foreach {inst orientation} $placed {
  set box [$inst getBBox]
  if { [$box xMin] - $sram_halo_x < [$core xMin] || [$box xMax] + $sram_halo_x > [$core xMax]
       || [$box yMin] - $sram_halo_y < [$core yMin] || [$box yMax] + $sram_halo_y > [$core yMax] } {
    utl::error FLW 912 "[$inst getName] and its halo leave the core"
  }
  if { [$inst getOrient] ne $orientation } {
    utl::error FLW 913 "[$inst getName] is [$inst getOrient], not $orientation"
  }
  foreach {other unused} $placed {
    if { $other eq $inst } {
      continue
    }
    set near [$other getBBox]
    if { [$box xMin] - $sram_halo_x < [$near xMax] && [$near xMin] < [$box xMax] + $sram_halo_x
         && [$box yMin] - $sram_halo_y < [$near yMax] && [$near yMin] < [$box yMax] + $sram_halo_y } {
      utl::error FLW 914 "[$inst getName] and its halo overlap [$other getName]"
    }
  }
}
