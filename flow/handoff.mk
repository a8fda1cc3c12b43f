# ---------------------------------------------------------------------------
# HAND-OFF VIEWS
# ---------------------------------------------------------------------------
# Views of a signed-off level, each read back by the open tools. A level is
# added by $(call handoff_rules,LEVEL,FLOW_FOLDER), which takes the layout
# from FLOW_FOLDER and the extraction from build/signoff/LEVEL.
HANDOFF_DIR := build/handoff
HANDOFF_CPUS ?= 12-13
HANDOFF_THREADS ?= 2
HANDOFF_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
HANDOFF_MODES := func shift
HANDOFF_CORNERS_func := SS TT FF
HANDOFF_CORNERS_shift := SS FF
HANDOFF_LAYERS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_PORTS := upd_data[4] fill_valid scan_in[0] out_valid[0] ring_out_data[0] scan_out[0]
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_TIMER = taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON = taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) -B
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Outputs that the sign-off configuration of level $(1) lists as constant
handoff_constant = $(shell python3 -c 'import tomllib; d = tomllib.load(open("signoff/$(1).toml", "rb")); \
  print(" ".join(n for a in d.get("allow", []) if a["what"] == "constant_output" for n in a["names"]))')

.PHONY: handoff handoff-bad

# Runs a command into a log, and shows the log's end if it fails.
# $(1) log, $(2) command
define handoff_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL $(notdir $(1)), see $(1)"; exit 1; }
endef

# Runs a read-back on a bad input, which must fail.
# $(1) log, $(2) command, $(3) what the bad input is
define handoff_refuse
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then tail -5 $(1); echo "the read-back passed $(3)"; exit 1; fi
	@grep -E -m1 "^FAIL|Error|ERROR" $(1) || { tail -10 $(1); echo "the read-back stopped without a reason on $(3)"; exit 1; }
	@echo "the read-back refused $(3), as it must"
endef

# SEQUENTIAL LIBRARIES FOR THE OPEN TIMER
# The clock gates lose the condition on their GCLK arcs (see timer.tcl).
HANDOFF_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
$(HANDOFF_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q '$(HANDOFF_GATE_CONDITION)' $< || { echo "no clock gate condition in $<"; exit 1; }
	@sed '/$(HANDOFF_GATE_CONDITION)/d' $< > $@
HANDOFF_SEQ_LIBS = $(addprefix $(HANDOFF_DIR)/lib/,$(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)))

# LEVEL
# $(1) level, $(2) flow folder
define handoff_level
.PHONY: handoff-$(1) handoff-bad-$(1)
handoff: handoff-$(1)
handoff-bad: handoff-bad-$(1)

# The views come only from the layout that the sign-off run passed.
$(HANDOFF_DIR)/$(1)/signed_off: build/signoff/$(1)/report.json $(HANDOFF_SCRIPTS)/signed_off.py
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/logs/signed_off.log,python3 -B $(HANDOFF_SCRIPTS)/signed_off.py \
	  --report $$< --layout $(2)/6_final.def $(2)/6_final.gds)
	@touch $$@

$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).gds: $(HANDOFF_DIR)/$(1)/signed_off
	@cp $(2)/6_final.gds $$@

$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_DIR)/$(1)/signed_off
	@cp build/signoff/$(1)/parasitics/$$*.spef $$@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).raw.lef $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).pg.v &: \
  $(HANDOFF_DIR)/$(1)/signed_off $(HANDOFF_SCRIPTS)/views.tcl $(FLOW_SETTINGS)
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/logs/views.log,HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_DEF=$(2)/6_final.def \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) $$(call PNR_STAGE,$(HANDOFF_SCRIPTS)/views.tcl))

$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).lef: $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).raw.lef $(HANDOFF_SCRIPTS)/obstructions.py
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/logs/obstructions.log,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/obstructions.py \
	  --tech-lef $(HANDOFF_TECH_LEF) --raw $$< --layers $(HANDOFF_LAYERS) --out $$@)

# READ-BACK OF THE ABSTRACT AND THE GDS
$(HANDOFF_DIR)/$(1)/readback/lef.ok: $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).lef $(HANDOFF_SCRIPTS)/read_lef.tcl
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/readback/lef.log,HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_LAYERS="$(HANDOFF_LAYERS)" \
	  HANDOFF_DEF=$(2)/6_final.def HANDOFF_LEF=$$< $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/read_lef.tcl)
	@grep -E "^(PASS|FAIL)" $(HANDOFF_DIR)/$(1)/readback/lef.log > $$@

$(HANDOFF_DIR)/$(1)/readback/gds.ok: $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).gds $(HANDOFF_SCRIPTS)/read_gds.py
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/readback/gds.log,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/read_gds.py \
	  --gds $$< --def $(2)/6_final.def --top $(HANDOFF_TOP) --black-box 'fake.*')
	@cp $(HANDOFF_DIR)/$(1)/readback/gds.log $$@

# SPARE MAP
# Every spare cell of the signed-off layout with its place and state, for
# the functional changes that may follow.
$(HANDOFF_DIR)/$(1)/spare_map.csv: $(HANDOFF_DIR)/$(1)/signed_off flow/spare_map.py
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/logs/spare_map.log,$(HANDOFF_PYTHON) flow/spare_map.py \
	  --def $(2)/6_final.def --lef $(HANDOFF_CELL_LEFS) --out $$@)

$(HANDOFF_DIR)/$(1)/readback/spare_map.ok: $(HANDOFF_DIR)/$(1)/spare_map.csv flow/spare_map.py
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/readback/spare_map.log,$(HANDOFF_PYTHON) flow/spare_map.py \
	  --def $(2)/6_final.def --check $$<)
	@grep -E "^(PASS|FAIL)" $(HANDOFF_DIR)/$(1)/readback/spare_map.log > $$@

$(HANDOFF_DIR)/$(1)/accuracy.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS_$(mode)),\
  $(HANDOFF_DIR)/$(1)/readback/model_$(mode)_$(corner).tsv $(HANDOFF_DIR)/$(1)/readback/block_$(mode)_$(corner).tsv)) \
  $(HANDOFF_SCRIPTS)/accuracy.py
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/logs/accuracy.log,python3 -B $(HANDOFF_SCRIPTS)/accuracy.py --level $(1) \
	  --dir $(HANDOFF_DIR)/$(1)/readback --out $$@ \
	  --runs $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS_$(mode)),$(mode)_$(corner))))

handoff-$(1): $(HANDOFF_DIR)/$(1)/readback/lef.ok $(HANDOFF_DIR)/$(1)/readback/gds.ok $(HANDOFF_DIR)/$(1)/accuracy.txt \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).pg.v $(HANDOFF_DIR)/$(1)/readback/spare_map.ok \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS_$(mode)),$(HANDOFF_DIR)/$(1)/readback/sdc_$(mode)_$(corner).ok))
	@cat $(HANDOFF_DIR)/$(1)/readback/*.ok
	@echo "handoff $(1): every view read back"

# BAD INPUTS
# A truncated abstract, the writer's own abstract with its pins under the
# blockage, a truncated model, constraints on a port that the block lacks,
# a truncated GDS and a spare map short of its last row.
handoff-bad-$(1): $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).gds \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_func_SS.lib $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_func.sdc \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_SS.spef $(HANDOFF_DIR)/$(1)/spare_map.csv $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_DIR)/$(1)/bad
	@head -c $$$$(( $$$$(stat -c %s $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).lef) / 2 )) $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).lef \
	  > $(HANDOFF_DIR)/$(1)/bad/truncated.lef
	$$(call handoff_refuse,$(HANDOFF_DIR)/$(1)/bad/truncated_lef.log,HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_LAYERS="$(HANDOFF_LAYERS)" \
	  HANDOFF_DEF=$(2)/6_final.def HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/bad/truncated.lef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/read_lef.tcl,a truncated abstract)
	$$(call handoff_refuse,$(HANDOFF_DIR)/$(1)/bad/raw_lef.log,HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_LAYERS="$(HANDOFF_LAYERS)" \
	  HANDOFF_DEF=$(2)/6_final.def HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).raw.lef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/read_lef.tcl,the abstract as the writer gives it)
	@head -c $$$$(( $$$$(stat -c %s $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_func_SS.lib) / 2 )) \
	  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_func_SS.lib > $(HANDOFF_DIR)/$(1)/bad/truncated.lib
	$$(call handoff_refuse,$(HANDOFF_DIR)/$(1)/bad/truncated_lib.log,HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/bad/truncated.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_func.sdc HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/bad \
	  HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_TIMES=$(HANDOFF_DIR)/$(1)/bad/truncated.tsv \
	  HANDOFF_CONSTANT="$(call handoff_constant,$(1))" $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_model.tcl,a truncated model)
	@sed 's/get_ports {fill_valid}/get_ports {fill_valid_n}/' $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_func.sdc \
	  > $(HANDOFF_DIR)/$(1)/bad/renamed_port.sdc
	$$(call handoff_refuse,$(HANDOFF_DIR)/$(1)/bad/renamed_port.log,HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_CORNER=SS \
	  HANDOFF_LIB_DIR=$(HANDOFF_DIR)/lib HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_SS.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/bad/renamed_port.sdc \
	  HANDOFF_CONSTANT="$(call handoff_constant,$(1))" $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_block.tcl,constraints on a port that the block lacks)
	@head -c $$$$(( $$$$(stat -c %s $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).gds) / 2 )) $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).gds \
	  > $(HANDOFF_DIR)/$(1)/bad/truncated.gds
	$$(call handoff_refuse,$(HANDOFF_DIR)/$(1)/bad/truncated_gds.log,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/read_gds.py \
	  --gds $(HANDOFF_DIR)/$(1)/bad/truncated.gds --def $(2)/6_final.def --top $(HANDOFF_TOP) --black-box 'fake.*',a truncated GDS)
	@head -n -1 $(HANDOFF_DIR)/$(1)/spare_map.csv > $(HANDOFF_DIR)/$(1)/bad/short_spare_map.csv
	$$(call handoff_refuse,$(HANDOFF_DIR)/$(1)/bad/short_spare_map.log,$(HANDOFF_PYTHON) flow/spare_map.py \
	  --def $(2)/6_final.def --check $(HANDOFF_DIR)/$(1)/bad/short_spare_map.csv,a spare map short of one row)
endef

# MODE
# $(1) level, $(2) mode
# The grades read their functional constraints through a file that sets
# the clock and then reads the common one.
handoff_sdc = constraints/$(2)$(if $(filter vfu_1200-func,$(1)-$(2)),_1200)$(if $(filter vfu_1333-func,$(1)-$(2)),_1333).sdc

define handoff_mode
# The models are written from the constraints without their driving cells,
# whose delay the writer would count into every arc. Every file that the
# mode's file reads is copied beside it the same way.
$(HANDOFF_DIR)/$(1)/sdc/$(2)_model.sdc: $(call handoff_sdc,$(1),$(2)) $(wildcard constraints/*.sdc)
	@mkdir -p $$(@D)
	@for file in $(wildcard constraints/*.sdc); do sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done
	@cp $$(@D)/$$(notdir $$<) $$@
	@if grep -n set_driving_cell $$(@D)/*.sdc; then echo "a driving cell is left in $$(@D)"; exit 1; fi

# The delivered constraints stand alone: written out once loaded, with the
# port budgets' reference registers named.
$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(2).sdc: $(call handoff_sdc,$(1),$(2)) $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS_$(2)),$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(corner).spef) \
  $(HANDOFF_SEQ_LIBS) $(HANDOFF_SCRIPTS)/write_sdc.tcl $(HANDOFF_SCRIPTS)/timer.tcl
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/logs/sdc_$(2).log,HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS_$(2))" HANDOFF_LIB_DIR=$(HANDOFF_DIR)/lib \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_CORNER.spef \
	  HANDOFF_SDC=$$< HANDOFF_OUT=$$@ $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/write_sdc.tcl)

# The block's own timing for the accuracy tables takes the delivered
# constraints without their driving cells, as the models were written.
$(HANDOFF_DIR)/$(1)/sdc/$(HANDOFF_TOP)_$(2)_undriven.sdc: $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(2).sdc
	@mkdir -p $$(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
endef

# CORNER OF A MODE
# $(1) level, $(2) flow folder, $(3) mode, $(4) corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(3)_$(4).lib: $(HANDOFF_DIR)/$(1)/sdc/$(3)_model.sdc $(HANDOFF_DIR)/$(1)/signed_off \
  $(HANDOFF_SCRIPTS)/timing_model.tcl $(FLOW_SETTINGS)
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/logs/model_$(3)_$(4).log,HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	  HANDOFF_DEF=$(2)/6_final.def HANDOFF_SPEF=build/signoff/$(1)/parasitics/$(4).spef HANDOFF_SDC=$$< \
	  HANDOFF_LIB=$$@ HANDOFF_THREADS=$(HANDOFF_THREADS) $$(call PNR_STAGE,$(HANDOFF_SCRIPTS)/timing_model.tcl))

# The model as the block's cell in a wrapper of its ports.
$(HANDOFF_DIR)/$(1)/readback/model_$(3)_$(4).tsv: $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(3)_$(4).lib \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(3).sdc $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v \
  $(HANDOFF_SCRIPTS)/read_model.tcl $(HANDOFF_SCRIPTS)/timer.tcl
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/readback/model_$(3)_$(4).log,HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_LIB=$$< \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(3).sdc \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/readback HANDOFF_PORTS="$(HANDOFF_PORTS)" HANDOFF_TIMES=$$@.new \
	  HANDOFF_CONSTANT="$(call handoff_constant,$(1))" $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_model.tcl)
	@mv $$@.new $$@

# The netlist with supply pins, its SPEF and the delivered constraints.
$(HANDOFF_DIR)/$(1)/readback/sdc_$(3)_$(4).ok: $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).pg.v \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(4).spef $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(3).sdc \
  $(HANDOFF_SEQ_LIBS) $(HANDOFF_SCRIPTS)/read_block.tcl $(HANDOFF_SCRIPTS)/timer.tcl
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/readback/sdc_$(3)_$(4).log,HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_CORNER=$(4) \
	  HANDOFF_LIB_DIR=$(HANDOFF_DIR)/lib HANDOFF_NETLIST=$$< HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(4).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(3).sdc HANDOFF_CONSTANT="$(call handoff_constant,$(1))" $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_block.tcl)
	@{ echo "$(3) $(4)"; grep -E "^(PASS|FAIL)|^worst slack" $(HANDOFF_DIR)/$(1)/readback/sdc_$(3)_$(4).log; } > $$@

# The netlist without supply pins, its SPEF and the constraints of the model.
$(HANDOFF_DIR)/$(1)/readback/block_$(3)_$(4).tsv: $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(4).spef $(HANDOFF_DIR)/$(1)/sdc/$(HANDOFF_TOP)_$(3)_undriven.sdc \
  $(HANDOFF_SEQ_LIBS) $(HANDOFF_SCRIPTS)/read_block.tcl $(HANDOFF_SCRIPTS)/timer.tcl
	$$(call handoff_run,$(HANDOFF_DIR)/$(1)/readback/block_$(3)_$(4).log,HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_CORNER=$(4) \
	  HANDOFF_LIB_DIR=$(HANDOFF_DIR)/lib HANDOFF_NETLIST=$$< HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_$(4).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(HANDOFF_TOP)_$(3)_undriven.sdc HANDOFF_PORTS="$(HANDOFF_PORTS)" \
	  HANDOFF_TIMES=$$@.new HANDOFF_CONSTANT="$(call handoff_constant,$(1))" $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/read_block.tcl)
	@mv $$@.new $$@
endef

# The layout tool runs on the hand-off's own cores. No flow stage is among
# the prerequisites of these targets, so none inherits the setting.
handoff_cores = $(eval $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).raw.lef $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).v \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP).pg.v: PNR_CPUS = $(HANDOFF_CPUS))$(eval \
  $(HANDOFF_DIR)/$(1)/$(HANDOFF_TOP)_%.lib: PNR_CPUS = $(HANDOFF_CPUS))

handoff_rules = $(eval $(call handoff_level,$(1),$(2)))$(call handoff_cores,$(1))$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_mode,$(1),$(mode)))$(foreach corner,$(HANDOFF_CORNERS_$(mode)),\
  $(eval $(call handoff_corner,$(1),$(2),$(mode),$(corner)))))

$(call handoff_rules,vfu,build/flow)
$(call handoff_rules,vfu_drop,build/drop/flow)
$(call handoff_rules,vfu_eco,build/eco/flow)
$(call handoff_rules,vfu_1200,build/grade/flow)
$(call handoff_rules,vfu_lp,build/lp/flow)
# The derivative's views read its own macro views.
$(HANDOFF_DIR)/vfu_x2/%: FLOW_LEVEL = vfu_x2
$(call handoff_rules,vfu_x2,build/x2/flow)
$(call handoff_rules,vfu_1333,build/grade1333/flow)
