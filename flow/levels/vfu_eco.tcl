# FLOORPLAN
# Revision 3 keeps the drop's placement.
set target_utilization 0.55

# FUNCTIONAL ECO
# Revision 3's spare flops carry the exceptions of the registers that they
# became (make eco-frozen-config holds this file to the layout).
set eco_constraints {constraints/eco_spares.sdc}
# Revision 3 is a metal-only change and may take no repair cell. A violation
# there is mended with spares or routing in its own stage.
set eco_metal_only 1
