# ---------------------------------------------------------------------------
# FLOW: CLOCK TREE TO GDS
# ---------------------------------------------------------------------------
BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/$(PAYLOAD_MASTER).lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLOCK_CORNERS := SS FF TT

.PHONY: cts post-cts global-route decap detail-route fill final gds final-picture backend eco \
  clock-tree-check clock-tree-check-bad

cts: $(FLOW_DIR)/4_1_cts.odb
post-cts: $(FLOW_DIR)/4_2_post_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
decap: $(FLOW_DIR)/5_1_decap.odb
detail-route: $(FLOW_DIR)/5_2_route.odb
fill: $(FLOW_DIR)/5_3_fill.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
final-picture: $(FLOW_DIR)/reports/final.png
backend: gds final-picture clock-tree-check

$(eval $(call digest_rule,4_1_cts_odb,flow/cts.tcl $(BACKEND_COMMON)))
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_4_detail.odb $(DIGEST_DIR)/4_1_cts_odb.sha256
	$(call run_stage,4_1_cts,cts)

$(eval $(call digest_rule,4_2_post_cts_odb,flow/post_cts.tcl flow/scan_order.tcl $(BACKEND_COMMON)))
$(FLOW_DIR)/4_2_post_cts.odb: $(FLOW_DIR)/4_1_cts.odb $(DIGEST_DIR)/4_2_post_cts_odb.sha256
	$(call run_stage,4_2_post_cts,post_cts)

$(eval $(call digest_rule,5_1_grt_odb,flow/global_route.tcl $(BACKEND_COMMON)))
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_2_post_cts.odb $(DIGEST_DIR)/5_1_grt_odb.sha256
	$(call run_stage,5_1_grt,global_route)

$(eval $(call digest_rule,5_1_decap_odb,flow/decap.tcl $(BACKEND_COMMON)))
$(FLOW_DIR)/5_1_decap.odb: $(FLOW_DIR)/5_1_grt.odb $(DIGEST_DIR)/5_1_decap_odb.sha256
	$(call run_stage,5_1_decap,decap)

$(eval $(call digest_rule,5_2_route_odb,flow/detail_route.tcl $(BACKEND_COMMON)))
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_decap.odb $(DIGEST_DIR)/5_2_route_odb.sha256
	$(call run_stage,5_2_route,detail_route)

$(eval $(call digest_rule,5_3_fill_odb,flow/fill.tcl $(BACKEND_COMMON)))
$(FLOW_DIR)/5_3_fill.odb: $(FLOW_DIR)/5_2_route.odb $(DIGEST_DIR)/5_3_fill_odb.sha256
	$(call run_stage,5_3_fill,fill)

# The final stage writes the database, DEF, netlist and SPEF together.
$(eval $(call digest_rule,6_final_odb,flow/final.tcl $(BACKEND_COMMON)))
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_fill.odb $(DIGEST_DIR)/6_final_odb.sha256
	$(call run_stage,6_final,final)

$(eval $(call digest_rule,6_final_gds,flow/gds_merge.py))
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(DIGEST_DIR)/6_final_gds.sha256
	@echo "stage 6_final.gds"
	@$(PYTHON_EXE) flow/gds_merge.py --tech $(GDS_TECH) --def $(FLOW_DIR)/6_final.def --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --black-box 'fake.*' --top vfu --out $@ > $(FLOW_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_gds.log; exit 1; }

$(eval $(call digest_rule,reports_final_png,flow/final_picture.tcl))
$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/6_final.odb $(DIGEST_DIR)/reports_final_png.sha256
	@QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/final_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

# The ECO repairs the routed layout in place and is run by hand, only when
# the final timing shows violations. The GDS and picture follow it.
eco:
	$(call run_stage,6_eco,eco)
	@$(MAKE) --no-print-directory -W $(FLOW_DIR)/6_final.odb gds final-picture

# CLOCK TREE CHECK
# Insertion delay and skew by clock, gated branch, port registers and
# macros, on the extracted final layout at each corner. The bad-input test
# runs it on the placed layout, which has no tree, and must see it fail.
TREELESS_STAGE ?= $(FLOW_DIR)/3_4_detail
clock-tree-check: $(FLOW_DIR)/6_final.odb checks/clock_tree.tcl
	@rm -f $(FLOW_DIR)/reports/clock_tree.txt
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DEF=$(FLOW_DIR)/6_final.def CLOCK_TREE_SPEF=$(FLOW_DIR)/6_final.spef \
	  CLOCK_TREE_REPORT=$(FLOW_DIR)/reports/clock_tree_$$corner.txt \
	  openroad -no_init -exit checks/clock_tree.tcl > $(FLOW_DIR)/clock_tree_$$corner.log 2>&1 \
	    || { grep -E "^FAIL|Error" $(FLOW_DIR)/clock_tree_$$corner.log; exit 1; }; \
	  grep -E "^(PASS|FAIL)" $(FLOW_DIR)/clock_tree_$$corner.log; \
	  cat $(FLOW_DIR)/reports/clock_tree_$$corner.txt >> $(FLOW_DIR)/reports/clock_tree.txt; \
	done

clock-tree-check-bad: $(TREELESS_STAGE).odb checks/clock_tree.tcl
	@if CLOCK_TREE_CORNER=SS CLOCK_TREE_DEF=$(TREELESS_STAGE).def CLOCK_TREE_REPORT=$(FLOW_DIR)/clock_tree_bad.txt \
	  openroad -no_init -exit checks/clock_tree.tcl > $(FLOW_DIR)/clock_tree_bad.log 2>&1; then \
	  echo "the clock tree check passed a layout without a tree"; exit 1; fi
	@grep -E "^FAIL" $(FLOW_DIR)/clock_tree_bad.log
	@echo "the clock tree check failed the placed layout, as it must"
