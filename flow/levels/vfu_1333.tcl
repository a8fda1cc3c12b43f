# REVISION 4
source [file join [file dirname [info script]] vfu_lp.tcl]

# TIMING
set sdc_file constraints/flow_1333.sdc

# DECOUPLING CAPACITANCE
# With the clock loads served first, the grade's SRAM loads got 2.9 pF of
# their 3.2 pF while the clock loads had 3.7 pF over theirs. The SRAM loads
# take their sites first.
set decap_order {sram clock loop}
