CHECKS = build/checks
CHECK_ODB ?= $(firstword $(wildcard $(FINAL)/6_final.odb) $(RESULTS)/3_place.odb)

.PHONY: reset-xcheck reset-xcheck-fault vt-mix vt-mix-fault power power-fault

# four-state reset simulation
reset-xcheck:
	scripts/reset_xcheck.sh

# the same run on a copy whose tile_tready flop has lost its reset must fail
reset-xcheck-fault:
	rm -rf $(CHECKS)/fault_rtl && mkdir -p $(CHECKS)/fault_rtl
	cp rtl/*.v $(CHECKS)/fault_rtl/
	sed -i "/tile_tready_q <= 1'b0;/d" $(CHECKS)/fault_rtl/hzp_tile_rx.v
	! cmp -s rtl/hzp_tile_rx.v $(CHECKS)/fault_rtl/hzp_tile_rx.v
	if scripts/reset_xcheck.sh $(CHECKS)/fault_rtl $(CHECKS)/reset_fault; then \
	  echo "reset_xcheck passed an unreset tile_tready flop"; exit 1; \
	else \
	  echo "reset_xcheck failed on the unreset tile_tready flop, as it must"; \
	fi

# threshold mix and gated-flop share
vt-mix: $(CHECK_ODB)
	VT_MIX_ODB=$(abspath $<) openroad -exit -no_splash scripts/vt_mix.tcl

# half the LVT cells moved to SLVT must fail the mix
vt-mix-fault: $(CHECK_ODB)
	SWAP_ODB=$(abspath $<) SWAP_OUT=$(abspath $(CHECKS))/vt_fault/slvt.odb \
	  openroad -exit -no_splash scripts/swap_to_slvt.tcl
	if VT_MIX_ODB=$(abspath $(CHECKS))/vt_fault/slvt.odb GATED_LIMIT_PCT=0 \
	  openroad -exit -no_splash scripts/vt_mix.tcl; then \
	  echo "vt_mix passed half the cells on SLVT"; exit 1; \
	else \
	  echo "vt_mix failed on half the cells on SLVT, as it must"; \
	fi

# standard-cell power at idle, quarter and full rate on the routed database,
# the live final one unless CHECK_ODB is given
POWER_ODB = $(if $(filter command line environment,$(origin CHECK_ODB)),$(CHECK_ODB),$(FINAL)/6_final.odb)
POWER_WORK ?= $(CHECKS)/power
POWER_FAULT = $(CHECKS)/power_fault

power: $(POWER_ODB)
	POWER_WORK=$(abspath $(POWER_WORK)) scripts/power_ratio.sh $(abspath $<)

# on the last power run: a limit the figures must miss, empty activity files
# and parasitics cut short after 40,000 nets must each fail
power-fault:
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/empty
	if POWER_WORK=$(abspath $(POWER_WORK)) QUARTER_LIMIT=0.01 POWER_JSON=$(POWER_FAULT)/limit.json \
	  scripts/power_ratio.sh --reuse > $(POWER_FAULT)/limit.out; then \
	  echo "power_ratio passed a 1% quarter-rate limit"; exit 1; \
	fi
	grep '^FAIL quarter' $(POWER_FAULT)/limit.out
	for run in workload quarter idle; do \
	  : > $(POWER_FAULT)/empty/$$run.vcd; cp $(POWER_WORK)/$$run.window $(POWER_FAULT)/empty/; \
	done
	if POWER_WORK=$(abspath $(POWER_WORK)) POWER_VCD_DIR=$(POWER_FAULT)/empty POWER_JSON=$(POWER_FAULT)/empty.json \
	  scripts/power_ratio.sh --reuse > $(POWER_FAULT)/empty.out; then \
	  echo "power_ratio passed empty activity files"; exit 1; \
	fi
	grep '^FAIL activity' $(POWER_FAULT)/empty.out
	awk '/^\*D_NET/ && ++nets > 40000 { exit } { print }' $(POWER_WORK)/design.spef > $(POWER_FAULT)/partial.spef
	if POWER_WORK=$(abspath $(POWER_WORK)) POWER_SPEF=$(POWER_FAULT)/partial.spef POWER_JSON=$(POWER_FAULT)/partial.json \
	  scripts/power_ratio.sh --reuse > $(POWER_FAULT)/partial.out; then \
	  echo "power_ratio passed parasitics of 40,000 nets"; exit 1; \
	fi
	grep '^FAIL parasitics' $(POWER_FAULT)/partial.out
	echo "power_ratio failed on a missed limit, on empty activity and on missing parasitics, as it must"

# continuous integration, as .ci/run calls it
.PHONY: ci ci-synth ci-constraints-func ci-constraints-scan_shift
ci:
	scripts/ci.sh

# Synthesis without the two constraint checks of its recipe, which ci runs
# beside the floorplan. A failed check removes the stamp, so that the next
# make reruns synthesis with its checks before the floorplan.
ci-synth: $(STAMPS)/constraints
	if [ ! $(RESULTS)/1_synth.odb -nt $(STAMPS)/constraints ]; then $(ORFS) do-1_synth; fi

ci-constraints-func ci-constraints-scan_shift: ci-constraints-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl CHECK_MODE=$* RUN_LOG_NAME_STEM=1_4_constraints_$* \
	  || { rm -f $(STAMPS)/constraints; exit 1; }

# only 8 and 16 decode lanes elaborate; 9 must fail with the named error
.PHONY: lanes-check
lanes-check:
	mkdir -p $(CHECKS)
	verilator --lint-only -Wno-fatal -GDECODE_LANES=8 --top-module coot_hzp rtl/*.v sim/*.v
	if verilator --lint-only -Wno-fatal -GDECODE_LANES=9 --top-module coot_hzp rtl/*.v sim/*.v \
	  > $(CHECKS)/lanes9.log 2>&1; then \
	  echo "DECODE_LANES=9 elaborated"; exit 1; \
	fi
	grep -q hzp_error_decode_lanes_must_be_8_or_16 $(CHECKS)/lanes9.log
	echo "DECODE_LANES=9 failed to elaborate, as it must"

# scan flush of every chain on the final netlist
SCAN_CHAINS = $(REPORTS)/scan_chains.txt

.PHONY: scan-flush scan-flush-fault clock-report signoff

# insertion delay, spread and port registers of each clock on the final layout
clock-report: $(FINAL)/6_final.gds
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report

scan-flush: $(FINAL)/6_final.gds
	python3 scripts/scan_flush.py --netlist $(FINAL)/6_final.v --chains $(SCAN_CHAINS) \
	  --work $(CHECKS)/scan_flush

# the same flush with one chain connection open must fail, and not for want of a model
scan-flush-fault: $(FINAL)/6_final.gds
	python3 scripts/scan_flush.py --netlist $(FINAL)/6_final.v --chains $(SCAN_CHAINS) \
	  --work $(CHECKS)/scan_flush_fault --break-chain 7; status=$$?; \
	if [ $$status -eq 1 ]; then echo "scan flush failed on the open chain, as it must"; \
	else echo "scan flush gave status $$status on an open chain"; exit 1; fi

# layout, the sign-off command in full and the own checks
signoff:
	scripts/signoff.sh
