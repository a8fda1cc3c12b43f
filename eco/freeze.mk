# ---------------------------------------------------------------------------
# COUNTER FREEZE ECO: SOURCES
# ---------------------------------------------------------------------------
# Revision 3 is the drop's sources with the freeze patches on top, in a copy
# of its own. The drop's copy and its patches stay as they are.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(DROP_PATCHES) $(wildcard eco/freeze/rtl.patch eco/freeze/bench.patch)
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(shell find $(filter-out design.json,$(DROP_COPIED)) -type f)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(DROP_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [prefix + f for f in d["bench"]["inc"]]; \
	  d["model"] = prefix + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

# ---------------------------------------------------------------------------
# COUNTER FREEZE ECO: UNIT TEST
# ---------------------------------------------------------------------------
# The core registers alone, with counters set next to the top by deposit.
# FREEZE_UNIT_RTL may name another copy of the RTL, to see the test fail on it.
FREEZE_UNIT_RTL ?= $(ECO_SRC)/rtl
FREEZE_UNIT_LOG := $(ECO_DIR)/unit/freeze_counter.log

.PHONY: eco-unit-test

eco-unit-test: $(ECO_DESIGN)
	@mkdir -p $(dir $(FREEZE_UNIT_LOG))
	$(call expect_pass,$(FREEZE_UNIT_LOG),$(call SIM_RUN,freeze_counter_tb,,$(FREEZE_UNIT_RTL)/vfu_sync.sv \
	  $(FREEZE_UNIT_RTL)/vfu_core_regs.sv $(ECO_SRC)/tests/cases/freeze_counter_tb.sv))

# The bad input is the core registers with the freeze taken off the miss
# counters' enable, so that they count while frozen.
FREEZE_BAD_RTL := $(ECO_DIR)/unit/bad_rtl

.PHONY: eco-unit-test-bad

eco-unit-test-bad: $(ECO_DESIGN)
	@rm -rf $(FREEZE_BAD_RTL) && mkdir -p $(FREEZE_BAD_RTL)
	@cp $(ECO_SRC)/rtl/vfu_sync.sv $(FREEZE_BAD_RTL)/
	@sed 's/end else if (miss_event\[lane\] \&\& !freeze_q \&\&/end else if (miss_event[lane] \&\&/' \
	  $(ECO_SRC)/rtl/vfu_core_regs.sv > $(FREEZE_BAD_RTL)/vfu_core_regs.sv
	@! cmp -s $(ECO_SRC)/rtl/vfu_core_regs.sv $(FREEZE_BAD_RTL)/vfu_core_regs.sv || { echo "FAIL the bad copy equals the RTL"; exit 1; }
	$(call expect_fail,$(ECO_DIR)/unit/freeze_counter_bad.log,$(call SIM_RUN,freeze_counter_tb,,$(FREEZE_BAD_RTL)/vfu_sync.sv \
	  $(FREEZE_BAD_RTL)/vfu_core_regs.sv $(ECO_SRC)/tests/cases/freeze_counter_tb.sv),core registers that count while frozen)

ifeq ($(LEVEL),vfu_eco)
OWN_CHECKS += eco-unit-test
OWN_CHECKS_BAD += eco-unit-test-bad
endif
