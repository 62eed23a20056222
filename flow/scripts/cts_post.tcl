# After the clock tree: memory clocks, trunks, then repair against the tree
source [file join [file dirname [info script]] memory_clocks.tcl]
source [file join [file dirname [info script]] trunk_pins.tcl]
attach_memory_clocks
global_connect
source [file join [file dirname [info script]] clock_trunks.tcl]
clear_trunk_pins $::env(TRUNK_PIN_CLEARANCE)

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
