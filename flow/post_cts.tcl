source [file join [file dirname [info script]] report_clock.tcl]

# The tree is timed with propagated clocks from here on. The port budgets'
# reference register is chosen once the tree is final and estimated (see
# flow.sdc), just ahead of repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# wide leaves of the trunk, gate sizes and arrival balance
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# tree figures before repair
# A failed report must not cost the tree, so each is caught.
foreach step {report_clock_buffers {report_clock_slack tree}} {
  if { [catch $step message] } {
    puts "report failed: $step: $message"
  }
}
if { [catch report_clock_arrivals latencies] } {
  puts "report failed: report_clock_arrivals: $latencies"
} elseif { [catch {report_port_registers $latencies} message] } {
  puts "report failed: report_port_registers: $message"
}

report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}

# scan hops inside leaf clock nets
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# port budgets against the built tree
# SDC_FILE is not set in this stage, so the constraints come by their own name.
set ::flow_parasitics_set 1
source $::env(FLOW_SDC)

# setup and hold repair with the tree
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
# Mirroring is left out: from identical placements it turned three cells
# differently in two checkouts in other folders (run D2).
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures after repair
foreach step {report_clock_buffers {report_clock_slack repaired}} {
  if { [catch $step message] } {
    puts "report failed: $step: $message"
  }
}
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
