# functional constraints with scan shift timed
# The flow repairs one set of constraints. With scan_en free, every scan input
# is timed beside the functional paths and gets hold repair. scan_mode stays
# at 0, because in shift mode it gives the reset pin straight to every flop,
# which the functional bound on core_rst_n does not describe.
source [file join [file dirname [info script]] .. constraints coot_hzp_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is static in each mode and held by case analysis at sign-off, so its
# own paths are left out
set_false_path -from [get_ports scan_en]

# repair bounds every net's fanout, as placement did
set_max_fanout $::env(MAX_FANOUT) [current_design]
