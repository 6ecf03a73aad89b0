# Settings for the stages from the clock tree on. The stages up to placement
# read config.mk alone, so a change here reruns nothing before the tree.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# Timing repair runs in the post hook, after the constraints are read again
# with the built tree, so that the port budgets count from its mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC = $(FLOW_DIR)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none \
  -dont_use_dummy_load
# Repair works on placement and global-route estimates, so it aims a little
# above zero: the read-back path into the return-buffer slot gates must keep
# 20 ps at SS once extracted.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5
export CTS_SNAPSHOTS = 1
export CTS_LEAF_SPAN_UM = 40
export CTS_LEAF_SPLIT_BUFFER = BUFx12_ASAP7_75t_L

# global route
# Repair on global-route estimates leaves slew 10% under the limit: in runs S3
# and S6 the extracted slew of one buffered net came out 0.1 to 2.7 ps over
# the 320 ps that repair had met exactly.
export SLEW_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# final stage
# the threshold ECO moves the clock buffer of a register that stands later
# than this against its clock's mean arrival (port registers: 50 ps)
export PORT_SKEW_TARGET_PS = 45
# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
