FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = coot_hzp
export PLATFORM = asap7

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/coot_hzp_func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/coot_hzp_func.sdc
export SCAN_SHIFT_SDC = $(PROJECT_DIR)/constraints/coot_hzp_scan_shift.sdc
export FLOW_SCRIPTS = $(FLOW_DIR)

# libraries: LVT is the main threshold, RVT and SLVT are there for repair
export ASAP7_USE_VT = LVT RVT SLVT
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# corners: synthesis maps at WC, repair sees both slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_WRAPPERS = hzp_clock_gate hzp_sync hzp_reset_sync hzp_sram_2p
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export TARGET_UTILIZATION = 54
# the outline frozen at release 1.1: 484 rows of 0.27 um and 3,650 sites of
# 0.054 um, a die of 199.260 x 132.840 um (the locked goal on die area)
export OUTLINE_ROWS = 484
export OUTLINE_SITES = 3650
# floorplan repair strips synthesis buffers, so the placed area ends below the synthesized one
export PLACE_GROWTH_PCT = -3
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_CHANNEL_UM = 3.0
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# placement
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_resize.tcl
# Repair aims 15% under the slew limit and at 30 loads a net, so that the
# extracted slew keeps about 0.30 ns at every corner without a threshold
# move. The repair after global placement took 69 s and 4,117 buffers at 20
# loads, 68 s and 2,803 buffers at 30, and 603 s at 40. A bound of 100 um of
# wire took 14 minutes (run R5), so wire is left to the slew and capacitance
# limits.
export SLEW_MARGIN = 15
export MAX_FANOUT = 30
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_detail.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
