# Revision 3's synthesized netlist has no spare flops, so its early check
# reads no exceptions for them (constraints/eco_spares.sdc holds those of the
# layout).
