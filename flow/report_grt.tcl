source [file join [file dirname [info script]] report_clock.tcl]

# clock and slack figures on global-route parasitics
# A failed report must not cost the routed database, so each is caught.
foreach step {report_clock_buffers {report_clock_slack routed}} {
  if { [catch $step message] } {
    puts "report failed: $step: $message"
  }
}
if { [catch report_clock_arrivals latencies] } {
  puts "report failed: report_clock_arrivals: $latencies"
} elseif { [catch {report_port_registers $latencies} message] } {
  puts "report failed: report_port_registers: $message"
}
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_checks -path_delay min -corner slow -group_path_count 2 -digits 1
