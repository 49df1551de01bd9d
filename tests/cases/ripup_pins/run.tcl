# Runs ripup_named_pins (flow/scripts/ripup_pins.tcl) on RIPUP_DB with the pin list RIPUP_PINS.
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/ripup_pins.tcl
read_db $::env(RIPUP_DB)
puts "ripup_pins: [ripup_named_pins $::env(RIPUP_PINS)] pins named"
