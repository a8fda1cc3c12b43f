# FLOORPLAN
# The final RTL drop adds about 4,000 cells in the base's outline.
set target_utilization 0.55
