# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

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
