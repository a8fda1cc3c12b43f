# FLOORPLAN
# Revision 4 carries the drop's added cells in the base's outline.
set target_utilization 0.55

# CLOCK TREE
# Revision 4 clocks the input port registers ahead of the mean, so that a
# port's minimum delay of 0 ps is held without hold cells. The lead stays
# well inside the port register window.
set port_register_lead 20         ;# ps at SS

# REPAIR AFTER THE TREE
# Revision 4 lets hold repair use the delay cells, which the general bar on
# fractional drive strengths keeps out of every other step.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Revision 4 pads hold only where it misses the margin. Without this the
# repair also pads ends that meet it narrowly, and after global routing
# those took nine in ten of its cells.
set hold_repair_missed_only 1
