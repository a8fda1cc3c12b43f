# LEVEL SETTINGS
# Reads the layout settings as every stage does, for the level that
# FLOW_LEVEL names. A level other than the base with no file of its own
# must stop here.
if {[catch {source flow/settings.tcl} message]} {
  puts "FAIL settings: $message"
  exit 1
}
puts "PASS settings: level $::env(FLOW_LEVEL) reads $sdc_file, utilization $target_utilization"
