# ---------------------------------------------------------------------------
# PROJECT CHECKS ON THE FINAL LAYOUT
# ---------------------------------------------------------------------------
CHECKS_DIR := $(LEVEL_BUILD)/checks
# -B keeps the scripts' byte code out of the source tree.
CHECK_PYTHON := python3 -B
FINAL_NETLIST := $(FLOW_DIR)/6_final.v
FINAL_DEF := $(FLOW_DIR)/6_final.def
SCAN_RECORD := $(FLOW_DIR)/scan_chains.txt
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS := models/fakeram_32x46.v models/$(PAYLOAD_MASTER).v
NETLIST_MODELS = $(KIT_MODELS) $(CHECKS_DIR)/vt_cells.v $(MACRO_MODELS)
OWN_CHECKS := scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check
OWN_CHECKS_BAD := scan-shift-check-bad reset-x-check-bad slvt-check-bad floorplan-check-bad clock-tree-check-bad

.PHONY: own-checks own-checks-bad frozen-floorplan-check frozen-floorplan-check-bad scan-shift-check scan-shift-check-bad reset-x-check reset-x-check-bad \
  slvt-check slvt-check-bad

# Runs a command into a log and passes only on success with a PASS line.
# $(1) log, $(2) command
define expect_pass
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); } > $(1) 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)|^ERROR|broken|differs" $(1); \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS" $(1); then \
	    echo "FAIL $(notdir $(1)): exit $$status, see $(1)"; exit 1; fi
endef

# Runs a check on a bad input, which must fail with a FAIL line.
# $(1) log, $(2) command, $(3) what the bad input is
define expect_fail
	@mkdir -p $(CHECKS_DIR)
	@if { $(2); } > $(1) 2>&1; then tail -5 $(1); echo "the check passed $(3)"; exit 1; fi
	@grep -E "^FAIL|^ERROR" $(1) || { tail -20 $(1); echo "the check stopped without a verdict on $(3)"; exit 1; }
	@echo "the check failed $(3), as it must"
endef

# The kit has models for its RVT cells alone.
$(CHECKS_DIR)/vt_cells.v: checks/vt_cells.py $(KIT_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) checks/vt_cells.py --out $@ $(KIT_MODELS)

# SCAN SHIFT
# Lengths and polarity come from the stitch record and the final netlist,
# whatever netlist is simulated. $(1) run folder, $(2) netlist simulated
scan_shift = $(CHECK_PYTHON) checks/scan_trace.py --netlist $(FINAL_NETLIST) --record $(SCAN_RECORD) \
  --out $(CHECKS_DIR)/$(1)/scan_chains.svh && \
  $(call SIM_NETLIST_RUN,scan_shift_tb,$(CHECKS_DIR)/$(1),$(NETLIST_MODELS) $(2) tests/scan/scan_shift_tb.sv)

scan-shift-check: $(FLOW_DIR)/6_final.odb $(CHECKS_DIR)/vt_cells.v checks/scan_trace.py tests/scan/scan_shift_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(call expect_pass,$(CHECKS_DIR)/scan_shift.log,$(call scan_shift,scan_shift,$(FINAL_NETLIST)))

# Two flops on chains 3 and 7 swap their scan inputs, so each chain takes
# the other's tail.
scan-shift-check-bad: $(FLOW_DIR)/6_final.odb $(CHECKS_DIR)/vt_cells.v checks/scan_bad.py checks/scan_trace.py
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@$(CHECK_PYTHON) checks/scan_bad.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/scan_shift_bad/6_final.v
	$(call expect_fail,$(CHECKS_DIR)/scan_shift_bad.log,\
	  $(call scan_shift,scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad/6_final.v),a netlist with two links swapped)

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# Revision 4's core reset synchronizer, which the derivative and the
# 1,333 MHz grade keep, has four flops, so its outputs are cleared one edge
# later than on the other levels.
CORE_SYNC_STAGES := $(if $(filter vfu_lp vfu_x2 vfu_1333,$(LEVEL)),4,3)
reset_x_netlist = $(call SIM_NETLIST_RUN,reset_x_tb,,+view=netlist +core_sync_stages=$(CORE_SYNC_STAGES) \
  $(NETLIST_MODELS) $(1) tests/cases/reset_x_tb.sv)

reset-x-check: $(FLOW_DIR)/6_final.odb $(CHECKS_DIR)/vt_cells.v tests/cases/reset_x_tb.sv $(RTL_FILES)
	$(call expect_pass,$(CHECKS_DIR)/reset_x_rtl.log,\
	  $(call SIM_RUN,reset_x_tb,,+view=rtl +core_sync_stages=$(CORE_SYNC_STAGES) $(wildcard tb/cells/*.v) $(MACRO_MODELS) \
	    $(RTL_FILES) tests/cases/reset_x_tb.sv))
	$(call expect_pass,$(CHECKS_DIR)/reset_x_netlist.log,$(call reset_x_netlist,$(FINAL_NETLIST)))

# One cut leaves fill_ready unknown for two edges. The other leaves
# ring_out_valid known but high while the ring reset is held.
reset-x-check-bad: $(FLOW_DIR)/6_final.odb $(CHECKS_DIR)/vt_cells.v checks/reset_bad.py tests/cases/reset_x_tb.sv
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	@$(CHECK_PYTHON) checks/reset_bad.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/reset_x_bad/fill_ready.v \
	  --flop u_fill_drain.u_fill_skid.fill_ready_q
	$(call expect_fail,$(CHECKS_DIR)/reset_x_bad_fill_ready.log,\
	  $(call reset_x_netlist,$(CHECKS_DIR)/reset_x_bad/fill_ready.v),a netlist with the reset of fill_ready cut)
	@$(CHECK_PYTHON) checks/reset_bad.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/reset_x_bad/ring_out_valid.v \
	  --flop u_ring_node.ring_out_valid_q
	$(call expect_fail,$(CHECKS_DIR)/reset_x_bad_ring_out_valid.log,\
	  $(call reset_x_netlist,$(CHECKS_DIR)/reset_x_bad/ring_out_valid.v),a netlist with the reset of ring_out_valid cut)

# SLVT SHARE
slvt-check: $(FLOW_DIR)/6_final.odb checks/slvt_share.py
	$(call expect_pass,$(CHECKS_DIR)/slvt_share.log,$(CHECK_PYTHON) checks/slvt_share.py --def $(FINAL_DEF))

slvt-check-bad: $(FLOW_DIR)/6_final.odb checks/slvt_share.py tests/cases/slvt_bad.def
	$(call expect_fail,$(CHECKS_DIR)/slvt_share_bad.log,\
	  $(CHECK_PYTHON) checks/slvt_share.py --def tests/cases/slvt_bad.def,a list with 40% SLVT)
	$(call expect_fail,$(CHECKS_DIR)/slvt_share_limit.log,\
	  $(CHECK_PYTHON) checks/slvt_share.py --def $(FINAL_DEF) --limit 1,the final layout against a 1% limit)

# SRAM CLOCK GATES
# Revision 4's bench runs with a second top that compares each SRAM clock
# pin's edges with its port enable, and each lane's bank enables with one
# bank a port. The bench's own outputs cannot show either fault.
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["bench"]["files"]))')
BENCH_DIR = $(dir $(firstword $(BENCH_FILES)))
MACRO_CLOCK_TESTS := fill workload
# The derivative's probe watches both table memories of each lane.
MACRO_CLOCK_PROBE := tests/cases/macro_clock_check$(if $(filter vfu_x2,$(LEVEL)),_x2).sv
macro_clock_run = $(call SIM_RUN,vfu_tb --top macro_clock_check,$(BENCH_DIR),$(wildcard $(BENCH_DIR)cells/*.v) \
  $(MACRO_MODELS) $(1) $(BENCH_FILES) $(MACRO_CLOCK_PROBE) +test=$(2) +seed=2)

macro-clock-check: $(DESIGN_JSON) $(MACRO_CLOCK_PROBE)
	@for test in $(MACRO_CLOCK_TESTS); do \
	  $(MAKE) --no-print-directory macro-clock-test MACRO_CLOCK_TEST=$$test || exit 1; done

.PHONY: macro-clock-check macro-clock-check-bad macro-clock-test
macro-clock-test:
	$(call expect_pass,$(CHECKS_DIR)/macro_clock_$(MACRO_CLOCK_TEST).log,$(call macro_clock_run,$(RTL_FILES),$(MACRO_CLOCK_TEST)))
	@grep -q "^BENCH PASS" $(CHECKS_DIR)/macro_clock_$(MACRO_CLOCK_TEST).log || { echo "FAIL the bench under the clock check"; exit 1; }

# One copy holds every read gate open, the other reads every bank in every
# cycle, as the bench's surviving mutants of each kind do.
MACRO_CLOCK_BAD := $(CHECKS_DIR)/macro_clock_bad
macro-clock-check-bad: $(DESIGN_JSON) $(MACRO_CLOCK_PROBE)
	@rm -rf $(MACRO_CLOCK_BAD) && mkdir -p $(MACRO_CLOCK_BAD)/open $(MACRO_CLOCK_BAD)/crowded
	@cp $(RTL_FILES) $(MACRO_CLOCK_BAD)/open/ && cp $(RTL_FILES) $(MACRO_CLOCK_BAD)/crowded/
	@sed -i 's/\.enable(read_enable)/.enable(1'"'"'b1)/' $(MACRO_CLOCK_BAD)/open/vfu_voxel_ram.sv
	@sed -i 's/r2_read_bank\[b\] <= r1_valid .*;/r2_read_bank[b] <= 1'"'"'b1;/' $(MACRO_CLOCK_BAD)/crowded/vfu_lane.sv
	@for kind in open crowded; do ! cmp -s $(MACRO_CLOCK_BAD)/$$kind/vfu_voxel_ram.sv $(filter %/vfu_voxel_ram.sv,$(RTL_FILES)) \
	  || ! cmp -s $(MACRO_CLOCK_BAD)/$$kind/vfu_lane.sv $(filter %/vfu_lane.sv,$(RTL_FILES)) \
	  || { echo "FAIL the $$kind copy equals the RTL"; exit 1; }; done
	$(call expect_fail,$(CHECKS_DIR)/macro_clock_bad_open.log,\
	  $(call macro_clock_run,$(addprefix $(MACRO_CLOCK_BAD)/open/,$(notdir $(RTL_FILES))),fill),RTL with every read gate open)
	$(call expect_fail,$(CHECKS_DIR)/macro_clock_bad_crowded.log,\
	  $(call macro_clock_run,$(addprefix $(MACRO_CLOCK_BAD)/crowded/,$(notdir $(RTL_FILES))),fill),RTL that reads every bank in every cycle)
ifeq ($(LEVEL),vfu_x2)
	@mkdir -p $(MACRO_CLOCK_BAD)/tables && cp $(RTL_FILES) $(MACRO_CLOCK_BAD)/tables/
	@sed -i 's/(hash_index\[5\] == t\[0\])/1'"'"'b1/' $(MACRO_CLOCK_BAD)/tables/vfu_lane.sv
	@! cmp -s $(MACRO_CLOCK_BAD)/tables/vfu_lane.sv $(filter %/vfu_lane.sv,$(RTL_FILES)) || { echo "FAIL the tables copy equals the RTL"; exit 1; }
	$(call expect_fail,$(CHECKS_DIR)/macro_clock_bad_tables.log,\
	  $(call macro_clock_run,$(addprefix $(MACRO_CLOCK_BAD)/tables/,$(notdir $(RTL_FILES))),workload),RTL that reads both table memories for every update)
endif

ifneq ($(filter $(LEVEL),vfu_lp vfu_x2 vfu_1333),)
OWN_CHECKS += macro-clock-check
OWN_CHECKS_BAD += macro-clock-check-bad
endif

# DROP AND ECO AGAINST THE BASE
# The macros and supply grid of the drop and of its ECO must be the base's
# final layout.
BASE_FINAL_DEF := build/flow/6_final.def
# The 1,333 MHz grade keeps revision 4's.
ifeq ($(LEVEL),vfu_1333)
BASE_FINAL_DEF := build/lp/flow/6_final.def
endif

frozen-floorplan-check: $(FLOW_DIR)/6_final.odb checks/frozen_floorplan.py
	$(call expect_pass,$(CHECKS_DIR)/frozen_floorplan.log,\
	  $(CHECK_PYTHON) checks/frozen_floorplan.py --base $(BASE_FINAL_DEF) --def $(FINAL_DEF))

frozen-floorplan-check-bad: $(FLOW_DIR)/6_final.odb checks/frozen_floorplan.py checks/frozen_bad.py
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) checks/frozen_bad.py --def $(FINAL_DEF) --out $(CHECKS_DIR)/frozen_bad.def
	$(call expect_fail,$(CHECKS_DIR)/frozen_floorplan_bad.log,\
	  $(CHECK_PYTHON) checks/frozen_floorplan.py --base $(BASE_FINAL_DEF) --def $(CHECKS_DIR)/frozen_bad.def,\
	  a layout with one macro moved and one strap missing)

ifeq ($(filter $(LEVEL),vfu vfu_x2),)
OWN_CHECKS += frozen-floorplan-check
OWN_CHECKS_BAD += frozen-floorplan-check-bad
endif

# ALL OWN CHECKS
# Every check runs, so that one failure does not hide another.
own-checks:
	@failed=""; for target in $(OWN_CHECKS); do \
	  echo "$$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks: $(OWN_CHECKS)"

own-checks-bad:
	@failed=""; for target in $(OWN_CHECKS_BAD); do \
	  echo "$$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks on bad inputs:$$failed"; exit 1; fi; \
	echo "PASS own checks on bad inputs: every check failed its bad input"
