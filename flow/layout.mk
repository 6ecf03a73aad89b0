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
# The tree builder makes the trunk from the clock pins to the gates, the
# region gates and the ungated flops. The pre hook builds the buffers below
# every gate and names the trunk's nets (-clk_nets).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none \
  -dont_use_dummy_load
# Repair works on placement and global-route estimates, so it aims a little
# above zero: the read-back path into the return-buffer slot gates must keep
# 20 ps at SS once extracted.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5
export CTS_SNAPSHOTS = 1

# leaves below the gates (specification, Floorplan and clocking): loads in fF
# that each size drives within a 60 ps edge at SS
export CTS_LEAF_SINKS = 20
export CTS_LEAF_SPAN_UM = 20
export CTS_LEAF_BUFFERS = BUFx4_ASAP7_75t_L 18.0 BUFx5_ASAP7_75t_L 22.7 BUFx6f_ASAP7_75t_L 28.1 BUFx8_ASAP7_75t_L 34.7 \
  BUFx12_ASAP7_75t_L 49.8
export CTS_GATE_SIZES = ICGx1_ASAP7_75t_L 4.8 ICGx2_ASAP7_75t_L 9.6 ICGx3_ASAP7_75t_L 14.2 ICGx4_ASAP7_75t_L 18.7 \
  ICGx5_ASAP7_75t_L 22.7
export CTS_GATE_SPAN_UM = 60
export CTS_GATE_LEAVES = 6
export CTS_REGION_SINKS = 8
export CTS_REGION_SPAN_UM = 30
export CTS_WIRE_CAP_FF_PER_UM = 0.17
# after the tree: every gate within the edge target, and early gates padded
# to the median arrival of the gates' flops
export CTS_EDGE_PS = 60
export CTS_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CTS_PAD_PS = 23
export CTS_PAD_TOLERANCE_PS = 25
# ungated leaves of the trunk wider than this are split after the tree
export CTS_LEAF_SPLIT_UM = 40
export CTS_LEAF_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L

# global route
# Repair keeps the slew margin of placement (config.mk): in runs S3 and S6 the
# extracted slew of one buffered net came out 0.1 to 2.7 ps over the 320 ps
# that repair had met exactly, and in R3 a net left at 0 margin by placement
# reached 0.325 ns.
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
