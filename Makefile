SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
NUM_CORES ?= 4
RTL ?= $(sort $(wildcard rtl/*.v))

# flow
# The platform sets DONT_USE_CELLS itself, so the flow's list must come from
# make's command line. DFFHQx4 has no scan twin and is barred.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  VERILOG_FILES="$(abspath $(RTL))" \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(NUM_CORES)

# The stages from the clock tree on read their own settings and run on more
# threads. Each result repeats exactly only at the same thread count.
LAYOUT_CORES ?= 8
ORFS_LAYOUT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/layout.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  VERILOG_FILES="$(abspath $(RTL))" \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(LAYOUT_CORES)

RESULTS = $(FLOW_WORK)/results/asap7/coot_hzp/base
REPORTS = $(FLOW_WORK)/reports/asap7/coot_hzp/base
LOGS = $(FLOW_WORK)/logs/asap7/coot_hzp/base
FINAL = $(RESULTS)
# The timing ECO on the routed database writes a flow variant of its own and
# routes on a pinned thread count.
ECO = $(FLOW_WORK)/results/asap7/coot_hzp/eco
ECO_CORES = 4
ECO_RUN = $(ORFS_LAYOUT) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
  ECO_ODB=$(abspath $(FINAL))/5_route.odb ECO_SDC=$(abspath $(FINAL))/5_route.sdc
STAMPS = $(FLOW_WORK)/stamps

YOSYS_INPUTS = $(RTL) flow/config.mk flow/synth.tcl
CONSTRAINT_INPUTS = $(RESULTS)/1_2_yosys.v flow/check_constraints.tcl \
  constraints/coot_hzp_func.sdc constraints/coot_hzp_scan_shift.sdc
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/config.mk \
  flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
  flow/scan_stitch.tcl flow/place_resize.tcl flow/scan_enable_tree.tcl flow/place_detail.tcl flow/place_repair.tcl
CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/layout.mk \
  flow/cts.tcl flow/post_cts.tcl flow/gate_leaves.tcl flow/clock_leaves.tcl flow/clock_balance.tcl \
  flow/scan_order.tcl flow/report_clock.tcl flow/flow.sdc \
  constraints/coot_hzp_func.sdc
GRT_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/layout.mk \
  flow/report_grt.tcl flow/report_clock.tcl flow/flow.sdc constraints/coot_hzp_func.sdc
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/layout.mk
ECO_INPUTS = $(FINAL)/5_route.odb $(FINAL)/5_route.sdc flow/layout.mk flow/eco.tcl \
  constraints/coot_hzp_func.sdc constraints/coot_hzp_scan_shift.sdc
FINISH_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/layout.mk flow/final_rc.tcl \
  flow/threshold_eco.tcl flow/flow.sdc constraints/coot_hzp_func.sdc

# The stages from the clock tree on read the constraints by their own names:
# the copy that a stage writes back turns the crossing exceptions on data pins
# into exceptions on whole registers, scan inputs included, so make replaces
# it with a file that sources them. The second argument marks a built tree.
define own_constraints
	printf '%s\n' '# written by make after the stage, in place of the copy written back' \
	  $(if $(2),'set ::clock_tree_built 1') 'source $(CURDIR)/flow/flow.sdc' > $(1)
endef

# A stage reruns when the content of its inputs changes, never on dates alone:
# each stamp is rewritten only when the digest of those inputs differs.
# Checks that run side by side compute the same stamps, so each writes its
# digest under a name of its own first.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(or $(2),$(ORFS))'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# a stage whose guard fails leaves no result behind to be taken for a good one
.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts grt route eco layout place-report check-floorplan check-floorplan-fault early flow-clean FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(ECO)/5_route.odb
layout: $(FINAL)/6_final.gds

$(STAMPS)/yosys: FORCE
	$(call stamp,$(YOSYS_INPUTS))

$(STAMPS)/constraints: $(RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$(CONSTRAINT_INPUTS))

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(ORFS_LAYOUT))

$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS),$(ORFS_LAYOUT))

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ORFS_LAYOUT))

$(STAMPS)/eco: $(FINAL)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(ORFS_LAYOUT) NUM_CORES=$(ECO_CORES))

$(STAMPS)/finish: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(FINISH_INPUTS),$(ORFS_LAYOUT))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/yosys
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(STAMPS)/constraints
	$(ORFS) do-1_synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl CHECK_MODE=func RUN_LOG_NAME_STEM=1_4_constraints_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl CHECK_MODE=scan_shift RUN_LOG_NAME_STEM=1_4_constraints_scan_shift

# The scan swap in the first floorplan step replaces every flop, and OpenSTA
# drops the endpoints of the crossing exceptions with the old instances. The
# later steps read the constraints as synthesis wrote them instead, whose
# instance names the swap keeps.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/1_synth.sdc $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place
	$(call own_constraints,$(RESULTS)/3_place.sdc)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS_LAYOUT) do-cts
	$(call own_constraints,$(RESULTS)/4_cts.sdc,built)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ORFS_LAYOUT) do-5_1_grt
	$(call own_constraints,$(RESULTS)/5_1_grt.sdc,built)

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call own_constraints,$(RESULTS)/5_route.sdc,built)

$(ECO)/5_route.odb: $(STAMPS)/eco
	$(ECO_RUN) ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ECO_RUN) ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco_repair
	$(ECO_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=5_4_eco_route

# The last hold and slew misses are mended on the routed database, between
# the copy that starts the final stage and its report, by threshold alone.
$(FINAL)/6_final.gds: $(STAMPS)/finish
	$(ORFS_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/threshold_eco.tcl THRESHOLD_STEP=extract \
	  RUN_LOG_NAME_STEM=6_1_threshold_extract
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/threshold_eco.tcl THRESHOLD_STEP=mend \
	  RUN_LOG_NAME_STEM=6_1_threshold_eco
	$(ORFS_LAYOUT) do-6_report elapsed
	$(ORFS_LAYOUT) do-gds

# cell counts, slack by clock and unit, and the tile_tready paths
place-report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# floorplan and scan targets on the placed database
check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(abspath $<) \
	  RUN_LOG_NAME_STEM=3_check_floorplan

# the same check on a copy with one SRAM turned round must fail, and on that SRAM
check-floorplan-fault: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/rotate_macro.tcl CHECK_ODB=$(abspath $<) \
	  FAULT_ODB=$(abspath $(FLOW_WORK))/fault/rotated.odb RUN_LOG_NAME_STEM=3_fault_rotate
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(abspath $(FLOW_WORK))/fault/rotated.odb RUN_LOG_NAME_STEM=3_fault_check; then \
	  echo "check_floorplan passed a rotated SRAM"; exit 1; \
	fi
	grep -q "^FAIL  u_l1_bank1 is MY, expected R0" $(LOGS)/3_fault_check.log
	@echo "check_floorplan failed on the rotated SRAM, as it must"

early: $(RESULTS)/3_place.odb
	signoff run signoff/coot_hzp.toml --early $< --out $(FLOW_WORK)/early

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(STAMPS)

FORCE:

include checks.mk
include views.mk
include picture.mk
