# FLOORPLAN
# Revision 3 is laid out like the drop, whose RTL it extends by the counter
# freeze, in the base's outline.
set target_utilization 0.55
