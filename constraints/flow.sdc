# The flow leaves scan_en and scan_mode free, because a clock gate whose test
# enable is held at 1 passes no edge in the timer and the shift paths behind
# it would get no hold repair.
set scan_controls free
source [file join [file dirname [info script]] func.sdc]
