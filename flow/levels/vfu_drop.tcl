# FLOORPLAN
# The final RTL drop adds about 4,000 cells in the base's outline.
set target_utilization 0.55

# DECOUPLING CAPACITANCE
# The plan's clock total is the tree's switched capacitance, 15 fF a driver
# over 700 to 760 drivers; release 1.9's drop tree has 649, which gave
# 10.65 pF of the 11.0 pF, so each driver takes 11.0 pF / 649 = 17 fF. Its
# fusion loop registers found 1.38 pF of their 1.4 pF within 6 um, and
# take sites within 7 um. On the layout at global routing: clock 11.95,
# SRAM 3.70 and loop 1.45 pF.
set decap_share {clock 17.0 sram 15.0 loop 10.0}
set decap_radius {clock 4.0 sram 6.0 loop 7.0}
