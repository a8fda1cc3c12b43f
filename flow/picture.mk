# OVERVIEW PICTURE
# Cells coloured by lane, macros and pin groups, on the placed layout.
.PHONY: overview-picture

overview-picture: $(FLOW_DIR)/reports/overview.png

$(eval $(call digest_rule,reports_overview_png,flow/overview_picture.py))
$(FLOW_DIR)/reports/overview.png: $(FLOW_DIR)/3_4_detail.odb $(DIGEST_DIR)/reports_overview_png.sha256
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/overview_picture.py --def $(FLOW_DIR)/3_4_detail.def --lef $(GDS_LEFS) --out $@ \
	  > $(FLOW_DIR)/overview_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/overview_picture.log; exit 1; }

# ECO PICTURE
# Listed instances and nets in strong colours over a faint routed layout.
# ECO_PICTURE_CELLS and ECO_PICTURE_NETS name files of one name a line, as
# the DEF spells them.
.PHONY: eco-picture

ECO_PICTURE_DEF ?= $(FLOW_DIR)/6_final.def
ECO_PICTURE_CELLS ?=
ECO_PICTURE_NETS ?=
ECO_PICTURE_OUT ?= $(FLOW_DIR)/reports/eco.png
ECO_PICTURE_CELLS_OUT ?=

eco-picture:
	@mkdir -p $(dir $(ECO_PICTURE_OUT))
	@rm -f $(ECO_PICTURE_OUT) $(ECO_PICTURE_CELLS_OUT)
	@ECO_PICTURE_DEF='$(ECO_PICTURE_DEF)' ECO_PICTURE_CELLS='$(ECO_PICTURE_CELLS)' \
	  ECO_PICTURE_NETS='$(ECO_PICTURE_NETS)' ECO_PICTURE_OUT='$(ECO_PICTURE_OUT)' \
	  ECO_PICTURE_CELLS_OUT='$(ECO_PICTURE_CELLS_OUT)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_picture.tcl > $(ECO_PICTURE_OUT:.png=.log) 2>&1 \
	  || { grep -E "^FAIL|Error" $(ECO_PICTURE_OUT:.png=.log); exit 1; }
	@echo "wrote $(ECO_PICTURE_OUT)"

# CONGESTION PICTURE
# The placement's wire estimate as a heat map over the placed layout.
.PHONY: congestion-picture

congestion-picture: $(FLOW_DIR)/3_4_detail.odb flow/congestion_picture.tcl
	@mkdir -p $(FLOW_DIR)/reports
	@CONGESTION_DEF=$(FLOW_DIR)/3_4_detail.def CONGESTION_PICTURE=$(FLOW_DIR)/reports/congestion.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/congestion_picture.tcl > $(FLOW_DIR)/congestion_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/congestion_picture.log; exit 1; }
	@echo "wrote $(FLOW_DIR)/reports/congestion.png"

# SPARE PICTURE
# Free spares in green, used ones in red and decap cells in cyan over a faint
# final layout. The states come from the spare map of that layout.
.PHONY: spare-picture

spare-picture: $(FLOW_DIR)/reports/spares.png

$(FLOW_DIR)/reports/spare_map.csv: $(FLOW_DIR)/6_final.odb flow/spare_map.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/spare_map.py --def $(FLOW_DIR)/6_final.def --lef $(GDS_LEFS) --out $@ \
	  > $(FLOW_DIR)/spare_map.log 2>&1 || { tail -5 $(FLOW_DIR)/spare_map.log; exit 1; }

$(FLOW_DIR)/reports/spares.png: $(FLOW_DIR)/reports/spare_map.csv flow/spare_picture.tcl
	@SPARE_PICTURE_DEF=$(FLOW_DIR)/6_final.def SPARE_PICTURE_MAP=$< SPARE_PICTURE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/spare_picture.tcl > $(FLOW_DIR)/spare_picture.log 2>&1 \
	  || { grep -E "^FAIL|Error" $(FLOW_DIR)/spare_picture.log; exit 1; }
	@echo "wrote $@"
