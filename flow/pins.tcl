# pins by edge, each interface beside the logic that serves it
set block [ord::get_db_block]
set core [$block getCoreArea]

# port names of a pattern, bus bits in ascending order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" } {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [ports_matching $pattern] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  return $names
}

# Pins are spread evenly between two points of an edge, each on the nearest
# routing track of its layer, and sized to the layer's minimum width.
proc spread_pins {names edge layer_name from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge in {north south} } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length 0.2
  set count [llength $names]
  if { ($to - $from) / $count < $pitch } {
    utl::error FLW 901 "$count pins do not fit on the $edge edge between $from and $to on $layer_name"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
    set along [expr {$first + round(($along - $first) / double($pitch)) * $pitch}]
    set along_um [expr {double($along) / $dbu}]
    switch $edge {
      north {
        set location [list $along_um [expr {double([$die yMax]) / $dbu}]]
        set size [list $width $length]
      }
      south {
        set location [list $along_um [expr {double([$die yMin]) / $dbu}]]
        set size [list $width $length]
      }
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $along_um]
        set size [list $length $width]
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $along_um]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# a clock or reset goes in the middle of its edge's list
proc insert_middle {names inserted} {
  set middle [expr {[llength $names] / 2}]
  return [linsert $names $middle {*}$inserted]
}

set west_end [$core xMin]
set east_end [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set south_end [$core yMin]
set north_end [$core yMax]

# north: tile stream, data bits west to east, control in the middle
set tile_data [ports_matching tile_tdata*]
set tile_control [ports_in_order {tile_tvalid tile_tlast tile_tuser* tile_tready}]
set north [concat [lrange $tile_data 0 255] $tile_control [lrange $tile_data 256 end]]
spread_pins $north north M3 $west_end $east_end

# south: axi write channels in the west half, read channels in the east half
spread_pins [ports_in_order {m_axi_aw* m_axi_w* m_axi_b*}] south M3 $west_end $middle
spread_pins [ports_in_order {m_axi_ar* m_axi_r*}] south M3 $middle $east_end

# west: ahb slave and interrupt around the fabric clock and the bus reset
set west [ports_in_order {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* \
  ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp irq_done}]
set west [insert_middle $west {fabric_clk ahb_hresetn}]
spread_pins [lreverse $west] west M4 $south_end $north_end

# east: core clock and reset in the middle of the test pins
set east [ports_in_order {scan_en scan_mode scan_in* scan_out*}]
set east [insert_middle $east {core_rst_n core_clk}]
spread_pins [lreverse $east] east M4 $south_end $north_end

# every signal port must have found its edge
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 902 "ports without an edge: $unplaced"
}
