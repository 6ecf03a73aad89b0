# usage: openroad -exit -no_splash scripts/power_ratio.tcl, driven by scripts/power_ratio.sh
# POWER_DESIGN, POWER_SPEF, POWER_VCD_DIR, POWER_JSON, POWER_SDC, IDLE_LIMIT, QUARTER_LIMIT

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc milliwatts {values} {
  lassign $values internal switching leakage total
  return [dict create internal [expr {$internal * 1e3}] switching [expr {$switching * 1e3}] \
    leakage [expr {$leakage * 1e3}] total [expr {$total * 1e3}]]
}

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(POWER_DESIGN)
set spef $::env(POWER_SPEF)
set vcd_dir $::env(POWER_VCD_DIR)
set scope power_top/bench/dut
set idle_limit $::env(IDLE_LIMIT)
set quarter_limit $::env(QUARTER_LIMIT)
set runs {workload quarter idle}

# the kit's Liberty files repeat some timing groups on output pins
suppress_message STA 1212

# typical corner, 0.7 V and 25 C, every flavour the flow may use
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {![file exists $design]} {
  fail "no power database $design"
}
read_db $design
read_sdc $::env(POWER_SDC)

# extracted wires of the routed database
set parasitics "extracted from the routed database (rcx_patterns.rules)"
if {[info exists ::env(POWER_PARASITICS)] && $::env(POWER_PARASITICS) eq "placement"} {
  set parasitics "estimated from placement (not routed)"
}
if {![file exists $spef] || [file size $spef] == 0} {
  fail "parasitics $spef are missing or empty"
}
if {[catch {read_spef $spef} message]} {
  fail "parasitics $spef: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
  puts $annotation
  fail "no parasitic annotation read from $spef"
}

# Drivers without a load have no wire to extract: the clock tree's dummy
# load inverters, whose outputs are open, and the unused input ports.
set block [ord::get_db_block]
set open_drivers 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  set loads -1
  if {[regexp {^(cell\d+)/(.+)$} $pin -> name terminal]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm $terminal] ne "NULL"} {
      set net [[$inst findITerm $terminal] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    }
  } elseif {[$block findBTerm $pin] ne "NULL"} {
    set net [[$block findBTerm $pin] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  }
  if {$loads == 0} {
    incr open_drivers
  } else {
    lappend missing $pin
  }
}
if {[llength $missing] > 0 || $partial_drivers > 0 || $open_drivers != $unannotated_drivers} {
  fail "parasitics: [llength $missing] driven nets unannotated (first [lindex $missing 0]), $partial_drivers partially"
}

set macro_insts [get_cells -filter "ref_name == fakeregfile_128x64" *]
puts "design $design ([llength [get_cells *]] instances, [llength $macro_insts] macros)"
puts "parasitics $spef, every loaded driver annotated, $open_drivers drivers without load"

# clock tree by position: trunk above the gates, the gates, buffers behind a
# gate, ungated leaf buffers that reach flops but no gate, and the dummy
# loads that balance the tree
set clock_class [dict create]
set driver [dict create]
set icgs {}
set ungated_flops {}
set visited [dict create]
set pending {}
foreach port {core_clk fabric_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
  }
  lappend pending [list [$bterm getNet] 0 ""]
}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net gated from
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set clock_class $name gates
      dict set driver $name $from
      lappend icgs $name
      lappend pending [list [[$inst findITerm GCLK] getNet] 1 $name]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {[llength $outputs] == 0} {
        dict set clock_class $name dummy_loads
        continue
      }
      dict set clock_class $name [expr {$gated ? "gated_buffers" : "ungated_leaf"}]
      dict set driver $name $from
      foreach output $outputs {
        lappend pending [list $output $gated $name]
      }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK" && !$gated} {
      lappend ungated_flops [get_cells $name]
    }
  }
}
foreach icg $icgs {
  set up [dict get $driver $icg]
  while {$up ne "" && [dict get $clock_class $up] ne "trunk"} {
    if {[dict get $clock_class $up] eq "ungated_leaf"} {
      dict set clock_class $up trunk
    }
    set up [dict get $driver $up]
  }
}
set classes {trunk gates gated_buffers ungated_leaf dummy_loads}
set class_insts [dict create]
foreach class $classes {
  dict set class_insts $class {}
}
dict for {name class} $clock_class {
  dict lappend class_insts $class [get_cells $name]
}
puts -nonewline "clock tree cells:"
foreach class $classes {
  puts -nonewline " $class [llength [dict get $class_insts $class]]"
}
puts ", ungated flops [llength $ungated_flops]"

set results {}
foreach run $runs {
  set vcd $vcd_dir/$run.vcd
  if {![file exists $vcd] || [file size $vcd] == 0} {
    fail "activity file $vcd is missing or empty"
  }
  set window_file $vcd_dir/$run.window
  if {![file exists $window_file]} {
    fail "no simulation window for $run in $window_file"
  }
  set channel [open $window_file]
  set window [read $channel]
  close $channel
  if {[scan $window "%f %f" window_start window_end] != 2} {
    fail "no simulation window for $run in $window_file"
  }
  read_vcd -scope $scope $vcd

  # every leaf pin must carry the simulated activity
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts $annotation
    fail "activity annotation $vcd"
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$coverage < 95.0} {
    puts $annotation
    fail [format "activity %s annotates %.1f%% of the pins" $vcd $coverage]
  }

  puts "== $run, window $window_start to $window_end ns"
  report_power

  # groups in the order of report_power: sequential, combinational, clock, macro, pad
  set scene [sta::cmd_scene]
  set power [sta::design_power $scene]
  set groups [dict create]
  foreach {group first} {total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
    dict set groups $group [milliwatts [lrange $power $first [expr {$first + 3}]]]
  }
  set cell_mw [expr {[dict get $groups total total] - [dict get $groups macro total] - [dict get $groups pad total]}]

  set tree [dict create]
  dict for {class insts} [dict merge $class_insts [dict create ungated_flops $ungated_flops]] {
    set sum {0 0 0 0}
    foreach inst $insts {
      set sum [lmap a $sum b [sta::instance_power $inst $scene] {expr {$a + $b}}]
    }
    dict set tree $class [milliwatts $sum]
  }
  set flops_mw [dict get $tree ungated_flops]
  dict unset tree ungated_flops

  # clock-network cells that the walk did not reach
  set other {}
  foreach key {internal switching leakage total} {
    set walked 0.0
    foreach class $classes {
      set walked [expr {$walked + [dict get $tree $class $key]}]
    }
    lappend other [expr {([dict get $groups clock $key] - $walked) / 1e3}]
  }
  dict set tree other [milliwatts $other]

  dict set results $run [dict create window_start_ns $window_start window_end_ns $window_end \
    annotated_pins $annotated unannotated_pins $unannotated coverage_pct $coverage \
    cell_mw $cell_mw groups $groups clock_tree $tree ungated_flops $flops_mw]
}

proc row {label values} {
  return [format "%-14s %9.3f %9.3f %9.3f" $label {*}$values]
}
puts ""
puts [format "%-14s %9s %9s %9s" "mW" workload quarter idle]
foreach group {clock sequential combinational} {
  puts [row $group [lmap run $runs {dict get $results $run groups $group total}]]
}
puts [row "standard cells" [lmap run $runs {dict get $results $run cell_mw}]]
puts [row "macro (SRAM)" [lmap run $runs {dict get $results $run groups macro total}]]
puts [row "leakage" [lmap run $runs {expr {[dict get $results $run groups total leakage] - [dict get $results $run groups macro leakage]}}]]
foreach class [concat $classes other] {
  puts [row "  $class" [lmap run $runs {dict get $results $run clock_tree $class total}]]
}
puts [row "ungated flops" [lmap run $runs {dict get $results $run ungated_flops total}]]
foreach run $runs {
  set r [dict get $results $run]
  puts [format "%-9s window %.1f to %.1f ns, %d of %d pins annotated (%.2f%%)" $run \
    [dict get $r window_start_ns] [dict get $r window_end_ns] [dict get $r annotated_pins] \
    [expr {[dict get $r annotated_pins] + [dict get $r unannotated_pins]}] [dict get $r coverage_pct]]
}

set full [dict get $results workload cell_mw]
if {$full <= 0.0} {
  fail "full-rate standard-cell power is $full mW"
}
set ratios [dict create idle [expr {[dict get $results idle cell_mw] / $full}] \
  quarter [expr {[dict get $results quarter cell_mw] / $full}]]
set limits [dict create idle $idle_limit quarter $quarter_limit]

# machine-readable record, numbers and nested dictionaries of numbers
proc json {value} {
  if {[string is double -strict $value]} {
    return [format %.6g $value]
  }
  set fields {}
  dict for {key item} $value {
    lappend fields "\"$key\": [json $item]"
  }
  return "{[join $fields {, }]}"
}
file mkdir [file dirname $::env(POWER_JSON)]
set channel [open $::env(POWER_JSON) w]
puts $channel "{"
foreach {key value} [list design $design source $::env(POWER_SOURCE_NAME) \
    source_sha256 $::env(POWER_SOURCE_SHA) bench_sha256 $::env(POWER_BENCH_SHA) \
    corner "TT 0.7 V 25 C" parasitics $parasitics] {
  puts $channel "  \"$key\": \"$value\","
}
foreach run $runs {
  puts $channel "  \"$run\": [json [dict get $results $run]],"
}
foreach name {idle quarter} {
  puts $channel [format "  \"%s_ratio\": %.6f," $name [dict get $ratios $name]]
  puts $channel "  \"${name}_limit\": [dict get $limits $name],"
}
set cells [dict create]
dict for {class insts} $class_insts {
  dict set cells $class [llength $insts]
}
puts $channel "  \"clock_tree_cells\": [json $cells],"
puts $channel "  \"ungated_flop_count\": [llength $ungated_flops],"
puts $channel "  \"full_mw\": [json $full]"
puts $channel "}"
close $channel

set failed 0
foreach name {idle quarter} {
  set ratio [expr {100.0 * [dict get $ratios $name]}]
  set limit [expr {100.0 * [dict get $limits $name]}]
  if {$ratio > $limit} {
    puts [format "FAIL %s/full standard-cell power %.1f%% is over %.1f%% by %.1f points" $name $ratio $limit [expr {$ratio - $limit}]]
    set failed 1
  } else {
    puts [format "PASS %s/full standard-cell power %.1f%% is within %.1f%%, margin %.1f points" $name $ratio $limit [expr {$limit - $ratio}]]
  }
}
exit $failed
