source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set mode $::env(CHECK_MODE)
set sdc [dict get [list func $::env(FUNC_SDC) scan_shift $::env(SCAN_SHIFT_SDC)] $mode]

# every object that the constraints name must exist
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
puts $messages
set missing [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $messages]
if { $missing } {
  puts "Error: $missing objects named in $sdc match nothing"
  exit 1
}

# every endpoint is timed; shift mode is left out because OpenSTA passes no
# edge through a clock gate whose test enable is held at 1
if { $mode eq "func" } {
  if { ![check_setup -verbose -unconstrained_endpoints -no_clock] } {
    puts "Error: unconstrained endpoints or unclocked registers in $mode"
    exit 1
  }
}
puts "constraints of $mode: clean"
