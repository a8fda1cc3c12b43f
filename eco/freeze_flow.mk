# ---------------------------------------------------------------------------
# COUNTER FREEZE ECO: LAYOUT
# ---------------------------------------------------------------------------
# Revision 3 is laid out by one scripted stage on the drop's routed
# database, read with the parasitics of the drop's sign-off. It needs the
# drop's layout and sign-off first, as make signoff runs them. The patch
# rectifies the layout's logic where the synthesis of the changed RTL first
# differs from it, and adds the new registers with their input logic.
ifeq ($(LEVEL),vfu_eco)
# CONTINUOUS INTEGRATION
# CI has no routed drop, so it judges revision 3's function, a synthesis of
# the patched RTL with its equivalence to that RTL, and the constraints on
# that netlist.
.PHONY: ci-eco-level equiv-synth ci-early-synth

ci-eco-level: ci-bench equiv-synth ci-early-synth

equiv-synth: $(FLOW_DIR)/equiv/report.json
$(FLOW_DIR)/1_synth_functional.v: $(FLOW_DIR)/1_synth.v flow/functional_netlist.py
	@python3 -B flow/functional_netlist.py --netlist $< --drop scan_out --out $@
$(eval $(call digest_rule,equiv_report_json,tools/equiv.sh))
$(FLOW_DIR)/equiv/report.json: $(FLOW_DIR)/1_synth_functional.v $(DIGEST_DIR)/equiv_report_json.sha256
	@echo "stage equivalence"
	@$(EQUIV_RUN) $(FLOW_DIR) $< $(LANES) $(RTL_FILES) > $(FLOW_DIR)/equiv.log 2>&1 || { tail -30 $(FLOW_DIR)/equiv.log; exit 1; }

# The synthesized netlist has no spares, so the spares' exceptions give way
# to a file without any.
ci-early-synth: $(FLOW_DIR)/1_synth.v
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $< -D spare_sdc=constraints/eco_spares_none.sdc \
	  --out $(SIGNOFF_DIR)/ci_early_$(LEVEL)

# LAYOUT
ECO_START := build/drop/flow
ECO_START_SIGNOFF := build/signoff/vfu_drop
export ECO_START_DB := $(ECO_START)/6_final.odb
export ECO_START_SPEF_DIR := $(ECO_START_SIGNOFF)/parasitics
export ECO_START_SCAN := $(ECO_START)/scan_chains.txt
export ECO_PATCH := $(FLOW_DIR)/eco_patch.txt
export ECO_SPARE_PATCH := $(FLOW_DIR)/eco_spare_patch.txt
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))

.PHONY: eco-patch

eco-patch: $(ECO_PATCH)

ECO_FINDER = python3 -B flow/eco_rectify.py --liberty $(ECO_LIBERTY) --new $(FLOW_DIR)/1_synth.v --layout $(ECO_START)/6_final.v

$(eval $(call digest_rule,eco_patch_txt,flow/eco_patch.py flow/eco_rectify.py))
$(ECO_PATCH): $(FLOW_DIR)/1_synth.v $(ECO_START)/6_final.odb $(DIGEST_DIR)/eco_patch_txt.sha256
	@echo "stage eco_patch"
	@$(ECO_FINDER) --out $@ --summary $(FLOW_DIR)/eco_patch_summary.txt > $(FLOW_DIR)/eco_patch.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/eco_patch.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/eco_patch.log

# THE PATCH ON SPARES
# Each gate of the patch becomes a free spare gate near it, or a few where
# the clusters hold no such type, and each new register a spare flop of its
# clock. The mapped patch is checked like the patch itself.
export ECO_SPARE_BUILD_SDC := $(FLOW_DIR)/eco_spares.sdc
ECO_SPARE_MAPPER = python3 -B flow/eco_spares.py --patch $(ECO_PATCH) --layout $(ECO_START)/6_final.v \
  --def $(ECO_START)/6_final.def --reach $(shell sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' flow/settings.tcl) \
  --sdc constraints/func.sdc --sdc-out $(ECO_SPARE_BUILD_SDC)

.PHONY: eco-spare-patch
eco-spare-patch: $(ECO_SPARE_PATCH)

$(eval $(call digest_rule,eco_spare_patch_txt,flow/eco_spares.py flow/eco_patch.py flow/eco_rectify.py $(FLOW_SETTINGS) constraints/func.sdc))
$(ECO_SPARE_PATCH): $(ECO_PATCH) $(ECO_START)/6_final.odb $(DIGEST_DIR)/eco_spare_patch_txt.sha256
	@echo "stage eco_spare_patch"
	@$(ECO_SPARE_MAPPER) --out $@ --summary $(FLOW_DIR)/eco_spare_summary.txt > $(FLOW_DIR)/eco_spare_patch.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/eco_spare_patch.log; rm -f $@; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/eco_spare_patch.log
	@$(ECO_FINDER) --check $@ > $(FLOW_DIR)/eco_spare_patch_check.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/eco_spare_patch_check.log; rm -f $@; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/eco_spare_patch_check.log

# CHECK OF THE PATCH
# The layout with the patch applied must equal the new synthesis at every
# register input and output port under random patterns. The bad input is
# the patch with the freeze taken off one rectification gate, which must
# then count while frozen.
.PHONY: eco-patch-check eco-patch-check-bad

eco-patch-check: $(ECO_PATCH) $(ECO_SPARE_PATCH)
	$(call expect_pass,$(CHECKS_DIR)/eco_patch.log,$(ECO_FINDER) --check $(ECO_PATCH))
	$(call expect_pass,$(CHECKS_DIR)/eco_spare_patch.log,$(ECO_FINDER) --check $(ECO_SPARE_PATCH))

eco-patch-check-bad: $(ECO_PATCH) $(ECO_SPARE_PATCH)
	@mkdir -p $(CHECKS_DIR)
	@awk '!done && /^cell eco_rect_[0-9]+ AND2/ { for (i = 4; i <= NF; i++) if ($$i ~ /^A=/) a = substr($$i, 3); \
	  for (i = 4; i <= NF; i++) if ($$i ~ /^B=/) $$i = "B=" a; done = 1 } { print }' $(ECO_PATCH) > $(CHECKS_DIR)/eco_patch_bad.txt
	@! cmp -s $(ECO_PATCH) $(CHECKS_DIR)/eco_patch_bad.txt || { echo "FAIL the bad patch equals the patch"; exit 1; }
	$(call expect_fail,$(CHECKS_DIR)/eco_patch_bad.log,$(ECO_FINDER) --check $(CHECKS_DIR)/eco_patch_bad.txt,\
	  a patch with the freeze taken off one counter event)
	@awk '!done && /^spare / && /B=/ { for (i = 4; i <= NF; i++) if ($$i ~ /^A1?=/) a = substr($$i, index($$i, "=") + 1); \
	  for (i = 4; i <= NF; i++) if ($$i ~ /^B1?=/) $$i = substr($$i, 1, index($$i, "=")) a; done = 1 } { print }' \
	  $(ECO_SPARE_PATCH) > $(CHECKS_DIR)/eco_spare_patch_bad.txt
	@! cmp -s $(ECO_SPARE_PATCH) $(CHECKS_DIR)/eco_spare_patch_bad.txt || { echo "FAIL the bad spare patch equals the patch"; exit 1; }
	$(call expect_fail,$(CHECKS_DIR)/eco_spare_patch_bad.log,$(ECO_FINDER) --check $(CHECKS_DIR)/eco_spare_patch_bad.txt,\
	  a spare patch with one spare gate's second input on its first)

OWN_CHECKS += eco-patch-check
OWN_CHECKS_BAD += eco-patch-check-bad

$(ECO_START_SPEF_DIR)/SS.spef:
	@echo "the ECO reads the parasitics of the drop's sign-off: run make signoff, or the drop's signoff-level"; exit 1

# FROZEN-LAYOUT CONFIGURATION
# The except list and the ECO's targets for sign-off are written from the
# patch summary and the stage's lists. The committed copy must match.
ECO_FROZEN := signoff/vfu_eco_frozen.toml
ECO_SPARE_SDC := constraints/eco_spares.sdc
LEVEL_PREPARE := eco-frozen-config

.PHONY: eco-frozen-config

# Layers that the change leaves as the drop has them: those of the block's
# stack on which no touched net's wiring differs between the start and the
# final DEF (eco_layers.txt). The new wiring runs on M2 to M4 and lands V1
# vias on M1 pins, and the cut takes off V1 to V3 and M2 and M3 pieces
# alone, so that V4 to M7 can be held.
ECO_STACK_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

eco-frozen-config: $(FLOW_DIR)/6_final.odb flow/eco_frozen.py
	@python3 -B flow/eco_frozen.py --summary $(FLOW_DIR)/eco_spare_summary.txt --removed $(FLOW_DIR)/eco_removed.txt \
	  --resized $(FLOW_DIR)/eco_resized.txt --added $(FLOW_DIR)/eco_added.txt --start $(ECO_START)/6_final.def \
	  --stack-layers $(ECO_STACK_LAYERS) --layers $(FLOW_DIR)/eco_layers.txt --spare-patch $(ECO_SPARE_PATCH) \
	  --config signoff/vfu_eco.toml \
	  --out $(FLOW_DIR)/vfu_eco_frozen.toml
	@cmp -s $(FLOW_DIR)/vfu_eco_frozen.toml $(ECO_FROZEN) || { diff $(ECO_FROZEN) $(FLOW_DIR)/vfu_eco_frozen.toml | head -20; \
	  echo "FAIL $(ECO_FROZEN) differs from the one written for this layout ($(FLOW_DIR)/vfu_eco_frozen.toml)"; exit 1; }
	@cmp -s $(FLOW_DIR)/eco_spares.sdc $(ECO_SPARE_SDC) || { diff $(ECO_SPARE_SDC) $(FLOW_DIR)/eco_spares.sdc | head -20; \
	  echo "FAIL $(ECO_SPARE_SDC) differs from the one written for this layout ($(FLOW_DIR)/eco_spares.sdc)"; exit 1; }
	@echo "PASS $(ECO_FROZEN) and $(ECO_SPARE_SDC) match the layout"

# The change is made on the drop's database and written as DEF with its
# touched nets unrouted, beside the shapes of their pins. Every routed net
# is then held as special wiring in a scratch DEF, each touched net with
# its old wiring but for the pieces on the pins that left it. The router
# routes the new nets and a branch to each new load of an old net there,
# from the old net's kept pin nearest to that load. The kept and new wiring
# is spliced back, so that no other wire moves.
export ECO_PATCHED_DEF := $(FLOW_DIR)/6_eco_patched.def
export ECO_HELD_DEF := $(FLOW_DIR)/6_eco_held.def
export ECO_ROUTED_DEF := $(FLOW_DIR)/6_eco_routed.def
export ECO_SPLICED_DEF := $(FLOW_DIR)/6_eco_spliced.def
ECO_HOLD = python3 -B flow/eco_hold.py
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_PLAN := $(FLOW_DIR)/eco_plan.json
ECO_TIE_MASTERS := $(shell sed -n 's/^set spare_tie_\(low\|high\) \([^ ]*\).*/\2/p' flow/settings.tcl)

$(eval $(call digest_rule,6_final_odb,flow/eco_spares.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_hold.py $(BACKEND_COMMON)))
$(FLOW_DIR)/6_final.odb: $(ECO_SPARE_PATCH) $(ECO_START)/6_final.odb $(ECO_START_SPEF_DIR)/SS.spef $(DIGEST_DIR)/6_final_odb.sha256
	$(call run_stage,6_eco_patch,eco_spares)
	@$(ECO_HOLD) hold --def $(ECO_PATCHED_DEF) --touched $(FLOW_DIR)/eco_nets.txt --pins $(FLOW_DIR)/eco_pins.txt \
	  --start $(ECO_START)/6_final.def --lef $(ECO_TECH_LEF) --tie-masters $(ECO_TIE_MASTERS) --plan $(ECO_PLAN) --out $(ECO_HELD_DEF) \
	  > $(FLOW_DIR)/6_eco_hold.log 2>&1 || { tail -5 $(FLOW_DIR)/6_eco_hold.log; exit 1; }
	@grep -E "^(PASS|FAIL|eco hold)" $(FLOW_DIR)/6_eco_hold.log
	$(call run_stage,6_eco_route,eco_route)
	@$(ECO_HOLD) violations --drc $(FLOW_DIR)/reports/eco_held_route_drc.rpt --plan $(ECO_PLAN) \
	  > $(FLOW_DIR)/6_eco_violations.log 2>&1 || { tail -12 $(FLOW_DIR)/6_eco_violations.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/6_eco_violations.log
	@$(ECO_HOLD) splice --def $(ECO_PATCHED_DEF) --routed $(ECO_ROUTED_DEF) --plan $(ECO_PLAN) --pins $(FLOW_DIR)/eco_pins.txt \
	  --lef $(ECO_TECH_LEF) --out $(ECO_SPLICED_DEF) \
	  > $(FLOW_DIR)/6_eco_splice.log 2>&1 || { tail -5 $(FLOW_DIR)/6_eco_splice.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/6_eco_splice.log
	$(call run_stage,6_final,eco_final)
	@$(ECO_HOLD) layers --start $(ECO_START)/6_final.def --final $(FLOW_DIR)/6_final.def --touched $(FLOW_DIR)/eco_nets.txt \
	  --lef $(ECO_TECH_LEF) --out $(FLOW_DIR)/eco_layers.txt --report $(FLOW_DIR)/reports/eco_wiring.txt \
	  > $(FLOW_DIR)/6_eco_layers.log 2>&1 || { tail -5 $(FLOW_DIR)/6_eco_layers.log; exit 1; }
	@grep -E "^(FAIL|eco layers)" $(FLOW_DIR)/6_eco_layers.log
endif

# CHECK OF THE WIRING RULE
# Every other net keeps its wiring, each touched net that keeps its old
# wiring loses only the cut pieces, and all new wiring lies on the routing
# layers of the change, with V1 landing on the pins' M1. The bad input is
# the final DEF with one M5 wire of a touched net's old wiring moved by a
# track.
ifeq ($(LEVEL),vfu_eco)
.PHONY: eco-wiring-check eco-wiring-check-bad

ECO_NEW_LAYERS := M1 V1 M2 V2 M3 V3 M4
ECO_WIRING_CHECK = $(ECO_HOLD) check --start $(ECO_START)/6_final.def --touched $(FLOW_DIR)/eco_nets.txt \
  --lef $(ECO_TECH_LEF) --plan $(ECO_PLAN) --new-layers $(ECO_NEW_LAYERS)

eco-wiring-check: $(FLOW_DIR)/6_final.odb
	$(call expect_pass,$(CHECKS_DIR)/eco_wiring.log,$(ECO_WIRING_CHECK) --final $(FLOW_DIR)/6_final.def)

eco-wiring-check-bad: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	@awk 'FNR == NR { touched[$$1] = 1; next } /^ +- / { net = $$2; gsub(/\\/, "", net) } \
	  !done && (net in touched) && $$1 == "NEW" && $$2 == "M5" && $$3 == "(" && $$7 == "(" { \
	  $$4 += 36; if ($$8 != "*") $$8 += 36; $$0 = "      " $$0; done = 1 } { print }' \
	  $(FLOW_DIR)/eco_nets.txt $(FLOW_DIR)/6_final.def > $(CHECKS_DIR)/eco_final_bad.def
	@! cmp -s $(FLOW_DIR)/6_final.def $(CHECKS_DIR)/eco_final_bad.def || { echo "FAIL the bad DEF equals the final one"; exit 1; }
	$(call expect_fail,$(CHECKS_DIR)/eco_wiring_bad.log,$(ECO_WIRING_CHECK) --final $(CHECKS_DIR)/eco_final_bad.def,\
	  a final DEF with one M5 wire of a touched net moved by a track)

OWN_CHECKS += eco-wiring-check
OWN_CHECKS_BAD += eco-wiring-check-bad
endif

# PICTURE OF THE CHANGE
# The nets that the change touched, with the spares that it used, over
# the drop's layout as the change left it, and the used spares alone.
ifeq ($(LEVEL),vfu_eco)
.PHONY: eco-change-picture

eco-change-picture: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/reports
	@cut -d' ' -f1 $(FLOW_DIR)/eco_spares_used.txt > $(FLOW_DIR)/reports/eco_picture_cells.txt
	@cp $(FLOW_DIR)/eco_nets.txt $(FLOW_DIR)/reports/eco_picture_nets.txt
	@$(MAKE) --no-print-directory eco-picture ECO_PICTURE_CELLS=$(FLOW_DIR)/reports/eco_picture_cells.txt \
	  ECO_PICTURE_NETS=$(FLOW_DIR)/reports/eco_picture_nets.txt ECO_PICTURE_OUT=$(FLOW_DIR)/reports/eco_change.png \
	  ECO_PICTURE_CELLS_OUT=$(FLOW_DIR)/reports/eco_cells.png
endif
