# clock buffers
proc ::report_clock_buffers {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(clkbuf|clkload|delaybuf|clone|hold|rebuffer|split|wire)} [$inst getName] -> kind] } {
      dict incr counts "$kind [[$inst getMaster] getName]"
    }
  }
  dict for {key count} $counts {
    puts [format "cells %-40s %6d" $key $count]
  }
}

# insertion delay and spread at the registers, SRAM clock pins against them
proc ::report_clock_arrivals {} {
  set sram_masters [::clock_arrival::macros]
  set latencies [::clock_arrival::latencies $sram_masters]
  dict for {clock pins} $latencies {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "arrival %-10s %-5s registers %6d min %6.1f mean %6.1f max %6.1f spread %5.1f ps" \
        $clock $corner [llength $values] [lindex $values 0] $mean [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
      dict set means $clock $corner $mean
    }
  }
  foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach name {rclk wclk} {
      set pin [get_pins "[get_full_name $inst]/$name"]
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
          set mean [dict get $means $clock $corner]
          puts [format "sram %-45s %-5s %6.1f ps, %+6.1f against the register mean" \
            [get_full_name $pin] $corner [expr {$time * 1e12}] [expr {$time * 1e12 - $mean}]]
        }
      }
    }
  }
  set worst [dict create flop {0.0 ""} sram {0.0 ""}]
  foreach pin [all_registers -clock_pins] {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters ? "sram" : "flop"}]
    set slew [get_property $pin slew_max]
    if { $slew > [lindex [dict get $worst $kind] 0] } {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
  }
  dict for {kind figure} $worst {
    puts [format "worst %s clock pin slew, all corners: %.1f ps at %s" $kind {*}$figure]
  }
  foreach corner {slow fast} {
    puts "skew $corner"
    report_clock_skew -corner $corner -digits 1
  }
  return $latencies
}

# registers a port reaches through buffers and inverters only
# OpenSTA's fanin search crashed on this design, so the walk runs on the database.
proc ::port_register_clock_pins {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  set registers {}
  set nets [list $net]
  set visited [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set outward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if { !$outward } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm CLK] ne "NULL" } {
        lappend registers "[$inst getName]/CLK"
        continue
      }
      if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if { $next && [$other getNet] ne "NULL" } {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}

# registers at the ports of each interface against their clock's mean arrival
proc ::report_port_registers {latencies} {
  set sinks [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      dict set sinks [get_full_name $pin] [list $clock $corners]
    }
  }
  set means [dict create]
  dict for {clock pins} $latencies {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set found [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [regexp {^(core_clk|fabric_clk|scan_en|scan_mode|core_rst_n|ahb_hresetn)$} $name] } {
      continue
    }
    regexp {^(tile|m_axi_aw|m_axi_w|m_axi_b|m_axi_ar|m_axi_r|ahb|irq|scan)} $name -> interface
    foreach clock_pin [::port_register_clock_pins $name] {
      if { [dict exists $sinks $clock_pin] } {
        dict set found $interface $clock_pin 1
      }
    }
  }
  dict for {interface pins} $found {
    foreach corner {slow fast} {
      set worst 0.0
      set worst_pin ""
      foreach pin [dict keys $pins] {
        lassign [dict get $sinks $pin] clock corners
        set offset [expr {([dict get $corners $corner] - [dict get $means $clock $corner]) * 1e12}]
        if { abs($offset) > abs($worst) } {
          set worst $offset
          set worst_pin $pin
        }
      }
      puts [format "ports %-9s %-5s %4d registers, worst %+6.1f ps from the %s mean at %s" \
        $interface $corner [dict size $pins] $worst $clock $worst_pin]
    }
  }
}

# worst setup and hold per clock and corner
proc ::report_clock_slack {label} {
  foreach clock {core_clk fabric_clk} {
    foreach corner {slow fast} {
      foreach {delay check} {max setup min hold} {
        set slack "none"
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
            -path_group $clock] {
          set slack [format "%.1f" [get_property $path slack]]
          set end [get_full_name [get_property $path endpoint]]
          set slack "$slack at $end"
        }
        puts "slack $label $clock $corner $check $slack"
      }
    }
  }
  foreach corner {slow fast} {
    puts "tns $label $corner setup [format %.1f [total_negative_slack -corner $corner -max]] hold [format %.1f [total_negative_slack -corner $corner -min]]"
    puts "violators $label $corner setup [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] hold [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
  }
}
