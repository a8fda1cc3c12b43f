SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

LANES ?= 4
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ---------------------------------------------------------------------------
# FLOW: SYNTHESIS TO PLACEMENT
# ---------------------------------------------------------------------------
FLOW_DIR := build/flow
export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(FLOW_DIR)/1_synth.v
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc)

# Runs one stage script and keeps its log beside the database.
define run_stage
	@mkdir -p $(FLOW_DIR)/reports
	@echo "stage $(1)"
	@$(call PNR_STAGE,flow/$(2).tcl) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place-ci equiv-ci place flow floorplan-check floorplan-check-bad picture flow-clean

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_6_scan.odb
place-ci: $(FLOW_DIR)/3_2_stitch.checked
place: $(FLOW_DIR)/3_4_detail.odb
flow: $(FLOW_DIR)/reports/placed_summary.txt $(FLOW_DIR)/reports/placed.png floorplan-check

$(FLOW_DIR)/1_synth.v: design.json $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(FLOW_DIR)
	@echo "stage 1_synth"
	@$(SYNTH_RUN) $(FLOW_DIR) $(LANES) "constraints/flow.sdc constraints/synthesis.sdc" $(RTL_FILES) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -30 $(FLOW_DIR)/1_synth.log; exit 1; }

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,2_1_floorplan,floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON)
	$(call run_stage,2_2_macros,macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON)
	$(call run_stage,2_3_pins,pins)

$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb flow/taps.tcl $(FLOW_COMMON)
	$(call run_stage,2_4_taps,taps)

$(FLOW_DIR)/2_5_power.odb: $(FLOW_DIR)/2_4_taps.odb flow/power_grid.tcl $(FLOW_COMMON)
	$(call run_stage,2_5_power,power_grid)

$(FLOW_DIR)/2_6_scan.odb: $(FLOW_DIR)/2_5_power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,2_6_scan,scan_swap)

$(FLOW_DIR)/3_1_place.odb: $(FLOW_DIR)/2_6_scan.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_stage,3_1_place,global_place)

$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/3_1_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,3_2_stitch,scan_stitch)

# CI stops here: unconstrained endpoints, illegal macros and open supplies
# fail the check, and a constraint that matches nothing fails every stage.
$(FLOW_DIR)/3_2_stitch.checked: $(FLOW_DIR)/3_2_stitch.odb flow/place_check.tcl $(FLOW_COMMON)
	$(call run_stage,3_2_place_check,place_check)
	@touch $@

# The stitched netlist, without the scan outputs, against the RTL.
equiv-ci: $(FLOW_DIR)/equiv/report.json
$(FLOW_DIR)/3_2_stitch_functional.v: $(FLOW_DIR)/3_2_stitch.checked flow/write_netlist.tcl
	$(call run_stage,3_2_netlist,write_netlist)
$(FLOW_DIR)/equiv/report.json: $(FLOW_DIR)/3_2_stitch_functional.v tools/equiv.sh
	@echo "stage equivalence"
	@$(EQUIV_RUN) $(FLOW_DIR) $< $(LANES) $(RTL_FILES) > $(FLOW_DIR)/equiv.log 2>&1 || { tail -30 $(FLOW_DIR)/equiv.log; exit 1; }

$(FLOW_DIR)/3_3_repair.odb: $(FLOW_DIR)/3_2_stitch.checked flow/repair.tcl $(FLOW_COMMON)
	$(call run_stage,3_3_repair,repair)

$(FLOW_DIR)/3_4_detail.odb: $(FLOW_DIR)/3_3_repair.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_stage,3_4_detail,detail_place)

$(FLOW_DIR)/reports/placed_summary.txt: $(FLOW_DIR)/3_4_detail.odb flow/report.tcl $(FLOW_COMMON)
	$(call run_stage,3_5_report,report)

picture: $(FLOW_DIR)/reports/placed.png
$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/3_4_detail.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# The check holds the placed layout and the flow settings to the floorplan
# and scan targets. The bad-input test must see it fail.
floorplan-check: $(FLOW_DIR)/3_4_detail.odb checks/floorplan_check.tcl
	@FLOORPLAN_DEF=$(FLOW_DIR)/3_4_detail.def openroad -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/floorplan_check.log 2>&1 || { grep -E "FAIL|Error" $(FLOW_DIR)/floorplan_check.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/floorplan_check.log

floorplan-check-bad: $(FLOW_DIR)/3_4_detail.odb checks/floorplan_check.tcl checks/floorplan_bad.tcl
	@openroad -no_init -exit checks/floorplan_bad.tcl > $(FLOW_DIR)/floorplan_bad.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan_bad.log; exit 1; }
	@if FLOORPLAN_DEF=$(FLOW_DIR)/floorplan_bad.def openroad -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/floorplan_check_bad.log 2>&1; then echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_DIR)/floorplan_check_bad.log
	@echo "the floorplan check failed the bad layout, as it must"

flow-clean:
	rm -rf $(FLOW_DIR)

include flow/backend.mk

# ---------------------------------------------------------------------------
# CONTINUOUS INTEGRATION
# ---------------------------------------------------------------------------
SIGNOFF_DIR := build/signoff
CI_CORES ?= 12

.PHONY: ci ci-bench ci-flow ci-early

# The README's test command
ci: ci-bench ci-flow equiv-ci ci-early floorplan-check floorplan-check-bad
	@echo "ci: every check passed"

ci-bench:
	signoff run signoff/vfu.toml -j $(CI_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/ci_function

ci-flow: place-ci flow

ci-early: $(FLOW_DIR)/3_2_stitch.checked
	signoff run signoff/vfu.toml -j $(CI_CORES) --early $(FLOW_DIR)/3_2_stitch.def --out $(SIGNOFF_DIR)/ci_early
