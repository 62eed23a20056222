# Inner receiver top level, for the layout flow

# Functional timing with scan_en and test_mode left free, so that one set of
# constraints closes both modes in the flow.
set ::irx_scan_free 1
source [file join [file dirname [info script]] irx_top.ports.sdc]
source [file join [file dirname [info script]] irx_top.func.sdc]

# scan_en and test_mode hold one value in each sign-off mode, where case
# analysis stops every path from them. The flow leaves them free so that the
# paths through the scan and test multiplexers are repaired in both
# positions, but does not time the two pins themselves: timed as data against
# the scan budget, they only gather buffers across the die.
set_false_path -from [get_ports {scan_en test_mode}]
