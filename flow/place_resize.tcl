# design repair after global placement
# The stitch has just joined scan_en to every scan flop, so its tree is built
# here with the rest, and every net's fanout is bounded where it is formed. In
# run R3 one placement buffer kept 76 loads on a 7.7 kOhm tree and reached
# 0.325 ns at FF after routing.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(MAX_FANOUT) [current_design]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
