# OVERVIEW PICTURE
# Cells coloured by lane, macros and pin groups, on the placed layout.
.PHONY: overview-picture

overview-picture: $(FLOW_DIR)/reports/overview.png

$(eval $(call digest_rule,reports_overview_png,flow/overview_picture.py))
$(FLOW_DIR)/reports/overview.png: $(FLOW_DIR)/3_4_detail.odb $(DIGEST_DIR)/reports_overview_png.sha256
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/overview_picture.py --def $(FLOW_DIR)/3_4_detail.def --lef $(GDS_LEFS) --out $@ \
	  > $(FLOW_DIR)/overview_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/overview_picture.log; exit 1; }
