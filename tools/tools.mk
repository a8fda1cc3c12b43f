# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# A constraint line that synthesis cannot run is only a warning there, so
# the log is searched for one and the stage fails on it.
SYNTH_LOG_CHECK = ! grep -H "SDC-002"

# LAYOUT
# Each stage script runs under tools/pnr_stage.tcl. --no-guess stops a stage
# at any object or constraint that matches nothing and at any value that the
# tool would otherwise guess.
PNR := laypnr
# Layout runs are pinned to the eight cores that their thread count names,
# so that a run repeats exactly.
PNR_CPUS ?= 0-7
PNR_STAGE = FLOW_STAGE=$(1) taskset -c $(PNR_CPUS) $(PNR) --no-guess -exit tools/pnr_stage.tcl

# SIMULATION AND EQUIVALENCE
SIM := poppy
EQUIV := eqcheck

# EQUIVALENCE OF THE PLACED NETLIST
EQUIV_RUN = tools/equiv.sh

# SIMULATION OF THE PROJECT'S CHECKS
# A netlist runs from X on the kit's cell models with their specify blocks
# off, so the run has no delays and no timing checks.
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --seed 1 --top $(1) $(addprefix -I,$(2)) $(3)
SIM_NETLIST_RUN = $(call SIM_RUN,$(1),$(2),-nospecify $(3))

# SYNTHESIS WITH A PATH REPORT
# The flow's synthesis script, then in the same run the paths of the layout
# estimate and the worst path from the cells $(5) to the cells $(6), first
# under the constraints as read and then with the exceptions on $(6) lifted,
# so that it is timed at the clock.
SYNTH_PATHS_RUN = $(SYNTH) -e 'set argv [list $(1) $(2) {$(3)} $(4)]' 'source tools/synth.tcl' \
  'report_estimate -path_count 4 > $(1)/synth_estimate.txt' \
  'report_checks -path_count 1 -digits 1 -from [get_cells {$(5)}] -to [get_cells {$(6)}] > $(1)/paths_bound.txt' \
  'unset_path_exceptions -to [get_cells {$(6)}]' \
  'report_checks -path_count 1 -digits 1 -from [get_cells {$(5)}] -to [get_cells {$(6)}] > $(1)/paths_clock.txt'
