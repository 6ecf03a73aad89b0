# design repair after global placement
# The stitch has just joined scan_en to every scan flop, so its tree is built
# here with the rest, and every net's fanout and wire length are bounded where
# the net is formed. In run R3 one placement buffer kept 76 loads on a
# 7.7 kOhm tree and reached 0.325 ns at FF after routing.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN)
