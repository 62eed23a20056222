# Inner receiver top level, for the layout flow

# Functional timing with scan_en and test_mode left free, so that one set of
# constraints closes both modes in the flow.
set ::irx_scan_free 1
source [file join [file dirname [info script]] irx_top.ports.sdc]
source [file join [file dirname [info script]] irx_top.func.sdc]

# test_mode holds one value in each sign-off mode, where case analysis stops
# every path from it. The flow leaves it free so that the paths through the
# test multiplexers are repaired in both positions, but does not time the pin
# itself, which only reaches the clock gates and the reset bypasses.
set_false_path -from [get_ports test_mode]

# scan_en is timed in shift mode only, against the 40 ns tester clock with a
# 10 ns budget, and this file has the functional periods. The bound from the
# pin is the shift period less that budget, so the pin gets a buffer tree
# across the die and hold repair. The functional input delay of 4 ns counts
# on top, which keeps about 3 ns in hand against the shift mode.
set_max_delay -from [get_ports scan_en] 30.0
