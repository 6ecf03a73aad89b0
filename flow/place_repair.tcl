# setup repair after legal placement, at the slow corner where setup binds
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# placement stays legal, SRAMs included; check_placement stops the run otherwise
check_placement -verbose

# every endpoint is still timed
if { ![check_setup -verbose -unconstrained_endpoints -no_clock] } {
  utl::error FLW 932 "unconstrained endpoints or unclocked registers after placement"
}

# Every exception keeps the objects that synthesis gave it. OpenSTA drops
# them with deleted instances, and an exception left without endpoints
# becomes a blanket.
proc exception_objects {sdc} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set count 0
  foreach line [split $text "\n"] {
    if { [regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\M} $line] } {
      incr count [regexp -all {\[get_(pins|cells|ports|nets|clocks) } $line]
    }
  }
  return $count
}
set placed_sdc $::env(OBJECTS_DIR)/3_5_place_dp.sdc
write_sdc -no_timestamp $placed_sdc
set expected [exception_objects $::env(RESULTS_DIR)/1_synth.sdc]
set found [exception_objects $placed_sdc]
if { $found != $expected } {
  utl::error FLW 933 "exceptions name $found objects after placement, $expected after synthesis"
}

report_worst_slack -max -digits 1
report_tns -digits 1
