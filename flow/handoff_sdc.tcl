# ulrx hand-off constraints for one mode

source flow/setup.tcl
source flow/generated.tcl

read_spef $::env(SPEF_IN)

# Read the mode as after the tree, so that every port budget names its reference pin
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
prepend_generated $::env(SDC_OUT) "#" "constraints of $mode as read on the routed block (flow/handoff_sdc.tcl)"
puts "Wrote $::env(SDC_OUT) for $mode at [file rootname [file tail $::env(SLOW_LIB)]]"
