# functional constraints with scan shift timed
# The flow repairs one set of constraints. With scan_en free, every scan input
# is timed beside the functional paths and gets hold repair. scan_mode stays
# at 0, because in shift mode it gives the reset pin straight to every flop,
# which the functional bound on core_rst_n does not describe.
# Port budgets count from the register nearest the mean clock arrival, which
# the constraints choose once, when a session reads them, and which later
# readings keep. Sign-off chooses it on extracted parasitics, one corner at a
# time. A stage that reads these constraints with the tree built and no
# parasitics yet chose on cell delays alone: in run R5 that register stood
# about 12 ps from the mean at FF once extracted, so repair met input hold
# paths that sign-off then missed by up to 7.5 ps. Such a stage estimates
# placement parasitics first, with the clock wires of the tree stage; a
# script that has its own parasitics sets ::flow_parasitics_set.
if { [info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::flow_parasitics_set] } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] .. constraints coot_hzp_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is static in each mode and held by case analysis at sign-off, so its
# own paths are left out
set_false_path -from [get_ports scan_en]

# repair bounds every net's fanout, as placement did
set_max_fanout $::env(MAX_FANOUT) [current_design]
