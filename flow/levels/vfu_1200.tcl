# FLOORPLAN
# The grade carries the drop's added cells in the base's outline.
set target_utilization 0.55

# TIMING
set sdc_file constraints/flow_1200.sdc
