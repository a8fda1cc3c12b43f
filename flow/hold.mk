# HOLD REPAIR REPORT
# Sorts the hold cells of a final layout by path kind and region. The flow
# folder is a parameter, for example HOLD_FLOW=build/drop/flow.
HOLD_FLOW ?= $(FLOW_DIR)

.PHONY: hold-report

hold-report: flow/hold_cells.tcl $(FLOW_SETTINGS) flow/load.tcl flow/corners.tcl
	@test -f $(HOLD_FLOW)/6_final.odb -a -f $(HOLD_FLOW)/6_final.spef || { echo "no final layout in $(HOLD_FLOW)"; exit 1; }
	@mkdir -p $(HOLD_FLOW)/reports
	@FLOW_BUILD=$(HOLD_FLOW) $(call PNR_STAGE,flow/hold_cells.tcl) > $(HOLD_FLOW)/hold_cells.log 2>&1 \
	  || { tail -30 $(HOLD_FLOW)/hold_cells.log; exit 1; }
	@cat $(HOLD_FLOW)/reports/hold_cells.txt

# HOLD REPAIR TRACE
# Traces the cells of each hold repair from the stage that it saves back to
# the paths that it mended, and times those paths without the cells.
.PHONY: hold-trace

hold-trace: flow/hold_trace.tcl $(FLOW_SETTINGS) flow/load.tcl flow/corners.tcl
	@for stage in 4_1_cts.def 4_2_post_cts.odb 4_2_post_cts.def 5_1_grt.odb; do \
	  test -f $(HOLD_FLOW)/$$stage || { echo "no $$stage in $(HOLD_FLOW)"; exit 1; }; \
	done
	@mkdir -p $(HOLD_FLOW)/reports
	@for repair in post_cts global_route; do \
	  FLOW_BUILD=$(HOLD_FLOW) HOLD_REPAIR=$$repair $(call PNR_STAGE,flow/hold_trace.tcl) > $(HOLD_FLOW)/hold_trace_$$repair.log 2>&1 \
	    || { tail -30 $(HOLD_FLOW)/hold_trace_$$repair.log; exit 1; }; \
	done
	@cat $(HOLD_FLOW)/reports/hold_trace_post_cts.txt $(HOLD_FLOW)/reports/hold_trace_global_route.txt

# PORT CLOCK REPORT
# The clock arrivals that the port budgets' hold checks compare: the
# reference register of at_mean_arrival, the port registers and every
# register, early and late at FF and SS, and the worst port hold paths with
# both clock paths. The stage is a parameter (4_1_cts, the tree before any
# repair, by default).
PORT_CLOCK_STAGE ?= 4_1_cts
.PHONY: port-clock

port-clock: flow/port_clock.tcl $(FLOW_SETTINGS) flow/load.tcl flow/corners.tcl
	@test -f $(HOLD_FLOW)/$(PORT_CLOCK_STAGE).odb || { echo "no $(PORT_CLOCK_STAGE).odb in $(HOLD_FLOW)"; exit 1; }
	@mkdir -p $(HOLD_FLOW)/reports
	@FLOW_BUILD=$(HOLD_FLOW) PORT_CLOCK_STAGE=$(PORT_CLOCK_STAGE) $(call PNR_STAGE,flow/port_clock.tcl) \
	  > $(HOLD_FLOW)/port_clock_$(PORT_CLOCK_STAGE).log 2>&1 || { tail -30 $(HOLD_FLOW)/port_clock_$(PORT_CLOCK_STAGE).log; exit 1; }
	@sed -n '1,/^== /p' $(HOLD_FLOW)/reports/port_clock_$(PORT_CLOCK_STAGE).txt | sed '$$d'
	@grep "under the" $(HOLD_FLOW)/reports/port_clock_$(PORT_CLOCK_STAGE).txt
