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

RESULTS = $(FLOW_WORK)/results/asap7/coot_hzp/base
REPORTS = $(FLOW_WORK)/reports/asap7/coot_hzp/base
LOGS = $(FLOW_WORK)/logs/asap7/coot_hzp/base
STAMPS = $(FLOW_WORK)/stamps

YOSYS_INPUTS = $(RTL) flow/config.mk flow/synth.tcl
CONSTRAINT_INPUTS = $(RESULTS)/1_2_yosys.v flow/check_constraints.tcl \
  constraints/coot_hzp_func.sdc constraints/coot_hzp_scan_shift.sdc
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/config.mk \
  flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
  flow/scan_stitch.tcl flow/place_repair.tcl

# A stage reruns when the content of its inputs changes, never on dates alone:
# each stamp is rewritten only when the digest of those inputs differs.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(ORFS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage whose guard fails leaves no result behind to be taken for a good one
.DELETE_ON_ERROR:

.PHONY: synth floorplan place place-report check-floorplan check-floorplan-fault early flow-clean FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(STAMPS)/yosys: FORCE
	$(call stamp,$(YOSYS_INPUTS))

$(STAMPS)/constraints: $(RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$(CONSTRAINT_INPUTS))

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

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
