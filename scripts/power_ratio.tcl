# usage: openroad -exit -no_splash scripts/power_ratio.tcl, driven by scripts/power_ratio.sh
# POWER_DESIGN (netlist or database), POWER_VCD_DIR, POWER_JSON, POWER_SDC, IDLE_LIMIT, QUARTER_LIMIT

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(POWER_DESIGN)
set vcd_dir $::env(POWER_VCD_DIR)
set scope power_top/bench/dut
set idle_limit $::env(IDLE_LIMIT)
set quarter_limit $::env(QUARTER_LIMIT)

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

# a placed database gives wire loads, a netlist gives pin loads only
if {[string match *.odb $design]} {
  read_db $design
  source $platform/setRC.tcl
  set loads "placement estimate"
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $design
  link_design coot_hzp
  set loads "pins only"
}
read_sdc $::env(POWER_SDC)
if {[string match *.odb $design]} {
  estimate_parasitics -placement
}

set macro_insts [get_cells -filter "ref_name == fakeregfile_128x64" *]
puts "design $design ([llength [get_cells *]] instances, [llength $macro_insts] macros, loads $loads)"

set results {}
foreach run {workload quarter idle} {
  set vcd $vcd_dir/$run.vcd
  if {![file exists $vcd] || [file size $vcd] == 0} {
    fail "activity file $vcd is missing or empty"
  }
  read_vcd -scope $scope $vcd

  # every leaf pin must carry the simulated activity
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts $annotation
    fail "no activity annotation read from $vcd"
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$coverage < 95.0} {
    puts $annotation
    fail [format "%s annotates %.1f%% of the pins" $vcd $coverage]
  }

  # totals, sequential, combinational, clock, macro, pad: internal, switching, leakage, total each
  set power [sta::design_power [sta::cmd_scene]]
  lassign [lrange $power 0 3] internal switching leakage total
  lassign [lrange $power 16 19] macro_internal macro_switching macro_leakage macro_total
  lassign [lrange $power 20 23] pad_internal pad_switching pad_leakage pad_total
  set cell_total [expr {$total - $macro_total - $pad_total}]
  dict set results $run [dict create \
    coverage_pct $coverage \
    total_mw [expr {$total * 1e3}] \
    internal_mw [expr {($internal - $macro_internal - $pad_internal) * 1e3}] \
    switching_mw [expr {($switching - $macro_switching - $pad_switching) * 1e3}] \
    leakage_mw [expr {($leakage - $macro_leakage - $pad_leakage) * 1e3}] \
    cell_mw [expr {$cell_total * 1e3}] \
    macro_mw [expr {$macro_total * 1e3}]]
}

puts [format "%-9s %9s %9s %9s %9s %9s %9s %8s" run "total mW" "cell mW" internal switching leakage "macro mW" "pins"]
foreach run {workload quarter idle} {
  set r [dict get $results $run]
  puts [format "%-9s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %7.1f%%" $run \
    [dict get $r total_mw] [dict get $r cell_mw] [dict get $r internal_mw] [dict get $r switching_mw] \
    [dict get $r leakage_mw] [dict get $r macro_mw] [dict get $r coverage_pct]]
}

set full [dict get $results workload cell_mw]
if {$full <= 0.0} {
  fail "full-rate standard-cell power is $full mW"
}
set idle_ratio [expr {[dict get $results idle cell_mw] / $full}]
set quarter_ratio [expr {[dict get $results quarter cell_mw] / $full}]

file mkdir [file dirname $::env(POWER_JSON)]
set json [open $::env(POWER_JSON) w]
puts $json "{"
puts $json "  \"design\": \"$design\","
puts $json "  \"source\": \"$::env(POWER_SOURCE_NAME)\","
puts $json "  \"source_sha256\": \"$::env(POWER_SOURCE_SHA)\","
puts $json "  \"bench_sha256\": \"$::env(POWER_BENCH_SHA)\","
puts $json "  \"corner\": \"TT 0.7 V 25 C\","
puts $json "  \"loads\": \"$loads\","
foreach run {workload quarter idle} {
  puts -nonewline $json "  \"$run\": {"
  set fields {}
  dict for {key value} [dict get $results $run] {
    lappend fields [format "\"%s\": %.6g" $key $value]
  }
  puts $json "[join $fields {, }]},"
}
puts $json [format "  \"idle_ratio\": %.4f," $idle_ratio]
puts $json [format "  \"quarter_ratio\": %.4f," $quarter_ratio]
puts $json "  \"idle_limit\": $idle_limit,"
puts $json "  \"quarter_limit\": $quarter_limit"
puts $json "}"
close $json

set failed 0
foreach {name ratio limit} [list idle $idle_ratio $idle_limit quarter $quarter_ratio $quarter_limit] {
  if {$ratio > $limit} {
    puts [format "FAIL %s/full standard-cell power %.1f%% is over %.1f%%" $name [expr {100 * $ratio}] [expr {100 * $limit}]]
    set failed 1
  } else {
    puts [format "PASS %s/full standard-cell power %.1f%% is within %.1f%%" $name [expr {100 * $ratio}] [expr {100 * $limit}]]
  }
}
exit $failed
