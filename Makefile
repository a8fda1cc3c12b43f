SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

# Every result: all seven levels to sign-off, then their hand-off views.
.DEFAULT_GOAL := all
.PHONY: all
all:
	@$(MAKE) --no-print-directory signoff
	@$(MAKE) --no-print-directory handoff

LANES ?= 4

# LEVELS
# The base level vfu builds from the committed sources. The final RTL drop,
# vfu_drop, builds by the same rules from its patched copy (eco/drop.mk), in
# folders of its own and on the base's floorplan, and so does every later
# level from its own copy.
LEVEL ?= vfu
ifeq ($(LEVEL),vfu)
DESIGN_JSON := design.json
LEVEL_BUILD := build
else ifeq ($(LEVEL),vfu_drop)
DESIGN_JSON := build/drop/design.json
LEVEL_BUILD := build/drop
else ifeq ($(LEVEL),vfu_eco)
DESIGN_JSON := build/eco/design.json
LEVEL_BUILD := build/eco
else ifeq ($(LEVEL),vfu_1200)
DESIGN_JSON := build/grade/design.json
LEVEL_BUILD := build/grade
else ifeq ($(LEVEL),vfu_lp)
DESIGN_JSON := build/lp/design.json
LEVEL_BUILD := build/lp
else ifeq ($(LEVEL),vfu_x2)
DESIGN_JSON := build/x2/design.json
LEVEL_BUILD := build/x2
else ifeq ($(LEVEL),vfu_1333)
DESIGN_JSON := build/grade1333/design.json
LEVEL_BUILD := build/grade1333
else
$(error LEVEL is vfu, vfu_drop, vfu_eco, vfu_1200, vfu_lp, vfu_x2 or vfu_1333)
endif
export FLOW_LEVEL := $(LEVEL)
# The derivative's payload banks hold 128 words.
PAYLOAD_MASTER := $(if $(filter vfu_x2,$(LEVEL)),fakeregfile_128x64,fakeregfile_64x64)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# CONTENT DIGESTS
# A stage depends on a digest of its sources rather than on their dates, so
# a fresh checkout over a kept build folder redoes only the stages whose
# sources changed. The digest is rewritten only when the content differs.
DIGEST_DIR := $(LEVEL_BUILD)/digest

define digest_rule
$$(DIGEST_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(DIGEST_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# FLOW: SYNTHESIS TO PLACEMENT
# ---------------------------------------------------------------------------
FLOW_DIR := $(LEVEL_BUILD)/flow
export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(FLOW_DIR)/1_synth.v
SYNTH_SDC := constraints/flow.sdc constraints/synthesis.sdc
ifeq ($(LEVEL),vfu_1200)
SYNTH_SDC := constraints/flow_1200.sdc constraints/synthesis.sdc
endif
ifeq ($(LEVEL),vfu_1333)
SYNTH_SDC := constraints/flow_1333.sdc constraints/synthesis.sdc
endif
# The layout settings are the base's file and a file of departures for
# each later level.
FLOW_SETTINGS := flow/settings.tcl $(wildcard flow/levels/*.tcl)
FLOW_COMMON := $(FLOW_SETTINGS) flow/load.tcl tools/pnr_stage.tcl $(wildcard constraints/*.sdc)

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

$(eval $(call digest_rule,1_synth_v,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)))
$(FLOW_DIR)/1_synth.v: $(DIGEST_DIR)/1_synth_v.sha256
	@mkdir -p $(FLOW_DIR)
	@echo "stage 1_synth"
	@$(SYNTH_RUN) $(FLOW_DIR) $(LANES) "$(SYNTH_SDC)" $(RTL_FILES) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -30 $(FLOW_DIR)/1_synth.log; exit 1; }
	@$(SYNTH_LOG_CHECK) $(FLOW_DIR)/1_synth.log || { rm $@; exit 1; }

ifneq ($(filter $(LEVEL),vfu vfu_x2),)
$(eval $(call digest_rule,2_1_floorplan_odb,flow/floorplan.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(DIGEST_DIR)/2_1_floorplan_odb.sha256
	$(call run_stage,2_1_floorplan,floorplan)

$(eval $(call digest_rule,2_2_macros_odb,flow/macros.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(DIGEST_DIR)/2_2_macros_odb.sha256
	$(call run_stage,2_2_macros,macros)

$(eval $(call digest_rule,2_3_pins_odb,flow/pins.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb $(DIGEST_DIR)/2_3_pins_odb.sha256
	$(call run_stage,2_3_pins,pins)

$(eval $(call digest_rule,2_4_taps_odb,flow/taps.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb $(DIGEST_DIR)/2_4_taps_odb.sha256
	$(call run_stage,2_4_taps,taps)

$(eval $(call digest_rule,2_5_power_odb,flow/power_grid.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/2_5_power.odb: $(FLOW_DIR)/2_4_taps.odb $(DIGEST_DIR)/2_5_power_odb.sha256
	$(call run_stage,2_5_power,power_grid)
else
# The drop's floorplan, pins, macros, taps and grid are read from the
# base's floorplan DEF, not made again.
export BASE_FLOORPLAN_DEF := build/flow/2_5_power.def
$(eval $(call digest_rule,2_5_power_odb,flow/drop_floorplan.tcl $(FLOW_COMMON) $(BASE_FLOORPLAN_DEF)))
$(FLOW_DIR)/2_5_power.odb: $(FLOW_DIR)/1_synth.v $(DIGEST_DIR)/2_5_power_odb.sha256
	$(call run_stage,2_5_power,drop_floorplan)
endif

$(eval $(call digest_rule,2_6_scan_odb,flow/scan_swap.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/2_6_scan.odb: $(FLOW_DIR)/2_5_power.odb $(DIGEST_DIR)/2_6_scan_odb.sha256
	$(call run_stage,2_6_scan,scan_swap)

$(eval $(call digest_rule,3_1_place_odb,flow/global_place.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/3_1_place.odb: $(FLOW_DIR)/2_6_scan.odb $(DIGEST_DIR)/3_1_place_odb.sha256
	$(call run_stage,3_1_place,global_place)

$(eval $(call digest_rule,3_1_spares_odb,flow/spares.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/3_1_spares.odb: $(FLOW_DIR)/3_1_place.odb $(DIGEST_DIR)/3_1_spares_odb.sha256
	$(call run_stage,3_1_spares,spares)

$(eval $(call digest_rule,3_2_stitch_odb,flow/scan_stitch.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/3_1_spares.odb $(DIGEST_DIR)/3_2_stitch_odb.sha256
	$(call run_stage,3_2_stitch,scan_stitch)

# CI stops here. Unconstrained endpoints, illegal macros and open supplies
# fail the check, and a constraint that matches nothing fails every stage.
$(eval $(call digest_rule,3_2_stitch_checked,flow/place_check.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/3_2_stitch.checked: $(FLOW_DIR)/3_2_stitch.odb $(DIGEST_DIR)/3_2_stitch_checked.sha256
	$(call run_stage,3_2_place_check,place_check)
	@touch $@

# The stitched netlist, without the scan outputs, against the RTL.
equiv-ci: $(FLOW_DIR)/equiv/report.json
$(eval $(call digest_rule,3_2_stitch_functional_v,flow/write_netlist.tcl))
$(FLOW_DIR)/3_2_stitch_functional.v: $(FLOW_DIR)/3_2_stitch.checked $(DIGEST_DIR)/3_2_stitch_functional_v.sha256
	$(call run_stage,3_2_netlist,write_netlist)
$(eval $(call digest_rule,equiv_report_json,tools/equiv.sh))
$(FLOW_DIR)/equiv/report.json: $(FLOW_DIR)/3_2_stitch_functional.v $(DIGEST_DIR)/equiv_report_json.sha256
	@echo "stage equivalence"
	@$(EQUIV_RUN) $(FLOW_DIR) $< $(LANES) $(RTL_FILES) > $(FLOW_DIR)/equiv.log 2>&1 || { tail -30 $(FLOW_DIR)/equiv.log; exit 1; }

$(eval $(call digest_rule,3_3_repair_odb,flow/repair.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/3_3_repair.odb: $(FLOW_DIR)/3_2_stitch.checked $(DIGEST_DIR)/3_3_repair_odb.sha256
	$(call run_stage,3_3_repair,repair)

$(eval $(call digest_rule,3_4_detail_odb,flow/detail_place.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/3_4_detail.odb: $(FLOW_DIR)/3_3_repair.odb $(DIGEST_DIR)/3_4_detail_odb.sha256
	$(call run_stage,3_4_detail,detail_place)

$(eval $(call digest_rule,reports_placed_summary_txt,flow/report.tcl $(FLOW_COMMON)))
$(FLOW_DIR)/reports/placed_summary.txt: $(FLOW_DIR)/3_4_detail.odb $(DIGEST_DIR)/reports_placed_summary_txt.sha256
	$(call run_stage,3_5_report,report)

picture: $(FLOW_DIR)/reports/placed.png
$(eval $(call digest_rule,reports_placed_png,flow/picture.tcl))
$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/3_4_detail.odb $(DIGEST_DIR)/reports_placed_png.sha256
	@QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# The check holds the layout and the flow settings to the floorplan, scan,
# spare and decap targets, on the layout after decap insertion, the first
# that has all of them. The bad-input test must see it fail.
PLACED_STAGE ?= 5_1_decap

floorplan-check: $(FLOW_DIR)/$(PLACED_STAGE).odb checks/floorplan_check.tcl
	@FLOORPLAN_DEF=$(FLOW_DIR)/$(PLACED_STAGE).def openroad -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/floorplan_check.log 2>&1 || { grep -E "FAIL|Error" $(FLOW_DIR)/floorplan_check.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/floorplan_check.log

floorplan-check-bad: $(FLOW_DIR)/$(PLACED_STAGE).odb checks/floorplan_check.tcl checks/floorplan_bad.tcl
	@FLOORPLAN_DEF=$(FLOW_DIR)/$(PLACED_STAGE).def openroad -no_init -exit checks/floorplan_bad.tcl \
	  > $(FLOW_DIR)/floorplan_bad.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan_bad.log; exit 1; }
	@if FLOORPLAN_DEF=$(FLOW_DIR)/floorplan_bad.def openroad -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/floorplan_check_bad.log 2>&1; then echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_DIR)/floorplan_check_bad.log
	@for section in spares decap $(if $(filter vfu_x2 vfu_1200 vfu_1333,$(LEVEL)),port_delay); do grep -q "^FAIL $$section:" $(FLOW_DIR)/floorplan_check_bad.log \
	  || { echo "the floorplan check did not fail the bad $$section"; exit 1; }; done
	@echo "the floorplan check failed the bad layout, as it must"

# LEVEL SETTINGS
# The level's layout settings are read as a stage reads them, and a
# misspelt level name must stop them.
.PHONY: settings-check settings-check-bad
settings-check: checks/settings_level.tcl $(FLOW_SETTINGS)
	@FLOW_LEVEL=$(LEVEL) tclsh checks/settings_level.tcl

settings-check-bad: checks/settings_level.tcl $(FLOW_SETTINGS)
	@if FLOW_LEVEL=$(LEVEL)_misspelt tclsh checks/settings_level.tcl; then \
	  echo "the settings took the misspelt level $(LEVEL)_misspelt"; exit 1; fi
	@echo "the settings refused the misspelt level $(LEVEL)_misspelt, as they must"

flow-clean:
	rm -rf $(FLOW_DIR)

include flow/backend.mk
include flow/hold.mk
include flow/picture.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# CONTINUOUS INTEGRATION
# ---------------------------------------------------------------------------
SIGNOFF_DIR := build/signoff
CI_CORES ?= 12
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# Each later level runs the same targets in a second make, once its sources
# are patched and the base's floorplan DEF exists.
DROP_MAKE = $(MAKE) --no-print-directory LEVEL=vfu_drop
ECO_MAKE = $(MAKE) --no-print-directory LEVEL=vfu_eco
GRADE_MAKE = $(MAKE) --no-print-directory LEVEL=vfu_1200
LP_MAKE = $(MAKE) --no-print-directory LEVEL=vfu_lp
X2_MAKE = $(MAKE) --no-print-directory LEVEL=vfu_x2
G1333_MAKE = $(MAKE) --no-print-directory LEVEL=vfu_1333

.PHONY: ci ci-levels ci-level ci-bench ci-flow ci-early ci-drop ci-eco ci-grade ci-lp ci-x2 ci-1333

# SEVEN LEVELS SIDE BY SIDE
# The README's test command. Each level runs in a make of its own, pinned
# to its share of CI_CPUS with as many threads, into build/ci/LEVEL.log
# (.ci/level). The patched copies are made by this make alone, and the
# drop, the grades and revision 4 wait for the base's floorplan, which they
# read. A level that fails stops no other.
CI_CPUS ?= $(shell taskset -cp $$$$ | sed 's/.*: //')
# Longest first, since the first levels get the spare cores.
CI_LEVELS := vfu_x2 vfu_1333 vfu_lp vfu_1200 vfu_drop vfu_eco vfu
CI_LOG_DIR := build/ci
CI_RUN = CI_CPUS='$(CI_CPUS)' CI_LEVELS='$(CI_LEVELS)' CI_LOG_DIR=$(CI_LOG_DIR) .ci/level

ci:
	@rm -rf $(CI_LOG_DIR) && mkdir -p $(CI_LOG_DIR) && date +%s > $(CI_LOG_DIR)/begin
	@$(MAKE) --no-print-directory -k -j -Otarget ci-levels || :
	@seconds=$$(( $$(date +%s) - $$(cat $(CI_LOG_DIR)/begin) )); took="$$((seconds / 60)) min $$((seconds % 60)) s"; \
	failed=""; for level in $(CI_LEVELS); do test -f $(CI_LOG_DIR)/$$level.pass || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "FAIL make ci after $$took:$$failed"; exit 1; fi; \
	echo "ci: every check passed on all seven levels in $$took"

ci-levels: $(foreach level,$(CI_LEVELS),$(CI_LOG_DIR)/$(level).pass)

$(CI_LOG_DIR)/floorplan.pass:
	@$(CI_RUN) vfu build/flow/2_5_power.odb
	@touch $@

$(CI_LOG_DIR)/vfu.pass: $(CI_LOG_DIR)/floorplan.pass
	@$(CI_RUN) vfu ci-level
	@touch $@

$(CI_LOG_DIR)/vfu_drop.pass: drop-src $(CI_LOG_DIR)/floorplan.pass
	@$(CI_RUN) vfu_drop ci-level
	@touch $@

$(CI_LOG_DIR)/vfu_1200.pass: grade-src $(CI_LOG_DIR)/floorplan.pass
	@$(CI_RUN) vfu_1200 ci-level
	@touch $@

$(CI_LOG_DIR)/vfu_lp.pass: lp-src $(CI_LOG_DIR)/floorplan.pass
	@$(CI_RUN) vfu_lp ci-level
	@touch $@

$(CI_LOG_DIR)/vfu_x2.pass: x2-src
	@$(CI_RUN) vfu_x2 ci-level
	@touch $@

$(CI_LOG_DIR)/vfu_1333.pass: grade1333-src $(CI_LOG_DIR)/floorplan.pass
	@$(CI_RUN) vfu_1333 ci-level
	@touch $@

$(CI_LOG_DIR)/vfu_eco.pass: eco-src $(CI_LOG_DIR)/floorplan.pass
	@$(CI_RUN) vfu_eco ci-level
	@touch $@

# ONE LEVEL AT A TIME
ci-level: settings-check settings-check-bad ci-bench ci-flow equiv-ci ci-early floorplan-check floorplan-check-bad

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_function_$(LEVEL)

ci-flow: place-ci flow

ci-early: $(FLOW_DIR)/3_2_stitch.checked
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(FLOW_DIR)/3_2_stitch.def --out $(SIGNOFF_DIR)/ci_early_$(LEVEL)

ci-drop: drop-src build/flow/2_5_power.odb
	@$(DROP_MAKE) ci-level

ci-eco: eco-src build/flow/2_5_power.odb
	@$(ECO_MAKE) ci-level

ci-grade: grade-src build/flow/2_5_power.odb
	@$(GRADE_MAKE) ci-level

ci-lp: lp-src build/flow/2_5_power.odb
	@$(LP_MAKE) ci-level

ci-x2: x2-src
	@$(X2_MAKE) ci-level

ci-1333: grade1333-src build/flow/2_5_power.odb
	@$(G1333_MAKE) ci-level

include checks/checks.mk
include eco/drop_loop.mk
include eco/drop.mk
include eco/freeze.mk
include grade/grade.mk
include lp/lp.mk
include x2/x2.mk
include grade1333/grade1333.mk
include flow/mtbf.mk

# ---------------------------------------------------------------------------
# SIGN-OFF
# ---------------------------------------------------------------------------
.PHONY: signoff signoff-level signoff-record drop-backend

# The whole flow to GDS, the ECO stage, the sign-off command and the
# project's own checks, each also seen to fail its bad input, for the base,
# the drop, revision 3, the 1,200 MHz grade, revision 4, the derivative
# with 64 bricks a lane and the 1,333 MHz grade, whose frozen check reads
# revision 4's final layout. From a clean checkout it rebuilds every result. A
# failure of one level does not stop the next one that can run, so that all
# are judged. A release sets SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-level || failed="$$failed vfu"; \
	$(MAKE) --no-print-directory drop-src build/flow/2_5_power.odb && $(DROP_MAKE) signoff-level || failed="$$failed vfu_drop"; \
	$(MAKE) --no-print-directory eco-src build/flow/2_5_power.odb && $(ECO_MAKE) signoff-level || failed="$$failed vfu_eco"; \
	$(MAKE) --no-print-directory grade-src build/flow/2_5_power.odb && $(GRADE_MAKE) signoff-level || failed="$$failed vfu_1200"; \
	$(MAKE) --no-print-directory lp-src build/flow/2_5_power.odb && $(LP_MAKE) signoff-level || failed="$$failed vfu_lp"; \
	$(MAKE) --no-print-directory x2-src && $(X2_MAKE) signoff-level || failed="$$failed vfu_x2"; \
	$(MAKE) --no-print-directory grade1333-src build/flow/2_5_power.odb && $(G1333_MAKE) signoff-level || failed="$$failed vfu_1333"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff: all seven levels"

signoff-level: backend $(LEVEL_PREPARE)
	@$(MAKE) --no-print-directory eco
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(LEVEL)
	@$(MAKE) --no-print-directory own-checks
	@$(MAKE) --no-print-directory own-checks-bad

signoff-record: backend
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/$(LEVEL)

drop-backend: drop-src build/flow/2_5_power.odb
	@$(DROP_MAKE) backend
