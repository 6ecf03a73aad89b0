# last hold and slew misses on the routed database
# The repair stages work on estimates, and a few short paths, most of them
# from input ports, come out just below zero once extracted, as do a few
# edges on long nets. Inserting or resizing a buffer now would mean
# rerouting, so cells move only to another threshold of the same footprint,
# which keeps every wire: a hold path's data cells to the next slower one,
# where the setup slack through them keeps its margin, and the driver of a
# slow edge to the next faster one.
source $::env(SCRIPTS_DIR)/load.tcl

# Extraction rewrites the routed wires that it reads, and a database written
# from the same session lost 17 M2 shapes in its GDS (run S4). The parasitics
# are therefore extracted in a session of their own, which writes nothing else.
set corners {slow fast}
set spef $::env(OBJECTS_DIR)/threshold_eco.spef
if { $::env(THRESHOLD_STEP) eq "extract" } {
  load_design 6_1_fill.odb 6_1_fill.sdc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# The mend reads the extracted parasitics ahead of the constraints, so that
# the port budgets' reference register is chosen on them, as sign-off
# chooses it (see flow.sdc). Otherwise this is the flow's load_design.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::flow_parasitics_set 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
foreach clock {core_clk fabric_clk} {
  if { ![info exists ::clock_arrival::chosen] || [llength [array names ::clock_arrival::chosen $clock,*]] != 1 } {
    error "no single reference register for the port budgets of $clock"
  }
  puts "port budgets of $clock count from [lindex [split [lindex [array names ::clock_arrival::chosen $clock,*] 0] ,] 1]"
}

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_target $::env(HOLD_SLACK_MARGIN)
set db [ord::get_db]

proc worst {delay corners} {
  set worst 1e9
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

puts [format "hold before: %.1f ps, setup before: %.1f ps" [worst min $corners] [worst max slow]]

set swapped {}

# late registers
# A port register must stand within 50 ps of its clock's mean arrival at SS.
# Sign-off counts every register that a port reaches through logic, so each
# register later than the target gets a faster threshold on the buffer that
# drives its clock pin, ahead of the hold moves (run R1: the m_axi_b error
# flop at 50.08 ps).
set port_target [expr {$::env(PORT_SKEW_TARGET_PS) * 1e-12}]
for {set round 1} {$round <= 3} {incr round} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set late {}
  dict for {clock pins} $latencies {
    set total 0.0
    dict for {pin times} $pins {
      set total [expr {$total + [dict get $times slow]}]
    }
    set mean [expr {$total / [dict size $pins]}]
    dict for {pin times} $pins {
      if { [dict get $times slow] - $mean > $port_target } {
        lappend late $pin
      }
    }
  }
  set moved 0
  set drivers {}
  foreach pin $late {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  foreach name [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF.*)_ASAP7_75t_(R|L)$} $master -> cell threshold] } {
      continue
    }
    set faster [$db findMaster ${cell}_ASAP7_75t_[dict get {R L L SL} $threshold]]
    if { $faster == "NULL" } {
      continue
    }
    $inst swapMaster $faster
    lappend swapped "[$inst getName] $master [$faster getName]"
    incr moved
  }
  puts "late round $round: [llength $late] registers later than $::env(PORT_SKEW_TARGET_PS) ps, $moved clock buffers moved"
  if { $moved == 0 } {
    break
  }
}

package require json
set report $::env(OBJECTS_DIR)/threshold_eco.json

# hold paths: their data cells to the next slower threshold
proc mend_hold_data {label} {
  upvar #0 report report hold_target hold_target setup_margin setup_margin db db swapped swapped corners corners
  for {set round 1} {$round <= 10} {incr round} {
    report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [expr {$hold_target - 0.001}] -format json > $report
    set handle [open $report]
    set checks [dict get [json::json2dict [read $handle]] checks]
    close $handle
    if { [llength $checks] == 0 } {
      break
    }
    set moved 0
    foreach check $checks {
      foreach point [dict get $check source_path] {
        if { ![dict exists $point instance] || ![dict exists $point pin] } {
          continue
        }
        set pin [get_pins -quiet [dict get $point pin]]
        if { $pin eq "" || [get_property $pin direction] ne "output" || [sta::is_clock $pin] } {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> cell threshold] } {
          continue
        }
        if { [string match ICG* $cell] } {
          continue
        }
        if { [get_property $pin slack_max] < $setup_margin } {
          continue
        }
        # A scan hop between two flops has no data cell to move, so its
        # launching flop moves, where its own inputs keep the setup margin too
        # (run R1: one such hop at -0.5 ps at FF).
        if { [string match SDF* $cell] } {
          set inputs_slack 1e9
          foreach input_pin [get_pins -of_objects [$pin instance]] {
            if { [regexp {/(D|SI)$} [get_full_name $input_pin]] } {
              set inputs_slack [expr {min($inputs_slack, [get_property $input_pin slack_max])}]
            }
          }
          if { $inputs_slack < $setup_margin } {
            continue
          }
        }
        set slower [$db findMaster ${cell}_ASAP7_75t_[dict get {SL L L R} $threshold]]
        if { $slower == "NULL" } {
          continue
        }
        $inst swapMaster $slower
        lappend swapped "[$inst getName] $master [$slower getName]"
        incr moved
      }
    }
    puts [format "%sround %d: %d paths below %.1f ps, %d cells moved, hold now %.1f ps" \
      $label $round [llength $checks] $hold_target $moved [worst min $corners]]
    if { $moved == 0 } {
      break
    }
  }
}
mend_hold_data ""

# Input paths whose data cells are all at the slowest threshold already
# (run R6: 120 endpoints at FF from tile_tdata and scan_in, down to -4.0 ps,
# behind four RVT buffers each) take their capture flop's clock earlier: the
# cell nearest the flop on its clock path below the trunk that is not yet at
# the fastest threshold moves to the next faster one, one level a round. A
# register of the port tree hangs straight on a tree buffer, and that leaf
# buffer counts as below the trunk when it drives flops alone (run R10:
# m_axi_arready into m_axi_arvalid_reg, -1.4 ps at FF). A move that costs
# setup below the margin or leaves hold worse anywhere is moved back.
# The data cells of paths that now miss, from the moved flops, then move as
# above.
proc clock_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [sta::sta_to_db_inst [$driver instance]]
  }
  return NULL
}
proc drives_flops_alone {inst} {
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] } {
      return 0
    }
  }
  return 1
}
proc faster_master {inst} {
  upvar #0 db db
  set master [[$inst getMaster] getName]
  if { ![regexp {^((?:BUF|ICG).*)_ASAP7_75t_(R|L)$} $master -> cell threshold] } {
    return NULL
  }
  return [$db findMaster ${cell}_ASAP7_75t_[dict get {R L L SL} $threshold]]
}
for {set round 1} {$round <= 6} {incr round} {
  report_checks -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target - 0.001}] -format json > $report
  set handle [open $report]
  set checks [dict get [json::json2dict [read $handle]] checks]
  close $handle
  set groups [dict create]
  foreach check $checks {
    if { [get_ports -quiet [dict get $check startpoint]] eq "" } {
      continue
    }
    set end [get_pins -quiet [dict get $check endpoint]]
    if { $end eq "" } {
      continue
    }
    set flop [$end instance]
    set clock_pin [get_pins -quiet -of_objects $flop -filter "is_clock"]
    if { $clock_pin eq "" } {
      continue
    }
    # the flop's own clock path below the trunk, nearest cell first
    set inst [clock_driver $clock_pin]
    for {set level 0} {$level < 4 && $inst != "NULL"} {incr level} {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if { [regexp {^(wire|delaybuf)} $name] || ![regexp {^(BUF|ICG)} $master] } {
        break
      }
      if { [regexp {^clkbuf} $name] && !($level == 0 && [drives_flops_alone $inst]) } {
        break
      }
      if { [faster_master $inst] != "NULL" } {
        dict set groups $name [list $inst]
        break
      }
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set inst NULL
      if { [$input getNet] != "NULL" } {
        foreach iterm [[$input getNet] getITerms] {
          if { [$iterm isOutputSignal] } {
            set inst [$iterm getInst]
          }
        }
      }
    }
  }
  set moved 0
  set kept 0
  dict for {name cells} $groups {
    set hold_before [worst min $corners]
    set setup_before [worst max slow]
    set undo {}
    foreach inst $cells {
      set faster [faster_master $inst]
      if { $faster == "NULL" } {
        continue
      }
      lappend undo $inst [$inst getMaster]
      $inst swapMaster $faster
    }
    if { [llength $undo] == 0 } {
      continue
    }
    incr moved
    set setup_after [worst max slow]
    if { [worst min $corners] < $hold_before || $setup_after < min($setup_before, $setup_margin) } {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      continue
    }
    foreach {inst master} $undo {
      lappend swapped "[$inst getName] [$master getName] [[$inst getMaster] getName]"
    }
    incr kept
  }
  puts [format "capture round %d: %d input paths below %.1f ps, %d clock groups tried, %d kept, hold now %.1f ps" \
    $round [llength $checks] $hold_target $moved $kept [worst min $corners]]
  if { $kept == 0 } {
    break
  }
  mend_hold_data "capture round $round, data "
}

# slow edges
set slew_report $::env(OBJECTS_DIR)/threshold_eco_slew.txt
for {set round 1} {$round <= 5} {incr round} {
  report_check_types -max_slew -violators > $slew_report
  set handle [open $slew_report]
  set drivers {}
  foreach line [split [read $handle] "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  close $handle
  set moved 0
  foreach name [lsort -unique $drivers] {
    set driver [get_pins $name]
    if { [sta::is_clock $driver] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    # A driver already at the fastest threshold passes the move to the
    # buffer or gate that drives its first input, for a sharper input edge.
    if { [string match *_ASAP7_75t_SL $master] } {
      set input [lindex [$inst getITerms] 0]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set input $iterm
          break
        }
      }
      set upstream [$input getNet]
      if { $upstream == "NULL" } {
        continue
      }
      foreach iterm [$upstream getITerms] {
        if { [$iterm isOutputSignal] } {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
        }
      }
    }
    # With that cell at the fastest threshold too, the edge is slowed by
    # the wire and the pins behind it, so the combinational loads move to
    # the next slower threshold, whose inputs are smaller, where their
    # outputs keep the setup margin (run R3: 76 loads of one placement
    # buffer at 0.325 ns at FF).
    if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell threshold] } {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set load_inst [sta::sta_to_db_inst [$load instance]]
        set load_master [[$load_inst getMaster] getName]
        if { [[$load_inst getMaster] isSequential] || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $load_master -> load_cell load_threshold] } {
          continue
        }
        set output_slack 1e9
        foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
          set output_slack [expr {min($output_slack, [get_property $output slack_max])}]
        }
        if { $output_slack < $setup_margin } {
          continue
        }
        set slower [$db findMaster ${load_cell}_ASAP7_75t_[dict get {SL L L R} $load_threshold]]
        if { $slower == "NULL" } {
          continue
        }
        $load_inst swapMaster $slower
        lappend swapped "[$load_inst getName] $load_master [$slower getName]"
        incr moved
      }
      continue
    }
    set faster [$db findMaster ${cell}_ASAP7_75t_[dict get {R L L SL} $threshold]]
    if { $faster == "NULL" } {
      continue
    }
    $inst swapMaster $faster
    lappend swapped "[$inst getName] $master [$faster getName]"
    incr moved
  }
  puts "slew round $round: [llength [lsort -unique $drivers]] drivers of slow edges, $moved cells moved"
  if { $moved == 0 } {
    break
  }
}

foreach line $swapped {
  puts "moved $line"
}
puts [format "hold after: %.1f ps, setup after: %.1f ps, %d cells moved" \
  [worst min $corners] [worst max slow] [llength $swapped]]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
