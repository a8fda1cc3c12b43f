# ---------------------------------------------------------------------------
# SYNTHESIS OF THE DROP'S FUSION LOOP BESIDE THE BASE'S
# ---------------------------------------------------------------------------
DROP_TRIAL_DIR := build/drop_trial
DROP_TRIAL_PATCH := eco/drop/rtl.patch
DROP_TRIAL_FILES = $(patsubst rtl/%,$(DROP_TRIAL_DIR)/rtl/%,$(RTL_FILES))
DROP_TRIAL_SDC := constraints/flow.sdc constraints/synthesis.sdc
DROP_TRIAL_CPUS ?= 0-3

# The loop starts at R5 and at the registers that select and carry the bypass
# word, and it ends at the fused word.
DROP_LOOP_FROM := g_lane*.u_lane.r5_* g_lane*.u_lane.r4_use_r5* g_lane*.u_lane.r4_word*
DROP_LOOP_TO := g_lane*.u_lane.r5_word*

.PHONY: drop-loop-trial drop-loop-trial-clean

drop-loop-trial: $(DROP_TRIAL_DIR)/base/paths_clock.txt $(DROP_TRIAL_DIR)/drop/paths_clock.txt
	@printf '%-6s %8s %12s %12s\n' design cells "slack bound" "slack clock"
	@for design in base drop; do \
	  printf '%-6s %8s %12s %12s\n' $$design \
	    $$(awk '$$1 == "cells" {print $$2}' $(DROP_TRIAL_DIR)/$$design/synth_results.txt) \
	    $$(awk '$$2 == "slack" {print $$1; exit}' $(DROP_TRIAL_DIR)/$$design/paths_bound.txt) \
	    $$(awk '$$2 == "slack" {print $$1; exit}' $(DROP_TRIAL_DIR)/$$design/paths_clock.txt); \
	done
	@echo "worst loop paths in $(DROP_TRIAL_DIR)/base and $(DROP_TRIAL_DIR)/drop, paths_bound.txt and paths_clock.txt"

# A fresh copy of the committed RTL takes the patch, so a second run never
# patches twice.
$(DROP_TRIAL_DIR)/rtl/.patched: $(RTL_FILES) $(DROP_TRIAL_PATCH)
	@rm -rf $(DROP_TRIAL_DIR)/rtl
	@mkdir -p $(DROP_TRIAL_DIR)
	@cp -r rtl $(DROP_TRIAL_DIR)/rtl
	@patch -s -p1 -d $(DROP_TRIAL_DIR) < $(DROP_TRIAL_PATCH)
	@touch $@

$(DROP_TRIAL_DIR)/base/paths_clock.txt: design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk $(DROP_TRIAL_SDC)
	@mkdir -p $(@D)
	@echo "trial synthesis, base"
	@taskset -c $(DROP_TRIAL_CPUS) $(call SYNTH_PATHS_RUN,$(@D),$(LANES),$(DROP_TRIAL_SDC),$(RTL_FILES),$(DROP_LOOP_FROM),$(DROP_LOOP_TO)) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(DROP_TRIAL_DIR)/drop/paths_clock.txt: $(DROP_TRIAL_DIR)/rtl/.patched tools/synth.tcl tools/tools.mk $(DROP_TRIAL_SDC)
	@mkdir -p $(@D)
	@echo "trial synthesis, drop"
	@taskset -c $(DROP_TRIAL_CPUS) $(call SYNTH_PATHS_RUN,$(@D),$(LANES),$(DROP_TRIAL_SDC),$(DROP_TRIAL_FILES),$(DROP_LOOP_FROM),$(DROP_LOOP_TO)) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

drop-loop-trial-clean:
	rm -rf $(DROP_TRIAL_DIR)
