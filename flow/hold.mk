# HOLD REPAIR REPORT
# Sorts the hold cells of a final layout by path kind and region. The flow
# folder is a parameter, for example HOLD_FLOW=build/drop/flow.
HOLD_FLOW ?= $(FLOW_DIR)

.PHONY: hold-report

hold-report: flow/hold_cells.tcl flow/settings.tcl flow/load.tcl flow/corners.tcl
	@test -f $(HOLD_FLOW)/6_final.odb -a -f $(HOLD_FLOW)/6_final.spef || { echo "no final layout in $(HOLD_FLOW)"; exit 1; }
	@mkdir -p $(HOLD_FLOW)/reports
	@FLOW_BUILD=$(HOLD_FLOW) $(call PNR_STAGE,flow/hold_cells.tcl) > $(HOLD_FLOW)/hold_cells.log 2>&1 \
	  || { tail -30 $(HOLD_FLOW)/hold_cells.log; exit 1; }
	@cat $(HOLD_FLOW)/reports/hold_cells.txt
