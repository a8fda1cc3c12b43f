# Revision 3 made from spares: the common func constraints, then the
# exceptions that the spare flops repeat for the registers that they became
# (constraints/eco_spares.sdc, generated). The hand-off reads this file.
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] eco_spares.sdc]
